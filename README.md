# Osakaite-TCC

Osakaite-TCC is the spike-tagging and readout-flag core of a calorimeter
trigger concentrator: one flat ASAP7 block (level `tcc`, top `tcc_top`) at
1.06 GHz with 21 SRAM macros. It aligns eight energy links and eight tag
links in SRAM, builds the 68 trigger towers of each bunch crossing through a
steering map and four tower builders, sends four primitives a cycle, and
keeps 2-bit readout flags in a 512-crossing ring for the Level-1 accept.

Release 1.0 is run R17, one `make signoff` from a clean checkout of commit
86c972a, with the verdict SIGNOFF FAIL (`runs/r17_release.rst`). The latest
run is R29 (`runs/r29_release.rst`): `make signoff` from a fresh clone with
an empty build folder and an empty home, at 14 threads, started at commit
98ed5ca and, after a session stop in its detailed route, resumed from its
stamps at commit 3f3caf8; its sign-off and own checks ran commit 681c6ac's
testbench and pending rows (no file of the flow, the RTL or the sign-off
configuration differs between these commits). From the detailed route on
it rebuilt R24's and R28's databases byte for byte, so its figures are
R28's (`runs/r28_release.rst`), and its sign-off reads **SIGNOFF PASS** (28 passed; lock, frozen, antenna, rebuilt, levels and faults not applicable).
A record run on R29's build folder from the repository's folder
also reads SIGNOFF PASS (28 passed, lock included) and wrote
`runs/signoff.csv`, byte for byte the file of R28's record run. A second
record run on the same build folder with commit e7ed4dd's testbench and
pending rows (`signoff run signoff/tcc.toml -D work=flow -j 12 --record`)
reads SIGNOFF PASS (28 passed, lock included; gatesim 24 of 24 with
`test=tag_lanes`) and wrote `runs/signoff.csv` unchanged. R28 was
the same database from R24's build folder (`make route` at commit c9b0c20,
the ECO of b84f468, then commit 3931721 from the patch stage on). Among the own
checks the clock tree's insertion and skew and one listed bench miss
stand open (section Status), so the block is not yet accepted for hand-off.
R31 (`runs/r31_release.rst`) balanced the `core_clk` tree on the routed
database and brought the ECO database to 401.1 ps of insertion and 86.3
ps of skew at SS, but its patch stage left two M3 spacing violations at
the PLL keep-out's edge, so it has no final database or sign-off; the
flow stays R29's and R31's changes are kept as a patch.

![Routed layout of R28 and R29](runs/r28_route_small.png)

Routed layout of R28, which R29 rebuilt byte for byte (commits c9b0c20,
b84f468 and 3931721; R29 from a clean checkout): flops coloured by unit (blue energy
lanes, orange tag lanes, green crossbar, red builders, brown classifier,
pink ring, grey readout, olive sequencer, cyan map), other cells light
grey, macros framed, PLL keep-out in red. A larger picture is
`runs/r28_route.png`.

## Targets and results

Every figure is from R28's database, which R29 rebuilt byte for byte from
a clean checkout (R28: R24's clean-checkout build, commit c9b0c20 to
route, b84f468 for the ECO, commit 3931721 from the patch stage on),
unless the row says otherwise.

