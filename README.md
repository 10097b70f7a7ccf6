# Osakaite-TCC

Osakaite-TCC is the spike-tagging and readout-flag core of a calorimeter
trigger concentrator: one flat ASAP7 block (level `tcc`, top `tcc_top`) at
1.06 GHz with 21 SRAM macros. It aligns eight energy links and eight tag
links in SRAM, builds the 68 trigger towers of each bunch crossing through a
steering map and four tower builders, sends four primitives a cycle, and
keeps 2-bit readout flags in a 512-crossing ring for the Level-1 accept.

**Nothing is signed off yet.** Release 1.0 is run R17, one `make signoff`
from a clean checkout of commit 86c972a, with the verdict SIGNOFF FAIL
(`runs/r17_release.rst`). The latest run is R27 (`runs/r25_r27_release.rst`):
R24's build folder (`make route` on a clean checkout of commit c9b0c20,
then the ECO stage of commit b84f468), then `make signoff` at commit
f215255, whose ECO stage is byte for byte b84f468's, so that it runs the new
patch stage, the finish, the views and sign-off, at 14 threads. Its verdict
is **SIGNOFF FAIL** on one check: AXI input hold in shift mode misses by
4.3 ps at SS, and stands open in `signoff/pending` with the record. Setup,
internal hold at every corner, DAQ output hold in shift, port skew,
clock-pin slew, signal slew and capacitance, routing, DRC, LVS and
gate-level simulation pass. Among the own checks the clock tree's insertion
and skew and two listed bench misses stand open (section Status).

![Routed layout of R27](runs/r27_route_small.png)

Routed layout of R27 (commits c9b0c20, b84f468 and f215255): flops coloured by unit (blue energy
lanes, orange tag lanes, green crossbar, red builders, brown classifier,
pink ring, grey readout, olive sequencer, cyan map), other cells light
grey, macros framed, PLL keep-out in red. A larger picture is
`runs/r27_route.png`.

## Targets and results

Every figure is from R27 (R24's clean-checkout build: commit c9b0c20 to
route, b84f468 for the ECO; commit f215255 from the patch stage on) unless
the row says otherwise.

| target (specification) | limit | measured | source |
| --- | --- | --- | --- |
| clock period, `core_clk`, setup at SS in `func` | 943.4 ps | met, WNS +8.6 ps (+204.5 ps at TT, +272.4 ps at FF) | sign-off |
| hold, every mode and corner | 0 | `func` met at every corner (+8.4 ps at FF, +17.1 ps at TT, +28.5 ps at SS; R24 -4.3 ps at FF); `shift` met at FF (+8.4 ps, DAQ outputs included) and TT (+12.9 ps); AXI input hold in `shift` missed by 4.3 ps at SS (`s_axi_wstrb[0]`; R24 -4.4 ps) | sign-off |
| first alignment read to last primitive out | at most 36 cycles | 31 cycles (`FIGURE latency_cycles`) | bench `test=workload` |
| cycles a crossing occupies the primitive output | at most 22 | 22 (`FIGURE crossing_cycles`) | bench `test=workload` |
| insertion delay `core_clk` / `cfg_clk` | 350 / 420 ps | core_clk 434.1 ps max at SS, missed (best R17 428.4 ps); cfg_clk 383.5 ps | `make clock-report` |
| skew per domain | 80 ps | core_clk 121.8 ps (SS) and 105.9 ps (FF), missed (best R23b 97.9 ps); cfg_clk 47.3 ps; daq_clk 10.5 ps | `make clock-report` |
| regional gate outputs, gated share, enables | 20 ps, 90%, met | within 10.1 ps; 99.6% of core_clk flops; every enable met in `func` and `shift` (least hold slack 37.7 ps, at FF) | `make clock-report` |
| port registers' clock arrival | within 47.2 ps of the mean (`core_clk`) | met, 41.0 ps (R25: 53.7 ps on `u_map/load_data[6]`) | sign-off |
| clock-pin slew at TT | 60 ps | met, 44.1 ps (R24: 63.8 ps on `u_map/step_read_q`) | sign-off |
| slew and capacitance | Liberty's | met at every corner (R24: 19 pins over at SS, worst 503 ps); capacitance met | sign-off |
| static IR drop | 2% a rail | 1.59% at 148.7 mW (TT workload), an estimate on typical-only SRAM views | sign-off |
| SRAM macros | 21 | 21 | floorplan |
| starting utilization, aspect | 52%, 1.4:1 | 51.94% of the core less the keep-out, core 1.400:1 | `scripts/check_floorplan.tcl` |
| die (outline goal) | 42,553.1 um2 | 243.216 x 174.960 um = 42,553 um2 | sign-off `goals` |
| SLVT share | at most 28% | 9.4% of cells | `scripts/check_cells.tcl` |
| coverage, lines and branches | 90% | 99.72%, 99.05% | sign-off |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | sign-off |
| DRC, LVS, routing | clean | 0 DRC and 0 router violations; LVS passes (metal traced to pins, macros as LEF) | sign-off |

