R43: every mend at 52% from a clean checkout, with a balance that keeps inner tree nets
=======================================================================================

R43 is ``make signoff FLOW_CORES=14 THREADS=14`` on a fresh clone of
commit a8960b0 under ``/var/cache``, with an empty build folder and an
empty home, started at 14:12. Its RTL is R42's: every mend of the design
review's section Defects found after the RTL freeze, D1 to D10. During
the tree step the clone was brought to commit 813ac3b (the patch stage's
balance, below) and then to efd4011 (the hand-off views' sessions side by
side); neither changes an input of a stage up to the ECO, so the stages'
stamps stood. At 15:29, once the tree step's stamp was written,
``make signoff`` was stopped and started again in the same clone and
build folder, so that it read the new ``flow/flow.mk``; the route stage
started from the tree step's database, as it would have without the
restart. The whole run is at 14 threads.

The patch stage's balance
-------------------------

R42 showed the patch stage's passes drifting apart: each pass's balance
raised the latest ``core_clk`` sink (467.8, 505.5 and 523.7 ps before the
three passes) and setup fell with it. The cause read on R42's databases
was the route of an inner tree net, ``clock_gate_tap_ctrl_0_net``, that
the first pass took up because a delay buffer went ahead of one of its
twelve branches; its wire grew from 344.6 to 442.8 um and the stage behind
it from 124.5 to 165.0 ps.

Commit 813ac3b changes where the balance's buffer goes. Where the branch
is the one load of its input net, the buffer still goes ahead of it. Where
that net drives siblings as well, a buffer of the branch's own cell goes
behind the branch and takes all its loads, so the parent net keeps its
pins and its wires, and only the branch's own net is routed again. A
branch whose own net spans more than 100 um (half perimeter) is not
buffered there, and its children are tried instead. Such a buffer moves
the branch's sinks by about the branch's own delay into one pin, so it
needs 30 ps of room against the latest sink, not 18.

The code was tried before the patch stage ran, on this run's tree-step
database with placement parasitics (``runs/r43_release/balance_trial.tcl``
through ``make sta-script``, aim 65 ps, not part of the flow)::

   TEST: latest 522.712402, 15 groups
   TEST: 254 branches, sides output 250 input 4
   TEST: 40 of 44 parent nets keep their pins

The four parents that changed are the single-load nets ahead of the four
branches buffered ahead. The buffers behind read 15.3 to 30.1 ps from the
branch's input to the buffer's input (22.8 ps at the median).

Once the route stage had ended, the patch stage's first pass of commit
efd4011 was run outside the stage's make target, on a copy of R43's routed database (``5_route.odb``,
standing in for the ECO's database, with the route's violation report as
the report before it), in a clone and build folder of its own at 2
threads beside the running ECO: its extraction, shift and patch steps,
through the ORFS command that ``make sta-script`` prints, with
``TCC_PATCH_PASS=1`` and the step named, and ``CORNERS=slow`` for the
shift step. Its edits::

   PATCH: pass 1, before the patch, setup WNS -55.8 ps, TNS -501.7 ps, hold WNS -13.8 ps, TNS -42.7 ps
   PATCH: pass 1, latest core_clk sink 452.8 ps, 95 branches take a delay buffer
   PATCH: pass 1, after resizing, setup WNS 8.9 ps, TNS 0.0 ps, hold WNS -48.1 ps, TNS -313.5 ps
   PATCH: pass 1, after the hold patch (new nets unextracted), setup WNS 8.9 ps, TNS 0.0 ps, hold WNS -3.7 ps, TNS -3.8 ps
   PATCH: pass 1, 12 drivers resized, 2 signal splits, 105 delay cells, 0 shift delay cells, 1 clock copies, 95 clock delay buffers
   PATCH: 8 cells moved in legalization, wires of 217 of 422 touched nets taken up
   PATCH: pass 1 edited, 12 drivers resized, 203 cells added

