R33: a clean-checkout run of the head, its ECO, and a wide rule for the tree
===========================================================================

R33a is ``make signoff FLOW_CORES=14 THREADS=14`` from a clean checkout of
commit c40a139: a fresh clone under ``/var/cache``, an empty build folder
and an empty home. It is the first run of the flow with commit 11a0ca7's
placement order, and it read SIGNOFF FAIL: the ECO stopped in its global
route, so the router's database went on to sign-off. R33b (commit
89dedfa) and R33c (commit 5ee92b1) are ``make signoff`` in the same clone
and build folder: synthesis, floorplan, placement, the tree and the route
stood on their stamps (R33a's databases, the clean checkout's), and the
ECO and the stages after it ran again. R33w reads a wider rule for the
tree's wires on R33a's placement, as a trial.

R33a: the clean checkout
------------------------

Stage times at 14 threads (the logs' elapsed times): synthesis 2.0 min,
global placement 4.0 min, the tree step 4.5 min, the route stage's global
route with its repairs 49.5 min, detailed route 29.3 min (0 violations,
862,191 um of wire). The whole run took 2 h 48 min.

The flow's own figures, in ps (setup at SS, hold over both corners as the
flow loads them):

.. list-table::
   :header-rows: 1

   * - stage
     - R29 (clean checkout of 98ed5ca and 3f3caf8)
     - R33a
   * - tree step, before setup repair
     - within the repair's reach
     - -118.4 (repair skipped, reach 100)
   * - tree step, at its end
     - setup -37.6, hold -120.5
     - setup -108.9, hold -135.8
   * - global route stage, at its end
     - setup -26.5, hold -128.7
     - setup -50.8, hold -151.6
   * - tree pins over 120 ps at the global route stage's end
     - 62 (worst 223.6)
     - 64 (worst 339.6)
   * - routed, before the ECO
     - not compared
     - setup -89.9, hold -153.2

The ECO's first swap round brought setup to +10.0 ps and hold to +10.8
ps. Its tree groups on the routed extraction ran from 345.7 to 479.8 ps.
The tree balance took one delay buffer out ahead of the west alignment
tap 1 (the latest group) and stopped at the first builder tap, whose sinks
ran from 345.7 to 461.9 ps. The leaf balance then named 401 leaves for
delay buffers (R32c's ECO: 36), and the incremental global route of the
patch stopped::

   ECO: tree balance takes out 1 delay buffers, latest sink 461.9 ps predicted; leaf balance puts delay buffers ahead of 401 leaves
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The flow then took the router's database on, and the patch stage stopped
as well, since it found no routing report of the ECO's route. Sign-off
read SIGNOFF FAIL, 24 passed, failed slack, clocks, electrical and record:
setup -89.9 ps at SS, clock-pin slew 69.5 ps at TT on 6 pins, port skew
48.4 ps at FF on ``u_map/load_data[99]``, 94 pins over the slew limit at
SS. Hold met (+1.3 ps in ``shift`` at SS), and DRC, LVS, routing, IR drop
(1.59%) and power (148.7 mW) passed. The own checks: ``eco`` and
``patch`` failed, ``clock_report`` and ``bench_misses`` open, the rest
passed. The clock report read ``core_clk`` at 479.8 ps insertion and 134.1
ps skew at SS.

Why the tree came late
~~~~~~~~~~~~~~~~~~~~~~

``runs/r33_release/clock_paths.tcl`` reads the clock path of the latest
leaves. On R33a's routed database with the ECO's extraction, the latest
sink's path (SS, ps; "wire" is the net's half-perimeter)::

   clock_tap_align_1                      BUFx16f (  37.2, 118.0) out  290.6 -> sink  291.4  wire  6.2 um fo 1
   clkbuf_0_clock_tap_align_1_net         BUFx12f (  31.3, 117.7) out  311.5 -> sink  314.3  wire 49.2 um fo 4   slew  24.0
   clkbuf_2_2_0_clock_tap_align_1_net     BUFx12f (  37.4, 111.8) out  345.0 -> sink  433.8  wire 75.3 um fo 19  slew 269.4
   clkbuf_leaf_45_clock_tap_align_1_net   BUFx12f (  55.5,  94.8) out  469.6 -> sink  479.8  wire 52.5 um fo 20

An inner net of the tree builder, 19 leaf buffers over 75 um, reads 269
ps of slew at its far loads and puts 88.8 ps of wire ahead of them. The
latest leaves of R32c had the same cause on a smaller scale: in R32c's
final database ``clkbuf_2_1_0_clock_tap_align_0_net`` (13 loads over
71.8 um) read 150 ps and 45.7 ps of wire. The global route stage had
reported such pins (64 over 120 ps), and neither it nor the ECO split
them; the ECO split clock nets of late sinks only.

R33b: inner tree nets split in the ECO
--------------------------------------

