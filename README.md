# Osakaite-TCC

Osakaite-TCC is the spike-tagging and readout-flag core of a calorimeter
trigger concentrator: one flat ASAP7 block (level `tcc`, top `tcc_top`) at
1.06 GHz with 21 SRAM macros. It aligns eight energy links and eight tag
links in SRAM, builds the 68 trigger towers of each bunch crossing through a
steering map and four tower builders, sends four primitives a cycle, and
keeps 2-bit readout flags in a 512-crossing ring for the Level-1 accept.

**Nothing is signed off yet.** Release 1.0 is run R17, one `make signoff`
from a clean checkout of commit 86c972a, with the verdict SIGNOFF FAIL
(`runs/r17_release.rst`). The latest run is R19b: the layout of R19, a
clean `make signoff` of commit 7ead403, carried through the ECO, final
stage, views, sign-off and own checks again at commit b918719
(`runs/r19_release.rst`). Its verdict is **SIGNOFF OPEN**: setup, hold,
routing, DRC, LVS, gate-level simulation and clock-pin slew pass; port skew
and signal slew stand open in `signoff/pending`, as do the record and,
among the own checks, the clock tree's insertion and skew (section Status).

![Routed layout of R19](runs/r19_route_small.png)

Routed layout of R19 (commit 7ead403; R19b changed no placement or wire):
flops coloured by unit (blue energy lanes, orange tag lanes, green
crossbar, red builders, brown classifier, pink ring, grey readout, olive
sequencer, cyan map), other cells light grey, macros framed, PLL keep-out
in red. A larger picture is `runs/r19_route.png`.

## Targets and results

Every figure is from R19b unless the row says otherwise.

| target (specification) | limit | measured | source |
| --- | --- | --- | --- |
| clock period, `core_clk`, setup at SS in `func` | 943.4 ps | met, WNS +11.5 ps (+196.8 ps at TT, +293.5 ps at FF) | sign-off |
| hold, every mode and corner | 0 | met, least +7.4 ps (FF, `func` and `shift`); output hold met | sign-off |
| first alignment read to last primitive out | at most 36 cycles | 31 cycles (`FIGURE latency_cycles`) | bench `test=workload` |
| cycles a crossing occupies the primitive output | at most 22 | 22 (`FIGURE crossing_cycles`) | bench `test=workload` |
| insertion delay `core_clk` / `cfg_clk` | 350 / 420 ps | core_clk 446.1 ps max at SS (mean 351.1 ps), missed; cfg_clk 380.8 ps | `make clock-report` |
| skew per domain | 80 ps | core_clk 139.4 ps (SS) and 130.9 ps (FF), missed; cfg_clk 121.3 ps, missed (R17: 44.6 ps); daq_clk 12.1 ps | `make clock-report` |
| regional gate outputs, gated share, enables | 20 ps, 90%, met | within 12.5 ps; 99.6% of core_clk flops; every enable met in `func` and `shift` (least hold slack 32.0 ps, at FF) | `make clock-report` |
| port registers' clock arrival | within 47.2 ps of the mean (`core_clk`) | 53.8 ps at SS, 57 of 893 registers, missed (R17: 41.5 ps); `cfg_clk` 94.41 ps against 94.34 at SS | sign-off |
| clock-pin slew at TT | 60 ps | met, 58.0 ps (R17: 117.1 ps) | sign-off |
| slew and capacitance | Liberty's | slew 452 ps at SS on 276 pins (limit 320), missed (R17: 633 ps, 547 pins); capacitance met | sign-off |
| static IR drop | 2% a rail | 1.58% at 147.6 mW (TT workload), an estimate on typical-only SRAM views | sign-off |
| SRAM macros | 21 | 21 | floorplan |
| starting utilization, aspect | 52%, 1.4:1 | 51.94% of the core less the keep-out, core 1.400:1 | `scripts/check_floorplan.tcl` |
| die (outline goal) | 42,553.1 um2 | 243.216 x 174.960 um = 42,553 um2 | sign-off `goals` |
| SLVT share | at most 28% | 9.5% of cells | `scripts/check_cells.tcl` |
| coverage, lines and branches | 90% | 99.72%, 99.05% | sign-off |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | sign-off |
| DRC, LVS, routing | clean | 0 DRC and 0 router violations; LVS passes (metal traced to pins, macros as LEF) | sign-off |

