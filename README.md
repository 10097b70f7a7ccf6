# Osakaite-TCC

Osakaite-TCC is the spike-tagging and readout-flag core of a calorimeter
trigger concentrator: one flat ASAP7 block (level `tcc`, top `tcc_top`) at
1.06 GHz with 21 SRAM macros. It aligns eight energy links and eight tag
links in SRAM, builds the 68 trigger towers of each bunch crossing through a
steering map and four tower builders, sends four primitives a cycle, and
keeps 2-bit readout flags in a 512-crossing ring for the Level-1 accept.

The RTL at this commit carries every mend entered in the design review,
section Defects found after the RTL freeze (D1 to D10), each with a bench
run that fails on the RTL before it. The last is D10: a tag lane now holds
96 words, its 64-entry macro and a 32-word queue, so that a crossing read
eight edges late after a faulty word 0 on an early energy link loses no
tag word at 80 or 81 edges of tag-lag spread. The floorplan sizes the
outline from the synthesized cells at 52%.

No layout of this RTL has signed off. R43 (`runs/r43_release.rst`),
`make signoff` from a clean checkout of commit a8960b0 with the patch
stage's new balance (commit 813ac3b), reached the ECO and was stopped
there to land, without a patch stage, finish, views or sign-off
(section Status); R42 before it reached the third patch pass. The last
finished layout, R35, is of the RTL before the mends (frozen at commit
2180877) and lacks every one of them. The targets table's layout rows are
therefore R35's; its bench, coverage, mutant, utilization and die rows are
this RTL's own.

![Routed layout of R35](runs/r35_route_small.png)

Routed layout of R35, the last finished layout (RTL before the mends):
flops coloured by unit (blue energy lanes, orange tag lanes, green
crossbar, red builders, brown classifier, pink ring, grey readout, olive
sequencer, cyan map), other cells light grey, macros framed, PLL keep-out
in red. A larger picture is `runs/r35_route.png`.

## Targets and results

Every layout figure is from R35 (commit 5915e80 from the ECO on, the
clean-checkout databases of commit f4afe12 before it), a layout of the RTL
before the mends, unless the row says otherwise. The bench, coverage and
mutant rows are this RTL's `make test` (a clean clone of commit b476845
with an empty home, 4 threads), and the utilization and die rows R42's
floorplan.

| target (specification) | limit | measured | source |
| --- | --- | --- | --- |
| clock period, `core_clk`, setup at SS in `func` | 943.4 ps | met, WNS +10.9 ps (+185.7 ps at TT, +271.3 ps at FF) | sign-off |
| hold, every mode and corner | 0 | met: `func` +8.25 ps at FF, +16.2 ps at TT, +24.7 ps at SS; `shift` +8.25 ps at FF, +16.2 ps at TT, +16.3 ps at SS | sign-off |
| first alignment read to last primitive out | at most 36 cycles | 31 cycles (`FIGURE latency_cycles`) | bench `test=workload` |
| cycles a crossing occupies the primitive output | at most 22 | 22 (`FIGURE crossing_cycles`) | bench `test=workload` |
| insertion delay `core_clk` / `cfg_clk` | 350 / 420 ps | core_clk 437.2 ps max at SS, missed; cfg_clk 421.5 ps, missed | `make clock-report` |
| skew per domain | 80 ps | core_clk 82.5 ps at SS, missed, and 79.9 ps at FF; cfg_clk 64.1 ps; daq_clk 7.0 ps | `make clock-report` |
| regional gate outputs, gated share, enables | 20 ps, 90%, met | within 12.6 ps; 99.6% of core_clk flops; every enable met in `func` and `shift` | `make clock-report` |
| port registers' clock arrival | within 47.2 ps of the mean (`core_clk`) | met, 41.0 ps at FF, 36.5 ps at SS | sign-off |
| clock-pin slew at TT | 60 ps | met, 39.6 ps | sign-off |
| slew and capacitance | Liberty's | met at every corner, worst slew 314.4 ps at SS against 320 ps | sign-off |
| static IR drop | 2% a rail | 1.59% at 148.4 mW (TT workload), on R35's 6 x 4 bumps and typical-only SRAM views | sign-off |
| SRAM macros | 21 | 21 | floorplan |
| starting utilization, aspect | 52%, 1.4:1 | 52.05% of the core less the keep-out, core 1.400:1 (R42) | floorplan check |
| die (outline goal) | at most 55,000 um2 | 273.834 x 196.830 um = 53,899 um2 (R42) | floorplan log |
| SLVT share | at most 28% | 9.6% of cells | `scripts/check_cells.tcl` |
| coverage, lines and branches | 90% | 99.74% (1,150 of 1,153), 98.90% (451 of 456) | sign-off |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30 (90%), 19 of 20 (95%); survivors 12, 13, 16 and control 109 | sign-off |
| DRC, LVS, routing | clean | 0 DRC and 0 router violations; LVS passes (metal traced to pins, macros as LEF) | sign-off |