Commit 89dedfa makes the ECO treat an inner net of the tree whose buffer
inputs are over the tree aim (``TCC_ROUTE_TREE_SLEW``, 120 ps) as it
treats a clock net of late sinks: a copy of its driver, placed at the
centre of the loads over the aim, takes them. While such a net is split,
the ECO makes no tree or leaf balance, since the routed arrivals behind
it are late by the wire that the copy takes away; the patch stage
balances on the next extraction. R33b's ECO::

   ECO: 9 inner tree nets over 120 ps; the tree and leaf balance wait for the patch stage
   ECO: tree balance takes out 0 delay buffers, latest sink 479.8 ps predicted; leaf balance puts delay buffers ahead of 0 leaves
   ECO: clock clknet_2_2_0_clock_tap_align_1_net, 10 of 19 sinks to clock_eco_3

Its incremental global route stopped with the same GRT-0232 as R33a's,
with nine clock copies and no leaf delay buffers in place of R33a's 401
leaves. The count of new cells was therefore not the cause of R33a's
stop. R33b was stopped in the patch stage, which had nothing to start
from.

R33c: the ECO's global route from the start
-------------------------------------------

The ECO takes up every wire before its detailed route. Commit 5ee92b1
ends its incremental global route allowing congestion and then routes the
design globally from the start, with the route stage's layer settings and
the flow's arguments; that route stops with GRT-0116 if gcells stay over
their capacity. The patch stage, which takes up only the wires of the nets
it touched, keeps its incremental route, allows congestion and prints the
gcells left over, and its detailed route's violations decide as before.
Why R33's incremental route found congestion that R29's did not was not
traced. The ECO's scripts had not set the route stage's layer adjustments
(``route_layers.tcl``) in its session, so its incremental route ran with
the router's own settings; the route from the start now sets them.

R33c's ECO ended its incremental route with GRT-0115 (congestion allowed),
routed globally from the start with no gcell over, and routed clean in
detail (0 violations). After it, 13 tree pins read over 120 ps (worst
173.7 ps; R33a's route stage ended with 64, worst 339.6 ps), and the
latest sink came at 437.0 ps. The patch stage ran three passes:

::

   PATCH: pass 1, latest core_clk sink 437.0 ps, 21 branches take a delay buffer
   PATCH: pass 1 done, 63 drivers resized, 160 cells added
   PATCH: pass 2, before the patch, setup WNS -493.9 ps, TNS -4957.6 ps, hold WNS 0.3 ps, TNS 0.0 ps
   PATCH: pass 2, after resizing, setup WNS 12.3 ps, TNS 0.0 ps, hold WNS 0.3 ps, TNS 0.0 ps
   PATCH: pass 3, before the patch, setup WNS -8.1 ps, TNS -8.1 ps, hold WNS 8.6 ps, TNS 0.0 ps
   PATCH: pass 3 done, 5 drivers resized, 9 cells added

No pass printed a count of gcells left over by its incremental route. The
first pass's route took nets that it had touched onto longer wires: the
extracted capacitance of ``net16751`` went from 31.2 to 72.7 fF and of
``net16873`` from 33.4 to 77.0 fF, and their loads read 1,033 and 930 ps
of slew before the second pass. The second and third passes sized and
split those drivers again, and their own routes were not read before
sign-off.

Sign-off read SIGNOFF FAIL: setup -84.5 ps at SS on one endpoint
(``u_xbar/window[16][2]`` to ``u_xbar/tower_strips[92]``), and signal
slew over the limit on 5 to 6 pins at every corner (worst
``_071018_/B2``, 565 ps at SS, and the input of the third pass's split
buffer ``patch_split_3_439038``, 550 ps). Hold passed (+8.5 ps at FF in
``func``, +16.5 ps at SS in ``shift``), and so did port skew (41.3 ps
against 47.2 ps at SS), clock-pin slew at TT (39.6 ps), DRC, LVS,
routing, IR drop (1.59%) and power (148.5 mW); 89,327 cells are placed.
The record check failed since ``runs/signoff.csv`` holds R32c's figures
(setup, wire length). Sign-off read 25 passed; failed slack, electrical
and record. The own checks: ``eco``, ``patch``, floorplan, SLVT share,
the four-state reset on RTL and netlist and the scan shift pass;
``clock_report`` and ``bench_misses`` stand open (``signoff/pending``). The clock report on its final database:

.. list-table:: Clock report, ps
   :header-rows: 1

   * - figure
     - R32c
     - R33a
     - R33c
   * - core_clk insertion at SS
     - 401.1
     - 479.8
     - 445.8
   * - core_clk skew at SS / FF
     - 71.2 / 79.7
     - 134.1 / 125.5
     - 91.6 / 82.3
   * - cfg_clk insertion at SS (limit 420)
     - 382.4
     - 401.1
     - 421.4
   * - gate outputs' spread at SS
     - 10.1
     - 13.6
     - 12.6

R33's placement gives a slower and wider tree than R29's, and the balance
on the routed extraction no longer brings its skew under the limit. The
report is ``runs/r33_clock_report.txt``, and the layout picture of R33c's
final database ``runs/r33_route.png`` (``runs/r33_route_small.png``), made
with ``scripts/layout_picture.sh``.

R33w: the tree's wires on a wider rule (trial)
----------------------------------------------

The kit's width tables allow 0.024, 0.12, 0.216 um and wider on M4 and
M5, and 0.032, 0.16 um and wider on M6 and M7 (R20 tried 0.048 um, which
the tables forbid). R33w gives the trunk nets, and in a second variant the
tree's inner nets as well, a rule of 0.12 um on M4 and M5 and 0.16 um on
M6 and M7; the leaf nets keep the default rule. Each reading ran the tree
step on R33a's placement at 1 thread with ``trial_stop.patch``'s stop
after the balance, and one global route without repair at 2 threads with
R30's reader (``runs/r30_clock_trials/``). The rule is assigned after the
tree step's balance (``runs/r33_release/tree_wires_readings.patch``,
against c40a139, with the stop), so each variant's tree is R33a's, cell
for cell; only the global route and its parasitics differ. The placement
estimate does not count the rule (the trunk's arrivals read the same
with and without it), and the global route's parasitics do: on R29's tree
routed with the rule, the west alignment tap read 224.4 ps with the rule
and 246.7 ps with the same route read at the default width.

