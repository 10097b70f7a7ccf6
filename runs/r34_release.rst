R34 to R36: the patch stage's repeaters, driver slews and late balance
======================================================================

R34 is ``make signoff FLOW_CORES=14 THREADS=14`` at commit f4afe12 in
R33's clone and build folder: synthesis, floorplan, placement, the tree
and the route stood on R33a's stamps (the clean checkout of c40a139), the
ECO on R33c's (commit 5ee92b1), and the patch stage and every stage after
it ran again. R35 is the clean checkout: a fresh clone of f4afe12 under
``/var/cache`` with an empty build folder and an empty home ran ``make
route FLOW_CORES=14 THREADS=14``, and ``make signoff FLOW_CORES=14
THREADS=14`` at commit 5915e80 in the same clone and build folder ran the
ECO and every stage after it. The stages up to the route have the same
inputs at both commits, so their stamps stood.

Why R33c's patch left misses
----------------------------

R33c's sign-off misses came from the patch stage's third and last pass,
whose route nothing read before sign-off. Its worst setup path (-84.5 ps
at SS, ``u_xbar/window[16][2]`` to ``u_xbar/tower_strips[92]``) ran
through ``place15671`` (BUFx24) into ``patch_split_3_639040`` (BUFx4,
59.7 fF) and ``patch_split_2_1439029`` (307 ps). The nets that the patch
routed again under a congested incremental global route (GRT-0115 in its
first and third passes) took long detours, read on R33c's final database
with the wire decoder:

.. list-table:: Routed wire against the pins' half-perimeter, R33c
   :header-rows: 1

   * - net
     - half-perimeter (um)
     - routed wire (um)
   * - ``net17109`` (BUFx24, 3 loads)
     - 94
     - 289 (80 on M2, 228 vias, 53 fF)
   * - ``net17697``
     - 77
     - 395
   * - ``patch_split_net_3_639038``
     - 67
     - 394
   * - ``patch_split_net_1_1638890``
     - 33
     - 201

The split buffer stood at the centre of the loads over the aim. Where one
far load was split off, the buffer stood at that load, and the detoured
wire from the driver stayed as it was: ``net17109`` was split in the
second pass and again in the third. The incremental route writes no
congestion report, so the count of gcells over capacity read zero without
a word.

Commit f4afe12 puts the split buffer halfway from the driver to those
loads' centre, as a repeater; lets the stage run five passes at most
instead of three, so that two more passes read what a pass's route gave;
and prints that the incremental route ended with congestion and counted
nothing where it writes no report.

R34: five passes
----------------

::

   PATCH: pass 1, before the patch, setup WNS 12.0 ps, TNS 0.0 ps, hold WNS -28.4 ps, TNS -178.8 ps
   PATCH: pass 1, the incremental global route ended with congestion (GRT-0115) and wrote no report, so the gcells over capacity were not counted
   PATCH: pass 1 done, 63 drivers resized, 160 cells added
   PATCH: pass 2, before the patch, setup WNS -142.6 ps, TNS -587.0 ps, hold WNS 0.3 ps, TNS 0.0 ps
   PATCH: pass 2 done, 22 drivers resized, 15 cells added
   PATCH: pass 3, before the patch, setup WNS 9.3 ps, TNS 0.0 ps, hold WNS 8.2 ps, TNS 0.0 ps
   PATCH: pass 3 done, 6 drivers resized, 1 cells added
   PATCH: pass 4, before the patch, setup WNS 11.0 ps, TNS 0.0 ps, hold WNS 8.2 ps, TNS 0.0 ps
   PATCH: pass 4 done, 1 drivers resized, 0 cells added
   PATCH: pass 5, before the patch, setup WNS 11.1 ps, TNS 0.0 ps, hold WNS 8.2 ps, TNS 0.0 ps
   PATCH: pass 5, nothing to patch beyond 0 flavour swaps

The second pass began at -142.6 ps (R33c: -493.9 ps), and the stage
converged: the fifth pass found nothing to patch. Sign-off read SIGNOFF
FAIL, 26 passed; failed electrical and record:

::

   FAIL  electrical   11 of 13 items passed, 308 s
           fail slew/func/SS: 1 pins over; worst hold21705/Y 0.3237 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst hold21705/Y 0.3237 ns (at most 0.32)
   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 8.7114e+05, recorded as 8.3621e+05 (within 1.67e+04)

