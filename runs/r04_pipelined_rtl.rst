R04: placement of the pipelined RTL
===================================

Commit 935e42e: the confirmation register stage, the early admission test
of the tag lanes, the rebalanced builder stage 1 and the kept lane copies of
the read broadcast. 67,550 placed cells, 53.9% utilization at placement,
8.5% SLVT.

::

   worst slack max -55.49
   tns max -2236.35
   u_sequencer -> u_sequencer      -55.5 ps   50 endpoints
   scan_en -> g_tag.u_align        -16.2 ps  129 endpoints
   u_regs -> g_tag.u_align         -10.1 ps    5 endpoints
   u_regs -> g_energy.u_align       -3.6 ps    4 endpoints

Diagnosis. The remaining sequencer path ran from ``first_valid`` through
the taken-tag compare, the 28 pairwise lane tag compares, the lowest-lane
priority and the tag select into ``taken_tag``: 22 cells, several of them
buffers for the sequencer's long nets. ``scan_en`` reached the scan flops'
``SE`` pins through a five-level buffer tree after its 300 ps input delay;
in sign-off's functional mode it is held at 0 and the path does not exist.

Fix (commit after 935e42e). The pairwise tag compares move into the start
register stage, a cycle ahead, which takes about four levels off the path;
``scan_en`` gets a 100 ps budget in the flow's functional SDC, since it only
changes in shift mode. The bench passes every run before and after.
