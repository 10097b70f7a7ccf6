R16: closure attempts by class, judged at placement, the tree and global route
==============================================================================

R16 is the set of runs in the working build folder and in scratch copies
that decided the flow of the release run R17. Each class of R15's
sign-off misses was traced to its cause on the R15 database first, and
each fix was judged at the stage where it acts. The release run R17
(``runs/r17_release.rst``) carries every fix kept here except the fourth
version of the ECO, which was finished after it had started.

Clock tree after routing
------------------------

R15's routed ``core_clk`` insertion was 423.2 ps and its skew 129.6 ps,
against 350 and 80. The arrivals of all 14,932 core clock pins at SS were
read twice on the R15 databases, with placement estimates on the tree's
own database and with the extracted SPEF on the routed one. The means are
equal (329.3 and 329.1 ps), so the routed tree is not slower on the whole.
Its spread has three causes:

- A few mid-level tree nets took detours once routed. The largest, a
  level-2 net of the builders' second tap, went from an estimated 22.8 ps
  to 69.9 ps over 257 um of wire, 77 um of it on M3; the alignment's first
  tap's root net went from 6.6 to 27.6 ps. Whole tap groups moved with
  them.
- Gated groups that were late on the estimate already. In the balancing
  step late gates moved up one level; on the ring's second gate tap one
  branch buffer took 88 of them and its own net cost 53 ps. Ten
  registers behind one cloned gate arrived at 405.7 ps estimated and 419.3
  ps routed.
- The latest register taps, the alignment's, arrive at 330 to 345 ps on
  their own, with four levels of tree below the tap for 1,289 registers.
  Every other group is balanced up to them, so insertion can not fall
  below that without a shallower tree there.

.. list-table:: Mean arrival of the register tap groups at SS (ps), R15
   :header-rows: 1

   * - tap
     - registers
     - estimated
     - routed
   * - ``align_0``
     - 662
     - 331.6
     - 361.2
   * - ``align_1``
     - 1,289
     - 329.6
     - 341.2
   * - ``align_3``
     - 1,045
     - 322.5
     - 306.1
   * - ``build_0``
     - 1,078
     - 322.9
     - 349.3
   * - ``ctrl_0``
     - 633
     - 336.1
     - 355.3

Tree changes tried on one placement (the R16 placement with the new chain
ends), each a tree run of 4 threads, judged on the balancing step's own
figures:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - latest register tap
     - registers
     - kept
   * - R15
     - none
     - 330.0
     - 305.4 to 401.5
     - 
   * - R16a
     - leaves to BUFx12f, a gate moves up only where the net above keeps 12 loads
     - 329.5
     - 299.3 to 366.1
     - yes
   * - R16b
     - R16a with the tree builder limited to BUFx12f and BUFx16f
     - 788.3
     - 381.0 to 1,060.8
     - no
   * - R16c
     - R16a with trunk repeaters every 110 um instead of 80
     - 329.5
     - no change at the latest tap
     - no

Leaf upsizing serves the clock-pin slew (110.6 ps at TT in R15 on leaves
of 20 sinks on BUFx8) but moved no mean, since the larger input load
slowed the level above. The insertion limit needs a shallower tree under
the alignment taps, more taps there, or a faster trunk, none of which was
tried in this session. The detours are not addressed by a setting either:
the clock layers are M4 to M7 at global route, and the detailed router
still took the detoured net onto M3.

Shift-mode hold
---------------

R15's sign-off found 768 hold misses in ``shift`` at FF (-106 ps); the
flow's own timing of the same database in ``shift`` found 6. The tool
note on ASAP7 explains it: OpenSTA passes no clock edge through a clock
gate whose SE is held at 1, and in ``shift`` every gate is, so the flow
timed only the ungated registers, while sign-off times them all. With
``scan_en`` held at the scan flops' SE pins only, the flow's shift session
found 1,231 misses (-78.6 ps, TNS -33.9 ns) on the R16a tree.