Size. We had estimated about 50,000 placed cells. Synthesis of the RTL
at this commit gives 96,741 standard cells (15,321.3 um2), besides the 21
macros (R42); of the RTL before the mends it gave 66,537. R35 placed 89,321 cells with the clock tree, hold and repair buffers. A
hierarchical count of the frozen RTL puts 53% of the logic in two places:
the eight tag lanes, whose overflow queues are built from flops, and the
crossbar, whose selects ASAP7 builds from AND-OR cells because it has no
2:1 multiplexer. The mends grew each tag lane's queue from 8 to 32 words
of 62 bits, since a tag lane now waits for a crossing's completion (23
edges) with three crossings of lag spread and a read up to eight edges
late, 96 words in all with the 64-entry macro. Nothing was padded or cut:
the RTL holds exactly the specified units with `NB` = 4, the smallest
builder count that keeps a crossing to 22 cycles, since three builders
need 23 steps for 68 towers (specification, section Sizing).

The die size follows from the 52% starting utilization
(`flow/scripts/floorplan_size.tcl`). The synthesized standard cells take
15,321.3 um2 and the 21 macros 11,293.8 um2 (R42). Their sum is divided
by 0.52 and the 750 um2 PLL keep-out is added, which asks for a core of
51,933 um2. At 1.4:1 that is 192.60 um high, rounded to 713 rows of
0.27 um (192.510 um), and 269.514 um wide; cells and macros then fill
52.05% of the core less the keep-out. A 2.16 um margin on every side
gives a die of **273.834 x 196.830 um, or 53,899 um2**, within the
outline goal of at most 55,000 um2.

## Status

R43 (`runs/r43_release.rst`) is `make signoff FLOW_CORES=14 THREADS=14`
on a fresh clone of commit a8960b0 with an empty build folder and an empty
home, started at 14:12; during the tree step the clone was brought to
commit efd4011, which changes the patch stage and the views only. Its
stages up to the route gave R42's figures: 96,741 standard cells,
-0.6 ps of setup at placement, -106.5 ps at the tree step, -5.9 ps after
the route stage's global route without overflow, and a detailed route
with 0 violations and 1,125,994 um of wire. On this machine they took
5 h 3 min (R42: 3 h 24 min at 10 threads to the same point), the route
stage's global route and repairs 1 h 53 min and its detailed route
1 h 52 min. The ECO started at 19:15; the run was stopped at 20:02 in
the ECO's new detailed route, since the patch stage could not have run
within the session. R43 gives no sign-off, and its build folder is lost.