| target (specification) | limit | measured | source |
| --- | --- | --- | --- |
| clock period, `core_clk`, setup at SS in `func` | 943.4 ps | met, WNS +8.6 ps (+204.5 ps at TT, +273.3 ps at FF) | sign-off |
| hold, every mode and corner | 0 | met: `func` +8.3 ps at FF, +17.1 ps at TT, +28.5 ps at SS; `shift` +8.3 ps at FF (DAQ outputs included), +17.1 ps at TT, +14.1 ps at SS (AXI inputs included; R27 -4.3 ps on `s_axi_wstrb[0]`) | sign-off |
| first alignment read to last primitive out | at most 36 cycles | 31 cycles (`FIGURE latency_cycles`) | bench `test=workload` |
| cycles a crossing occupies the primitive output | at most 22 | 22 (`FIGURE crossing_cycles`) | bench `test=workload` |
| insertion delay `core_clk` / `cfg_clk` | 350 / 420 ps | core_clk 434.4 ps max at SS, missed (R31's ECO database, not finished: 401.1 ps); cfg_clk 383.5 ps | `make clock-report` |
| skew per domain | 80 ps | core_clk 122.1 ps (SS) and 106.2 ps (FF), missed (R31's ECO database, not finished: 86.3 and 83.1 ps); cfg_clk 47.3 ps; daq_clk 10.5 ps | `make clock-report` |
| regional gate outputs, gated share, enables | 20 ps, 90%, met | within 10.1 ps; 99.6% of core_clk flops; every enable met in `func` and `shift` (least hold slack 37.7 ps, at FF) | `make clock-report` |
| port registers' clock arrival | within 47.2 ps of the mean (`core_clk`) | met, 41.1 ps (R25: 53.7 ps on `u_map/load_data[6]`) | sign-off |
| clock-pin slew at TT | 60 ps | met, 44.1 ps (R24: 63.8 ps on `u_map/step_read_q`) | sign-off |
| slew and capacitance | Liberty's | met at every corner (R24: 19 pins over at SS, worst 503 ps); capacitance met | sign-off |
| static IR drop | 2% a rail | 1.59% at 148.7 mW (TT workload), an estimate on typical-only SRAM views | sign-off |
| SRAM macros | 21 | 21 | floorplan |
| starting utilization, aspect | 52%, 1.4:1 | 51.94% of the core less the keep-out, core 1.400:1 | `scripts/check_floorplan.tcl` |
| die (outline goal) | 42,553.1 um2 | 243.216 x 174.960 um = 42,553 um2 | sign-off `goals` |
| SLVT share | at most 28% | 9.4% of cells | `scripts/check_cells.tcl` |
| coverage, lines and branches | 90% | 99.72%, 99.05% | sign-off, testbench of commit a0b37f9 |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | sign-off, testbench of commit a0b37f9 |
| DRC, LVS, routing | clean | 0 DRC and 0 router violations; LVS passes (metal traced to pins, macros as LEF) | sign-off |

Size. We had estimated about 50,000 placed cells. Synthesis gives 66,537
standard cells, and R28 places 87,893 with the clock tree, hold and repair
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
The latest run is R29 (`runs/r29_release.rst`), `make signoff` from a
clean checkout at 14 threads (commits 98ed5ca, 3f3caf8 and 681c6ac, which
differ in documents, the testbench and pending rows only). It rebuilt
R28's final database byte for byte and its sign-off reads SIGNOFF PASS
(28 passed; lock, frozen, antenna, rebuilt, levels and faults not applicable). Its own checks (the recipe's, and a second run of the same
script on its final database while the recipe wrote the views) pass but
for the two open rows: the clock report and the one listed bench miss, and
`make signoff` ended without an error.

R31 (`runs/r31_release.rst`) ran the ECO and the patch stage again on
a copy of R29's build folder with a balance of the `core_clk` tree on the
routed extraction, SPEF-first constraint reading and the ECO's shared
procedures. Its ECO database reads 401.1 ps of insertion and 86.3 ps of
skew at SS. Its patch stage's first pass kept two M3 spacing violations
of one net at the PLL keep-out's top edge through three versions of the
stage, so R31 has no final database; the flow in the repository is R29's,
and R31's changes are `runs/r31_release/flow.patch`.

R28 (`runs/r28_release.rst`) ran at 14 threads. Its build
folder is R24's (`runs/r24_release.rst`): `make route` on a clean checkout
of commit c9b0c20 with an empty build folder and an empty home, then the
ECO stage of commit b84f468, whose scripts and settings every later commit
keeps byte for byte, so its stamp stood. `make signoff` at commit 3931721
then ran the patch stage (`flow/scripts/eco_patch.tcl`, `make patch`), the
finish, the views, sign-off and the own checks. The patch stage mends what
the ECO's full new route leaves, on a new extraction each pass: larger
drive strengths for drivers of slow loads, a buffer at the far loads'
centre where no size is enough, a copy of a clock leaf driver for sinks
over the aim, delay cells for hold and, from 3931721, delay cells behind
the input buffers of AXI inputs whose hold in shift reads under 12 ps at
SS in a session of that corner alone with the shift constraints; then an
incremental route of the touched nets only. In R28 its first pass took R27's
edits and five such delay cells, its second R27's three, and its third
found nothing to patch. Sign-off passed 26 checks; the one failed item was
the pending row of the AXI input hold in shift, which had nothing left
under it. With `signoff/pending` brought to R28 (commit 3f7c65e), a whole
sign-off run with `--record` on R28's build folder reads SIGNOFF PASS
(28 checks passed; frozen, antenna, rebuilt, levels, faults and record
not applicable) and wrote `runs/signoff.csv`.
Own checks: ECO, patch, floorplan and scan targets, SLVT share, the
four-state reset on RTL and netlist and the scan shift through all 16
chains pass; the clock report (core_clk insertion 434.4 ps, skew 122.1 ps
at SS) and the two listed bench misses then stood open (one since
corrected in the testbench, section Closed).

R27 (`runs/r25_r27_release.rst`), the patch stage's first run, closed
internal hold, the clock pin and signal slew on R24's ECO database and
left the AXI input hold in shift at -4.3 ps. R25 ran commit 5b14be3's ECO (DAQ root alone aligned in shift, hold aim 15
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
  netlists pass every run from random and all-ones starts (R28).
- Setup: met at every corner in R22, R23b, R24, R27 and R28 (+8.6 ps at
  SS in R28; R17 -55.9 ps). The misses came from clock skew on the crossbar paths
  (101.5 ps on R17's worst path); the ECO swaps the cells on the paths
  under 10 ps to SLVT under a hold guard (`runs/r18_closure_attempts.rst`).
- Internal hold at every corner in both modes: met in R27 and R28 (+8.3
  ps at FF in R28; R24 -4.3 ps on three scan inputs, R25 -8.2 ps). The ECO's full new route
  moved hold by up to 9 ps after its hold patch; the patch stage puts delay
  cells on a new extraction and routes only the nets it touched
  (`runs/r25_r27_release.rst`).
- DAQ output hold in `shift`: met in R24t (+14.3 ps at FF), R24 (+26.7
  ps), R27 and R28 (every shift hold at FF at least +8.3 ps in R28; R23b
  -4.7 ps). The
  ECO stage aligns the DAQ root's mean `scan_clk` arrival to the core's on
  the routed extraction, at the fast corner (`flow/scripts/eco_shift.tcl`).
- Port skew of `cfg_clk` (12.8 ps in R22; fixed in c62a8dc), and of
  `core_clk` in R22 (28.3 ps), R24 (41.1 ps), R27 (41.0 ps) and R28
  (41.1 ps at SS;
  R23b 56.8 ps and R25 53.7 ps on one register each).
- Clock-pin slew at TT: 44.1 ps in R27 and R28 (R24 63.8 ps on
  `u_map/step_read_q`):
  the patch stage copies the leaf driver of sinks over 55 ps at SS where no
  larger size is enough.
- Signal slew at every corner in R27 and R28 (R24: 19 pins at SS up to 503 ps, on
  nets of the ECO's own splits): the patch stage sizes each slow driver by
  its extracted net and splits the loads that the largest size leaves over
  290 ps.
- The two slew misses of R23b: the DAQ clock multiplexer's select (the
  `scan_mode` port's net, now split) and 36 scan-enable pins at FF (a net of
  102 loads, now split from a lower aim), met in R24t, R24, R27 and R28.
- Shift mode: configuration and DAQ roots aligned on `scan_clk` before a
  shift hold repair of its own.
- Capacitance met; routing, DRC and LVS clean after the patch stage's
  incremental routes (R27, R28).
- AXI input hold in `shift` at SS: +14.1 ps worst shift hold at SS in
  R28 (R27 -4.3 ps on `s_axi_wstrb[0]`, R24 -4.4 ps). It came from the
  ECO's shift alignment of the configuration root; the patch stage's
  shift step, at SS alone with the shift constraints, put one HB1xp67
  behind the input buffer of each of the five AXI inputs under 12 ps
  (`runs/r28_release.rst`).
- `make signoff` from a clean checkout: R29 (SIGNOFF PASS, 28 passed; lock, frozen, antenna, rebuilt, levels and faults not applicable), with
  databases equal to R24's and R28's from the detailed route on
  (`runs/r29_release.rst`). Its sign-off's record check matched
  `runs/signoff.csv` (R28's record run), and a record run on R29's build
  folder (SIGNOFF PASS, 28 passed, lock included) wrote the same file
  again, byte for byte.
- The handshake sweep of `test=core_reset_daq` (a core reset from each of
  76 edges into a DAQ reset's handshake), a listed miss until now: its last
  step put an L1A at the second edge with `core_rst_n` high, which the
  interface note leaves open and the RTL's two-stage synchronizer holds in
  reset, while the testbench's model left only the first edge open. The
  model now leaves both open and the sweep runs in the bench list without
  a plusarg (`doc/spec.rst`, Known misses). With it, `signoff run --only
  lock,design,bench,coverage,mutants` passed: 16 bench runs, coverage
  99.72% of lines and 99.05% of branches, mutants 26 of 30 and 20 of 20,
  the same four survivors as before.
- Three places on the tag lanes where the interface note was silent and
  the testbench's model and the RTL differed (specification, Known misses
  and gaps). The note now states what the frozen RTL does, the testbench's
  model and the reference model follow it, and the new run
  `test=tag_lanes` drives each case. With the former testbench model that
  run fails at all three.
  - The edges at which a tag word is written, queued or dropped (interface
    note, section Tag-link buffering). An entry is free from the edge after
    its read, one waiting word leaves the eight-word queue an edge, and a
    newly taken crossing reaches the read pointer seven edges after its
    confirming word 0. This decides which words a tag link keeps once it
    runs more than three crossings ahead of its reads. The run puts tag
    link 0 124 edges ahead and lets a crossing under an older tag meet its
    full FIFO, which catches mutant 20.
  - The read from which a crossing that closes during its read is marked:
    the read at the edge after its third idle cycle, the next crossing's
    word 0 or its 23rd word arrives.
  - Tag words that arrive before the first crossing is taken (a lag of
    zero crossings), which are written and read like any others.

  The checks of `make test` (`signoff run signoff/tcc.toml --only
  lock,design,bench,coverage,mutants -j 4`) on the testbench of commit
  a0b37f9 passed, and again in a clean clone of commit 5ae64e9 with an
  empty home: 17 bench items (the 12 runs pass), coverage 99.72% of
  lines (1082 of 1085) and 99.05% of branches (419 of 423), unchanged,
  and mutants 27 of 30 in `all` (one more proved equivalent, one set
  aside) and 20 of 20 in `control`. A run with `--only
  lock,design,bench,coverage` gave the same bench and coverage figures.
  Timed one at a time from the `scripts/bench.sh` build, `test=tag_lanes`
  takes 0.3 s against 9.6 s for the other eleven runs. The bench list now
  holds twelve runs, the sign-off's maximum. The reference model's replay
  still agrees with the workload run, and also with a workload in which
  tag links 0 and 1 ran more than three crossings ahead (a scratch copy of
  the bench, not kept). The gate-level runs of the netlists (`gatesim`)
  pass 24 of 24 in the record run of commit e7ed4dd on R29's build
  folder. The NB = 5 and 6 copies were not run with `test=tag_lanes`; the
  NB = 5 and 6 runs of `scripts/bench.sh` pass with the new model.
- PLL keep-out blocked to signal wires on M1 to M4 and open on those layers
  in the abstract (`runs/r16_closure_attempts.rst`).
- Hand-off views from `make views`: GDS, LEF, Liberty at SS, TT and FF (one
  corner a session, no driving cell), netlists with and without physical
  cells, SPEF, a flat SDC for each mode and corner, each written with its
  corner alone loaded after the extraction, and the clock report
  (`runs/views_readback.rst`, `runs/r28_clock_report.txt`). In R28 every
  flat SDC names the same port-budget reference registers as sign-off's
  constraints of that mode and corner (R19's SS file: 6.8 ps off).
  R29's views were read back against its block at SS and FF
  (`runs/views_readback.rst`).

Open (the own checks' misses stand in `signoff/pending` with their R28
figures):

- `core_clk` insertion 434.4 ps and skew 122.1 ps at SS (106.2 ps at FF)
  in R28 (R27 434.1 and 121.8, R17 428.4 and 116.6, R22 458.7 and 113.7, R23b 453.8 and 97.9). R31
  (`runs/r31_release.rst`) balanced the tree on the routed extraction: the
  ECO took the delay buffers out ahead of the latest taps and put delay
  buffers ahead of early leaves, which gave its database 401.1 ps and 86.3
  ps at SS (83.1 ps at FF); the patch stage's balance of the leaves that
  the ECO's new route moved never completed, because that stage's first
  pass kept two M3 spacing violations at the PLL keep-out's edge. The
  insertion delay stays 51 ps over the limit with the west alignment tap
  free of delay buffers, so only a shorter trunk or a faster tree can meet
  it. The alignment taps set
  the balancing target, and the routed trunk legs to the west alignment
  tap come later still. Four tree variants were tried at the tree step
  (R16a, kept; R16b, R16c and R18a, eight alignment taps, rejected), a
  trunk rule of twice the width broke the kit's width tables (R20), the
  balance at global route took skew to 113.7 ps (R22) and the leaf splits
  at the macros to 97.9 ps (R23b); this target stands with its best
  figures, R17's insertion of 428.4 ps and R23b's skew. R30
  (`runs/r30_clock_trials.rst`) read R28's routed tree by group and tried
  five tree-step changes and six global-route readings on R24's placement;
  none is taken. Taking out the tree builder's root buffer beside each tap
  lowered the register taps by 16.8 ps, but the gate taps' trees, one level
  deeper, then set the target; the clock layer range M6 to M7 took 39 ps
  off one tree's insertion maximum at global route and added 62 ps to the
  other's; and group
  means moved by up to 30 ps between two global routes of nearly the same
  netlist. The trunks start at the regional gates beside the `core_clk`
  pin on the south edge, 228.7 um from the farthest tap.
- The patch stage on R25's ECO database (R26) stopped twice on scan-enable
  pins without access points (DRT-1231) of nets it had not touched, and
  with those nets taken up its route stalled at 1,776 violations; why the
  router asks for those pins there and not on R24's database was not
  traced. Only R24's ECO database has been patched to completion.
- `flow/scripts/eco_patch.tcl` repeats blocks of `flow/scripts/eco.tcl`
  (the hold delay cells, the clock-driver copy, the router's arguments and
  the cell checks; `duplicates` lists them). The ECO, its shift alignment
  and the patch stage's `func` session read the SDC before the SPEF, so
  their port budgets take reference registers from arrivals without wires
  (the views and the shift step no longer do). R31's patch
  (`runs/r31_release/flow.patch`) folds the blocks into shared procedures
  and reads the SPEF first; it is not in the flow, because R31 did not
  finish.
- The ECO's full new route can leave a signal net along the PLL keep-out's
  top edge, where its M3 shapes come closer to the keep-out's obstruction
  than the spacing rule allows (R31, net37052). R29's route does not, but no
  stage keeps cells or global routes out of the row along that edge.
- The ECO's new detailed route costs setup: 9.3 ps on the flow's worst
  path in R23b, 10.0 ps in the trial on R22's database; sign-off read
  +10.7 ps at SS in R23b, +10.2 ps in R24 and +8.6 ps in R27 and R28
  after the patch stage. The flow's two-corner view read -48.9 ps after
  R23b's ECO against sign-off's +10.7 ps on the same database (R28: +8.6
  ps in both);
  the R23b difference was not traced.
- R24's placement differs from R22's: R22 placed at 8 threads and R24 at
  14, and the count changes the placer's repair. `make signoff` uses 8
  threads unless `FLOW_CORES` says otherwise; the runs since R23 used 14.
- One bench run fails and is a listed miss (`tb/miss_runs.txt`, run by
  `scripts/bench.sh misses` and the own checks): the tag lane marks a late
  lost first word only from its close (`test=late_first_word`), a weakness
  of the frozen RTL.
- Mutants: three of the 30 drawn in `all` survive (12, 13 and 16 of
  `make test`). Mutants 13 and 16 only open the builders' clock gate more
  often than needed and 12 moves the core reset's release by one edge,
  inside the interface note's stated uncertainty, so no check at the ports
  can see them. A bench check bound inside `tcc_clocking` caught all three
  on hand-mutated copies but is refused by sign-off's `design` check,
  because the bench may not reach inside the design. Mutant 20 is now
  caught by `test=tag_lanes`, and mutant 107 of `control`, which survived
  R19b, by the tag-FIFO rounds of `test=link_errors`.
- The sequencer fence raised placed wirelength by 16%. The Liberty models
  leave out the 5% derates on their setup and hold arcs and carry no AXI
  arcs, and R29's output arcs read 28 ps pessimistic on setup and 34 to
  49 ps optimistic on hold at SS against the block, for a cause not traced
  (`runs/views_readback.rst`). The flat SDCs' port budgets were compared
  with sign-off's by their reference registers only, not line by line.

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
| `make patch` | the flow through the patch stage after the ECO (`flow/scripts/eco_patch.tcl`, with its shift-mode step for the AXI inputs) |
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
