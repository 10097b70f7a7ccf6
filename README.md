# Osakaite-TCC

Osakaite-TCC is the spike-tagging and readout-flag core of a calorimeter
trigger concentrator: one flat ASAP7 block (level `tcc`, top `tcc_top`) at
1.06 GHz with 21 SRAM macros. It aligns eight energy links and eight tag
links in SRAM, builds the 68 trigger towers of each bunch crossing through a
steering map and four tower builders, sends four primitives a cycle, and
keeps 2-bit readout flags in a 512-crossing ring for the Level-1 accept.

**Nothing is signed off yet.** Release 1.0 is run R17, one `make signoff`
from a clean checkout of commit 86c972a, with the verdict SIGNOFF FAIL
(`runs/r17_release.rst`). The latest run is R24 (`runs/r24_release.rst`):
`make route` on a clean checkout of commit c9b0c20 with an empty build
folder, then `make signoff` in the same checkout at commit b84f468, which
changes only the ECO stage's inputs, at 14 threads. Its verdict is
**SIGNOFF FAIL**: setup, DAQ output hold in shift mode, port skew, routing,
DRC, LVS and gate-level simulation pass; internal hold at FF (-4.3 ps on
three scan inputs), AXI input hold in shift mode at SS (-4.4 ps) and one
clock pin's slew (63.8 ps at TT) fail, and signal slew (19 pins at SS, up to
503 ps) and the record stand open in `signoff/pending`, as do, among the own
checks, the clock tree's insertion and skew (section Status). Commits after
b84f468 change the ECO stage for those misses: eaf5ab6 ran as R24b from
R24's route and was reverted (9342812); 5b14be3 has not been run.

![Routed layout of R24](runs/r24_route_small.png)

Routed layout of R24 (commits c9b0c20 and b84f468): flops coloured by unit (blue energy
lanes, orange tag lanes, green crossbar, red builders, brown classifier,
pink ring, grey readout, olive sequencer, cyan map), other cells light
grey, macros framed, PLL keep-out in red. A larger picture is
`runs/r24_route.png`.

## Targets and results

Every figure is from R24 (clean checkout; commit c9b0c20 to route, b84f468
from the ECO on) unless the row says otherwise.

| target (specification) | limit | measured | source |
| --- | --- | --- | --- |
| clock period, `core_clk`, setup at SS in `func` | 943.4 ps | met, WNS +10.2 ps (+204.3 ps at TT, +271.8 ps at FF) | sign-off |
| hold, every mode and corner | 0 | internal hold missed by 4.3 ps at FF on 3 scan inputs (+26.8 ps at SS, +9.9 ps at TT in `func`; R23b +3.4 ps at FF); AXI input hold in `shift` missed by 4.4 ps at SS (`s_axi_wstrb[0]`); DAQ output hold in `shift` met, +26.7 ps at FF (R23b -4.7 ps) | sign-off |
| first alignment read to last primitive out | at most 36 cycles | 31 cycles (`FIGURE latency_cycles`) | bench `test=workload` |
| cycles a crossing occupies the primitive output | at most 22 | 22 (`FIGURE crossing_cycles`) | bench `test=workload` |
| insertion delay `core_clk` / `cfg_clk` | 350 / 420 ps | core_clk 434.2 ps max at SS (mean 354.7 ps), missed (best R17 428.4 ps); cfg_clk 383.4 ps | `make clock-report` |
| skew per domain | 80 ps | core_clk 121.9 ps (SS) and 106.0 ps (FF), missed (best R23b 97.9 ps); cfg_clk 47.3 ps; daq_clk 10.5 ps | `make clock-report` |
| regional gate outputs, gated share, enables | 20 ps, 90%, met | within 10.1 ps; 99.6% of core_clk flops; every enable met in `func` and `shift` (least hold slack 37.7 ps, at FF) | `make clock-report` |
| port registers' clock arrival | within 47.2 ps of the mean (`core_clk`) | met, 41.1 ps (R23b: 56.8 ps on `u_map/entry[117]`) | sign-off |
| clock-pin slew at TT | 60 ps | missed on one pin, 63.8 ps on `u_map/step_read_q` (R23b: met, 41.2 ps) | sign-off |
| slew and capacitance | Liberty's | slew missed on 19 pins at SS, worst 503 ps on the net of an ECO split buffer (limit 320), 15 at TT, 12 at FF (R23b: 1 pin at SS, 36 at FF); capacitance met | sign-off |
| static IR drop | 2% a rail | 1.59% at 148.7 mW (TT workload), an estimate on typical-only SRAM views | sign-off |
| SRAM macros | 21 | 21 | floorplan |
| starting utilization, aspect | 52%, 1.4:1 | 51.94% of the core less the keep-out, core 1.400:1 | `scripts/check_floorplan.tcl` |
| die (outline goal) | 42,553.1 um2 | 243.216 x 174.960 um = 42,553 um2 | sign-off `goals` |
| SLVT share | at most 28% | 9.4% of cells | `scripts/check_cells.tcl` |
| coverage, lines and branches | 90% | 99.72%, 99.05% | sign-off |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | sign-off |
| DRC, LVS, routing | clean | 0 DRC and 0 router violations; LVS passes (metal traced to pins, macros as LEF) | sign-off |

