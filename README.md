# Osakaite-TCC

Osakaite-TCC is the spike-tagging and readout-flag core of a calorimeter
trigger concentrator: one flat ASAP7 block (level `tcc`, top `tcc_top`) at
1.06 GHz with 21 SRAM macros. It aligns eight energy links and eight tag
links in SRAM, builds the 68 trigger towers of each bunch crossing through a
steering map and four tower builders, sends four primitives a cycle, and
keeps 2-bit readout flags in a 512-crossing ring for the Level-1 accept.

**Nothing is signed off yet.** Release 1.0 is run R17, one `make signoff`
from a clean checkout of commit 86c972a, with the verdict SIGNOFF FAIL
(`runs/r17_release.rst`). The latest run is R23b, `make signoff` on a clone
of commit e40ac6a that kept R22's synthesis, floorplan and placement and
R23a's tree step (whose inputs e40ac6a does not change)
(`runs/r23_release.rst`). Its verdict is **SIGNOFF FAIL**: setup, internal
hold, clock-pin slew, routing, DRC, LVS and gate-level simulation pass;
DAQ output hold in shift mode at FF (-4.7 ps) and one port register's
clock (56.8 ps from the mean) fail, and signal slew (one pin at SS, 36 at
FF) and the record stand open in `signoff/pending`, as do, among the own
checks, the clock tree's insertion and skew (section Status).

![Routed layout of R23b](runs/r23_route_small.png)

Routed layout of R23b (commit e40ac6a): flops coloured by unit (blue energy
lanes, orange tag lanes, green crossbar, red builders, brown classifier,
pink ring, grey readout, olive sequencer, cyan map), other cells light
grey, macros framed, PLL keep-out in red. A larger picture is
`runs/r23_route.png`.

## Targets and results

Every figure is from R23b (commit e40ac6a) unless the row says otherwise.

| target (specification) | limit | measured | source |
| --- | --- | --- | --- |
| clock period, `core_clk`, setup at SS in `func` | 943.4 ps | met, WNS +10.7 ps (+178.5 ps at TT, +238.8 ps at FF) | sign-off |
| hold, every mode and corner | 0 | internal hold met (+3.4 ps at FF, +16.5 ps at SS, +14.5 ps at TT in `func`); DAQ output hold in `shift` missed by 4.7 ps at FF on 7 outputs (R22: met) | sign-off |
| first alignment read to last primitive out | at most 36 cycles | 31 cycles (`FIGURE latency_cycles`) | bench `test=workload` |
| cycles a crossing occupies the primitive output | at most 22 | 22 (`FIGURE crossing_cycles`) | bench `test=workload` |
| insertion delay `core_clk` / `cfg_clk` | 350 / 420 ps | core_clk 453.8 ps max at SS (mean 389.6 ps), missed (best R17 428.4 ps); cfg_clk 399.0 ps | `make clock-report` |
| skew per domain | 80 ps | core_clk 97.9 ps (SS) and 93.5 ps (FF), missed (R22 113.7 ps); cfg_clk 37.4 ps; daq_clk 11.8 ps | `make clock-report` |
| regional gate outputs, gated share, enables | 20 ps, 90%, met | within 11.1 ps; 99.6% of core_clk flops; every enable met in `func` and `shift` (least hold slack 29.6 ps, at FF) | `make clock-report` |
| port registers' clock arrival | within 47.2 ps of the mean (`core_clk`) | missed on one of 893 registers, `u_map/entry[117]`: 56.8 ps at SS, 49.5 ps at TT; met at FF (R22: 28.3 ps at SS) | sign-off |
| clock-pin slew at TT | 60 ps | met, 41.2 ps (R22: 117.6 ps on 3 pins) | sign-off |
| slew and capacitance | Liberty's | slew missed: 362 ps at SS on one pin, the DAQ clock multiplexer's select (limit 320); 36 pins at FF at up to 330.3 ps; met at TT (R22: 429 ps, 15 pins at SS); capacitance met | sign-off |
| static IR drop | 2% a rail | 1.59% at 148.5 mW (TT workload), an estimate on typical-only SRAM views | sign-off |
| SRAM macros | 21 | 21 | floorplan |
| starting utilization, aspect | 52%, 1.4:1 | 51.94% of the core less the keep-out, core 1.400:1 | `scripts/check_floorplan.tcl` |
| die (outline goal) | 42,553.1 um2 | 243.216 x 174.960 um = 42,553 um2 | sign-off `goals` |
| SLVT share | at most 28% | 9.6% of cells | `scripts/check_cells.tcl` |
| coverage, lines and branches | 90% | 99.72%, 99.05% | sign-off |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | sign-off |
| DRC, LVS, routing | clean | 0 DRC and 0 router violations; LVS passes (metal traced to pins, macros as LEF) | sign-off |