Most of them come from the roots. In ``shift`` scan_clk enters the
configuration and DAQ roots at their multiplexers' scan inputs, past the
divider and ahead of the DAQ clock's short tree, so those registers saw it
110 and 77 ps before the core's. Paths from the configuration registers
into the map macro's write data and from the DAQ side into the core then
missed hold in ``shift`` only.

.. list-table:: Shift step on the R16a tree (placement estimates, ps)
   :header-rows: 1

   * - variant
     - shift hold before repair
     - hold buffers
     - func setup WNS / TNS after
   * - repair only
     - WNS -78.6, TNS -33,931.8
     - 1,803
     - -140.5 / -2,628.5
   * - roots aligned, then repair
     - WNS -49.1, TNS -812.7
     - 145
     - -5.7 / -89.1
   * - before the step
     - 
     - 
     - -5.7 / -88.6

The alignment put 7 delay buffers on the configuration multiplexer's scan
input (mean 254.7 to 365.9 ps) and 5 on the DAQ multiplexer's (288.7 to
360.5 ps), against the core's 366.0 ps. The functional clocks take the
other multiplexer input and do not see them. Repair alone put hold
buffers on paths that are critical in ``func``, which lost 135 ps of
setup, so it was not kept.

The five worst R15 misses were paths into synchronizer first stages. The
shift constraints now drop their hold checks with the reason written
there, and the scan shift check forces every first stage's output unknown
through the whole shift. On R15's routed netlist the forced run compared
all chain bits with 18 first stages held unknown (``SCAN PASS``).

PLL keep-out
------------

R15's keep-out was a placement blockage only, and 1,451 signal wire
segments ran inside it (339 nets). With M1 to M7 blocked over it, down to
the die edge, global routing of R16 ended with 60 overflows after 30
extra iterations (23 minutes) between the map macro, the keep-out and the
clock root, where the nets from the south pins east of the keep-out turn
west. The keep-out is now blocked on M1 to M4, which the PLL can take, and
routes and the grid cross it from M5 up. The floorplan check counts wire
segments on M1 to M4 inside it and fails R15 (837 segments).

ECO on the routed database
--------------------------

The eco stage was developed on a copy of R15's routed database. It reads
the router's result, extracts, repairs design, setup and hold with the
extracted parasitics, and routes again.

.. list-table::
   :header-rows: 1

   * - version
     - routing after the repair
     - result
   * - 1
     - incremental global route with no router state in the session, wires of the changed nets taken up
     - no guides for the new nets; detailed route ended at 3.5 million violations and crashed
   * - 2
     - a whole global route first, then incremental, wires of the changed nets taken up
     - the router laid new wires over the old ones: 1.2 million violations at 30% of its first pass; stopped
   * - 3
     - as 2, with every signal wire taken up and the design routed again on the guides
     - 0 violations after 38 minutes, but the repair's new nets had no guides and stayed open (``design_is_routed`` false); the same in R17, whose ECO fell back
   * - 4
     - as 3, with the incremental global route started before the repair, and a check that every net has guides
     - 0 violations and every net routed (61 minutes at 4 threads); setup -166.2 to -99.9 ps, TNS -8.84 to -0.56 ns, in the flow's two-corner timing

On R15, the extracted timing at the start of the ECO equalled sign-off's
setup (-166.2 ps). The ECO's setup repair reached -42 ps, and its hold
repair first chased hold misses on the AXI ports that only a session with
both corners loaded shows (``cfg_clk_out``'s latency mixes them), as the
tree's step does. They are now kept out of its hold repair, as in the
tree's step and at global route.

Other classes
-------------

- Port skew: the regional gates' enable flops were the first flops of
  their scan chains. Scan stitching now puts every flop fixed beside the
  root inside its chain; three moved in R16 and R17.
- Electrical: ``repair_design`` now runs after the tree, once the gates
  are cloned, and again at global route.
- Setup: repair at global route is on again, and the ECO repairs on the
  extracted parasitics.

Not done: a tree restructure for insertion, a move of the sequencer fence
(its cost in wirelength stands), and a second look at the detailed
router's clock layers.
