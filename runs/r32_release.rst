R32: R31's routed clock balance through sign-off
================================================

R32 takes R31's balance of the ``core_clk`` tree on the routed database
(``runs/r31_release.rst``) through the patch stage, the finish and
sign-off. Both attempts ran ``make signoff FLOW_CORES=14 THREADS=14`` in a
clone of the repository with R31's build folder (a copy of R29's), so
that synthesis, floorplan, placement, the tree and the route stood on
their stamps (R29's databases).

- R32a (commit 45b8ea0) started from R31's ECO database. Its first patch
  pass routed clean and met the skew target, but left a setup miss, and
  the second and third passes drove the tree apart. It was stopped in its
  third pass.
- R32b (commit fc4009a) balances in the first pass only and swaps cells
  to a faster flavour where setup misses the margin. Because the swap
  rounds moved from ``eco.tcl`` into ``eco_edit.tcl``, the ECO ran again
  from R29's routed database.

The keep-out's edge
-------------------

R31's patch stage kept two M3 spacing violations of ``net37052`` against
the PLL keep-out's top edge. The keep-out blocks M1 to M4 up to
y = 27.16 um, inside the gcell row from 26.79 to 27.36 um, so the global
router still counted part of that row's capacity and guided the net
there. Commit 45b8ea0 copies each block obstruction for the global route
only, grown up and down to the gcell rows' boundaries that enclose it,
and removes the copies before the detailed route, so that the pins of the
first row above the keep-out keep their access (257 nets of R31's ECO
database have wire within 0.24 um above it). The sides are not grown.

::

   PATCH: pass 1, 2 routing violations before it, on 1 nets
   PATCH: obstruction on M3 grown for the global route from 106.596 0.0 136.596 27.16 to 106.596 0.0 136.596 27.36 um
   PATCH: wire37054 of net37052 moved 1.08 um away from an obstruction
   PATCH: 4 grown obstructions removed before the detailed route
   [INFO DRT-0199]   Number of violations = 0.

A scratch session on R31's ECO database showed why the earlier versions
failed. The incremental global route (``global_route -start_incremental``
and ``-end_incremental``) routes a net again only when one of its pins
has moved since the start. Nets whose wires were taken up, or whose load
was disconnected and connected again, kept their old guides, and so did
nets named with ``grt::add_net_to_route``. Only the move of the net's
load, made after the incremental route had started, gave ``net37052`` a
new route, and with the grown obstruction that route stays out of the
row. The patch stage's comment that a reconnected load marks a net for
the global route is wrong for that reason. The comment and the code that
relies on it stand in the flow as listed weaknesses.

R32a: the patch passes
----------------------

Clock report (``make clock-report``) on the first pass's database with
the extraction that the second pass read, in ps:

.. list-table::
   :header-rows: 1

   * - figure
     - R31's ECO database
     - R32a, first pass
   * - core_clk insertion at SS, max / mean / min
     - 401.1 / 351.1 / 314.8
     - 405.7 / 354.9 / 329.8
   * - core_clk skew at SS
     - 86.3
     - 75.9
   * - core_clk skew at FF
     - 83.1
     - 79.7
   * - cfg_clk insertion at SS
     - 382.5
     - 382.4

The first pass put delay buffers ahead of eight early branches and met
the skew limit of 80 ps at both corners. It also
left setup at -8.7 ps on the enable register of the alignment gate, whose
path starts at a sequencer register on a leaf of the control tap:

::

   Startpoint: u_sequencer/window_count[0]$_SDFFE_PP0P_
   Endpoint: u_clocking/gate_align_enable_q$_DFF_P_
      368.8 ^ clkbuf_leaf_13_clock_tap_ctrl_0_net/Y (BUFx12f_ASAP7_75t_SL)
      928.0   data arrival time
      919.2   data required time
       -8.7   slack (VIOLATED)

The stage repairs no setup, and its later passes went wrong:

::

   PATCH: pass 2, before the patch, setup WNS -8.7 ps, TNS -8.7 ps, hold WNS -5.8 ps, TNS -24.2 ps
   PATCH: pass 2, latest core_clk sink 405.7 ps, 17 branches take a delay buffer
   PATCH: pass 3, before the patch, setup WNS -5.3 ps, TNS -5.3 ps, hold WNS -11.2 ps, TNS -339.5 ps
   PATCH: pass 3, latest core_clk sink 421.8 ps, 85 branches take a delay buffer
   PATCH: pass 3, after resizing, setup WNS -0.5 ps, TNS -0.5 ps, hold WNS -17.7 ps, TNS -1061.2 ps

Each pass measures the delay of a new buffer on its pin loads, since the
new nets have no extraction yet, and the route then adds to it. Branches
that the second pass delayed came out later than planned, the latest sink
moved from 405.7 to 421.8 ps, and the third pass chose 85 branches against
that later sink. R32a was stopped there. We did not trace which branch set
the 421.8 ps.

Commit fc4009a therefore balances in the first pass only. Each pass now
starts with the ECO's setup swaps: cells on paths under the 10 ps margin
take the fastest flavour while every pin keeps the hold guard at FF. The
ECO's swap rounds became a procedure in ``eco_edit.tcl`` that both stages
call.

R32b
----

The ECO ran again from R29's routed database and wrote a database byte
for byte equal to R31's (the same checksum), so moving the swap rounds
changed nothing. The patch stage's first pass also gave R32a's first-pass
database byte for byte. The second pass swapped cells on the paths under
the margin and, without a balance, only mended hold and slew. The third
found nothing to patch:

::

   PATCH: pass 2, before the patch, setup WNS -8.7 ps, TNS -8.7 ps, hold WNS -5.8 ps, TNS -24.2 ps
   PATCH: pass 2, round 1, 14 paths under the margin, 27 cells swapped, 2 kept for hold, setup WNS 7.0 ps, TNS 0.0 ps, hold WNS -5.8 ps, TNS -24.2 ps
   PATCH: pass 2, 4 drivers resized, 1 signal splits, 13 delay cells, 0 shift delay cells, 0 clock copies, 0 clock delay buffers
   PATCH: pass 3, before the patch, setup WNS 7.0 ps, TNS 0.0 ps, hold WNS 8.1 ps, TNS 0.0 ps
   PATCH: pass 3, nothing to patch beyond 0 flavour swaps

Sign-off read SIGNOFF FAIL, with 26 checks passed and two failed:

::

   FAIL  routing      4 of 11 items passed
         fail rules/Short/M3: 104 in build/signoff/tcc/routing/violations.txt: _004018_ and obstruction: ... at 112.365 27.331 um, ...
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.048766 ns (at most 0.04717), u_map/load_data[6]$_SDFFE_PP0P_/CLK at 0.3751, mean 0.3263; 1 of 894 port registers over

- Routing. The third pass found nothing to patch and wrote its database
  on a branch that ended before the grown obstructions were removed. The
  final database kept them, and sign-off read 303 shorts and spacing
  violations between the first row's pins and wires and the copies
  (y = 27.16 to 27.36 um). The detailed routes of the first and second
  passes had run without the copies and ended with no violation.
- Port skew. ``u_map/load_data[6]`` sits on a leaf of the control tap
  whose stage took 88 ps for 11 loads. The first pass's balance moved
  other port registers, and that register's clock ended 48.8 ps after the
  mean of the 894 port registers at SS (limit 47.2 ps). R28 read 41.1 ps.
  R25 read 53.7 ps on the same register.

Everything else passed. Setup read +12.1 ps at SS (R28: +8.6 ps), hold
+8.2 ps at FF in both modes, clock-pin slew 47.1 ps at TT (limit 60 ps),
static IR drop 1.59% and power 148.6 mW. The clock report of the views
read ``core_clk`` insertion 406.2 ps with 76.3 ps of skew at SS, and 79.7
ps of skew at FF, so the skew target was met at both corners.
``cfg_clk`` read 382.4 ps.

Commit 2f61e03 fixes both misses in the patch stage. A pass that finds
nothing to patch removes the copies before it writes its database. From
the second pass on, after the first pass's balance, a ``core_clk`` port
register clocked more than 40 ps after the mean of ``core_clk``'s port
registers moves to a copy of its leaf driver placed beside it. Run on
R32a's first-pass database, that rule named ``u_map/load_data[6]``
alone, 52.9 ps after a mean of 352.2 ps over 898 registers. Its set of
port registers is drawn as the ECO draws it, which counts four more than
sign-off.

R32c
----

The ECO stamp of R32b stood, and the patch stage ran again from pass 1.
The first pass gave R32a's database again. The second named the one late
port register and gave it a copy of its leaf driver, and the third found
nothing to patch:

::

   PATCH: port register u_map/load_data[6]$_SDFFE_PP0P_/CLK clocked 52.9 ps after the mean of 898 core_clk port registers (352.3 ps)
   PATCH: clock clknet_leaf_23_clock_tap_ctrl_0_net, 1 of 11 sinks to patch_clock_2_1 for port skew
   PATCH: pass 3, before the patch, setup WNS 7.1 ps, TNS 0.0 ps, hold WNS 8.2 ps, TNS 0.0 ps
   PATCH: pass 3, latest core_clk sink 401.1 ps, 0 branches take a delay buffer
   PATCH: pass 3, nothing to patch beyond 0 flavour swaps

Its database holds only the keep-out's own four obstructions, and sign-off
reads SIGNOFF PASS (28 passed; lock, frozen, antenna, rebuilt, levels and
faults not applicable). Figures in ps at SS unless noted:

.. list-table::
   :header-rows: 1

   * - figure
     - R29 (R28's database)
     - R32b
     - R32c
   * - setup, func
     - +8.6
     - +12.1
     - +12.1
   * - hold, func at FF / shift at SS
     - +8.3 / +14.1
     - +8.2 / +16.5
     - +8.2 / +15.2
   * - core_clk insertion max
     - 434.4
     - 406.2
     - 401.1
   * - core_clk skew, SS / FF
     - 122.1 / 106.2
     - 76.3 / 79.7
     - 71.2 / 79.7
   * - core_clk port skew
     - 41.1
     - 48.8
     - 28.2
   * - clock-pin slew at TT
     - 44.1
     - 47.1
     - 47.1
   * - routing violations
     - 0
     - 303
     - 0
   * - cells placed
     - 87,893
     - not counted
     - 87,958
   * - power at TT (mW), IR drop
     - 148.7, 1.59%
     - 148.6, 1.59%
     - 148.6, 1.59%

The clock report misses only ``core_clk``'s insertion delay, 401.1 ps
against 350 ps. Gate outputs lie within 10.1 ps, 99.6% of the ``core_clk``
flops are gated, and the least enable hold slack is 34.8 ps at FF.
``cfg_clk`` reads 382.4 ps of insertion and 46.4 ps of skew. The skew at
FF has 0.3 ps to spare.

The views, written with commit 8716fb0's views step, were read back
(``runs/views_readback.rst``), and their output arcs agree with the block
within 1.6 ps on setup.

Tree trial: trunk paths clear of the macros
-------------------------------------------

R31's routed database has the trunk legs to the west alignment tap at
82.2 um and 131.3 um of wire for 38.0 um and 58.1 um between their pins.
The leg from ``clock_trunk_align_0_2`` at (127.1, 46.7) to
``clock_trunk_align_0_3`` at (70.0, 45.6) runs 2.3 um inside the top edge
of the map SRAM (73.3 to 106.6 um by 2.2 to 49.0 um), and the router
takes it north to y = 81.5 um and back. In a scratch global route of R31's
ECO database with both repeaters moved to y = 52.5 um, the three legs of
that tap took about 190 um of guides against 284 um.

``runs/r32_release/trunk_paths.patch`` (against commit fc4009a) lets the
tree step choose, for each trunk, the L or Z path with the least length,
counting length over a macro three times. A Z runs its middle leg 3 um
outside a macro's edge. It ran on R29's placement at the tree step and
then in one global route without repair, at 2 threads, read with R30's
reader (``runs/r30_clock_trials/``). Figures at SS in ps, against R30's
G0 reading of R29's tree:

.. list-table::
   :header-rows: 1

   * - reading
     - core_clk target at the tree step
     - west alignment tap / its group's max
     - insertion max / skew at global route
     - latest group
   * - G0, R29's tree
     - 331.2
     - 285.2 / 414.2
     - 414.2 / 116.5
     - west alignment, 414.2
   * - trunk paths
     - 337.1
     - 257.7 / 385.5
     - 425.6 / 111.1
     - control gate tap, 425.6

The west alignment tap came 27.5 ps earlier. The Z paths are longer on
the tree step's estimate, so the target rose by 5.9 ps and the other taps
took more delay buffers. The control gate tap's group then came latest,
38 ps later than in G0. That is the group that R30 saw move most between
global routes. One reading does not rank the two trees, so the change is
not taken. A tree whose taps are balanced after the trunks are routed
(the ECO's tree balance) is where it would count.

Not done
--------

- R32's stages up to the route are R29's, by stamp. A clean-checkout run
  (fresh clone, empty build folder, empty home, 14 threads) of commit
  fc4009a, whose inputs to those stages are 2f61e03's, matched R29's
  synthesis and floorplan databases and the placement's first two steps
  byte for byte, but its global placement differed (``3_3_place_gp.odb``
  of 45,202,580 bytes against 45,072,219). The first difference in the
  logs is the order of the clock cluster's enable cells, which
  ``clock_cluster.tcl`` sorted by their handles, whose text is an
  address. Commit 11a0ca7 sorts them by name. With it, ``make
  flow-check`` at 8 threads in two clones at paths of different lengths
  gave ``3_3_place_gp.odb`` and ``3_place.odb`` byte for byte alike. R32c
  therefore rebuilds only from R29's build folder. The clean-checkout run's route was
  stopped once to keep its detailed route's memory apart from R32c's
  patch stage, completed at 2f61e03, and the run was then stopped.
- The patch stage's second-pass balance was not traced to the branch that
  set the 421.8 ps in R32a.
- R32t was read on one global route only. Group means moved by up to 30
  ps between two global routes in R30, so one reading does not rank it.
- The TT model, the ``shift`` constraints and the GDS of the views were
  not read back.