Size. We had estimated about 50,000 placed cells. Synthesis gives 66,537
standard cells, and R23b places 88,425 with the clock tree, hold and repair
buffers (R17: 77,513; R22: 87,991, with 7,425 hold buffers at the tree
step, where R23b's hold repair took 761 larger ones to the same area
limit; the slew margin at global route adds about 1,200 buffers), besides
the 21 macros. A hierarchical count of the frozen RTL puts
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

Release 1.0 is R17 at commit 86c972a (SIGNOFF FAIL; `runs/r17_release.rst`).
The latest run is R23b (`runs/r23_release.rst`), `make signoff` at 14
threads on a clone of commit e40ac6a that kept R22's synthesis, floorplan
and placement and R23a's tree step (whose inputs e40ac6a does not change).
Against R22 (`runs/r20_r22_release.rst`) the tree step also splits a leaf
whose sinks stand on both sides of a macro (134 leaf nets split, R22 18),
the global route reports slews against their aims, and the ECO patches
with new cells and a new detailed route what threshold-voltage swaps
cannot mend (76 hold delay cells and 12 slew buffers in R23b), then swaps
again. R23b's sign-off passes 24 checks, as R22's: internal hold, clock-pin
slew and setup pass; DAQ output hold in shift mode at FF (-4.7 ps) and one
port register's clock (56.8 ps from the mean at SS) fail, the rows for the
closed hold and clock-pin slew misses went stale, and signal slew and the
record stay open. With `signoff/pending` brought to R23b afterwards, a run
of the slack, clocks, electrical and record checks alone on R23b's
database reads all four OPEN. Its own
checks: ECO, floorplan and scan targets, SLVT share, the four-state reset
on RTL and netlist and the scan shift through all 16 chains pass; the
clock report (core_clk insertion 453.8 ps, skew 97.9 ps at SS) and the
two listed bench misses stand open. R23a (signal nets split inside the
incremental global route, which ended 223 ps short of setup; stopped) is
in the same record.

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
  (all runs pass; 22 and 21 cycles a crossing). Gate-level runs of both
  netlists pass every run from random and all-ones starts (R23b).
