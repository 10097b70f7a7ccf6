# Osakaite-TCC

Osakaite-TCC is the spike-tagging and readout-flag core of a calorimeter
trigger concentrator: one flat ASAP7 block (level `tcc`, top `tcc_top`) at
1.06 GHz with 21 SRAM macros. It aligns eight energy links and eight tag
links in SRAM, builds the 68 trigger towers of each bunch crossing through a
steering map and four tower builders, sends four primitives a cycle, and
keeps 2-bit readout flags in a 512-crossing ring for the Level-1 accept.

The RTL at this commit carries the mends entered in the design review,
section Defects found after the RTL freeze: a map commit cut by a
configuration reset, a crossing lost to one link's word 0 or to a silence
of a multiple of 64 crossings, energy-link and tag-link words lost or
repeated while their crossing is read, a `RUN` restart during a drain, two
counters, and from this commit on reads up to four edges late, a drop
memory per tag and tag lanes that read a crossing only once it is
complete, behind a 28-word queue. The floorplan sizes the outline from the
synthesized cells at 52%. No layout of this RTL has signed off yet: R41
(`runs/r41_release.rst`), `make signoff` from a clean checkout, routed it
with 0 violations, ran the ECO and is in its patch stage at this commit
(section Status). The targets table's layout rows are therefore R35's, a layout of
the RTL before the mends (frozen at commit 2180877, the RTL of every
commit up to ded49d2); its bench, coverage, mutant, utilization and die
rows are this RTL's own.

Release 1.0 is run R17, one `make signoff` from a clean checkout of commit
86c972a, with the verdict SIGNOFF FAIL (`runs/r17_release.rst`). The
latest routed run is R35 (`runs/r34_release.rst`): a fresh clone of commit
f4afe12 with an empty build folder and an empty home ran `make route
FLOW_CORES=14 THREADS=14`, and `make signoff FLOW_CORES=14 THREADS=14` at
commit 5915e80 in the same clone and build folder ran the ECO and every
stage after it (the stages up to the route have the same inputs at both
commits). Its sign-off read 27 passed and failed one item only, the
record's comparison of wire length with R32c's figures. A whole sign-off
run with `--record` from the repository's root on R35's build folder then
read **SIGNOFF PASS** (28 passed, the lock included; frozen, antenna,
rebuilt, levels, faults and record not applicable) and wrote
`runs/signoff.csv`; `make signoff` in the clone itself ended with an
error, since its record item failed. Its own checks passed
but for two open rows in `signoff/pending`: the clock report (`core_clk`
insertion 437.2 ps against 350 ps, its skew 82.5 ps at SS against 80 ps,
`cfg_clk` insertion 421.5 ps against 420 ps) and one listed bench miss. R36
(same record) ran commit d6d1912's patch stage on R33's build folder and
met the `core_clk` skew (72.5 ps at SS, 79.2 ps at FF); its sign-off read
SIGNOFF PASS with the record included, but it is not a clean checkout.

![Routed layout of R35](runs/r35_route_small.png)

Routed layout of R35 (commit 5915e80 from the ECO on, the clean-checkout
databases of commit f4afe12 before it): flops coloured by unit (blue
energy lanes, orange tag lanes, green crossbar, red builders, brown
classifier, pink ring, grey readout, olive sequencer, cyan map), other
cells light grey, macros framed, PLL keep-out in red. A larger picture is
`runs/r35_route.png`.

![Routed layout of R41, this RTL at 52%](runs/r41_route_small.png)

R41's route stage database (`5_2_route.odb`, before the ECO), in the same
colours: the tag lanes' 28-word queues (orange) fill most of the east
half. A larger picture is `runs/r41_route.png`.

![Routed layout of R40, the RTL before the last three mends](runs/r40_route_small.png)

R40's route stage database (`5_2_route.odb`, commit 805e32d from a clean
checkout, before the ECO), in the same colours; a larger picture is
`runs/r40_route.png`.

## Targets and results

Every figure is from R35 (commit 5915e80 from the ECO on, the
clean-checkout databases of commit f4afe12 before it), a layout of the RTL
before the mends, unless the row says otherwise. The bench, coverage and
mutant rows are this commit's `make test`, and the utilization and die
rows R41's floorplan of this RTL.

