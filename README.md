# Osakaite-TCC

Osakaite-TCC is the spike-tagging and readout-flag core of a calorimeter
trigger concentrator: one flat ASAP7 block (level `tcc`, top `tcc_top`) at
1.06 GHz with 21 SRAM macros. It aligns eight energy links and eight tag
links in SRAM, builds the 68 trigger towers of each bunch crossing through a
steering map and four tower builders, sends four primitives a cycle, and
keeps 2-bit readout flags in a 512-crossing ring for the Level-1 accept.

**Release 1.0 is not signed off.** It is run R17, one `make signoff` from a
clean checkout of commit 86c972a, and its verdict is SIGNOFF FAIL: setup,
hold, clock-pin slew, signal slew and the `core_clk` tree's insertion and
skew still miss (section Status). The release record is
`runs/r17_release.rst`.

![Routed layout of R17](runs/r17_route_small.png)

Routed layout of R17 (release 1.0, commit 86c972a): flops coloured by unit
(blue energy lanes, orange tag lanes, green crossbar, red builders, brown
classifier, pink ring, grey readout, olive sequencer, cyan map), other cells
light grey, macros framed, PLL keep-out in red. A larger picture is
`runs/r17_route.png`.

## Targets and results

Every figure is from R17, release 1.0, commit 86c972a, unless the row says
otherwise.

| target (specification) | limit | measured | source |
| --- | --- | --- | --- |
| clock period, `core_clk`, setup at SS in `func` | 943.4 ps | WNS -55.9 ps, 54 of 30,852 endpoints, TNS -0.83 ns; met at TT (+154.7 ps) and FF | sign-off |
| hold, every mode and corner | 0 | -9.3 ps at FF in `func` and in `shift` (27 scan paths); met at SS and TT; output hold met | sign-off |
| first alignment read to last primitive out | at most 36 cycles | 31 cycles (`FIGURE latency_cycles`) | bench `test=workload` |
| cycles a crossing occupies the primitive output | at most 22 | 22 (`FIGURE crossing_cycles`) | bench `test=workload` |
| insertion delay `core_clk` / `cfg_clk` | 350 / 420 ps | core_clk 428.4 ps max at SS (mean 348.6 ps), missed; cfg_clk 373.6 ps | `make clock-report` |
| skew per domain | 80 ps | core_clk 116.6 ps (SS) and 101.3 ps (FF), missed; cfg_clk 44.6 ps; daq_clk 12.5 ps | `make clock-report` |
| regional gate outputs, gated share, enables | 20 ps, 90%, met | within 12.4 ps; 99.6% of core_clk flops; every enable met in `func` and `shift` (least hold slack 43.5 ps, at FF) | `make clock-report` |
| port registers' clock arrival | within 47.2 ps of the mean | 41.5 ps | sign-off |
| clock-pin slew at TT | 60 ps | 117.1 ps on 15 of 14,179 pins, missed | sign-off |
| slew and capacitance | Liberty's | slew 633 ps at SS on 547 pins (limit 320), missed; capacitance met | sign-off |
| static IR drop | 2% a rail | 1.58% at 146.7 mW (TT workload), an estimate on typical-only SRAM views | sign-off |
| SRAM macros | 21 | 21 | floorplan |
| starting utilization, aspect | 52%, 1.4:1 | 51.94% of the core less the keep-out, core 1.400:1 | `scripts/check_floorplan.tcl` |
| die (outline goal) | 42,553.1 um2 | 243.216 x 174.960 um = 42,553 um2 | sign-off `goals` |
| SLVT share | at most 28% | 9.5% of cells | `scripts/check_cells.tcl` |
| coverage, lines and branches | 90% | 99.72%, 99.05% | sign-off |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | sign-off |
| DRC, LVS, routing | clean | 0 DRC and 0 router violations; LVS passes (metal traced to pins, macros as LEF) | sign-off |