Size. We had estimated about 50,000 placed cells. Synthesis gives 66,537
standard cells, and R19 places 86,823 with the clock tree, hold and repair
buffers (R17: 77,513; R19's hold margin of 25 ps added 6,736 hold
buffers at the tree step), besides the 21 macros. A hierarchical count of the frozen RTL puts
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
The latest run is R19b (`runs/r19_release.rst`): R19 ran `make signoff` on a
clean checkout of commit 7ead403 and failed routing, DRC, LVS and gatesim,
because its ECO wrote the database after extracting it in the same session
(the extraction drops the router's patches) and because the bench's new
configuration-reset sweep compared a dropped map commit with an entry it
had never written. Commit b918719 corrects both, and `make signoff` in the
same checkout then redid the ECO and every later stage; synthesis to
detailed routing are R19's, whose inputs b918719 does not change. R19b's
sign-off passes 25 checks and leaves port skew, signal slew and the record
open; its own checks: the ECO, floorplan and scan targets, SLVT share, the four-state reset on RTL and netlist and the scan shift through all 16 chains pass; the clock report and the two listed bench misses stand open.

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
  netlists pass every run from random and all-ones starts (R19b).
- Setup: met at every corner in R19b (+11.5 ps at SS; R17 -55.9 ps). The
  misses came from clock skew on the crossbar paths (101.5 ps on R17's worst
  path); the ECO now swaps the cells on the paths under 10 ps to SLVT under
  a hold guard, which moves no cell and no wire (`runs/r18_closure_attempts.rst`).
- Hold: met in both modes at every corner (+7.4 ps at FF; R17 -9.3 ps),
  with a margin of 25 ps at the tree and at global route.
- Clock-pin slew: 58.0 ps at TT (R17 117.1 ps); every leaf net whose sinks
  spread over more than 60 um is split in two at the tree step.
- Shift mode: configuration and DAQ roots aligned on `scan_clk` before a
  shift hold repair of its own; output hold in `shift` met.
- Capacitance met; routing, DRC and LVS clean after the ECO (R19b).
- PLL keep-out blocked to signal wires on M1 to M4 and open on those layers
  in the abstract (`runs/r16_closure_attempts.rst`).
- Hand-off views from `make views`: GDS, LEF, Liberty at SS, TT and FF (one
  corner a session, no driving cell), netlists with and without physical
  cells, SPEF, flat SDCs of both modes and the clock report
  (`runs/views_readback.rst`, `runs/r19_clock_report.txt`).

Open (each stands in `signoff/pending` with its R19b figure):

- Signal slew 452 ps at SS on 276 pins (limit 320; R17 633 ps on 547):
  placement buffer trees of 3 to 115 loads whose routed wires read 30 to
  50% slower than the global route's estimate. A second design repair at
  global route, with the global router following it, left 9 nets over the
  estimate; routing left 47. A slew margin for the repair at global route,
  sized from that ratio, has not been run.
- Port skew 53.8 ps at SS on 57 of 893 `core_clk` port registers (limit
  47.2; R17 41.5 ps) and `cfg_clk` 94.41 ps against 94.34: the `cfg_clk`
  part comes from its gate tap being split as a leaf in R19 (fixed in
  commit c62a8dc and judged at the tree step only); the `core_clk` part is
  not traced.
- `core_clk` insertion 446.1 ps and skew 139.4 ps at SS (R17 428.4 and
  116.6), `cfg_clk` skew 121.3 ps (the gate tap split above). The
  alignment taps reach 330 to 345 ps by themselves and set the balancing
  target, and routed detours move whole tap groups. Four tree variants
  were tried and none met the limits (R16a, kept; R16b, R16c and R18a,
  eight alignment taps, rejected); this target stands with its best
  figure, R17's 428.4 and 116.6 ps.
- The ECO's routed versions that lay only the changed nets again failed
  in the router (`runs/r18_closure_attempts.rst`); slew and hold misses
  after routing can not be repaired there.
- `runs/signoff.csv` is written by a whole run with `--record` once
  everything else passes.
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