- Setup: met at every corner in R22 and R23b (+10.7 ps at SS in R23b;
  R17 -55.9 ps). The misses came from clock skew on the crossbar paths
  (101.5 ps on R17's worst path); the ECO swaps the cells on the paths
  under 10 ps to SLVT under a hold guard (`runs/r18_closure_attempts.rst`).
- Internal hold: met at every corner in R23b (+3.4 ps at FF; R22 -8.2 ps
  on one scan path). The ECO's first pass now gives each endpoint under
  5 ps an HB1xp67 delay cell (76 in R23b) and routes the design again
  (`runs/r23_release.rst`).
- Clock-pin slew: met in R23b (41.2 ps at TT; R22 117.6 ps on three pins
  of a leaf that reached across an energy SRAM). The tree step splits a
  leaf at a macro that stands between its sinks.
- Port skew of `cfg_clk` (12.8 ps in R22; fixed in c62a8dc), and of
  `core_clk` in R22 (28.3 ps at SS, from a second balance of the tap groups
  on the global route's parasitics, `runs/r20_r22_release.rst`).
- Shift mode: configuration and DAQ roots aligned on `scan_clk` before a
  shift hold repair of its own; internal hold in `shift` met.
- Capacitance met; routing, DRC and LVS clean after the ECO's new route
  (R23b).
- PLL keep-out blocked to signal wires on M1 to M4 and open on those layers
  in the abstract (`runs/r16_closure_attempts.rst`).
- Hand-off views from `make views`: GDS, LEF, Liberty at SS, TT and FF (one
  corner a session, no driving cell), netlists with and without physical
  cells, SPEF, a flat SDC for each mode and corner, each written with its
  corner alone loaded, and the clock report (`runs/views_readback.rst`,
  `runs/r23_clock_report.txt`).

Open (each stands in `signoff/pending` with its R23b figure):

- DAQ output hold in `shift` at FF: -4.7 ps on seven outputs, worst
  `u_readout/daq_data[21]` to `daq_data[21]` (met in R22). In shift the
  DAQ registers are clocked at 184.5 ps at FF, and the output budget
  counts from the ring tap's reference register at 233.4 ps, which came
  later with R23b's balancing; the ECO's hold patch takes internal
  endpoints only.
- Port skew: one of 893 `core_clk` port registers, `u_map/entry[117]`,
  56.8 ps after the mean at SS and 49.5 ps at TT (limit 47.2; R22 28.3
  ps). Its leaf moved with the tree step's splits at the macros; not
  traced further.
- Signal slew: 362 ps at SS on the DAQ clock multiplexer's select (limit
  320; R22 429 ps on 15 pins), and 36 scan-enable pins of the readout FIFO
  at up to 330.3 ps at FF, which met the limit in R22; met at TT. The ECO's
  patch, aimed at 300 ps in the flow's two-corner view, did not take these
  nets; the FF pins were not traced.
- `core_clk` insertion 453.8 ps and skew 97.9 ps at SS (93.5 ps at FF) in
  R23b (R17 428.4 and 116.6, R22 458.7 and 113.7). The alignment taps set
  the balancing target, and the routed trunk legs to the west alignment
  tap come later still. Four tree variants were tried at the tree step
  (R16a, kept; R16b, R16c and R18a, eight alignment taps, rejected), a
  trunk rule of twice the width broke the kit's width tables (R20), the
  balance at global route took skew to 113.7 ps (R22) and the leaf splits
  at the macros to 97.9 ps (R23b); this target stands with its best
  figures, R17's insertion of 428.4 ps and R23b's skew.
- The ECO's new detailed route costs setup: 9.3 ps on the flow's worst
  path in R23b, 10.0 ps in the trial on R22's database; sign-off still
  read +10.7 ps at SS. The flow's two-corner view read -48.9 ps after the
  ECO, against sign-off's +10.7 ps on the same database; the difference
  was not traced.
- `runs/signoff.csv` is written by a whole run with `--record` once
  everything else passes.
- Two bench runs fail and are listed misses (`tb/miss_runs.txt`, run by
  `scripts/bench.sh misses` and the own checks): the tag lane marks a late
  lost first word only from its close (`test=late_first_word`), and one L1A
  right after a core reset in a DAQ reset's handshake is not counted as
  refused (`test=core_reset_daq +sweep=daq_handshake`, cause not found).
- Mutants: four of the 30 drawn in `all` survive (12, 13, 16 and 20 of
  `make test`). Mutants 13 and 16 only open the builders' clock gate more
  often than needed and 12 moves the core reset's release by one edge,
  inside the interface note's stated uncertainty, so no check at the ports
  can see them; a bench check bound inside `tcc_clocking` caught all three
  on hand-mutated copies but is refused by sign-off's `design` check
  (the bench may not reach inside the design). Mutant 20 shows only when a
  late word meets a full tag FIFO, which takes a tag link more than three
  crossings ahead of its read; there the bench's model and the RTL differ
  on the edge at which a read frees an entry, which the interface note
  does not define. Mutant 107 of `control`, which survived R19b, is now
  caught by the tag-FIFO rounds of `test=link_errors`.
- The bench's model treats words of a tag link that arrive before the
  sequencer takes its first crossing (a lag of zero crossings, outside the
  stated one to four) as never written, while the interface note says they
  are written and the RTL reads them. No run drives that case.
- The sequencer fence raised placed wirelength by 16%. The Liberty models
  leave out the 5% derates and carry no AXI arcs
  (`runs/views_readback.rst`). The flat SDCs of the hand-off views now
  resolve the port budgets' reference register for each corner, but from
  the flow's timing: on R19's database the SS file read link setup 6.7 ps
  below a session with sign-off's parasitics and helpers
  (`doc/integration.rst`, section Hand-off views).

## Using the repository

Required tools, all on the build machine: `signoff` (the project's
sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys,
OpenROAD, Verilator, Icarus Verilog and KLayout.

| command | what it does |
| --- | --- |
| `make test` | the test command: `signoff run signoff/tcc.toml --only lock,design,bench,coverage,mutants` |
| `make signoff` | the whole level from a clean checkout to GDS and hand-off views (synthesis, floorplan, placement, clock tree with the shift step, route, ECO, finish), then `signoff run signoff/tcc.toml` and the own checks (`scripts/own_checks.sh`) |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF, a flat SDC for each mode and corner and the clock report, into `build/views` |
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
