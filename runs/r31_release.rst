R31: the core_clk tree balanced on the routed database
======================================================

R31 balances the ``core_clk`` tree again after the detailed route, where
the tree step and the global route's stage had balanced it on estimates.
It ran ``make signoff FLOW_CORES=14 THREADS=14`` in a clone of the
repository with a copy of R29's build folder, so that synthesis,
floorplan, placement, the tree and the route stood on their stamps (R29's
databases). The ECO stage completed. The patch stage did not: its first
pass left two M3 spacing violations at the PLL keep-out's edge in every
version tried, so R31 has no final database and no sign-off, and the
flow went back to R29's. The changes are kept as
``runs/r31_release/flow.patch``, which applies to commit 29754a8 and gives
the flow of commit f43fba3.

Cause
-----

R30 (``runs/r30_clock_trials.rst``) read R28's routed tree. The tree step
gave the west alignment tap two delay buffers on placement estimates. Once
routed, that tap's 884 registers came latest (379 to 434 ps at SS), while
leaves of the second builder tap in the crossbar and the primitive output
came earliest (312 ps). No step after the detailed route looked at the
tree again.

Changes
-------

- ECO, first pass, tree balance (``eco_clock.tcl``). On the router's
  extraction the latest tap gives up the delay buffer next to it, one at
  a time, while its earliest sink stays at or after the domain's earliest
  sink. In R31 it took out both delay buffers of the west alignment tap
  and one of the first builder tap (20.0 to 22.1 ps each), and stopped at
  the west alignment tap, with its latest sink predicted at 394.0 ps.
- ECO, first pass, leaf balance. Leaves whose earliest sink came more
  than 60 ps (``TCC_ECO_LEAF_SKEW_AIM``) before that predicted latest
  sink took up to two delay buffers each, as many as kept their own latest
  sink at or before it. That came to 40 buffers on 36 leaves.
- Patch stage, every pass, clock balance (``eco_patch.tcl``). Each pass
  walks every tap's tree from the top and puts a delay buffer ahead of the
  highest buffer or gate whose earliest sink comes more than 65 ps
  (``TCC_PATCH_LEAF_SKEW_AIM``) before the latest sink, whose latest sink
  stays at or before it, and whose launched paths keep the ECO's setup
  margin beyond the buffer. The buffer grows in drive strength until its
  measured delay fits. Only its nets are routed again.
- The ECO, its shift alignment and the patch read the extraction before
  the SDC, whose port budgets take their reference register from the
  clock arrivals at hand. The shift alignment holds the scan flops' SE
  pins in place of ``scan_en``, as the patch's shift step does.
- The blocks that ``eco.tcl`` and ``eco_patch.tcl`` repeated are
  procedures in a new ``eco_edit.tcl``: hold delay cells, clock-driver
  copies, legalization, the router's arguments, the guide check and the
  timing line. The ECO's clock copies now take the half of the sinks
  farther from the driver, as the patch's did.

Results
-------

Clock report (``make clock-report``, commit 29754a8's script) on R31's ECO
database (``5_5_eco.odb``) with the extraction that the patch stage's
first pass wrote of it, against R28's final database, which R29 rebuilt:

.. list-table::
   :header-rows: 1

   * - figure
     - R28 / R29 (final)
     - R31 (after the ECO)
     - limit
   * - core_clk insertion at SS, max (min, mean)
     - 434.4 (312.3, 354.8) ps
     - 401.1 (314.8, 351.1) ps
     - 350 ps
   * - core_clk skew at SS
     - 122.1 ps
     - 86.3 ps
     - 80 ps
   * - core_clk insertion at FF, max
     - 308.7 ps
     - 291.0 ps
     - 350 ps
   * - core_clk skew at FF
     - 106.2 ps
     - 83.1 ps
     - 80 ps
   * - cfg_clk insertion and skew at SS
     - 383.5 and 47.3 ps
     - 382.5 and 46.5 ps
     - 420 and 80 ps
   * - gate outputs, enable hold
     - 10.1 ps, least 37.7 ps (FF)
     - 10.1 ps, least 37.7 ps (FF)
     - 20 ps, 0

The ECO's own lines on its second pass (flow's two-corner view): setup
-68.4 ps after the new route, +10.4 ps after 47 threshold-voltage swaps,
against R29's -11.0 and +2.9 ps. The tree lines give the west alignment
tap 345.0 to 401.1 ps (R29 379.2 to 434.2) and the second builder tap
314.8 to 362.0 ps. Its earliest sinks are the primitive-output registers
behind three leaves that the ECO had read at 334 ps or later and that had
taken no delay buffer: their neighbours took buffers, the parent net lost
load, and the new route moved them 15 to 20 ps earlier. The patch stage's
balance was written for those. On the ECO database its first pass put
delay buffers ahead of eight branches, which moved their sinks 1.3 to
17.2 ps later, with setup at +8.9 ps and hold at +8.0 ps after its edits
in the pass's own reading. Its latest sink stayed at 401.1 ps, so no
version of this balance lowers the insertion delay, which stays 51 ps
over the limit.