Size. We had estimated about 50,000 placed cells. Synthesis gives 66,537
standard cells, and R24 places 87,869 with the clock tree, hold and repair
buffers (R17: 77,513; R22: 87,991 and R24 with 7,425 and 7,949 hold
buffers at the tree step, where R23b's hold repair took 761 larger ones to
the same area limit; the slew margin at global route adds about 1,200
buffers), besides the 21 macros. A hierarchical count of the frozen RTL puts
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
The latest run is R24 (`runs/r24_release.rst`), at 14 threads: `make
route` on a clean checkout of commit c9b0c20 with an empty build folder
and an empty home, then `make signoff` in that checkout at commit b84f468,
which changes only the ECO stage's inputs, so that every earlier stage
stood. Against R23b (`runs/r23_release.rst`) the ECO stage now aligns the
DAQ root's mean `scan_clk` arrival to the core's on the routed extraction
(threshold-voltage swaps of the buffers on the DAQ multiplexer's scan
input), splits nets driven by an input port and signal nets of 48 loads or
more, and traces a late port register up its tree to a repeater and a
balancing delay buffer taken out. R24's sign-off passes 24 checks: setup,
DAQ output hold in shift and port skew pass; internal hold at FF (-4.3
ps), AXI input hold in shift at SS (-4.4 ps) and one clock pin at 63.8 ps
of slew fail, and signal slew (19 pins at SS) and the record stay open.
Each of those followed the ECO's new detailed route or its own splits:
the hold endpoints and the clock pin met the ECO's aims before its
route, the AXI input hold came from aligning the configuration root too,
and the signal splits half way to the loads left four nets over the
limit. With `signoff/pending` brought to R24, a run of the slack, clocks,
electrical and record checks alone on R24's database reads all four OPEN.
Own checks: ECO, floorplan and scan targets, SLVT share, the
four-state reset on RTL and netlist and the scan shift through all 16
chains pass; the clock report (core_clk insertion 434.2 ps, skew 121.9 ps
at SS) and the two listed bench misses stand open. R24t, the ECO of commit
538d271 on R23b's route, closed DAQ output hold and the two slew misses
of R23b and is in the same record, as is R24b, the ECO of eaf5ab6 (a
BUFx12f beside the driver for each signal split) on R24's route: its
sign-off read signal slew on 43 pins at SS up to 844.5 ps and internal
hold -18.7 ps at FF (clock-pin slew met at 55.5 ps, port skew 43.6 ps),
worse than R24, and 9342812 reverts it. Commit 5b14be3 (shift alignment of the
DAQ root only, ECO hold aim 15 ps, clock-sink aim 50 ps) has not been
run, nor has 9342812.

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
  netlists pass every run from random and all-ones starts (R24).