Setup met at +11.1 ps at SS in ``func`` (+183.9 ps at TT, +269.4 ps at
FF), hold at +8.2 ps at FF (``func`` and ``shift``) and +14.6 ps at SS
in ``shift`` (``s_axi_wdata[27]``); port skew 36.2 ps at SS and 40.6 ps
at FF against 47.2 ps; clock-pin slew at TT 39.7 ps; DRC, LVS, routing
(0 violations, 871,139 um of wire), IR drop 1.59% and power 148.4 mW
passed; 89,314 cells are placed. The record check compares with R32c's
figures in ``runs/signoff.csv``.

The one electrical miss is a driver's output: ``hold21705``, a hold
buffer (HB4xp67) from the route stage's repair, drives one macro write
data pin, ``g_energy[4].u_align/g_energy_macro.u_sram/u_macro/wdata_in[25]``,
with 13.7 fF. Read with the slow corner alone on R34's final database and
extraction, its output is at 323.7 ps and the macro's pin at 244.0 ps;
the same reading on the fifth pass's input gave the same figures. The
patch stage measured a net's slew over its loads only, so it never saw
this pin, and the kit has no larger size of HB4xp67.

Commit 5915e80 counts the driver's output in the patch stage's measure,
and gives a signal driver whose own output is over the aim, with its loads
under it, a larger size or else a ``TCC_PATCH_SPLIT_BUFFER`` beside it that
takes its loads. Tried by itself on R34's fifth-pass database, it found
that one net and read 209.1 ps at the hold buffer's output with the new
buffer's input as its load (the new net not yet routed).

The own checks on R34: ``eco``, ``patch``, floorplan, SLVT share, the
four-state reset on RTL and netlist and the scan shift pass;
``clock_report`` and ``bench_misses`` stand open. The clock report read
``core_clk`` at 438.0 ps of insertion and 83.9 ps of skew at SS (81.6 ps
at FF), ``cfg_clk`` at 423.2 ps (limit 420), gate outputs within 12.6 ps,
every enable met in both modes, and 99.6% of ``core_clk`` flops behind a
gate.

R35: the clean checkout
-----------------------

The fresh clone of f4afe12 ran ``make route`` with an empty build folder
and an empty home (09:18 to 10:52). Its synthesis, floorplan, placement
and tree databases (``3_3_place_gp.odb``, ``3_place.odb``,
``4_cts.odb``) equal R33a's byte for byte, commit 11a0ca7's placement
order having made the placement repeat; its global route database and its
routed database differ from R33a's in their bytes, while the global
route's log equals R33a's but for run times, and the detailed route ended
with 0 violations and 862,191 um of wire, as R33a's. Stage times at 14
threads: synthesis 1.9 min, global placement 4.7 min, the tree step 4.4
min, the route stage's global route with its repairs 47.2 min, detailed
route 30.2 min (peak 19.8 GB).

``make signoff`` at 5915e80 in the same clone then ran the ECO, the patch
stage, the finish, the views, sign-off and the own checks (about 14:35 to
17:00). The ECO's log equals R33c's line for line. The patch stage
converged in four passes:

::

   PATCH: pass 1, before the patch, setup WNS 12.0 ps, TNS 0.0 ps, hold WNS -28.4 ps, TNS -178.8 ps
   PATCH: driver slew net21703                          HB4xp67_ASAP7_75t_R           323.3 ps, HB4xp67_ASAP7_75t_R  323.3 ps
   PATCH: driver slew net21703, its 1 loads behind patch_split_1_24 beside it, driver now 208.7 ps
   PATCH: pass 1, the incremental global route ended with congestion (GRT-0115) and wrote no report, so the gcells over capacity were not counted
   PATCH: pass 1 done, 63 drivers resized, 161 cells added
   PATCH: pass 2, before the patch, setup WNS -326.4 ps, TNS -2366.0 ps, hold WNS 0.3 ps, TNS 0.0 ps
   PATCH: pass 2 done, 19 drivers resized, 16 cells added
   PATCH: pass 3, before the patch, setup WNS 11.3 ps, TNS 0.0 ps, hold WNS 8.1 ps, TNS 0.0 ps
   PATCH: pass 3 done, 10 drivers resized, 6 cells added
   PATCH: pass 4, before the patch, setup WNS 10.9 ps, TNS 0.0 ps, hold WNS 8.2 ps, TNS 0.0 ps
   PATCH: pass 4, nothing to patch beyond 0 flavour swaps