What failed
-----------

- R31a (commit 2535d92, tree balance alone) was stopped in the ECO's
  detailed route to add the leaf balance, because a reading of its plan
  on the router's database put the earliest sink 82.7 ps before the
  latest.
- R31b (commit 5aec57b). The first pass's delay-buffer bypass reused the
  name of the script's output variable, so the pass wrote its database to
  a file named after a destroyed net. The second pass and the patch stage
  then read the database that R29's copied folder still held. The second
  pass's tree lines showed the west alignment tap with its two delay
  buffers, and the run was stopped in the patch stage. Commit 5b98690
  renames the variables and has the stage clear its intermediate files
  first. The misnamed file has the checksum of the first-pass database
  that the ECO wrote again at 5b98690.
- The patch stage's first version (commit 5ae64e9) delayed whole taps,
  and its first pass read setup at -2.7 ps after its edits. It was
  stopped, and commit 5713f45 adds the launch-setup condition and the
  measured drive strength.
- The ECO's full new route left two M3 spacing violations of net37052
  (``wire37053`` to ``wire37054``) against the top edge of the PLL
  keep-out, which blocks M1 to M4 up to y = 27.16 um. The load stood in
  the first row above the keep-out. The patch stage takes such nets up and
  routes them again. Three routes at 5713f45 left the same two
  violations. Commit a80e115 moves the net's cells within 1 um of an
  obstruction away by whole rows before legalization; the violations came
  back at other x positions. Commit f43fba3 also closes the gcell row
  along the keep-out's top edge on M2 to M4 for the nets that the patch
  routes. In a scratch session that moved the load four rows up and
  skipped legalization, that global route kept the net a gcell row above
  the keep-out. The stage's own route still left the same two violations.
  A scratch session of f43fba3's stage code up to its legalization found
  the load at y = 28.35 um, four rows above the keep-out, so legalization
  did not put it back. The same session, run on to the stage's
  incremental global route, gave the net an M4 guide along the gcell row
  26.79 to 27.36 um from x = 111.15 to 127.68 um, with M3 guides down into
  that row at both ends, although the row was closed on M2 to M4 there.
  So the stage's own global route still takes the row along the keep-out
  (the scratch session that routed the net alone had kept it a row
  higher), and the M3 shapes where the net drops into that row break the
  spacing. The run was stopped there. In the same scratch session with
  the keep-out's M1 to M4 obstructions extended from 27.16 to 27.36 um
  (the gcell boundary) ahead of the global route, the stage's global route
  kept the net on M4 at 29.64 to 30.21 um; its detailed route was not
  run.

Not done
--------

- No finish, views, sign-off or own checks on R31. The setup, hold, slew,
  port-skew and DRC figures of a finished R31 are unknown.
- The clock figures above are the ECO database's, before the patch
  stage's balance. The skew that the patch stage's balance would reach
  was read only as the pass's planned moves.
- A fix for the keep-out edge belongs before the route: cells kept out of
  the rows along the keep-out, or the keep-out's routing obstruction
  extended to the gcell boundary above it, so that no stage's global route
  can use that row. Why the region adjustment left M4 open there was not
  traced.