The patch stage's balance now keeps the wires of inner tree nets: a branch
that shares its input net with siblings takes its delay buffer behind it,
on its own net, so that the parent net keeps its pins and route (commit
813ac3b). R42 had shown the passes drifting apart (latest `core_clk` sink
467.8, 505.5 and 523.7 ps before its three passes) because the first
pass's buffer ahead of one branch of a 12-load inner net took up that
net's route, whose new wire was 98 um longer. The new balance was tried
on R43's tree-step database and, as the first pass's patch step, on its
routed database, where it put 87 buffers behind branches and 8 ahead of
taps and passed its checks (section The patch stage's balance in the
record); no pass's route has run with it, so whether the passes now
converge is not known.

![R43 after the route stage](runs/r43_route_small.png)

R43's routed database after the route stage (`5_route.odb`, drawn by
`scripts/layout_picture.sh`), in the colours of R35's picture: the tag
lanes' 32-word queues (orange) fill the east half. A larger picture is
`runs/r43_route.png`.

Earlier runs are in `runs/runs.rst`, one row each, with a record per run
in `runs/`. Release 1.0 is R17 at commit 86c972a (SIGNOFF FAIL,
`runs/r17_release.rst`). R35 (`runs/r34_release.rst`) is the last
finished layout of the RTL before the mends: `make route` in a fresh
clone of f4afe12 with an empty build folder and an empty home, then
`make signoff FLOW_CORES=14 THREADS=14` at 5915e80 in the same clone
(the stages up to the route have the same inputs at both commits). A
record run on its build folder read SIGNOFF PASS and wrote
`runs/signoff.csv`; its own checks missed the clock report (`core_clk`
insertion 437.2 ps and skew 82.5 ps at SS, `cfg_clk` insertion 421.5 ps)
and a bench run then listed as a miss. Its RTL is the frozen RTL of commit 2180877, which
lacks every mend D1 to D10. R36 (commit d6d1912's patch stage on R33's
build folder, not a clean checkout) met the `core_clk` skew (72.5 ps at
SS, 79.2 ps at FF) with SIGNOFF PASS. R41, the mended RTL with a 28-word
tag queue, ended with its machine in the patch stage and gave no result
(`runs/r41_release.rst`).