Of the 95 buffers, 87 went behind a branch (17.8 to 29.9 ps from the
branch's input to the buffer's input, 22.5 ps at the median) and 8 ahead
of a tap. Three branches were passed over for their children because
their own nets span more than 100 um, ``clock_gate_tap_align_3`` (166.3
um) among them. The step's checks passed (no cell changed beyond its
drive strength, every touched net has guides) and it wrote the edited
database; the route sessions were not run. The trial shows that the step
runs on a routed database with the new balance; only a pass's route and
the next pass's reading can show whether the passes converge. The first
run of the shift step stopped on its one-corner guard (FLW-0987), since
``CORNERS=slow`` in the environment does not override the configuration,
and the first run of the patch step on the missing report of the route
before (FLW-0986); both were run again with the input given.

Synthesis, floorplan, placement and tree step
---------------------------------------------

These stages have R42's inputs, and their results are R42's to the
figure::

   96762 2.64E+04 cells
   Outline: core 269.514 x 192.510 um, utilization 52.05% of the core less the keep-out, aspect 1.400
   worst slack max -0.6
   tns max -1.0
   Clock balance: core_clk target  371.7, registers  344.4 to  424.0
   Clock repair: setup repair skipped at -106.5 ps
   Clock repair: setup WNS -107.8 ps, TNS -7183.3 ps, hold WNS -193.9 ps

(placement read with ``runs/r42_release/place_sta.tcl``). R42 ran these
stages at 10 threads, R43 at 14. Placement ended at about 14:53 and the
tree step at 15:29.

Route stage
-----------

The route stage's global route and repairs (15:29 to 17:23) ended as
R42's, without overflow::

   Slew split, at the end of the stage: 19 clock sinks over 50 ps (worst 151.1), 88 tree pins over 120 ps (worst 206.4), 157 signal loads over 208 ps (worst 578.6)
   Stage summary:
   worst slack max -5.9
   tns max -35.1
   worst slack min -170.6
   tns min -6543.1
   Design area 33228 um^2 64% utilization.

It took 1 h 53 min (R42: 1 h 30 min at 10 threads), of which the first
``repair_timing`` after the global route took 3,159 s, the project's
route repairs (``flow/scripts/route_repair.tcl``) 2,049 s and pin access
739 s. The detailed route (17:23 to 19:15, 96.8 min of routing at 14
threads after 12.4 min of pin access, peak 26.7 GB) ended with 0
violations after eleven iterations and 1,125,994 um of wire, R42's
length to the micron (64,181 violations after the first iteration, as in
R42). The antenna check found no violation. The same route took 66.0 min
at 10 threads in R42, so this machine runs the flow about 1.5 times
slower.

ECO stage
---------

The ECO stage started at 19:15. Its first pass read R42's figures::

   ECO: pass 1, routed, setup WNS -55.8 ps, TNS -501.7 ps, hold WNS -160.9 ps, TNS -6014.6 ps
   ECO: pass 1, round 1, 116 paths under the margin, 338 cells swapped, 4 kept for hold, setup WNS 10.9 ps, TNS 0.0 ps, hold WNS -13.8 ps, TNS -42.7 ps
   ECO: routed globally from the start, with no gcell over its capacity
   ECO: wires of 134342 nets taken up, routing again

Its new detailed route had reached 40% of its first iteration at about
20:00. At R42's pace on this machine (42.1 min of routing at 14 threads
there, about 1.5 times that here) the ECO would have ended near 21:00 and
the patch stage's first pass near 22:00, past the session's end, so the
run was stopped at 20:02 to land what it had given. R43 gives no patch
pass, finish, views or sign-off; its build folder is lost.

Time
----

From the start to the end of the route stage R43 took 5 h 3 min (R42:
3 h 24 min at 10 threads). With R42's ECO and patch stage scaled to this
machine, a whole ``make signoff`` would take about 9 to 10 hours here,
more than a session. Most of it is the route stage's first
``repair_timing`` (53 min), its detailed route (1 h 52 min), the ECO's
full new route and the patch passes' routes.