| target (specification) | limit | measured | source |
| --- | --- | --- | --- |
| clock period, `core_clk`, setup at SS in `func` | 943.4 ps | met, WNS +10.9 ps (+185.7 ps at TT, +271.3 ps at FF) | sign-off |
| hold, every mode and corner | 0 | met: `func` +8.25 ps at FF, +16.2 ps at TT, +24.7 ps at SS; `shift` +8.25 ps at FF (DAQ outputs included), +16.2 ps at TT, +16.3 ps at SS (AXI inputs included; R27 -4.3 ps on `s_axi_wstrb[0]`) | sign-off |
| first alignment read to last primitive out | at most 36 cycles | 31 cycles (`FIGURE latency_cycles`) | bench `test=workload` |
| cycles a crossing occupies the primitive output | at most 22 | 22 (`FIGURE crossing_cycles`) | bench `test=workload` |
| insertion delay `core_clk` / `cfg_clk` | 350 / 420 ps | core_clk 437.2 ps max at SS, missed (best: R32c 401.1 ps on R29's placement); cfg_clk 421.5 ps, missed (R32c 382.4 ps) | `make clock-report` |
| skew per domain | 80 ps | core_clk 82.5 ps at SS, missed, and 79.9 ps at FF (R32c met: 71.2 and 79.7 ps); cfg_clk 64.1 ps; daq_clk 7.0 ps | `make clock-report` |
| regional gate outputs, gated share, enables | 20 ps, 90%, met | within 12.6 ps; 99.6% of core_clk flops; every enable met in `func` and `shift` (least hold slack 36.1 ps, at FF) | `make clock-report` |
| port registers' clock arrival | within 47.2 ps of the mean (`core_clk`) | met, 41.0 ps at FF, 36.5 ps at SS (R32b: 48.8 ps on `u_map/load_data[6]`) | sign-off |
| clock-pin slew at TT | 60 ps | met, 39.6 ps (R24: 63.8 ps on `u_map/step_read_q`) | sign-off |
| slew and capacitance | Liberty's | met at every corner, worst slew 314.4 ps at SS against 320 ps (R34: 323.7 ps at a hold buffer's output); capacitance met | sign-off |
| static IR drop | 2% a rail | 1.59% at 148.4 mW (TT workload), an estimate on typical-only SRAM views | sign-off |
| SRAM macros | 21 | 21 | floorplan |
| starting utilization, aspect | 52%, 1.4:1 | 52.02% of the core less the keep-out (R41; R35: 51.94%), core 1.400:1 | floorplan log (R41) |
| die (outline goal) | 43,500 um2 | 269.676 x 193.860 um = 52,279 um2 (R41), missed: the goal was derived from 52% of the RTL before the tag lanes' queue grew (R35: 42,553 um2) | floorplan log (R41) |
| SLVT share | at most 28% | 9.6% of cells | `scripts/check_cells.tcl` |
| coverage, lines and branches | 90% | 99.74% (1,150 of 1,153), 98.90% (451 of 456) (this commit's `make test`) | sign-off |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30 (90%), 19 of 20 (95%) in this commit's draw; survivors 12, 13, 16 and control 108 only keep a clock gate open or move a reset release inside the stated uncertainty | sign-off |
| DRC, LVS, routing | clean | 0 DRC and 0 router violations; LVS passes (metal traced to pins, macros as LEF) | sign-off |

Size. We had estimated about 50,000 placed cells. Synthesis of the RTL
before the mends gives 66,537 standard cells, of the RTL of R38 to R40
68,712, and of this commit's RTL 92,482 (R41), besides the 21 macros. R35
places 89,321 with the clock tree, hold and repair buffers (R32c: 87,958;
R17: 77,513). A hierarchical count of the frozen RTL puts 53% of the logic
in two places: the eight tag lanes, whose overflow FIFOs are built from
flops, and the crossbar, whose selects ASAP7 builds from AND-OR cells
because it has no 2:1 multiplexer. The mends grew each tag lane's FIFO
from 8 to 28 words of 62 bits, since a tag lane now waits for a crossing's
completion (23 edges) with three crossings of lag spread and reads up to
four edges late, 92 words in all with the 64-entry macro. Nothing was
padded or cut: the RTL holds exactly the specified units with `NB` = 4,
the smallest builder count that keeps a crossing to 22 cycles, since three
builders need 23 steps for 68 towers (specification, section Sizing).

The die size follows from the 52% starting utilization
(`flow/scripts/floorplan_size.tcl`). This commit's synthesized standard
cells take 14,480.6 um2 and the 21 macros 11,293.8 um2 (R41). Their sum is
divided by 0.52 and the 750 um2 PLL keep-out is added, which asks for a
core of 50,316 um2. At 1.4:1 that is 189.58 um high, rounded to 702 rows
of 0.27 um (189.540 um), and 265.356 um wide on the 0.054 um site grid;
cells and macros then fill 52.02% of the core less the keep-out. A 2.16 um
margin on every side gives a die of **269.676 x 193.860 um, or 52,279
um2**. The locked outline goal (`die_area_um2`, at most 43,500 um2) was
derived from 52% of the RTL of R38 to R40 (9,788.7 um2 of cells), so the
die misses it; the row stands in `signoff/pending`. At the RTL freeze the
die was 243.216 x 174.960 um (42,553 um2), the outline of R35.

## Status

RTL freeze: the RTL was frozen at the RTL of commit 2180877 (`NB` = 4).
Up to commit ded49d2 later commits changed the flow, constraints,
testbench and checks only. Since then the RTL has changed by the mends of
the design review's section Defects found after the RTL freeze, each with
a bench run that fails on the RTL before it (section Closed). The mended
RTL needs a new layout from synthesis and a sign-off (section Open).

R41 (`runs/r41_release.rst`) is `make signoff` on a fresh clone with an
empty build folder and an empty home. It synthesized and placed at commit
678d050 with 8 threads, and from the tree step on runs at commit 135e616
with 10 threads (the stages before have the same inputs at both commits,
and every later commit up to this one changes no flow input). Synthesis
gives 92,482 standard cells (14,480.6 um2), the outline at 52.02% gives a
die of 269.676 x 193.860 um, placement reads -2.4 ps of setup with ideal
clocks (R38b, the R40 RTL in the frozen core: -37.6 ps), and the tree
step read -140.9 ps before its repair, which it skips beyond 100 ps, as
R40 did at -104.1 ps. The route stage's global route ended without
overflow at -17.9 ps of setup (R40: -19.4 ps), and the detailed route with
0 violations and 1,041,726 um of wire. The ECO stage's first pass read
-14.0 ps of setup and -135.3 ps of hold on the routed extraction, and
+13.3 ps and +10.1 ps after its swaps and hold patch; after its new
detailed route (0 violations) it read +0.2 ps and -139.3 ps. The patch
stage's first pass brought hold to +8.1 ps before its route (setup
+9.2 ps). Its first route session stopped on a pin without an access
point, as R40's did, and the second session, with that net taken up,
began from 0 violations and was still in its first iteration (1,429
violations at 60%) when this commit was made. The finish, the sign-off
and the clock report of R41 have not run.

