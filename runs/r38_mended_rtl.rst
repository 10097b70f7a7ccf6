R38: the mended RTL through placement
=====================================

The mends of the design review's section "Defects found after the RTL
freeze" change the sequencer, the configuration registers, the clocking and
the alignment lanes. R38 takes that RTL through synthesis, floorplan and
placement at 8 threads, to size the change and to judge its timing before a
routed run. R38o places the RTL before the mends (commit ded49d2) the same
way on the same machine, for comparison. No clock tree, route or sign-off
was run on the mended RTL.

Synthesis (R38s)
----------------

The flow's flat synthesis of the mended RTL::

   Outline: cells 9788.7 um2, macros 11293.8 um2, keep-out 750.0 um2
   68733 2.08E+04 cells

that is 68,712 standard cells and the 21 macros, against 9,492 um2 and
66,537 standard cells at the freeze (R38o's synthesis on this machine gave
the same 66,558 lines with the macros), 296.7 um2 (3.1%) more.
A hierarchical synthesis of both RTLs (ORFS ``SYNTH_HIERARCHICAL=1``,
``SYNTH_MINIMUM_KEEP_SIZE=0``) puts the growth in the sequencer (440.0 to
620.4 um2: the held start and its compares for each energy lane, the tag
memory's counter, the count of several crossings at one edge) and in the
energy lanes (139.8 to 149.4 um2 each: the idle count and the ready bits).
The same run read the classifier 119.9 um2 larger with unchanged RTL, so
the per-unit figures of that mode differ by that much from run to run.

Outline
-------

R38a sized the outline from the netlist at 52% as before::

   Outline: core 240.408 x 171.720 um, utilization 52.01% of the core less the keep-out, aspect 1.400

That die, 244.728 x 176.040 um (43,082 um2), is over the outline goal of
42,553.1 um2 fixed at the freeze. From this run on the flow keeps the
frozen core (``TCC_CORE_SIZE``), and the utilization follows (R38b)::

   Outline: core 238.896 x 170.640 um, utilization 52.69% of the core less the keep-out, aspect 1.400

The floorplan check reads 52.69% against 52% +- 0.5, a miss that stands in
``signoff/pending``.

Placement
---------

Setup at SS with ideal clocks on the placed database (a script of our own
through ``make sta-script``, ``estimate_parasitics -placement``):

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - outline
     - placed cells
     - WNS (ps)
     - worst path
   * - R38o
     - ded49d2 (before the mends)
     - 52%, frozen die
     - 68,488
     - -30.2
     - ``g_builder[0].u_builder/veto_2``
   * - R38a
     - mended
     - 52.01%, 244.728 x 176.040 um
     - not counted
     - +34.5
     - ``g_tag[7].u_align/g_fifo.head_free_q``
   * - R38b
     - mended
     - 52.69%, frozen die
     - 70,155
     - -37.6
     - ``g_builder[2].u_builder/veto_2``

The worst path of R38b is the builders' veto path, as in R38o, whose
placement closed to +10.9 ps at sign-off after the tree, route and ECO
(R35). The sequencer's new confirmation logic is not among the 12 worst
``core_clk`` endpoints of either mended run; its worst, ``drop_count_q``,
read +79.7 ps in R38a. The tag lanes' late and free flags of the FIFO head
read +32.0 ps in R38b (R38o: +22.5 ps on ``new_late_q``).

R39 then ran ``make signoff FLOW_CORES=12 THREADS=12`` on a fresh clone of
commit f0571ab (the mended RTL, the frozen outline; later commits change no
stage input) with an empty build folder and an empty home. The tree step
read setup -104.1 ps before its repair (R33a, the RTL before the mends:
-118.4 ps), and the route stage's global route with its repairs ended at::

   worst slack max -19.4
   tns max -165.1

against -50.8 ps for R33a at the same point. The detailed route had reached
its third iteration (14,903 violations after the second) when the run was
stopped by hand, since the ECO, the patch stage and sign-off could not
have finished before this record was committed. Not run on the mended RTL: the routed
database, ECO, patch, sign-off and the own checks. The README's targets table keeps
R35's figures, which are of the RTL before the mends.