- Setup: met at every corner in R22, R23b and R24 (+10.2 ps at SS in R24;
  R17 -55.9 ps). The misses came from clock skew on the crossbar paths
  (101.5 ps on R17's worst path); the ECO swaps the cells on the paths
  under 10 ps to SLVT under a hold guard (`runs/r18_closure_attempts.rst`).
- DAQ output hold in `shift`: met in R24t (+14.3 ps at FF) and R24 (+26.7
  ps; R23b -4.7 ps). The ECO stage aligns the DAQ root's mean `scan_clk`
  arrival to the core's on the routed extraction, at the fast corner
  (`flow/scripts/eco_shift.tcl`).
- Port skew of `cfg_clk` (12.8 ps in R22; fixed in c62a8dc), and of
  `core_clk` in R22 (28.3 ps) and R24 (41.1 ps at SS; R23b 56.8 ps on one
  register, `runs/r24_release.rst`).
- The two slew misses of R23b: the DAQ clock multiplexer's select (the
  `scan_mode` port's net, now split) and 36 scan-enable pins at FF (a net of
  102 loads, now split from a lower aim), met in R24t and R24.
- Shift mode: configuration and DAQ roots aligned on `scan_clk` before a
  shift hold repair of its own.
- Capacitance met; routing, DRC and LVS clean after the ECO's new route
  (R24).
- PLL keep-out blocked to signal wires on M1 to M4 and open on those layers
  in the abstract (`runs/r16_closure_attempts.rst`).
- Hand-off views from `make views`: GDS, LEF, Liberty at SS, TT and FF (one
  corner a session, no driving cell), netlists with and without physical
  cells, SPEF, a flat SDC for each mode and corner, each written with its
  corner alone loaded, and the clock report (`runs/views_readback.rst`,
  `runs/r23_clock_report.txt`).

Open (each stands in `signoff/pending` with its R24 figure):

- Internal hold at FF: -4.3 ps on three scan inputs, worst
  `u_sequencer/queue_tag[5][2]` to `u_sequencer/same_dropped[1]` (R23b met
  at +3.4 ps, R24t +3.2 ps). The flow read them above the ECO's 5 ps aim
  before the ECO's new detailed route, which moved them; 5b14be3 raises
  the aim to 15 ps, not yet run.
- AXI input hold in `shift` at SS: -4.4 ps, `s_axi_wstrb[0]` to
  `u_regs/write_strobe_q[0]`, after the ECO aligned the configuration root
  in shift as well (three buffers swapped, about 27 ps at SS on this
  check); 5b14be3 aligns the DAQ root only, not yet run.
- Clock-pin slew at TT: 63.8 ps on `u_map/step_read_q` (limit 60; R23b met
  at 41.2 ps). It read under the ECO's 60 ps aim at SS before the new
  route; 5b14be3 aims at 50 ps, not yet run.
- Signal slew: 19 pins at SS, worst 503 ps (limit 320), 15 at TT and 12 at
  FF, on nets of the ECO's own splits: a BUFx4 half way to the loads left
  its loads spread over 60 um, or the weak driver with half the wire. A
  BUFx12f beside the driver (R24b) read worse; one buffer does not mend
  loads 60 to 80 um apart on the lower layers, which come from the
  placement's buffer trees. Every one of these
  misses follows from the ECO's new detailed route, which takes every wire
  up: the flow sees its result only after the route, and no pass after it
  adds cells.
- `core_clk` insertion 434.2 ps and skew 121.9 ps at SS (106.0 ps at FF)
  in R24 (R17 428.4 and 116.6, R22 458.7 and 113.7, R23b 453.8 and 97.9). The alignment taps set
  the balancing target, and the routed trunk legs to the west alignment
  tap come later still. Four tree variants were tried at the tree step
  (R16a, kept; R16b, R16c and R18a, eight alignment taps, rejected), a
  trunk rule of twice the width broke the kit's width tables (R20), the
  balance at global route took skew to 113.7 ps (R22) and the leaf splits
  at the macros to 97.9 ps (R23b); this target stands with its best
  figures, R17's insertion of 428.4 ps and R23b's skew.
- The ECO's new detailed route costs setup: 9.3 ps on the flow's worst
  path in R23b, 10.0 ps in the trial on R22's database; sign-off still
  read +10.7 ps at SS (R24 +10.2 ps). The flow's two-corner view read
  -48.9 ps after R23b's ECO against sign-off's +10.7 ps on the same
  database (R24: +2.9 ps against +10.2 ps); the difference was not traced.
- R24's placement differs from R22's: R22 placed at 8 threads and R24 at
  14, and the count changes the placer's repair. `make signoff` uses 8
  threads unless `FLOW_CORES` says otherwise; the runs since R23 used 14.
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
