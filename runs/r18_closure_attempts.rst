R18: closure by class on copies of R17, and the flow of release run R19
=======================================================================

R18 is the set of scratch runs on copies of the release database R17
(commit 86c972a) that decided the flow of commit 9af9b98, whose clean
release run is R19. Each class of R17's sign-off misses was read on R17's
own databases and reports first; each fix was judged at the stage where it
acts. Thread counts were 2 to 8 a run, pinned for each run.

Setup: the cause is clock skew on the crossbar paths
---------------------------------------------------

R17's worst setup path at SS (-55.9 ps) runs from ``u_map/entry[112]`` to
``u_xbar/tower_strips[289]``. Its data path takes 806 ps; the launch clock
reaches the map entry at 381.7 ps, through the control region's gate tap,
six balancing delay buffers, one more delay buffer ahead of the cloned gate
``clock_gate_104_2`` (69 ps with its wire) and that gate, while the capture
clock reaches the crossbar register at 280.2 ps on the builders' second tap.
The path loses 101.5 ps to skew. The map entries are late and the builders'
registers early against the tree's estimated balance; the tree is the
open class below, so the remaining setup misses are taken by the ECO.

ECO on the routed database
--------------------------

.. list-table::
   :header-rows: 1

   * - version
     - what it changes
     - result on a copy of R17
   * - 5
     - repair on the extracted parasitics; unchanged cells locked around
       legalization; wires of the changed nets taken up, guides of every
       other net cleared; only the changed nets routed
     - the session lost the extraction at its global route (setup read
       +90.1 ps, hold -89.5 ps), so the repair worked on wire-load
       estimates: no slew or setup miss found, 522 hold buffers. 719
       instances changed and 1,444 nets were routed again among 76,841
       that kept their wires: 0 violations at 10% and 20% of the first
       pass, then 1,377,315 at 30% and 2,233,662 at 60%; stopped
   * - 5, probe
     - no repair; the wires of one net in 1,500 (53 nets) taken up, the
       guides of every other net cleared
     - 0 violations at 20% of the first pass, then the router stopped with
       DRT-1231, a pin without an access point
       (``u_readout/fifo_q[6][5]/SE``) on a net that kept its wires
   * - 6
     - as 5, with the extraction read again after the global route
     - slack read -55.9 ps again; 71 setup and 152 hold endpoints
       repaired, 307 instances changed, 653 nets to route; stopped before
       routing, since version 5 had shown the router's failure
   * - threshold voltage, resizer
     - ``repair_timing -sequence vt_swap``
     - crashed in the global router's callbacks (``GRouteDbCbk``) at its
       first swap: the database has guides and the session ran no global
       route
   * - threshold voltage
     - the flow's ECO since 9af9b98: every cell on a path under 10 ps
       swapped to SLVT if each of its pins keeps 15 ps of hold slack, the
       extraction read again after each round; then the drivers of nets
       with an input over 300 ps of slew. The kit's flavours of a cell
       differ only in their implant layers, so no wire changes
     - setup -55.9 to +2.2 ps after round 1 (80 paths, 386 cells, 15 kept
       for hold) and +12.1 ps after round 2 (3 cells); hold -9.3 ps
       unchanged (the 27 scan paths); the slew step swapped 168 drivers
       and left 627 of 747 pins over 300 ps: it serves little, and slew is
       repaired before routing

The parasitics that version 5 lost: after the clock split the session
still read -55.9 ps; after ``remove_fillers``, ``pin_access`` and the
global route it read +90.1 ps; reading the SPEF again restored -55.9 ps.
The routed ECO that keeps wires is not used. Its router failure was not
traced further.

Clock-pin slew
--------------

All arrivals and slews of R17's 14,933 clock pins were read at TT and SS on
the final database with the sign-off SPEF. The pins over 60 ps at TT sit on
seven nets; SS reads 1.07 to 1.17 times TT on them. Each such net spreads
its sinks over a bounding box of 65 to 145 um of half-perimeter: a cloned
gate of 8 registers over 43.5 x 21.9 um (117.1 ps), gate leaf buffers of 8
to 10 gates over up to 62.7 x 51.6 um, leaf buffers of 20 registers over
57.6 x 10.0 um, and the root tap's leaf of 9 registers over 16.4 x 129.1
um. Of the 1,396 clock nets, 20 spread over more than 60 um, and every net
with a pin over 55 ps is among them. The tree step now splits each such
leaf net: a copy of the driver on the same input net takes the farther
half of the sinks along the longer side, before balancing.

On R17's placement (tree step only, 4 threads):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core_clk target
     - registers
     - cfg_clk target
   * - R17
     - none
     - 344.1
     - 321.4 to 370.9
     - 353.0
   * - R18a
     - eight alignment taps instead of four (tree attempt)
     - 343.3
     - 311.7 to 377.7
     - 
   * - R18b
     - leaf split, nets of clock pins only (15 nets)
     - 344.1
     - 317.2 to 370.9
     - 359.9
   * - R18c
     - leaf split, nets of clock pins and any buffer (20 nets, the root
       among them)
     - 365.3
     - 338.6 to 405.0
     - 396.1

R18c split the root's own net and added a level to the whole tree, so a
leaf net may hold only clock pins, the macro and forwarded-clock branch
buffers and the tree builder's dummy loads. R18a was rejected: the taps at
the corners lie farther from the root, and the latest tap moved by less
than a picosecond.

Signal slew
-----------

R17's worst pin, ``place16723/A`` (633 ps at SS, limit 320), is on a net
where a BUFx2 at x = 14 um drives two buffers at x = 141 um. On R17's global
route database the estimate reads 614 ps after the flow's own repair. The
flow repairs the design at global route before it starts following its
changes, so the repair's new nets are never routed again there. A second
repair now follows in the stage's hook with the global router tracking it;
on R17's global route it took the input pins over 320 ps from 129 to 2, and
``place16723/A`` from 351.7 to 114.0 ps (a global route of its own in that
session).

Hold
----

R17's 27 hold misses at FF (-9.3 ps) are scan paths into SI pins, repaired
at the tree and at global route with a margin of 10 ps; the clock tree
moved them once routed. The margin is now 25 ps at both steps. Hold is not
repaired after routing, since every repair there adds cells and wires.

Not checked here
----------------

The changes were not run together through routing before R19 started: a
scratch run of the same flow on R17's placement ran beside R19. The clock
tree's insertion and skew were not attempted again beyond R18a.
