R30: the core_clk tree read on R28, and trials at the tree step and global route
=================================================================================

R30 reads where R28's routed ``core_clk`` tree spends its insertion delay,
and tries changes to the tree at the tree step and at global route on R24's
placement. None of them is taken into the flow: the insertion and skew
targets stay open (section Conclusions). Every trial ran on a scratch clone
of commit 3f3caf8 with R24's build folder through placement (the same
databases as R29's, by checksum); the changes are the patches in
``runs/r30_clock_trials/``, which apply to 3f3caf8. All figures are the
slow corner in ``func``, in ps.

Readers
-------

- ``probe.patch`` turns ``scripts/clock_report.tcl`` into a trial reader:
  one session prints the clock report's lines and, for every register tap
  and gate tap, the tap's arrival and its registers' mean, earliest and
  latest arrival (``GROUP`` lines), the latest leaf's clock path, and every
  core_clk leaf with its arrival. With ``TCC_PROBE_GRT=1`` it routes the
  database globally in the session (the route stage's layer hook, then
  ``global_route`` with the flow's arguments, no repair) and reads the
  global route's parasitics. ``run_trial.sh`` runs it through the flow's
  ``make clock-report``.
- ``net_layers.tcl`` lists every clock-tree net's routed wire by layer
  against the half-perimeter of its pins.

Tree-step trials ran ``do-cts`` (the recipe of ``make cts``) with
``trial_stop.patch``, which writes the database and ends the step after the
tree's balance, before design and timing repair, at 1 thread. Global-route
readings ran at 2 threads.

R28's routed tree
-----------------

Read on R28's final database with its extraction (``run_trial.sh``):

- 13,696 core_clk leaves: 227 arrive before 330 ps, 9,882 from 330 to
  360, 2,196 from 360 to 380, 1,331 from 380 to 400 and 60 after 400
  (434.4 at most).
- Every trunk starts at the regional gates, which stand with the root in
  the cluster beside the ``core_clk`` pin on the south edge (x 139 to 142,
  y 2.2 um); the farthest register tap (west alignment, north) is 228.7 um
  from its gate. The gates' outputs come at 81.6 to 91.7 ps, the regional
  register taps at 229.7 to 291.8 ps with their balancing delay buffers,
  and the mean of a tap's registers 86 to 137 ps after the tap.
- The west alignment tap's group (884 registers) is the latest: tap at
  291.8 ps, registers 379.2 to 434.4 (mean 392.1), against group means of
  343.8 to 367.1 for every other tap. Its path: trunk repeaters at 118.4,
  150.1 and 216.3 ps (the third stage 66.2 ps, behind a leg of 131.3 um of
  wire on M4 to M7 for 58.1 um between its pins), two delay buffers of
  the tree step to 272.8 ps, the tap at 291.8, the tree builder's own root
  buffer beside it at 312.6, a buffer of 13 loads and 55.7 fF at 348.5,
  and a leaf at 426.1 ps.
- The control gate tap's net has 13 loads on 301.6 um of wire over a
  half-perimeter of 179.4 um: the leaf buffers and the delay buffers that
  the tree step puts at the gates it moves up a level.

Tree-step trials
----------------

The flow's own lines (``Clock balance: core_clk target ..., registers ...``)
and the trial reader on the step's placement estimates:

.. list-table::
   :header-rows: 1

   * - trial
     - patches on trial_stop.patch
     - core_clk target
     - registers
     - insertion max / skew (reader)
   * - T0
     - none (control; R24's lines exactly)
     - 331.2
     - 292.8 to 364.5
     - 368.1 / 75.3
   * - T1
     - tap_root_buffers: the tree builder's root buffer beside each tap
       taken out, the tap drives the next level
     - 314.4
     - 275.8 to 352.1
     - 352.6 / 76.8
   * - T2
     - T1 and trunk_spacing (repeaters every 110 um)
     - 314.4
     - 277.6 to 362.0
     - 362.0 / 84.4
   * - T3
     - T1 and gate_targets (gate taps count in the target)
     - 329.4
     - 295.5 to 364.5
     - 368.1 / 72.6
   * - T4
     - T3 and gate_fanout (16 gates a leaf buffer, so fewer branch levels)
     - 336.5
     - 295.5 to 388.8
     - 388.8 / 93.4
   * - T5
     - T1 and gate_feed (each gate tap fed one trunk stage before its
       register tap)
     - 323.2
     - 287.8 to 374.5
     - 374.5 / 86.8

T1 takes a level out of every register tap's tree (11 buffers), but not out
of the gate taps' trees (tap, branch, leaf buffer, gate: one level more).
The gate tap of the east alignment region keeps its 329.2 ps and, by the
balance's rule that a gate tap later than the target stays, comes 14.8 ps
after T1's target. With the tree repaired as in the flow (``make cts`` with
tap_root_buffers, clock_layers and route_balance, 4 threads), setup after
design repair read -106.6 ps against R24's -84.0 ps, past the step's
setup-repair reach of 100 ps, so setup repair was skipped and the step
ended at -101.5 ps after hold repair (R24: -13.0 ps). That run's global
route was stopped in its timing repair. T3 gives the gate taps a say in the
target and loses T1's gain; T4 makes the gate taps later still. T5 brings
the east alignment gate tap's registers from 329.2 to 322.8 ps, but the
repeater that now also feeds the gate tap makes its register tap 11.9 ps
later (323.2 ps, the new target), and the control gate tap's registers
spread to 374.5 ps. In T2 the farthest tap keeps three repeaters (228.7 um
from its gate), so the target does not move.

Global-route readings
---------------------

One global route of the tree-step database in the reader's session, no
repair:

.. list-table::
   :header-rows: 1

   * - reading
     - tree
     - clock layers of the inner nets
     - insertion max / skew
   * - G0
     - T0
     - M4 to M7 (the flow's)
     - 414.2 / 116.5
   * - G1
     - T1
     - M4 to M7
     - 399.3 / 121.3
   * - G2
     - T1
     - M5 to M7
     - 374.7 / 96.5
   * - G3
     - T1
     - M6 to M7
     - 360.3 / 84.8
   * - G4
     - T0
     - M6 to M7
     - 476.4 / 183.7
   * - G5
     - T1 with clock_layers and route_balance
     - M6 to M7
     - 382.3 / 91.9 (mean 323.1)

The router gives the clock layer range only to the tree's inner nets; leaf
nets route on M2 and M3 with the signals (R28's leaf nets: M2 and M3 only).
G0 comes within 20.2 ps of R28's routed maximum, so a global route shows the
routed departure that the tree step's estimate does not. The layer range
does not act alike on two trees: on T1 M6 to M7 took 39 ps off the maximum
(G1 to G3), on T0 it added 62 ps (G0 to G4), where the control gate tap's
registers came at a mean of 409.2 ps (G0: 363.8). In G5 the route stage's
hook takes out the tree step's 50 delay buffers ahead of the taps, routes
globally, balances again (51 delay buffers), and the reader's own global
route follows: the west alignment group's mean moved from 327.2 ps on the
hook's route (its balance's reading) to 297.8 ps on the next (the
reader's). Group means move by up to 30 ps
between two global routes of nearly the same netlist, so a balance on one
global route does not hold on the next, and one reading per variant does
not rank the variants.

Conclusions
-----------

No change is taken into the flow, since none was better at global route on
both trees. What the readings show, for the next tree:

- The gate taps' trees are one level deeper than the register taps' and
  set the target as soon as the register trees lose a level (T1, T3).
  Both kinds of tree need the same depth.
- The control gate tap drives 13 loads over 179 um, among them delay
  buffers at the far gates; its group moves most between routes (G4). Gates
  moved up a level belong on a buffer of their own near them.
- The routed trunk legs take detours (131.3 um for 58.1 um) and the group
  means move by up to 30 ps between global routes: a trunk routed before
  the signals, on fixed layers, would give the balance a route that stays.
- The root stands on the south edge, 228.7 um from the farthest tap; at
  about 30 ps a repeater stage the trunk alone costs some 120 ps there.