Trial scripts and patches that the flow no longer uses stay in `runs/`,
outside the build and CI, each beside the record that names the commit it
applies to: `runs/r30_clock_trials/` (tree-step and global-route trials
on commit 3f3caf8), `runs/r31_release/flow.patch` (commit 29754a8),
`runs/r32_release/trunk_paths.patch` (commit fc4009a), and
`runs/r33_release/` (`tree_wires.patch` against c40a139, with the reading
scripts `clock_paths.tcl` and `tree_route.tcl` of R33a's databases). The
STA reading scripts of R42 are in `runs/r42_release/`, run through `make
sta-script` in R42's clone (commit 9d45177), and R43's trial of the patch
stage's balance is `runs/r43_release/balance_trial.tcl`, run through
`make sta-script` at commit efd4011.

## Closed

- The RTL defects of the design review's section Defects found after the
  RTL freeze, each mended in the RTL and driven by a bench run that fails
  on the RTL before its mend and passes now:
  - a map commit cut by a configuration reset wrote zeros
    (`test=map_reset`), and from an unknown power-up state left
    `prim_valid` and `s_axi_bresp` unknown (the four-state check fails on
    the netlist of the RTL before the mend);
  - one early link's wrong or missing word 0 moved the read and dropped
    the next crossing (`test=lone_start`, `test=early_fault` with 794
    errors before the mend); a crossing whose read would begin up to four
    edges early is now read 22 edges after the previous one;
  - the first crossing after a silence of 64 crossings was dropped as
    late (`test=silence_wrap`);
  - an energy link's or a tag link's lost, moved or repeated word left
    strips unmarked (`test=incomplete_crossings`, `test=tag_word_loss`
    with 7 errors before the mend, `test=late_first_word`); a tag lane
    reads a crossing only once it is complete;
  - `RUN` set again during a drain read a crossing with every strip in
    error (`test=run_restart`);
  - a dropped crossing was counted again when later links started it
    (`test=double_confirm`, `test=triple_confirm` with `SEQ_DROPPED` 6 for
    4), and a tag link's late words were counted for half the crossings
    only (`test=late_tag_count`);
  - with tag lags spread over 80 or 81 edges, a wrong or missing word 0
    on one of the two earliest energy links read its crossing eight edges
    late, and the earliest tag link dropped words of later crossings
    (`test=tag_capacity_fault`, 13 errors with the 28-word queue). A tag
    lane now holds 96 words, the 64-entry macro and a 32-word queue.
- The bench: `scripts/bench.sh` and the sign-off's bench pass their twelve
  runs, which chain several tests with `+next=`; `NB=5` and `NB=6` pass
  their three runs each (22 and 21 cycles a crossing). The checks of `make test` passed in a clean clone of commit b476845
  with an empty home at 4 threads (bench 17 of 17 items).
- The interface note, the specification and the integration notes state
  the mended behaviour, with the tag lane's room derived for the faulty
  word 0 (96 words). The integration notes give R42's outline, pins and
  bump array; their timing and power tables are still R17's.
- The power feed points follow the die: `make feeds` generated them again
  from R42's floorplan (7 x 5 bumps), and the floorplan check fails when
  `flow/power/feeds.toml` holds another array than the die gives. The
  6 x 4 file of the 243.216 um die had stood unnoticed since the outline
  grew (its points still landed on straps of their own nets).
- Own checks: a row of `signoff/pending` names the items it covers with
  their figures (`scripts/pending.sh`); any other failing item, a worse
  figure, or a check that cannot run or finish fails, in `make signoff`
  and, for the floorplan check, in CI.
- Flow work closed in earlier layouts of the RTL before the mends and
  kept in the flow: setup at every corner (R35 +10.9 ps at SS), internal
  and port hold in both modes (R35 +8.25 ps at FF), DAQ output hold and
  AXI input hold in `shift`, port skew within 47.2 ps, clock-pin slew at
  TT, signal slew and capacitance, the routing along the PLL keep-out, and
  `core_clk` skew in R32c and R36 (`runs/runs.rst`).
- Hand-off views from `make views`: GDS, LEF, Liberty at SS, TT and FF (one
  corner a session, no driving cell), netlists with and without physical
  cells, SPEF, a flat SDC for each mode and corner, each written with its
  corner alone loaded after the extraction, and the clock report
  (`runs/views_readback.rst`).
- The patch stage's detailed routes run in OpenROAD sessions of their own;
  a route that stops on a pin without an access point (DRT-1231) starts a
  new session with that pin's net taken up. In R42 the first pass routed
  clean in its fourth session after three such stops.

## Open

- A signed-off layout of the mended RTL. R43 was stopped in the ECO
  (section Status), R42 in the third patch pass. A whole `make
  signoff` of this design does not fit in one session on this machine:
  R43 took 5 h 3 min from the start to the end of the route stage, and
  R42's ECO took 1 h 19 min and its patch stage more than 1 h 30 min, so
  that the finish, views and sign-off would start about 8 h after the
  start. The route stage's global route and repairs (1 h 53 min, of which
  53 min in the first `repair_timing` after the global route) and its
  detailed route (1 h 52 min) take most of it.
- Whether the patch stage's passes converge with the new balance (commit
  813ac3b) is not known: no patch pass of a layout has run with it. R42's
  passes drifted apart (latest `core_clk` sink 467.8, 505.5 and 523.7 ps
  before its three passes, setup +10.3, -16.4 and -24.2 ps), far past the
  clock report's R35 figure of 437.2 ps.
- The hand-off views' nine sessions now run side by side (commit
  efd4011); the recipe was tried with stand-in commands only, not on a
  final database.
