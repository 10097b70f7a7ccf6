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

Patch stage: stopped by hand
----------------------------

The patch stage's first pass (from 07:03) read the ECO's database and
patched it:

::

   PATCH: pass 1, before the patch, setup WNS 12.8 ps, TNS 0.0 ps, hold WNS -48.4 ps, TNS -1552.9 ps
   PATCH: pass 1, latest core_clk sink 486.6 ps, 110 branches take a delay buffer
   PATCH: pass 1, 1 routing violations before it, on 1 nets
   PATCH: pass 1, after the hold patch (new nets unextracted), setup WNS 7.9 ps, TNS 0.0 ps, hold WNS -1.1 ps, TNS -1.1 ps
   PATCH: pass 1, 30 drivers resized, 9 signal splits, 131 delay cells, 2 shift delay cells, 0 clock copies, 110 clock delay buffers
   PATCH: 18 cells moved in legalization, wires of 228 of 482 touched nets taken up

Its detailed route then stopped three times on a pin without an access
point (DRT-1231), each time on a net that the patch had not touched, and
the stage took up that net and routed again in the same session, as it is
written to do:

::

   PATCH: route 1 stopped on u_classifier\/plane_energy_q\[58\]\[6\]$_DFF_P_/SE without an access point, its net net19302 taken up
   PATCH: route 2 stopped on g_tag\[7\].u_align\/g_fifo.fifo_slot\[4\]\[4\]$_DFFE_PP_/D without an access point, its net g_tag\[7\].u_align\/write_word\[4\] taken up
   PATCH: route 3 stopped on g_tag\[5\].u_align\/input_data\[32\]$_DFF_P_/SE without an access point, its net net19012 taken up