Size. We had estimated about 50,000 placed cells. Synthesis gives 66,537
standard cells, and R17 places 77,513 with the clock tree, hold and repair
buffers, besides the 21 macros. A hierarchical count of the frozen RTL puts
53% of the logic in two places: the eight tag lanes, whose eight-word
overflow FIFOs are built from flops, and the crossbar, whose selects ASAP7
builds from AND-OR cells because it has no 2:1 multiplexer. Nothing was
padded or cut: the RTL holds exactly the specified units with `NB` = 4, the
smallest builder count that keeps a crossing to 22 cycles, since three
builders need 23 steps for 68 towers (specification, section Sizing).

The die size follows from the 52% starting utilization
(`flow/scripts/floorplan_size.tcl`). At RTL freeze the synthesized
standard cells take 9,492 um2 and the 21 macros 11,294 um2. Their sum is
divided by 0.52 and the 750 um2 PLL keep-out is added, which asks for a core
of 40,722 um2. At 1.4:1 that is 170.55 um high, rounded to 632 rows of 0.27
um (170.640 um), and 238.896 um wide on the 0.054 um site grid; cells and
macros then fill 51.94% of the core less the keep-out. A 2.16 um margin on
every side gives a die of **243.216 x 174.960 um, or 42,553 um2**, the
outline's goal (`die_area_um2`) from the freeze on.

## Status

RTL freeze: the RTL is frozen at the RTL of commit 2180877 (`NB` = 4). Later
commits changed the flow, constraints, testbench and checks only.

Release 1.0 is R17 at commit 86c972a. Its sign-off passes 24 checks, among
them gate-level simulation of both netlists, equivalence, the routed netlist
against the RTL, crossings, placement, routing, DRC, LVS, power, IR drop,
coverage and mutants. It fails slack, clocks and electrical, and leaves the
record open. Part of those three fails is R15's rows for port skew,
capacitance and output hold in `shift`, which stood in the release's
`signoff/pending` although the items now pass; those rows are gone. The own
checks pass the floorplan and scan targets (with the keep-out's routing),
SLVT share, the four-state reset run on RTL and netlist and the scan shift
through all 16 chains; the clock report is open and the ECO failed. The
listed bench misses joined the own checks after 86c972a.

Closed:

- Specification (`doc/spec.rst`, with sizing and test plan), interface note
  (`doc/interface.rst`), design review table (`doc/design_review.rst`),
  integration notes (`doc/integration.rst`); reference model
  (`model/tcc_model.py`); the full RTL with `NB` = 4, frozen.
- Self-checking testbench: each reset alone in mid-traffic and asserted at
  every edge of the AXI, map-commit, DAQ and FIFO-handshake transfers, with
  an access in the first cycle after it, all three at their minimum length
  together from a random start; coverage and mutants in the test command.
  `NB` of 5 and 6 simulated by `scripts/bench.sh` on copies of `tcc_top`
  (all runs pass; 22 and 21 cycles a crossing).
- Port skew: scan chains now start and end on leaf-clocked flops (R15
  256.7 ps, R17 41.5 ps).
- Shift mode: the configuration and DAQ roots are aligned on `scan_clk`
  before a shift hold repair of its own (shift hold -133.6 ps in R15,
  -9.3 ps in R17, the same paths as in `func`); output hold in `shift` met.
- Capacitance met; repair after the tree and at global route; hold in `func`
  from -34.2 to -9.3 ps; setup from -166.2 to -55.9 ps.
- PLL keep-out blocked to signal wires on M1 to M4 and open on those layers
  in the abstract (`runs/r16_closure_attempts.rst`).
- Hand-off views from `make views`: GDS, LEF, Liberty at SS, TT and FF (one
  corner a session, no driving cell), netlists with and without physical
  cells, SPEF, flat SDCs of both modes and the clock report
  (`runs/views_readback.rst`, `runs/r17_clock_report.txt`).

Open (each stands in `signoff/pending` with its R17 figure):

- Setup -55.9 ps and hold -9.3 ps (27 scan paths at FF): the ECO that
  repairs on the routed database fell back in R17, because its global
  route gave the repair's new nets no guides. Corrected at commit bb4e2a1;
  on R15's database that version took setup from -166.2 to -99.9 ps
  with 0 routing violations. On a copy of R17 (R17e) it repaired setup to
  +10.4 ps before routing, but routing the whole design again left -79.3
  ps (TNS -0.20 ns against -0.83 ns) in the flow's timing, so the ECO must
  keep the unchanged wires. A release run with it has not been made.
- `core_clk` insertion 428.4 ps and skew 116.6 ps at SS: the alignment
  taps reach 330 to 345 ps by themselves and set the balancing target, and
  routed detours move whole tap groups. Two tree variants were tried and
  rejected (`runs/r16_closure_attempts.rst`); a shallower tree or more taps
  under the alignment region has not been tried.
- Clock-pin slew 117.1 ps at TT on 15 pins, with leaves already on BUFx12f.
- Slew 633 ps on 547 pins of placement buffer trees with long routed wires.
- `runs/signoff.csv` is written by a whole run with `--record` once timing
  has closed.
- Two bench runs fail and are listed misses (`tb/miss_runs.txt`, run by
  `scripts/bench.sh misses` and the own checks): the tag lane marks a late
  lost first word only from its close (`test=late_first_word`), and one L1A
  right after a core reset in a DAQ reset's handshake is not counted as
  refused (`test=core_reset_daq +sweep=daq_handshake`, cause not found).
- The sequencer fence raised placed wirelength by 16%. The Liberty models
  leave out the 5% derates and carry no AXI arcs
  (`runs/views_readback.rst`), and the flat SDCs of the hand-off views
  name one reference register for all corners, so their port budgets read
  up to 11 ps off sign-off's (`doc/integration.rst`, section Hand-off
  views).

