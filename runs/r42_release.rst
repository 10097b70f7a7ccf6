R42: every mend at 52% from a clean checkout
============================================

R42 is ``make signoff FLOW_CORES=10 THREADS=10`` on a fresh clone of
commit 9d45177 under ``/var/cache``, with an empty build folder and an
empty home, started at 22:41. Its RTL carries every mend of the design
review's section Defects found after the RTL freeze, D1 to D10, the tag
lanes' 32-word queue (D10) included. Later commits change documents, the
testbench, the reference model and pending rows only, none of them an
input of a flow stage.

Synthesis and outline
---------------------

::

   96762 2.64E+04 cells
   Outline: cells 15321.3 um2, macros 11293.8 um2, keep-out 750.0 um2
   Outline: core 269.514 x 192.510 um, utilization 52.05% of the core less the keep-out, aspect 1.400

That is 96,741 standard cells and the 21 macros, against 92,482 and
14,480.6 um2 in R41, whose queue held 28 words. The die is
273.834 x 196.830 um (53,899 um2), within the outline goal of at most
55,000 um2.

Placement
---------

Setup at SS with ideal clocks on ``3_place.odb``
(``runs/r42_release/place_sta.tcl`` through ``make sta-script``,
``estimate_parasitics -placement``)::

   worst slack max -0.6
   tns max -1.0
   u_sequencer/drop_left[50][2]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_R)  884.3  884.8   -0.6 (VIOLATED)
   u_sequencer/drop_left[50][3]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_R)  884.3  884.8   -0.5 (VIOLATED)
   u_sequencer/drop_left[39][3]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_R)  884.0  882.8    1.3 (MET)

R41 read -2.4 ps (TNS -8.2 ps) at the same point, on the same endpoint
group, the sequencer's drop memory. Placement ended at 22:57.

Tree step
---------

The tree step (22:57 to 23:18) built the trunk and the regional gates'
taps and balanced them::

   Clock balance: core_clk target  371.7, registers  344.4 to  424.0
   Clock balance: cfg_clk  target  371.7, registers  360.6 to  407.8
   Clock balance: 76 delay buffers ahead of the taps
   Clock balance: 201 delay buffers ahead of 2703 small gates, 38 gates moved up
   Clock repair: setup repair skipped at -106.5 ps
   Clock repair: setup WNS -107.8 ps, TNS -7183.3 ps, hold WNS -193.9 ps
   Mode report: tcc_func, setup WNS -108.2 ps, TNS -11447.0 ps, hold WNS -154.2 ps, TNS -7880.7 ps

R41 read a target of 356.9 ps and registers from 327.3 to 397.7 ps. The
latest group is the gated one of the north-east alignment tap
(``clock_gate_tap_align_3``, at 88% of the core's width and 70% of its
height, 6,244 registers at 388.7 ps with no delay buffer), in the east
half where the tag lanes lie. The setup repair is skipped beyond its reach of
100 ps (R41: -140.9 ps) and left to the route stage.

Route stage
-----------

The route stage's global route and repairs (23:18 to 00:48) ended without
overflow (0 / 0 / 0 in the final congestion report)::

   Slew split, at the end of the stage: 19 clock sinks over 50 ps (worst 151.1), 88 tree pins over 120 ps (worst 206.4), 157 signal loads over 208 ps (worst 578.6)
   Stage summary:
   worst slack max -5.9
   tns max -35.1
   worst slack min -170.6
   tns min -6543.1
   Design area 33228 um^2 64% utilization.

R41 read -17.9 ps of setup and -137.9 ps of hold at the same point. The
route balance read the taps' registers on the global route's parasitics
from 375.3 to 416.9 ps on ``core_clk``; ``cfg_clk``'s gated group (12
registers behind ``clock_gate_tap_cfg_0``) read 438.9 ps, the latest sink
of either clock at this point. The detailed route started at 00:48.

The detailed route (00:48 to 02:05, 66.0 min of routing at 10 threads,
peak 25.7 GB) ended with 0 violations and 1,125,994 um of wire (64,181
violations after the first iteration, 682 after the fifth; R41: 1,041,726
um on the smaller die). The antenna check found no net violation. The
ECO stage started at 02:05.