- `core_clk` insertion delay against 350 ps: R35 437.2 ps at SS (best,
  R32c on R29's placement, 401.1 ps), with R35's skew at SS (82.5 ps) and
  `cfg_clk` insertion (421.5 ps against 420 ps); the clock report's row in
  `signoff/pending` holds R35's figures. The trunks start at
  the regional gates beside the `core_clk` pin on the south edge, and the
  farthest taps lie more than 200 um away, so balancing cannot meet the
  limit; only a shorter trunk or a faster tree can. The attempts so far
  (tree variants at the tree step, the balance at global route and on the
  routed extraction, trunk paths clear of the macros, and R33w's wider
  rule for the trunks and inner tree nets, which read 359.4 ps at global
  route but left gcells over and 165 routing violations) are in
  `runs/r16_closure_attempts.rst`, `runs/r30_clock_trials.rst` and
  `runs/r31_release.rst` to `runs/r33_release.rst`.
- Mutants: the `make test` of this RTL and bench leaves three of the 30
  drawn in `all` (12, 13 and 16) and one of the 20 of `control` (109)
  uncaught. Mutants 13 and 16 only open the builders' clock gate more often
  than needed, and 109 holds the control region's gate enable at 1, so its
  gate never closes; 12 moves the core reset's release by one edge, inside
  the interface note's stated uncertainty. No check at the ports can see
  any of them, and a bench check inside `tcc_clocking` is refused by the
  sign-off's `design` check, because the bench may not reach inside the
  design. The tool proved mutants 9 (`all`) and 98 (`control`) equivalent
  and set mutant 18 aside by its rule.
- A corrupted word-0 tag costs its link the true crossing and up to
  three older ones not yet read, all flagged: the false tag's slot and
  the entries that the false crossing's words overwrite (specification,
  section Framing). `test=tag_capacity_fault` showed the overwritten
  entries, which the documents had left out.
- The weaknesses that the specification lists under Known misses and
  gaps: `core_rst_n` reaches the map write asynchronously, and a tag link
  at lag zero loses the first words after a long silence, or after a
  silence of 62 to 64 crossings reads old words of the same tag unmarked
  (interface note, section Tag-link buffering).
- Why the patch stage's routes find pins without an access point on nets
  that it did not touch (R26, R40, R41, R42) was not traced.
- OpenROAD crashes now and then (signal 11). In a `.ci/run` of commit
  fac1591 in a clean clone with an empty home, `make test` passed
  and `make flow-check` at 8 threads failed when `flow/scripts/flow_check.tcl`
  crashed in `sta::Sdc::makeClkPinMappings` while reading the shift
  constraints; the same `make flow-check` in that clone passed when run
  again. The cause was not traced, and CI can fail on it.
- The incremental global route reroutes only nets whose pins moved after
  it started, and writes no congestion report, so the gcells that the
  patch stage leaves over are not counted (GRT-0115).
- The patch stage's later passes balance only branches whose earliest sink
  comes more than 75 ps before the latest, and its set of `core_clk` port
  registers is drawn as the ECO's (898 in R35 against sign-off's 894).
- The ECO's full new route can leave a signal net along the PLL keep-out's
  top edge closer to the keep-out's obstruction than the spacing rule
  allows (R31); only the patch stage's global route keeps out of that row.
- The ECO's new detailed route costs setup (9.3 to 10.0 ps in R23b), and
  the flow's two-corner view read -48.9 ps after R23b's ECO against
  sign-off's +10.7 ps on the same database; that difference was not traced.
- Placement depends on the thread count (R22 at 8 threads and R24 at 14
  placed differently), so a run repeats only at its own count.
- The sequencer fence raised placed wirelength by 16%. The Liberty models
  leave out the 5% derates on their setup and hold arcs (inputs 14 to 29
  ps optimistic), keep one clock-to-output table per arc from the late
  path (output hold 5 to 26 ps optimistic at SS in R32c) and carry no AXI
  arcs (`runs/views_readback.rst`).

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
| `scripts/bench.sh` | builds the testbench with Verilator and runs every run, one line each; `NB=5` or `NB=6` builds a copy of `tcc_top` with that builder count |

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