The first pass's route again moved nets it touched onto longer wires
(setup -326.4 ps before the second pass), and the second and third passes
mended it. Sign-off read:

::

   PASS  electrical   13 of 13 items passed, 304 s
   PASS  slack        42 of 42 items passed, 309 s
   PASS  clocks       16 of 16 items passed, 1036 s
   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 8.7103e+05, recorded as 8.3621e+05 (within 1.67e+04)
   SIGNOFF FAIL tcc (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The one failed item compares the wire length with R32c's record in
``runs/signoff.csv``; the lock is not applicable in the clone, which has
no copy of the lock's source beside it. Figures: setup +10.9 ps at SS in
``func`` (``u_map/entry[115]`` to ``u_xbar/tower_strips[299]``; +185.7 ps
at TT, +271.3 ps at FF); hold +8.25 ps at FF in both modes, +16.3 ps at SS
in ``shift`` (``s_axi_wdata[27]``); port skew 36.5 ps at SS and 41.0 ps at
FF against 47.2 ps; clock-pin slew at TT 39.6 ps; worst signal slew 314.4
ps at SS (``patch_split_1_138877/A``, limit 320 ps); 0 DRC, routing and
LVS misses; IR drop 1.59%; power 148.4 mW at TT on the workload; 89,321
placed cells; 871,028 um of wire.

The own checks: ``eco``, ``patch``, floorplan, SLVT share, the four-state
reset on RTL and netlist and the scan shift through all 16 chains pass;
``clock_report`` and ``bench_misses`` stand open (``signoff/pending``).
The clock report (``runs/r35_clock_report.txt``):

.. list-table:: Clock report, ps
   :header-rows: 1

   * - figure
     - R32c
     - R33c
     - R34
     - R35
   * - core_clk insertion at SS (limit 350)
     - 401.1
     - 445.8
     - 438.0
     - 437.2
   * - core_clk skew at SS / FF (limit 80)
     - 71.2 / 79.7
     - 91.6 / 82.3
     - 83.9 / 81.6
     - 82.5 / 79.9
   * - cfg_clk insertion at SS (limit 420)
     - 382.4
     - 421.4
     - 423.2
     - 421.5
   * - gate outputs' spread at SS (limit 20)
     - 10.1
     - 12.6
     - 12.6
     - 12.6

Every gate enable is met in both modes (least hold 36.1 ps, at FF), and
99.6% of ``core_clk`` flops stand behind a gate. R35's skew at SS is set
by one register: ``u_xbar/tower_strips[287]``, alone behind the tree
step's ``clock_split_90``, reads 354.7 ps, and the next earliest sinks
361.3 ps, so that without it the skew would read 75.9 ps. Its launched
paths read 68.6 ps of setup slack on the final database. The patch
stage's balance, which runs in the first pass only, put no delay buffer
ahead of it; what it read for that branch there was not printed. The
layout picture of R35's final database is ``runs/r35_route.png``
(``runs/r35_route_small.png``), made with ``scripts/layout_picture.sh``.

Record
------

A whole sign-off run from the repository's root on R35's build folder,
``signoff run signoff/tcc.toml -D work=flow -j 14 --record --out
build/signoff/record`` with an empty home (17:01 to 17:19; the document
edits of the commit that records it stood uncommitted in the tree, and
the clock report's row in ``signoff/pending`` was brought to R35's
figures during the run):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 318 s
   PASS  slack        42 of 42 items passed, 326 s
   PASS  drc          3 of 3 items passed, 651 s
   PASS  routing      5 of 5 items passed, 742 s
   PASS  clocks       16 of 16 items passed, 1040 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` now holds R35's figures (setup 10.883 ps, hold 8.25
ps, 871,028 um of wire, 148.42 mW). ``make signoff`` in R35's clone
ended with an error, since its record item compared with R32c's. No
single ``make signoff`` of commit 5915e80 from an empty build folder has
run; one would compare its record with these figures.

R36: the balance in the later passes
------------------------------------

Commit d6d1912 lets the patch stage balance in its later passes too, but
only branches whose earliest sink comes more than 75 ps
(``TCC_PATCH_LATE_SKEW_AIM``) before the latest, and only where the
branch's latest sink stays two steps clear of the latest with the buffer.
Tried by itself on R35's final database, it chose one branch,
``clkbuf_2_0_0_clock_tap_build_1_net`` (sinks 354.7 to 386.8 ps), the one
above ``u_xbar/tower_strips[287]``. R36 is ``make signoff
FLOW_CORES=14 THREADS=14`` at d6d1912 in R33's clone and build folder: the
stages through the ECO stood on their stamps (R33a's clean checkout of
c40a139 through the route, R33c's ECO of 5ee92b1, whose log R35's ECO
equals line for line), and the patch stage and every stage after it ran
again (17:31 to 19:30). Its first pass equals R35's (setup -326.4 ps
before the second). The later passes:

::

   PATCH: clock balance, clkbuf_2_0_0_clock_tap_build_1_net sinks 354.7 to 386.8 ps, launch setup 68.6 ps, a delay buffer ahead
   PATCH: pass 3, before the patch, setup WNS 12.3 ps, TNS 0.0 ps, hold WNS -7.6 ps, TNS -55.5 ps
   PATCH: clock balance, clock_eco_7 sinks 353.1 to 353.2 ps, launch setup 59.3 ps, a delay buffer ahead
   PATCH: pass 4, before the patch, setup WNS 12.3 ps, TNS 0.0 ps, hold WNS 8.1 ps, TNS 0.0 ps
   PATCH: pass 5, before the patch, setup WNS 12.3 ps, TNS 0.0 ps, hold WNS 8.0 ps, TNS 0.0 ps
   PATCH: clock balance, clkbuf_2_2_0_clock_tap_build_1_net sinks 362.8 to 371.7 ps, launch setup 101.3 ps, a delay buffer ahead
   PATCH: pass 5 done, 0 drivers resized, 2 cells added

The fifth and last pass still added a delay buffer and a hold cell,
whose route only sign-off read. Sign-off:

::

   SIGNOFF PASS tcc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record item passed against R35's figures in ``runs/signoff.csv``
(wire length 871,311 against 871,028 um, setup 12.2 against 10.9 ps, hold
7.6 against 8.25 ps); the lock is not applicable in the clone. Setup
+12.2 ps at SS, hold +7.6 ps at FF and +15.8 ps at SS in ``shift``, port
skew 41.3 ps at FF, clock-pin slew 39.9 ps at TT, worst signal slew 314.3
ps at SS, 89,379 placed cells, 148.4 mW. ``make signoff`` ended without
an error; the own checks pass but for the two open rows. The clock report
(``runs/r36_clock_report.txt``):

.. list-table:: Clock report, ps
   :header-rows: 1

   * - figure
     - R35
     - R36
   * - core_clk insertion at SS (limit 350)
     - 437.2
     - 438.6
   * - core_clk skew at SS / FF (limit 80)
     - 82.5 / 79.9
     - 72.5 / 79.2
   * - cfg_clk insertion at SS (limit 420)
     - 421.5
     - 421.6

The skew is met at both corners again; the insertion delays of
``core_clk`` and ``cfg_clk`` still miss. R36 is not a clean checkout: no
run of d6d1912 has started from an empty build folder, and no layout
picture of R36 was made.

What was not done
-----------------

- The clock report's misses stand (``signoff/pending``): the ``core_clk``
  insertion target after more than three attempts, and ``cfg_clk``'s
  insertion by 1.5 ps (leaf 14 of the configuration tap, 12 registers at
  420.5 to 421.5 ps in R35). R35's skew at SS (2.5 ps over) is met in R36
  only, which is not a clean checkout.
- The patch stage's incremental global route still ends with congestion
  in its first pass and detours some of the nets it touches; the later
  passes mend what it leaves, and the gcells over capacity are not
  counted, since that route writes no report.
- The driver-slew repair was tried by itself on R34's last patch database
  and then ran in R35 on one net; it has not been seen to add a buffer
  where a larger size was enough, since no such net arose.