The fourth route ran its 64 iterations and ended with 5,441 violations
(shorts, spacing and end-of-line on M2 to M7, cut spacing on V3 to V6),
unchanged from the eleventh iteration on. The stage took up the nets that its violation report named (1,200 names,
VDD and VSS among them; two names came out garbled, ``g_energy\[5
g_energy\[5\]...`` and ``net3t37342``, which the stage's report parser
passed on as they stood) and began a fifth route, which read 5,441 violations at 10% and 11,889 at 30%. The run was
stopped by hand at 08:25, since it was not converging; R40 has no final
database, clock report or sign-off.

The router's own counts show where the violations come from. Each route
began with the count at which the one before it had stopped:

.. list-table:: Violations counted in the first iteration, patch pass 1
   :header-rows: 1

   * - route
     - at 10%
     - at 30%
     - end
   * - 1
     - 0
     - 1,438
     - stopped at 50% (DRT-1231)
   * - 2
     - 1,438
     - 2,887
     - stopped at 50% (DRT-1231)
   * - 3
     - 2,887
     - not printed
     - stopped (DRT-1231)
   * - 4
     - 5,441
     - 6,900
     - 5,441 after 64 iterations
   * - 5
     - 5,441
     - 11,889
     - stopped by hand

So a route that stops with an error leaves its partial work inside the
router, outside the database, and the next ``detailed_route`` of the
same session starts from it: taking nets' wires up in the database does
not remove those shapes. This was read from the log and has not been
tried apart; the router's source is not on this machine. R26's patch
stage (``runs/r25_r27_release.rst``) stopped the same way twice on
scan-enable pins and then stalled at 1,776 violations, which fits the same
cause. The mend is to route again in a new session after such a stop:
the pass writes its database with the named nets taken up and the route
runs afresh from it. The next section describes it.

Route sessions of the patch stage
---------------------------------

Since this run, every detailed route of the patch stage runs in an
OpenROAD session of its own. The patch step (``eco_patch.tcl``) still makes
the edits, takes up the touched nets' wires and runs the incremental global
route, and then writes ``5_6_patch_N_edit.odb``, the list of nets taken up
(``5_6_patch_N_nets.txt``) and the number of the next route
(``5_6_patch_N_route.tcl``). ``eco_patch_route.tcl`` reads them, takes up the
listed nets' wires, and runs the detailed route with the stage's
arguments, its second route of nets left with violations and its antenna
repair. It writes ``5_6_patch_N.odb``. When the router stops on a pin
without an access point (DRT-1231), the session adds the pin's net to the
list, writes ``PATCH: pass N, route again in a new session`` and exits with
an error, and ``flow.mk`` starts a new session on the edited database. A
pass makes ``TCC_PATCH_ROUTE_TRIES`` (6) detailed routes at most, over all
its sessions. A stop on a net that is on the list already ends the pass at
once, since a new session would repeat the same route. When the tries run
out, the pass fails as before and the database before it goes on. The own
checks read the sessions' logs (``5_6_patch_N_route_S.log``).

The global route stays in the patch step. We first moved it into the route
session, marking each listed net by disconnecting and connecting one of
its pins, but on ORFS's gcd the incremental global route then left the new
buffer's net without guides and the edited net with its old ones. The
router follows the edits only through its callbacks in the session that
makes them. Disconnecting and connecting a pin did not give a net a new
global route in either session, which is also how the stage marks the nets
of the report before; whether those nets were ever routed again globally on
this design was not checked.

The mechanics were tested on ORFS's asap7 gcd, routed through detailed
route to 0 violations (758 um), and not on this design. The repository's
patch recipe ran with ``make patch`` and the flow's ``ORFS`` command pointed
at gcd. A scratch script took the place of the patch step: it put one
``BUFx4_ASAP7_75t_R`` in front of 6 of the 13 loads of ``_152_``, legalized
(2 cells moved) and ran the incremental global route, as the patch step
does, and listed 7 nets. Its second pass reported nothing to patch. The
stops were forced by a scratch script that replaced ``detailed_route`` with
one that raised DRT-1231 on a given pin before the router ran.

.. list-table::
   :header-rows: 1

   * - case
     - sessions
     - outcome
   * - no stop
     - 1
     - 0 violations after the fourth iteration (766 um), pass database written
   * - stops on ``_370_/A`` and ``place89/A``
     - 3
     - nets ``_046_`` and ``_172_`` listed, route 3 at 0 violations
   * - the same stops, 2 tries
     - 2
     - FLW-0992, pass failed, ``5_route.odb`` equal to ``5_5_eco.odb``
   * - a second stop on a listed net
     - 2
     - FLW-0991, pass failed
   * - one stop, ``flow.mk`` allowing one session
     - 1
     - pass failed

The log lines of the second case::

   PATCH: route 1 stopped on _370_/A without an access point, its net _046_ added to the list
   PATCH: pass 1, route again in a new session
   PATCH: pass 1, route 2 in a new session, 8 nets to route again
   PATCH: route 2 stopped on place89/A without an access point, its net _172_ added to the list
   PATCH: pass 1, route again in a new session
   PATCH: pass 1, route 3 in a new session, 9 nets to route again
   PATCH: wires of 2 of 9 listed nets taken up
   PATCH: pass 1 done at route 3

The own checks' patch item, run alone on those build folders, passed the
first two and failed the other three. It also failed on copies of the
first two's logs with a violation line added to the last route, with the
marker line taken out of a middle session, and with the route log removed.

Not tested: the patch step itself (``eco_patch.tcl``), which needs this
design's database, the second route of nets left with violations (every
gcd route ended at 0), and the antenna route (the kit has no diode cell).
The forced stops did not run the router first, so the carried-over
shapes of R40 were not reproduced. Note that R40's fifth route, after a
route that had ended without a stop, also began from its predecessor's
count; that second route of a session is kept as it was. The ECO stage's
inputs are unchanged, so R40's ECO database and stamp can start the patch
stage.

What was not done
-----------------

- The patch stage, the finish, the views, sign-off and the own checks of
  the mended RTL. The ECO's database (``5_5_eco.odb``) and its stamp
  stand in R40's build folder, so a patch stage with the mend above can
  start from them.
- Why the three pins lost their access points after the patch's edits
  was not traced. In the ECO's database the flops sit in rows of hold
  buffers and fillers (``g_tag[5].u_align/input_data[32]`` abuts a hold
  buffer on each side); the patch's legalized database before its route is
  not saved.

The layout picture ``runs/r40_route.png`` (``runs/r40_route_small.png``),
made with ``scripts/layout_picture.sh`` and at 450 x 330 with the same two
scripts, shows the route stage's database ``5_2_route.odb``.