R38 (`runs/r38_mended_rtl.rst`) took the mended RTL through placement at 8
threads. Synthesis gives 9,788.7 um2 of standard cells, 296.7 um2 more
than at the freeze, most of it in the sequencer's held starts and
compares. Sized at 52% the die would have grown past the outline goal of
that time (R38a), so R38 to R40 kept the frozen core at 52.69% (R38b).
R38b's setup at placement, with ideal clocks, is -37.6 ps on a builder's
veto path, against -30.2 ps for the RTL before the mends placed the same
way (R38o), whose layout closed to +10.9 ps (R35). R39, `make signoff`
from a clean checkout of commit f0571ab (12 threads), was stopped by hand
in its detailed route, after the route stage's global route had read
-19.4 ps of setup (R33a: -50.8 ps). R40, `make signoff` from a clean
checkout of 805e32d at 14 threads (same stage inputs), rebuilt R39's
synthesis, placement and tree databases byte for byte, read the same
-19.4 ps at global route, routed with 0 violations and 847,612 um of wire
(80.9 min), and ran the ECO: setup +12.8 ps and hold -48.4 ps in the
flow's two-corner view after its second pass (R35's ECO: +12.0 and
-28.4 ps), with one M3 spacing violation left for the patch stage's
route. Its patch stage's first pass placed 131 hold delay cells and 110
clock delay buffers; its detailed route stopped three times on a pin
without an access point (DRT-1231) of a net it had not touched, and each
new route in the same session began with the violations at which the
last had stopped, ending at 5,441 that 64 iterations did not reduce. R40
was stopped by hand (section Open). R37, a clean checkout
of ded49d2 through `make signoff` at 14 threads, stopped with its machine
in the patch stage and gave no result; its ECO database had matched R35's
byte for byte.

R34 and R35 (`runs/r34_release.rst`) close R33c's sign-off misses. They
came from the patch stage's third and last pass, whose route nothing read
before sign-off: nets it routed again under a congested incremental route
took detours (`net17109`: 289 um of wire for a 94 um half-perimeter), and
a split buffer placed at one far load left that wire as it was. Commit
f4afe12 places the split buffer halfway from the driver to the loads, as a
repeater, and lets the stage run five passes. R34 (f4afe12, patch stage
on R33c's ECO database) converged in five passes and met setup (+11.1 ps)
and hold (+8.2 ps), and sign-off failed on one pin alone: a hold buffer's
output at 323.7 ps against 320 ps, whose macro load read 244.0 ps, since
the patch stage measured slew over a net's loads only. Commit 5915e80
counts the driver's output too and puts a buffer beside such a driver.
R35, the clean checkout described at the top, converged in four passes,
and its sign-off failed on the record item alone; the record run on its
build folder reads SIGNOFF PASS and wrote R35's figures into
`runs/signoff.csv`. A single `make signoff` of the head from an empty
build folder, whose record item would then compare with R35's figures,
has not run. Commit d6d1912 lets the patch stage's later passes balance a
branch whose earliest sink comes more than 75 ps before the latest; R36
ran it on R33's build folder (R33c's ECO database, whose ECO log R35's
equals) and read SIGNOFF PASS (28 passed, the record against R35's
figures included), setup +12.2 ps, hold +7.6 ps, and `core_clk` skew met
at 72.5 ps at SS and 79.2 ps at FF; `core_clk` insertion (438.6 ps) and
`cfg_clk` insertion (421.6 ps) still miss.

