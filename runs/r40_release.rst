R40: the mended RTL from a clean checkout
=========================================

R40 is ``make signoff FLOW_CORES=14 THREADS=14`` on a fresh clone of
commit 805e32d under ``/var/cache``, with an empty build folder and an
empty home, started at 01:53. Commit 805e32d holds the mended RTL (design
review, section Defects found after the RTL freeze), the outline fixed at
the freeze and the flow of R35; its stage inputs equal those of f0571ab,
R39's commit.

Synthesis to the route
----------------------

Synthesis, floorplan, placement and the tree step gave databases equal
byte for byte to R39's (12 threads): ``1_synth.odb``, ``2_floorplan.odb``,
``3_place.odb``, ``4_1_cts.odb`` and ``4_cts.odb``. The route stage's
global route database differs in its bytes, and its log equals R39's but
for the thread count and the paths. Stage times at 14 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis
     - 01:59
     - 68,712 standard cells, 9,788.7 um2, and the 21 macros
   * - floorplan
     - 02:02
     - the frozen core, 52.69% of the core less the keep-out
   * - placement
     - 02:18
     - global placement 11.0 min
   * - tree step
     - 02:37
     - setup -104.1 ps before its repair, which it skipped (beyond its
       reach of 100 ps); shift hold +23.5 ps after its repair
   * - route stage, global route and repairs
     - 03:55
     - 77.5 min; setup -19.4 ps (TNS -165.1 ps), R33a -50.8 ps
   * - detailed route
     - 05:16
     - 80.9 min (peak 19.8 GB); 44,264 violations after the first
       iteration, 14,903 after the third, 0 at the end; 847,612 um of wire

ECO
---

The ECO stage (05:16 to 07:02) read, in the flow's two-corner view on the
routed extraction::

   ECO: pass 1, routed, setup WNS -66.3 ps, TNS -1831.6 ps, hold WNS -158.5 ps, TNS -5736.0 ps
   ECO: pass 1, round 1, 140 paths under the margin, 868 cells swapped, 9 kept for hold, setup WNS 9.9 ps, TNS 0.0 ps, hold WNS -21.5 ps, TNS -78.7 ps
   ECO: pass 1, after the ECO, setup WNS 8.2 ps, TNS 0.0 ps, hold WNS -134.1 ps, TNS -7560.0 ps
   ECO: pass 2, routed, setup WNS -116.1 ps, TNS -2876.9 ps, hold WNS -151.9 ps, TNS -7264.5 ps
   ECO: pass 2, round 3, 2 paths under the margin, 12 cells swapped, 1 kept for hold, setup WNS 12.8 ps, TNS 0.0 ps, hold WNS -48.4 ps, TNS -1553.3 ps

The first pass's new detailed route (5_4_eco, 847,712 um of wire) ended
with one M3 spacing violation, which the patch stage's route is there to
mend. The ECO counts 1,056 ``core_clk`` port registers, with a mean clock
arrival of 352.8 ps and ten more than 35 ps after it, and found six inner
tree nets over 120 ps of slew, whose balance it leaves to the patch stage.
Its first pass read the tree groups' sinks from 328.2 to 462.7 ps.
Hold after the ECO (-48.4 ps in the flow's view) is left to the patch
stage's delay cells, as in every run since R27; R35's ECO left -28.4 ps.

State at this record's commit
-----------------------------

The patch stage had started (07:03): its first pass put one HB1xp67
behind each of the two AXI inputs under the shift hold aim of 12 ps
(``s_axi_wstrb[0]`` at 4.2 ps and ``s_axi_wstrb[3]`` at -2.0 ps, read
25.5 and 19.8 ps after). The patch stage's later passes, the finish, the
views, sign-off and the own checks had not run, so R40 has no final
database, clock report or sign-off verdict here. The layout picture
``runs/r40_route.png`` (``runs/r40_route_small.png``), made with
``scripts/layout_picture.sh`` and at 450 x 330 with the same two scripts,
shows the route stage's database ``5_2_route.odb``.