While the detailed route ran, the clone was brought to commit 7436467.
It adds the power feed points that ``make feeds`` generated from this
run's floorplan (a 7 x 5 bump array) and the floorplan check's feed item.
The feed points are an input of the finish only, and no input of a stage
up to the patch stage differs from 9d45177.

At 02:07, two minutes into the ECO's shift step, ``make signoff`` was
stopped and started again in the same clone and build folder with
``FLOW_CORES=14 THREADS=14``, to finish sooner once the machine's other
jobs had ended. The stages up to the route stood by their stamps (the
thread count is not part of a stage's hash), and the ECO started again
from the router's database, which no step had yet written. From the ECO
on the run uses 14 threads, so it repeats only at 10 threads to the route
and 14 after it.

ECO stage
---------

The ECO's first pass, in the flow's two-corner view on the routed
extraction (from 02:07 at 14 threads)::

   ECO: pass 1, routed, setup WNS -55.8 ps, TNS -501.7 ps, hold WNS -160.9 ps, TNS -6014.6 ps
   ECO: pass 1, round 1, 116 paths under the margin, 338 cells swapped, 4 kept for hold, setup WNS 10.9 ps, TNS 0.0 ps, hold WNS -13.8 ps, TNS -42.7 ps
   ECO: 12 inner tree nets over 120 ps; the tree and leaf balance wait for the patch stage
   ECO: routed globally from the start, with no gcell over its capacity
   ECO: wires of 134342 nets taken up, routing again
   ECO: 347 cells to a faster threshold voltage, 29 cells added, fillers 128882 before and 128874 after
   ECO: pass 1, after the ECO, setup WNS -49.1 ps, TNS -94.1 ps, hold WNS -145.4 ps, TNS -9403.6 ps

R41's first pass read -14.0 ps before and +0.2 ps after. The new detailed
route (42.1 min at 14 threads, peak 33.8 GB) ended with 0 violations and
1,129,077 um of wire. Its tree groups read 348.0 to 452.8 ps on the routed
extraction, the latest sinks behind the control region's gate tap, and
about 20 port registers of energy lane 2 came 48 to 50 ps after the mean
of the 1,067 port registers (sign-off's limit is 47.2 ps). The ECO puts no
repeater where no tree pin above them is over 120 ps, and leaves them to
the patch stage. The second pass swapped cells on the new extraction::

   ECO: pass 2, routed, setup WNS -102.5 ps, TNS -157.4 ps, hold WNS -168.2 ps, TNS -6757.9 ps
   ECO: pass 2, round 1, 23 paths under the margin, 173 cells swapped, 10 kept for hold, setup WNS 10.3 ps, TNS 0.0 ps, hold WNS -36.6 ps, TNS -707.4 ps
   ECO: 181 input pins over 300 ps of slew, 40 drivers swapped, 4 kept for hold, 105 pins over it after
   ECO: pass 2, after the ECO, setup WNS 10.3 ps, TNS 0.0 ps, hold WNS -168.2 ps, TNS -6757.6 ps

The ECO ended at 03:26. As in R40 and R41, the new route moves hold far
from what the first pass patched for, and the patch stage's delay cells
are there for it.

Patch stage
-----------

The patch stage's first pass (from 03:26) read the ECO's database on a
new extraction::

   PATCH: pass 1, before the patch, setup WNS 10.3 ps, TNS 0.0 ps, hold WNS -36.6 ps, TNS -707.4 ps
   PATCH: pass 1, latest core_clk sink 467.8 ps, 143 branches take a delay buffer
   PATCH: pass 1, after resizing, setup WNS -8.1 ps, TNS -28.8 ps, hold WNS -22.8 ps, TNS -269.9 ps
   PATCH: pass 1, after the hold patch (new nets unextracted), setup WNS -8.1 ps, TNS -28.8 ps, hold WNS 8.1 ps, TNS 0.0 ps
   PATCH: pass 1, 36 drivers resized, 12 signal splits, 104 delay cells, 0 shift delay cells, 0 clock copies, 143 clock delay buffers

Its route stopped three times on a pin without an access point (DRT-1231),
each time on a tag-lane queue flop that the pass log does not name, and
the fourth session routed clean::

   PATCH: route 1 stopped on g_tag\[7\].u_align\/g_fifo.fifo_slot\[16\]\[50\]$_DFFE_PP_/SE without an access point, its net net26725 added to the list
   PATCH: route 2 stopped on g_tag\[3\].u_align\/g_fifo.fifo_slot\[2\]\[57\]$_DFFE_PP_/SE without an access point, its net net57178 added to the list
   PATCH: route 3 stopped on g_tag\[7\].u_align\/g_fifo.fifo_slot\[15\]\[37\]$_DFFE_PP_/D without an access point, its net net22243 added to the list
   PATCH: pass 1 done at route 4

Each stopped session got further into the first iteration (70%, 70%, 90%)
before the stop. The fourth finished its first iteration at 4,228
violations and ended at 0 after its fourth (10.6 min, 04:19). The sessions
starting from the edited database, not from the stopped route's shapes,
is what let the pass finish, where R40's routes in one session had not.

The second pass::

   PATCH: pass 2, before the patch, setup WNS -16.4 ps, TNS -52.3 ps, hold WNS -16.5 ps, TNS -33.5 ps
   PATCH: pass 2, latest core_clk sink 505.5 ps, 66 branches take a delay buffer
   PATCH: pass 2, after resizing, setup WNS -12.6 ps, TNS -65.7 ps, hold WNS -7.9 ps, TNS -15.1 ps
   PATCH: pass 2, after the hold patch (new nets unextracted), setup WNS -12.6 ps, TNS -65.7 ps, hold WNS 8.0 ps, TNS 0.0 ps
   PATCH: pass 2, 10 drivers resized, 6 signal splits, 64 delay cells, 0 shift delay cells, 1 clock copies, 66 clock delay buffers
   PATCH: pass 2 done at route 1

Its route ran in one session and ended with 0 violations and 1,130,265 um
of wire (04:45). The first pass's balance and route moved the tree: the
latest ``core_clk`` sink read 467.8 ps before the first pass and 505.5 ps
before the second, against R35's 437.2 ps at sign-off, and the later
passes balance branches whose earliest sink comes more than 75 ps before
that latest one, so each delay buffer they add raises the tree further.
Setup, met at +10.3 ps before the first pass, read -16.4 ps before the
second, and neither the flavour swaps nor the resizing of either pass
brought it back. R42's layout after the second pass is pictured in
``runs/r42_patch2.png`` (the colours of ``runs/r35_route.png``): the tag
lanes' 32-word queues (orange) fill the east half.

The third pass started at 04:46 and read on the second pass's route::

   PATCH: pass 3, before the patch, setup WNS -24.2 ps, TNS -265.6 ps, hold WNS -20.0 ps, TNS -140.6 ps
   PATCH: pass 3, latest core_clk sink 523.7 ps, 76 branches take a delay buffer

The latest sink before the second pass is ``u_map/entry[126]`` behind
``clock_gate_303_7`` at (29, 62) um. Read with
``runs/r42_release/latest_sink.tcl`` through ``make sta-script
CORNERS=slow`` on ``5_6_patch_1.odb`` with the second pass's extraction, its clock path gains 165.0 ps at ``clock_split_360``
(wire and cell), whose own load is one gate 0.8 um away and whose input
net, ``clock_gate_tap_ctrl_0_net``, has 12 loads spread over 118 x 69 um.
The first pass had listed that net for its route because it put a delay
buffer on one of its branches, and its routed wire grew from 344.6 um
(ECO database) to 442.8 um. The same reading on the ECO database with
the first pass's extraction (``runs/r42_release/eco_sink.tcl``) gives the same sink as the latest, at
467.8 ps, with 124.5 ps at ``clock_split_360`` and the gate tap's output
at 303.0 ps (299.3 ps after the first pass). The whole rise is therefore
on that net: the balance puts its buffers below such a net but routes the
whole net again, and the incremental route's longer wire, not the
buffers' own delay, lifts the tree.

So the passes drift apart rather than converge: each balance lifts the
latest sink (467.8, 505.5, 523.7 ps) and setup falls with it (+10.3,
-16.4, -24.2 ps before each pass). The run was stopped there at 04:56,
since it could not finish within the session.

Where the run stopped
---------------------

The session that ran R42 had to end before the patch stage could finish,
so the run was stopped in the third pass. The finish, the views, the
sign-off and the clock report did not run, and the build folder is lost
with the session. R42 gives no sign-off. It
took 6 h 5 min from the clean checkout to the third patch pass, at 10
threads to the route and 14 after it, against a session of eight hours
that must land by its sixth.