Size. We had estimated about 50,000 placed cells. Synthesis gives 66,537
standard cells, and R27 places 87,888 with the clock tree, hold and repair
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
The latest run is R27 (`runs/r25_r27_release.rst`), at 14 threads. Its
build folder is R24's (`runs/r24_release.rst`): `make route` on a clean
checkout of commit c9b0c20 with an empty build folder and an empty home,
then the ECO stage of commit b84f468. `make signoff` at commit f215255 then
ran the new patch stage (`flow/scripts/eco_patch.tcl`, `make patch`), the
finish, the views and sign-off; f215255's ECO stage is byte for byte
b84f468's, so its stamp stood. The patch stage mends what the ECO's full
new route leaves, on a new extraction each pass: larger drive strengths
for drivers of slow loads, a buffer at the far loads' centre where no size
is enough, a copy of a clock leaf driver for sinks over the aim, delay
cells for hold, and an incremental route of the touched nets only. In R27
its first pass (11 resized drivers, 3 splits, 12 delay cells, 2 clock
copies) and second (1, 1 and 1) closed internal hold, the clock pin and
signal slew, and its third found nothing to patch. Sign-off passes 24
checks; AXI input hold in shift misses by 4.3 ps at SS and, with the
record, stands open; with `signoff/pending` brought to R27, a run of the
slack, clocks, electrical and record checks alone on R27's database reads
slack and record OPEN and the others PASS. Own checks: ECO, patch,
floorplan and scan targets, SLVT share, the four-state reset on RTL and
netlist and the scan shift through all 16 chains pass; the clock report
(core_clk insertion 434.1 ps, skew 121.8 ps at SS) and the two listed
bench misses stand open.

R25 ran commit 5b14be3's ECO (DAQ root alone aligned in shift, hold aim 15
ps, clock-sink aim 50 ps) on R24's route: it met AXI input hold in shift
and the clock pin, but its new route ended with two M3 spacing violations,
internal hold read -8.2 ps at FF and port skew 53.7 ps. R26 ran the patch
stage on R25's ECO database: its route stopped twice on scan-enable pins
without access points (DRT-1231) on untouched nets, and with those two
large nets taken up stalled at 1,776 violations, so it was stopped.
f215255 sets the ECO stage back to b84f468's inputs.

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
  netlists pass every run from random and all-ones starts (R27).