.. list-table:: core_clk at SS in ``func`` on one global route each (ps)
   :header-rows: 1

   * - reading
     - nets on the rule
     - insertion max / mean / min
     - skew
     - latest group
   * - G0
     - none
     - 421.6 / 353.5 / 303.3
     - 118.3
     - west alignment tap 0
   * - A
     - 27 trunk nets
     - 398.7 / 334.1 / 291.9
     - 106.8
     - first builder tap
   * - B
     - 127 trunk and inner tree nets
     - 359.4 / 322.7 / 288.7
     - 70.7
     - control gate tap

In B every group's mean came 17.0 to 56.5 ps earlier than in G0, but for
the two groups of the ungated root tap (58 sinks), 1.9 and 2.7 ps later;
the west alignment tap itself came 49.5 ps earlier (``runs/r33_release/grt_readings.txt``
lists each group). One reading per variant does not rank variants whose
groups move by 30 ps between routes (R30), but B's gain on the mean (30.8
ps) and on the latest group (62.2 ps) is larger than that.

B through the route stage's repairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/r33_release/tree_wires.patch`` (against c40a139) puts B's rule into
the tree step as flow code. ``make cts`` and the route stage's global
route (``do-5_1_grt``) ran on R33a's placement at 4 threads:

.. list-table:: The route stage's global route, against R33a's (ps)
   :header-rows: 1

   * - figure
     - R33a
     - B
   * - setup after the first timing repair
     - -0.6 (1,145 s)
     - +0.7 (423 s)
   * - setup after the second
     - -17.8
     - +0.1
   * - tree pins over 120 ps before the second repair
     - 64 (worst 339.6)
     - 0
   * - clock sinks over 50 ps there
     - 7 (worst 73.2)
     - 0
   * - delay buffers of the route balance
     - 47
     - 15

The stage did not end: its last incremental global route left two gcells
over by one track each, at (106.0, 50.2) and (102.0, 60.4) um, above the
map SRAM's north-east corner, with trunk and inner tree nets among their
nets, and stopped with GRT-0116. The same rule with the wide-metal
spacing of 0.072 um in place of 0.048 um (``-spacing`` 0.072 on all four
layers in the patch's ``create_ndr``), at 3 threads, ended on the same two
gcells. With the rule on M5 to M7 alone (``-width {M5 0.12 M6 0.16 M7
0.16}``, spacing 0.072 um, M4 at its default width), at 1 thread, the
stage stopped earlier, at the incremental route after its first design
repair, with 14 gcells over, most of them along y = 45.0 and 40.5 um
beside the map SRAM's top edge and west of it.

A route of the rule's nets
~~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/r33_release/tree_route.tcl`` routes the nets on the rule alone on
a global route's database: every other signal net loses its guides and
is made special, so that the detailed router leaves it out (its pins
stay, its wires are absent). On reading B's global route, 20 iterations
at 2 threads left 165 violations on the 127 nets:

.. list-table::
   :header-rows: 1

   * - type
     - count
     - where
   * - short
     - 65
     - M1 and M2, against cells' pins and obstructions, the rails and SRAM macros
   * - metal spacing
     - 51
     - M1 to M4
   * - rect only
     - 39
     - M4
   * - end-of-line keep-out, end-of-line spacing, recheck
     - 10
     -

The rect-only markers stand where a wide M4 patch joins a 3 nm jog
between an M3 track and an M5 track, for example on
``clknet_3_5_0_clock_tap_build_0_net`` at (136.665, 32.988) um, where a
via from M3 and a via to M5 sit 3 nm apart. Whether the M1 and M2 shorts
come from the rule or from the held nets being special was not settled.
The rule is therefore not taken into the flow.

Not done
--------

- R33b's and R33c's stages up to the route are R33a's, by stamp: they did
  not rebuild from an empty build folder.
- The patch stage's detours in R33c (nets at twice their capacitance after
  its first route) were not traced to their cause; whether the incremental
  route left gcells over without writing a report was not read.
- The views of R33c were not read back, and ``runs/signoff.csv`` was not
  written again: it keeps R32c's record.
- R33w ran the tree step and the global route only; no detailed route of
  the whole design with the rule was made.