R33 (`runs/r33_release.rst`) is the first routed run of the head's
placement. R33a, the clean checkout of c40a139, skipped the tree step's
setup repair (-118.4 ps before it, past its reach of 100 ps), ended the
route stage's global route at -50.8 ps (R29: -26.5 ps) with 64 tree pins
over 120 ps of slew, and routed clean. Its routed tree ran from 345.7 to
479.8 ps: an inner net of the tree builder, 19 leaf buffers over 75 um,
read 269 ps of slew at its far loads. The ECO's leaf balance named 401
leaves for delay buffers and its incremental global route stopped with
GRT-0232. Commit 89dedfa splits such inner nets in the ECO as it splits
clock nets of late sinks and leaves the balance to the patch stage
(R33b); its route stopped the same way, so the count of new cells was not
the cause. Commit 5ee92b1 routes globally from the start after the ECO's
edits (R33c). R33c's ECO routed clean and met setup by
its own reading (+12.0 ps), but sign-off read SIGNOFF FAIL (setup -84.5 ps
on one endpoint, 5 to 6 pins over the slew limit), and the clock report
missed `core_clk` insertion (445.8 ps) and skew (91.6 ps at SS, 82.3 ps at
FF) and `cfg_clk` insertion (421.4 ps against 420 ps). R33's placement
gives a slower and wider tree than R29's. R33w, a wider rule for the
tree's wires, is the next change to take through the route (section
Open).

Release 1.0 is R17 at commit 86c972a (SIGNOFF FAIL; `runs/r17_release.rst`).
Before R35, the last run that signed off was R32c (`runs/r32_release.rst`),
`make signoff` at 14 threads on a copy of R29's build folder at commit
2f61e03. Its ECO and
patch stage balance the `core_clk` tree on the routed extraction (R31's
changes, `runs/r31_release.rst`), and its sign-off reads SIGNOFF PASS (28
passed; lock, frozen, antenna, rebuilt, levels and faults not applicable).
Its own checks pass but for the two open rows: the `core_clk` insertion
delay and the one listed bench miss, and `make signoff` ended without an
error.

R32 took three attempts, all on R29's routed database:

- R32a (commit 45b8ea0) started from R31's ECO database. The patch stage
  now copies each block obstruction for its own global route, grown to
  the gcell rows that enclose it, and removes the copies before the
  detailed route, so its first pass routed R31's net at the PLL keep-out
  without a violation. That pass met the skew limit (75.9 ps at SS, 79.7
  ps at FF) but left setup at -8.7 ps, and the balance of the second and
  third passes moved the latest sink from 405.7 to 421.8 ps. It was
  stopped.
- R32b (commit fc4009a) balances in the first pass only, and each pass
  first swaps cells on paths under the setup margin to the fastest
  flavour, with the ECO's swap rounds. Its ECO database equals R31's byte
  for byte. Sign-off read SIGNOFF FAIL. A pass that found nothing to patch
  had written its database with the grown obstructions still in it (303
  routing violations), and one port register came 48.8 ps after the mean
  (limit 47.2 ps).
- R32c (commit 2f61e03) removes the copies on that path too. From the
  second pass on, a late port register moves to a copy of its leaf
  driver.

A clean-checkout run (a fresh clone with an empty build folder and an
empty home, 14 threads) of commit fc4009a, whose inputs up to the route
are 2f61e03's and R29's, matched R29's databases byte for byte through
the floorplan and the placement's first two steps, but not from global
placement on (`3_3_place_gp.odb`: 45,202,580 bytes against R29's
45,072,219). The first difference in the logs is the order in which
`flow/scripts/clock_cluster.tcl` placed the regional gates' enable cells:
it sorted them by their handles, whose text is an address that changes
from run to run. So R32c's databases rebuild only from R29's build
folder, not from a clean checkout. Commit 11a0ca7 sorts the cells by
name. With it, `make flow-check` at 8 threads in two clones at paths of
different lengths placed the design byte for byte alike. That changes
the placement stage's inputs, so the flow at the head of the repository
places the design differently from R32c; it has been run through
placement only. The clean-checkout run
was stopped after its route. The views of commit 8716fb0 on leave the output load out of the
timing models, which had counted it twice (`runs/views_readback.rst`).

