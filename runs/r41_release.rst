R41: the mended RTL at 52% from a clean checkout
================================================

R41 is ``make signoff`` on a fresh clone under ``/var/cache`` with an
empty build folder and an empty home. Its RTL carries the mends of the
design review's section Defects found after the RTL freeze, D1 to D9:
among the last three, reads up to four edges late, a drop memory per tag,
and tag lanes that read a crossing only once it is complete, behind a
28-word queue. The floorplan sizes the outline from the synthesized cells
at 52%, with no fixed core.

The clone was made at commit 678d050 and started at 04:14 with
``FLOW_CORES=8 THREADS=8``. Synthesis, floorplan and placement ran there.
At 04:42, eight minutes into the tree step, the run was stopped, the clone
was brought to commit 135e616 (the patch stage's route sessions), and
``make signoff FLOW_CORES=10 THREADS=10`` was started again in the same
clone and build folder. The stages up to placement have the same inputs at
both commits, so their stamps stood; the tree step and every later stage
run at 135e616 at 10 threads.

Synthesis and outline
---------------------

::

   92503 2.55E+04 cells
   Outline: cells 14480.6 um2, macros 11293.8 um2, keep-out 750.0 um2
   Outline: core 265.356 x 189.540 um, utilization 52.02% of the core less the keep-out, aspect 1.400

That is 92,482 standard cells and the 21 macros, against 68,712 and
9,788.7 um2 for the RTL of R38 to R40. Most of the 4,691.9 um2 of growth
is the tag lanes' queue, 28 words of 62 bits against eight. The die is
269.676 x 193.860 um (52,279 um2), over the outline goal of 43,500 um2 in
the locked limits, which was derived from 52% of the R40 RTL. That miss
stands in ``signoff/pending`` (row ``tcc:goals:die_area_um2``).

Placement
---------

Setup at SS with ideal clocks on ``3_place.odb`` (our own script through
``make sta-script``, ``estimate_parasitics -placement``)::

   worst slack max -2.4
   tns max -8.2
   u_sequencer/drop_left[28][1]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_R)  884.6  887.1   -2.4 (VIOLATED)
   u_readout/l1a_accepted[14]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  873.9  876.1   -2.2 (VIOLATED)
   g_energy[2].u_align/slot_bad[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  873.0  874.5   -1.4 (VIOLATED)

R38b placed the R40 RTL in the frozen core at -37.6 ps. The worst path
now ends in the sequencer's drop memory (confirmation, dropped lanes, the
tag decode and the counter's load). The tag lanes' macro write port,
which the queue head's register feeds, is not among the worst paths.

Tree step
---------

The tree step (04:42 to 05:08 at 10 threads) built the trunk and the
regional gates' taps and balanced them::

   Clock balance: core_clk target  356.9, registers  327.3 to  397.7
   Clock balance: cfg_clk  target  356.9, registers  333.1 to  364.8
   Clock repair: setup repair skipped at -140.9 ps
   Clock repair: setup WNS -141.5 ps, TNS -20239.8 ps, hold WNS -138.8 ps
   Mode report: tcc_func, setup WNS -132.8 ps, TNS -16032.2 ps, hold WNS -118.8 ps, TNS -8209.4 ps

Its setup repair is skipped beyond its reach of 100 ps, as in R39 and R40
(-104.1 ps), and left to the route stage. Our own reading of ``4_cts.odb``
with propagated clocks and placement parasitics puts the worst
``core_clk`` path in energy lane 7's framing, from ``crossing_tag[1]``
through a hold delay cell of the tree step's hold repair (168 ps) to
``next_address[5]`` (-135.0 ps), with its capture clock 60.2 ps ahead of
its launch. Next come the test-enable pins of about 20 small clock gates
(-76 to -89 ps), and ``u_clocking/gate_align_enable_q`` reads -50.8 ps
from the configuration reset's synchronizer.

Route stage
-----------

The route stage's global route and repairs (05:08 to 06:04) ended without
overflow, and its repair met setup in its own reading before the hold
repair::

   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
       final |     +0.4% |     110 |     852 |           435 |         0
       final |       3 |      21 |        0 |      0 |     0 |    -0.0% |    0.262 |        0.0 |        0.0 |      0 | u_readout\/daq_data\[8\]$_SDFF_PP0_/SE
   Stage summary:
   worst slack max -17.9
   tns max -36.8
   worst slack min -137.9
   tns min -6455.3
   Design area 31858 um^2 63% utilization.

R40 read -19.4 ps (TNS -165.1 ps) at the same point. The route balance
put 27 delay buffers ahead of the taps, and the registers of the
``core_clk`` taps read 347.3 to 401.3 ps on the global route's
parasitics. The detailed route started at 06:05.

The detailed route (06:05 to 07:07, 62.0 min at 10 threads, peak 25.2 GB)
ended with 0 violations and 1,041,726 um of wire after its twelfth
iteration (57,281 violations after the first, 1,358 after the fourth;
R40: 847,612 um on the smaller die). The antenna check found no net or pin violation. The ECO
stage started at 07:07.

ECO stage
---------

The ECO's first pass, in the flow's two-corner view on the routed
extraction::

   ECO: pass 1, routed, setup WNS -14.0 ps, TNS -306.1 ps, hold WNS -135.3 ps, TNS -6443.3 ps
   ECO: pass 1, round 1, 61 paths under the margin, 167 cells swapped, 1 kept for hold, setup WNS 13.3 ps, TNS 0.0 ps, hold WNS 10.1 ps, TNS 0.0 ps
   ECO: routed globally from the start, with no gcell over its capacity

R40's first pass read -66.3 ps and -158.5 ps at the same point. The pass
then took up the wires of 126,689 nets for its new detailed route, which
ended with 0 violations and 1,044,839 um of wire (08:24)::

   ECO: 174 cells to a faster threshold voltage, 16 cells added, fillers 123815 before and 123806 after
   ECO: pass 1, after the ECO, setup WNS 0.2 ps, TNS 0.0 ps, hold WNS -139.3 ps, TNS -7682.8 ps

As in R40 (-134.1 ps after its first pass), the new route moves hold far
from what the pass patched for; the second pass and the patch stage's
delay cells are there for it.
``runs/r41_route.png`` is the route stage's database before the ECO.

The ECO ended after its first pass (08:16), since setup was met. R40's ECO
ran a second pass.

Patch stage
-----------

The patch stage's first pass (from 08:16) read the ECO's database and
patched it on a new extraction::

   PATCH: pass 1, before the patch, setup WNS 10.3 ps, TNS 0.0 ps, hold WNS -10.3 ps, TNS -51.7 ps
   PATCH: pass 1, latest core_clk sink 446.7 ps, 82 branches take a delay buffer
   PATCH: pass 1, 0 routing violations before it, on 0 nets
   PATCH: pass 1, after the hold patch (new nets unextracted), setup WNS 9.2 ps, TNS 0.0 ps, hold WNS 8.1 ps, TNS 0.0 ps
   PATCH: pass 1, 25 drivers resized, 15 signal splits, 65 delay cells, 1 shift delay cells, 0 clock copies, 82 clock delay buffers

Its detailed route now runs in OpenROAD sessions of its own. The first
stopped on a pin without an access point, as R40's did, and the stage
started a second session with that net taken up::

   PATCH: pass 1, route 1 in a new session, 318 nets to route again
   PATCH: route 1 stopped on g_tag\[3\].u_align\/g_fifo.fifo_slot\[13\]\[24\]$_DFFE_PP_/SE without an access point, its net net25347 added to the list
   PATCH: pass 1, route again in a new session
   PATCH: pass 1, route 2 in a new session, 319 nets to route again

The second session's first iteration began at 0 violations, where each of
R40's routes in one session began at the count of the one before, and
read 819 at 30% and 1,429 at 60%. The run ended there, with the machine
that ran it, and its build folder was lost. Whether that route converges,
the later passes, the finish, the views, the sign-off and the clock report
are not known. R42 (``r42_release.rst``) lays out the same RTL with the
tag lanes' queue grown to 32 words.
