R03: clock gates from synthesis
===============================

Synthesis now runs Yosys ``clockgate`` ahead of flop mapping
(``flow/scripts/synth.tcl``): every group of eight or more flops with one
enable gets an ``ICGx2`` cell, whose test enable the scan step joins to
``scan_en``.

.. list-table::
   :header-rows: 1

   * - figure
     - R02
     - R03
   * - cells after synthesis
     - 76,735
     - 64,701
   * - placed cells
     - 79,771
     - 67,175
   * - clock gates from synthesis
     - 0
     - 101
   * - WNS (ps)
     - -317.7
     - -308.2
   * - TNS (ns)
     - -329.7
     - -54.3

The placed count is still 34% above the plan's 50,000. The tag lanes'
eight-word FIFOs (about 550 flops a lane) and the crossbar (about 15,000
cells) are the largest parts, and both follow from the architecture.

The worst path moved to ``u_regs/run`` (``cfg_clk``) through the
sequencer's confirmation logic (-308 ps), which the pipelining of R02's fix
removes. The STA also showed one register of the tag lanes' read
broadcast (``g_tag[7].u_align/g_fifo.pointer_tag_q``) driving all eight
lanes: synthesis had merged the sixteen equal lane copies. The lane copies
now carry a keep attribute (commit 935e42e).

Layout picture (flops coloured by unit, other cells grey, keep-out red):
``r03_place.png``.