- Setup: met at every corner in R22, R23b, R24 and R27 (+8.6 ps at SS in
  R27; R17 -55.9 ps). The misses came from clock skew on the crossbar paths
  (101.5 ps on R17's worst path); the ECO swaps the cells on the paths
  under 10 ps to SLVT under a hold guard (`runs/r18_closure_attempts.rst`).
- Internal hold at every corner in both modes: met in R27 (+8.4 ps at FF;
  R24 -4.3 ps on three scan inputs, R25 -8.2 ps). The ECO's full new route
  moved hold by up to 9 ps after its hold patch; the patch stage puts delay
  cells on a new extraction and routes only the nets it touched
  (`runs/r25_r27_release.rst`).
- DAQ output hold in `shift`: met in R24t (+14.3 ps at FF), R24 (+26.7
  ps) and R27 (every shift hold at FF at least +8.4 ps; R23b -4.7 ps). The
  ECO stage aligns the DAQ root's mean `scan_clk` arrival to the core's on
  the routed extraction, at the fast corner (`flow/scripts/eco_shift.tcl`).
- Port skew of `cfg_clk` (12.8 ps in R22; fixed in c62a8dc), and of
  `core_clk` in R22 (28.3 ps), R24 (41.1 ps) and R27 (41.0 ps at SS;
  R23b 56.8 ps and R25 53.7 ps on one register each).
- Clock-pin slew at TT: 44.1 ps in R27 (R24 63.8 ps on `u_map/step_read_q`):
  the patch stage copies the leaf driver of sinks over 55 ps at SS where no
  larger size is enough.
- Signal slew at every corner in R27 (R24: 19 pins at SS up to 503 ps, on
  nets of the ECO's own splits): the patch stage sizes each slow driver by
  its extracted net and splits the loads that the largest size leaves over
  290 ps.
- The two slew misses of R23b: the DAQ clock multiplexer's select (the
  `scan_mode` port's net, now split) and 36 scan-enable pins at FF (a net of
  102 loads, now split from a lower aim), met in R24t, R24 and R27.
- Shift mode: configuration and DAQ roots aligned on `scan_clk` before a
  shift hold repair of its own.
- Capacitance met; routing, DRC and LVS clean after the patch stage's
  incremental routes (R27).
- PLL keep-out blocked to signal wires on M1 to M4 and open on those layers
  in the abstract (`runs/r16_closure_attempts.rst`).
- Hand-off views from `make views`: GDS, LEF, Liberty at SS, TT and FF (one
  corner a session, no driving cell), netlists with and without physical
  cells, SPEF, a flat SDC for each mode and corner, each written with its
  corner alone loaded, and the clock report (`runs/views_readback.rst`,
  `runs/r27_clock_report.txt`).

Open (each stands in `signoff/pending` with its R27 figure):

- AXI input hold in `shift` at SS: -4.3 ps, `s_axi_wstrb[0]` to
  `u_regs/write_strobe_q[0]` (R24 -4.4 ps), after the ECO of b84f468's
  inputs aligned the configuration root in shift as well (three buffers
  swapped, about 27 ps at SS on this check). Aligning the DAQ root only
  met it in R25 (5b14be3), whose ECO route read worse elsewhere (section
  above), so the ECO stage stands at b84f468's inputs. The patch stage
  leaves the AXI ports out of its hold patch (with both corners in one
  session `cfg_clk_out`'s latency mixes them) and loads the `func`
  constraints only, so it does not see this check; a delay cell ahead of
  `u_regs/write_strobe_q[0]`, chosen in a session of the slow corner with
  the shift constraints, was not tried.
- `core_clk` insertion 434.1 ps and skew 121.8 ps at SS (105.9 ps at FF)
  in R27 (R17 428.4 and 116.6, R22 458.7 and 113.7, R23b 453.8 and 97.9). The alignment taps set
  the balancing target, and the routed trunk legs to the west alignment
  tap come later still. Four tree variants were tried at the tree step
  (R16a, kept; R16b, R16c and R18a, eight alignment taps, rejected), a
  trunk rule of twice the width broke the kit's width tables (R20), the
  balance at global route took skew to 113.7 ps (R22) and the leaf splits
  at the macros to 97.9 ps (R23b); this target stands with its best
  figures, R17's insertion of 428.4 ps and R23b's skew.
- The patch stage on R25's ECO database (R26) stopped twice on scan-enable
  pins without access points (DRT-1231) of nets it had not touched, and
  with those nets taken up its route stalled at 1,776 violations; why the
  router asks for those pins there and not on R24's database was not
  traced. Only R24's ECO database has been patched to completion.
- `flow/scripts/eco_patch.tcl` repeats blocks of `flow/scripts/eco.tcl`
  (the hold delay cells, the clock-driver copy, the router's arguments and
  the cell checks; `duplicates` lists them). Folding them into shared
  procedures changes the ECO stage's inputs and so its result, which R27
  keeps at b84f468's; it is left for the next change of the ECO stage.
- The ECO's new detailed route costs setup: 9.3 ps on the flow's worst
  path in R23b, 10.0 ps in the trial on R22's database; sign-off read
  +10.7 ps at SS in R23b, +10.2 ps in R24 and +8.6 ps in R27 after the
  patch stage. The flow's two-corner view read -48.9 ps after R23b's ECO
  against sign-off's +10.7 ps on the same database (R27: +8.6 ps in both);
  the R23b difference was not traced.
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
| `make signoff` | the whole level from a clean checkout to GDS and hand-off views (synthesis, floorplan, placement, clock tree with the shift step, route, ECO, patch, finish), then `signoff run signoff/tcc.toml` and the own checks (`scripts/own_checks.sh`) |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF, a flat SDC for each mode and corner and the clock report, into `build/views` |
| `make place` | synthesis, floorplan and placement with ORFS into `build/flow` |
| `make flow-check` | the flow through placement, its own checks, `signoff run --early` and the floorplan check |
| `make ci` | `make test` and `make flow-check`, as `.ci/run` calls them |
| `make clock-report` | insertion, skew, gate arrival and enable slack in both modes at SS and FF on the final database |
| `make eco` | the flow through the ECO on the routed database |
| `make patch` | the flow through the patch stage after the ECO (`flow/scripts/eco_patch.tcl`) |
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