## Using the repository

Required tools, all on the build machine: `signoff` (the project's
sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys,
OpenROAD, Verilator, Icarus Verilog and KLayout.

| command | what it does |
| --- | --- |
| `make test` | the test command: `signoff run signoff/tcc.toml --only lock,design,bench,coverage,mutants` |
| `make signoff` | the whole level from a clean checkout to GDS and hand-off views (synthesis, floorplan, placement, clock tree with the shift step, route, ECO, finish), then `signoff run signoff/tcc.toml` and the own checks (`scripts/own_checks.sh`) |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF, the SDC of both modes and the clock report, into `build/views` |
| `make place` | synthesis, floorplan and placement with ORFS into `build/flow` |
| `make flow-check` | the flow through placement, its own checks, `signoff run --early` and the floorplan check |
| `make ci` | `make test` and `make flow-check`, as `.ci/run` calls them |
| `make clock-report` | insertion, skew, gate arrival and enable slack in both modes at SS and FF on the final database |
| `make eco` | the flow through the ECO on the routed database |
| `make feeds` | regenerates the bump feed points `flow/power/feeds.toml` from the floorplan |
| `make model-map` | regenerates `tests/cases/map_interleaved.hex` from the reference model |
| `scripts/bench.sh` | builds the testbench with Verilator and runs every run, one line each; `scripts/bench.sh misses` runs the listed misses of `tb/miss_runs.txt`, and `NB=5` or `NB=6` builds a copy of `tcc_top` with that builder count |

`build/` may be a link to a scratch folder. Each flow stage is redone when
the content of its inputs changes. `signoff run ... -D work=NAME` judges the
flow's results in `build/NAME` instead of `build/flow`.

## Layout of the repository

| folder | content |
| --- | --- |
| `doc/` | specification, interface note, design review, integration notes |
| `rtl/` | RTL, one module per file; `rtl/macros/` holds our own macro models |
| `tb/` | self-checking testbench |
| `model/` | reference model |
| `flow/` | ORFS configuration, constraints by mode, Tcl hooks, power feed points |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | the project's own checks and the layout picture |
| `tests/cases/` | test inputs written here |
| `runs/` | run table, run records, layout pictures |
