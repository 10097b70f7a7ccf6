R01: first synthesis count
==========================

The first full RTL (four builders) went through the flow's synthesis (flat,
``SYNTH_ARGS = -noabc``) and, for the count per unit, through the same
synthesis with ``SYNTH_HIERARCHICAL = 1``.

::

   96645 2.27E+04 cells                     (flat, tcc_top)
   13629 DFFHQNx1, 10315 BUFx2              (of which)

.. list-table:: Cells per unit (hierarchical, ABC on)
   :header-rows: 1

   * - unit
     - cells
   * - ``tcc_xbar``
     - 20,897
   * - ``tcc_align``, tag lane (x8)
     - about 4,500 each
   * - ``tcc_align``, energy lane (x8)
     - about 1,009 each
   * - ``tcc_classifier``
     - 8,536
   * - ``tcc_readout``
     - 7,503
   * - ``tcc_regs``
     - 3,493
   * - ``tcc_map``
     - 2,454
   * - ``tcc_sequencer``
     - 2,270
   * - ``tcc_ring``
     - 1,810
   * - ``tcc_builder`` (x4)
     - 1,745 each
   * - ``tcc_prim_out``
     - 723

Diagnosis. The design came out at about twice the plan's 50,000 cells. Two
causes stood out in the netlist. ASAP7 has no 2:1 multiplexer cell, so every
multiplexer of a mux tree costs two cells, and the crossbar's 20 selects of
18 bits from 32 positions were written as index selects. And 13,600 flops,
most of them with a load enable, each carried a hold multiplexer.

Decisions.

* ``NB`` = 4, the smallest value the specification allows, since even that
  lies far above the planned size. Five or six builders would only add idle
  crossbar logic for the interleaved link order.
* Wide selects (crossbar, FIFO heads, slot table) rewritten as one-hot
  AND-OR with the decode shared across the data bits.
* Clock gates from synthesis for every group of eight or more flops with
  one enable (R03).

Not done: a count at ``NB`` = 5 and 6 through the full flow; the RTL's own
hierarchical synthesis gave 94,858 generic cells at ``NB`` = 6 against
73,775 at 4.