R29 (`runs/r29_release.rst`) was `make signoff` from a clean checkout at
14 threads (commits 98ed5ca, 3f3caf8 and 681c6ac, which differ in
documents, the testbench and pending rows only). It rebuilt R28's final
database byte for byte, and its sign-off read SIGNOFF PASS. Its clock
report missed both insertion (434.4 ps) and skew (122.1 ps at SS). R31 ran
the routed balance on a copy of R29's build folder. Its ECO database read
401.1 ps and 86.3 ps at SS, but its patch stage kept two M3 spacing
violations at the PLL keep-out, so it had no final database.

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

- The RTL defects of the design review's section Defects found after the
  RTL freeze, in the RTL and the bench (the layout is open). Each run
  below fails on the RTL before the mends (commit ded49d2's RTL with this
  commit's bench) and passes now:
  - a map commit cut by a configuration reset wrote zeros
    (`test=map_reset`; first error "map entry 29 after a configuration
    reset at 22: 000...0"). The four-state check now runs an ordinary
    map, traffic and L1A run after reset; it fails on the synthesized
    netlist of the RTL before the mend (AXI outputs unknown from 583 ns)
    and passes on the mended RTL and its netlist (3,129 edges). On the
    earlier RTL itself Icarus took the unknown request as false and
    passed, so that RTL case was not shown;
  - one early link's wrong or missing word 0 moved the read and dropped
    the next crossing, and a wrong first start blocked a crossing whose
    links arrive an edge apart (`test=lone_start`);
  - the first crossing after a silence of 64 crossings was dropped as
    late (`test=silence_wrap`);
  - an energy link's lost, moved or repeated word left strips unmarked
    (`test=incomplete_crossings`);
  - `RUN` set again during a drain read a crossing with every strip in
    error (`test=run_restart`);
  - a second crossing confirmed at one edge went uncounted
    (`test=double_confirm`), and a tag link's late words were counted for
    half the crossings only (`test=late_tag_count`).

  Three more, mended at commit 2e90dd9, fail on the RTL of commit 5f3272b
  with this commit's bench:
  - a wrong or missing word 0 on one of the two earliest energy links
    confirmed its crossing up to eight edges late, and the 22-edge rule
    then dropped the next crossing on every link (`test=early_fault`, 794
    errors before the mend). A crossing whose read would begin up to four
    edges early is now read 22 edges after the previous one;
  - of three crossings confirmed at one edge, only one dropped tag was
    remembered, so later links confirmed and counted another one again,
    as they did a dropped tag started after the next take
    (`test=triple_confirm`, `SEQ_DROPPED` 6 for 4). Every dropped tag is
    now remembered for 32 edges from its own drop;
  - a tag lane read a crossing as present from its open, so a tag link
    that lost word 0, lost a middle word or repeated one gave towers built
    from the neighbouring word's spike flags without the error bit
    (`test=tag_word_loss`, 7 errors; `test=late_first_word` and the
    tag-link crossings of `test=incomplete_crossings`, the two listed
    misses before). A tag lane now reads a crossing only once it is
    complete, behind a queue of 28 words (`test=tag_capacity`, three
    crossings of lag spread at the 23-edge margin, 370 errors before).

  `scripts/bench.sh` passes its twelve runs, which chain several tests
  with `+next=`, and `NB=5` and `NB=6` pass their three runs each (22
  and 21 cycles a crossing); the listed misses and their `misses` mode
  are retired.
- The interface note, the specification and the integration notes state
  the mended behaviour, and the points where they were false or silent:
  the packer queue's limit with five or six builders, the first read's
  edge, the lag-zero tag link after a silence, the AXI master's reset with
  `cfg_rst_n` and the edge at which the registers reset, the reason of the
  FIFO word's crossing waiver in `signoff/tcc.toml`, and the timing of
  writes, `RUN`, `CLEAR`, counters and latencies that a reader had to
  guess.
- Own checks: a row of `signoff/pending` names the items it covers with
  their figures (`scripts/pending.sh`); any other failing item, a worse
  figure, or a check that cannot run or finish fails, in `make signoff`
  and, for the floorplan check, in CI. The floorplan check holds the
  flow's settings and the placed design to targets stated in the script
  and the locked limits, and the CI flow check reads the constraints of
  both modes.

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
- Setup: met at every corner in R22, R23b, R24, R27, R28, R32c, R34 and
  R35 (+10.9 ps at SS in R35, +12.1 ps in R32c; R33c -84.5 ps; R17 -55.9 ps). The misses came from clock skew on the crossbar paths
  (101.5 ps on R17's worst path); the ECO swaps the cells on the paths
  under 10 ps to SLVT under a hold guard (`runs/r18_closure_attempts.rst`),
  and from R32b on each patch pass does the same on its new extraction.
- Internal hold at every corner in both modes: met in R27, R28, R32c, R34
  and R35 (+8.25 ps at FF in R35, +8.2 ps in R32c; R24 -4.3 ps on three scan inputs, R25 -8.2 ps). The ECO's full new route
  moved hold by up to 9 ps after its hold patch; the patch stage puts delay
  cells on a new extraction and routes only the nets it touched
  (`runs/r25_r27_release.rst`).
- DAQ output hold in `shift`: met in R24t (+14.3 ps at FF), R24 (+26.7
  ps), R27, R28 and R32c (every shift hold at FF at least +8.2 ps in R32c; R23b
  -4.7 ps). The
  ECO stage aligns the DAQ root's mean `scan_clk` arrival to the core's on
  the routed extraction, at the fast corner (`flow/scripts/eco_shift.tcl`).
- Port skew of `cfg_clk` (12.8 ps in R22; fixed in c62a8dc), and of
  `core_clk` in R22 (28.3 ps), R24 (41.1 ps), R27 (41.0 ps), R28
  (41.1 ps at SS), R32c (28.2 ps at SS) and R35 (41.0 ps at FF; R23b 56.8 ps, R25 53.7 ps and
  R32b 48.8 ps on one register each). From R32c on, the patch stage moves
  a port register later than the mean by more than 40 ps to a copy of its
  leaf driver.
- Clock-pin slew at TT: 44.1 ps in R27 and R28, 47.1 ps in R32c, 39.6 ps
  in R35 (R24
  63.8 ps on `u_map/step_read_q`):
  the patch stage copies the leaf driver of sinks over 55 ps at SS where no
  larger size is enough.
- Signal slew at every corner in R27, R28, R32c and R35 (R34: one hold
  buffer's output at 323.7 ps, mended from 5915e80 by a buffer beside it;
  R33c: 5 to 6 pins behind the third patch pass's detours; R24: 19 pins at SS up to 503 ps, on
  nets of the ECO's own splits): the patch stage sizes each slow driver by
  its extracted net and splits the loads that the largest size leaves over
  290 ps.
- The two slew misses of R23b: the DAQ clock multiplexer's select (the
  `scan_mode` port's net, now split) and 36 scan-enable pins at FF (a net of
  102 loads, now split from a lower aim), met in R24t, R24, R27, R28 and R32c.
- Shift mode: configuration and DAQ roots aligned on `scan_clk` before a
  shift hold repair of its own.
- Capacitance met; routing, DRC and LVS clean after the patch stage's
  incremental routes (R27, R28, R32c).
- AXI input hold in `shift` at SS: +14.1 ps worst shift hold at SS in
  R28 and +15.2 ps in R32c (R27 -4.3 ps on `s_axi_wstrb[0]`, R24 -4.4 ps). It came from the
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
    its read, one waiting word leaves the queue an edge, and a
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
- `core_clk` skew: 71.2 ps at SS and 79.7 ps at FF in R32c (limit 80 ps;
  R29 122.1 and 106.2 ps). The ECO takes the delay buffers out ahead of
  the latest taps and puts delay buffers ahead of early leaves, on the
  router's extraction, and the patch stage's first pass balances the
  branches that the ECO's new route moved (`runs/r31_release.rst`,
  `runs/r32_release.rst`). The FF figure has 0.3 ps to spare. On R33's
  placement the same balance left 91.6 ps at SS and 82.3 ps at FF (R33c),
  so the skew target is met in R32c only.
- Routing along the PLL keep-out's top edge in the patch stage: its global
  route no longer guides nets into the gcell row that the keep-out half
  fills (R31: two M3 spacing violations of `net37052`; R32a routed it
  clean).
- The ECO and the patch stage share their edits as procedures
  (`flow/scripts/eco_edit.tcl`), and read the extraction before the SDC.
- PLL keep-out blocked to signal wires on M1 to M4 and open on those layers
  in the abstract (`runs/r16_closure_attempts.rst`).
- Hand-off views from `make views`: GDS, LEF, Liberty at SS, TT and FF (one
  corner a session, no driving cell), netlists with and without physical
  cells, SPEF, a flat SDC for each mode and corner, each written with its
  corner alone loaded after the extraction, and the clock report
  (`runs/views_readback.rst`, `runs/r32_clock_report.txt`). In R28 every
  flat SDC names the same port-budget reference registers as sign-off's
  constraints of that mode and corner (R19's SS file: 6.8 ps off).
  R29's views were read back against its block at SS and FF
  (`runs/views_readback.rst`). Their output arcs counted the 10 fF output
  load twice (28 ps late at SS), because the design had been timed before
  `write_timing_model`. From commit 8716fb0 on the model is written
  without `set_load`, and R32c's outputs agree with the block within 1.6
  ps on setup.

Open (the own checks' misses stand in `signoff/pending` with their latest
figures, R35's, and R32c's best):

- A signed-off layout of the mended RTL. R41, `make signoff` from a clean
  checkout of this RTL at 52%, is in its route stage at this commit
  (section Status). R40, the same for the RTL before the last three mends
  and in the frozen core, routed clean and ran the ECO, and was stopped by
  hand in the patch stage (`runs/r40_release.rst`): after a detailed route
  stopped on a pin without an access point (DRT-1231), the stage took that
  net up and routed again in the same session, and each route started
  from the stopped route's violations (1,438, 2,887, 5,441). From commit
  f02817d on, every detailed route of the patch stage runs in an
  OpenROAD session of its own, and a stop on DRT-1231 starts a new
  session with that net taken up. That was tested on ORFS's gcd design
  with forced stops only, not on this design's database. Why the three
  pins lost their access points was not traced.
- The die: 52,279 um2 at 52% (R41) against the locked outline goal of
  43,500 um2 (`signoff/pending`, row `tcc:goals:die_area_um2`). The goal
  was derived from 52% of the RTL of R38 to R40; the tag lanes' queues,
  grown from 8 to 28 words so that a tag lane can wait for a crossing's
  completion, add 4,691.9 um2 of cells.
- The weaknesses that the specification lists under Known misses and
  gaps: with a wrong word 0 on one of the two earliest energy links and a
  tag-lag spread of 80 or 81 edges, the reference model loses one word on
  the earliest tag link (79 edges fit, and the RTL was run at 79 only);
  `core_rst_n` reaches the map write asynchronously, and a tag link
  at lag zero loses the first words after a long silence, or after a
  silence of 62 to 64 crossings reads old words of the same tag unmarked
  (interface note, section Tag-link buffering).
- `core_clk` insertion delay: 401.1 ps at SS in R32c against 350 ps (R35
  437.2, R34 438.0, R33c 445.8, R29 434.4, R17 428.4, R22 458.7, R23b
  453.8). In R35 the skew at SS (82.5 ps; 79.9 ps at FF) and `cfg_clk`'s
  insertion (421.5 ps against 420 ps) miss as well. The skew at SS is set
  by one register, `u_xbar/tower_strips[287]`, alone behind the tree
  step's `clock_split_90` at 354.7 ps, 6.6 ps before the next sinks; the
  patch stage's balance, which runs in its first pass only, gave its
  branch no delay buffer, and what it read there was not printed. From
  d6d1912 the later passes balance such branches; R36, not a clean
  checkout, meets the skew (72.5 ps at SS, 79.2 ps at FF). `cfg_clk`'s
  latest sinks are 12 registers on leaf 14 of the configuration tap (420.5
  to 421.5 ps in R35). The insertion target stands, missed by more than
  three well-founded attempts, and the clock report's row stays open.
  With the west alignment tap free of delay buffers, that tap's group still
  sets the maximum, so balancing cannot meet the limit; only a shorter
  trunk or a faster tree can. The trunks start at the regional gates
  beside the `core_clk` pin on the south edge, 228.7 um from the farthest
  tap, and the legs to the west alignment tap run along the map SRAM's top
  edge, where the router took 131 um of wire for 58 um between the pins.
  Attempts so far: four tree variants at the tree step (R16a, kept; R16b,
  R16c and R18a, eight alignment taps, rejected); a trunk rule of twice the
  width, which broke the kit's width tables (R20); the balance at global
  route (R22) and the leaf splits at the macros (R23b); R30's five
  tree-step changes and six global-route readings
  (`runs/r30_clock_trials.rst`), where taking out the tree builder's root
  buffer beside each tap lowered the register taps by 16.8 ps but left the
  gate taps, one level deeper, setting the target, and group means moved by
  up to 30 ps between two global routes; R31 and R32's balance on the
  routed extraction (434.4 to 401.1 ps); and R32t, trunk paths clear of the
  macros (`runs/r32_release/trunk_paths.patch`), which took the west
  alignment tap 27.5 ps earlier at global route, while the control gate
  tap's group, with the tree step's higher target, came latest at 425.6
  ps. A tree balanced after its trunks are routed is where that change
  would count; it has not been run through the route. R33w put the
  trunks and the tree's inner nets on a rule of the kit's next legal
  widths (0.12 um on M4 and M5, 0.16 um on M6 and M7): on R33a's tree one
  global route read 359.4 ps of insertion and 70.7 ps of skew against
  421.6 and 118.3 ps without it, and the route stage's repairs met setup
  with no tree pin over 120 ps. The rule is not in the flow: the route
  stage's last global route left two gcells over by one track, and a
  route of the rule's nets alone left 165 violations, 39 of them
  rect-only shapes on M4 (`runs/r33_release.rst`).
- The patch stage on R25's ECO database (R26) stopped twice on scan-enable
  pins without access points (DRT-1231) of nets it had not touched, and
  with those nets taken up its route stalled at 1,776 violations; why the
  router asks for those pins there and not on R24's database was not
  traced. R40's patch stage stopped the same way, and its log shows each
  route of the session starting from the violations of the stopped one
  (`runs/r40_release.rst`). R24's and R31's ECO databases have been patched to completion.
- The ECO's full new route can leave a signal net along the PLL keep-out's
  top edge, where its M3 shapes come closer to the keep-out's obstruction
  than the spacing rule allows (R31, `net37052`). Only the patch stage's
  global route keeps out of that gcell row; the route stage and the ECO do
  not, and the patch stage mends what the ECO leaves there.
- The incremental global route reroutes only nets whose pins moved after
  it started (a scratch session on R31's ECO database). The patch stage's
  comment that a reconnected load marks a net for it is wrong; such nets
  keep their guides and are routed again in them by the detailed router.
- The patch stage's balance runs in its first pass only. It reads a new
  buffer's delay on its pin loads, and the route adds to it, so a balance
  on a second pass overshot in R32a. In R35 the skew at FF has 0.1 ps to
  spare, and at SS one register's branch misses by 2.5 ps (above).
- The patch stage's set of `core_clk` port registers is drawn as the
  ECO's, which counts 898 against sign-off's 894.
- R35 is a clean checkout in two steps: `make route` in a fresh clone of
  f4afe12, then `make signoff` at 5915e80 in the same clone, whose stages
  up to the route stood by stamp (their inputs are the same at both
  commits). No single `make signoff` of 5915e80 or of the head (d6d1912)
  from an empty build folder has run; R36 ran the head's patch stage on
  R33's build folder only. R35's route repeats R33a's placement and tree byte for byte,
  but its global-route and routed databases differ from R33a's in their
  bytes; why was not traced. R32c's placement was R29's, whose order of the clock cluster's
  enable cells came from handle addresses (sorted by name from 11a0ca7).
- R33a's and R33b's ECO stopped with GRT-0232 at the end of their
  incremental global route, with 401 leaf delay buffers and with none;
  why that route found congestion on R33a's database, and not on R29's,
  was not traced. From 5ee92b1 the ECO routes globally from the start
  after its edits (R33c: no gcell over). The patch stage's incremental
  route allows congestion and prints the gcells left over. In R33c its
  first pass rerouted nets such as `net16751` with twice their
  capacitance (31 to 73 fF), and setup read -493.9 ps before the second
  pass, whose resizing brought it to +12.3 ps. The incremental route
  writes no congestion report, so the gcells left over are not counted;
  the stage says so (R34, R35: GRT-0115 in the first pass). In R35 setup
  read -326.4 ps before the second pass and +11.3 ps before the third.
- The ECO's new detailed route costs setup: 9.3 ps on the flow's worst
  path in R23b, 10.0 ps in the trial on R22's database; sign-off read
  +10.7 ps at SS in R23b, +10.2 ps in R24, +8.6 ps in R27 and R28 and
  +12.1 ps in R32c and +10.9 ps in R35 after the patch stage. The flow's two-corner view read -48.9 ps after
  R23b's ECO against sign-off's +10.7 ps on the same database (R28: +8.6
  ps in both);
  the R23b difference was not traced.
- R24's placement differs from R22's: R22 placed at 8 threads and R24 at
  14, and the count changes the placer's repair. `make signoff` uses 8
  threads unless `FLOW_CORES` says otherwise; the runs since R23 used 14.
- Mutants: the `make test` of this RTL and bench (a clean clone with an
  empty home, 4 threads) leaves three of the 30 drawn in `all` (12, 13
  and 16) and one of the 20 of `control` (108) uncaught. Mutants 13 and
  16 only open the builders' clock gate more often than needed, and 108
  holds the control region's gate enable at 1, so its gate never closes;
  12 moves the core reset's release by one edge, inside the interface
  note's stated uncertainty. No check at the ports can see any of them. A
  bench check bound inside `tcc_clocking` caught 12, 13 and 16 on
  hand-mutated copies in an earlier draw but is refused by sign-off's
  `design` check, because the bench may not reach inside the design. The
  tool proved mutant 9 of `all` (one bit of the map's staging register
  stuck at 1) and mutant 98 of `control` (a tag lane's gap close stuck at
  0 in the logic of its gap error) equivalent, and set mutant 18 aside by
  its rule (the map macro's enable stuck at 1).
- The sequencer fence raised placed wirelength by 16%. The Liberty models
  leave out the 5% derates on their setup and hold arcs (inputs 14 to 29
  ps optimistic), keep one clock-to-output table per arc from the late
  path (output hold 5 to 26 ps optimistic at SS in R32c) and carry no AXI
  arcs (`runs/views_readback.rst`). The flat SDCs' port budgets were compared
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
