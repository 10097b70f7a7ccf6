R05 to R07: the last placed paths
=================================

R05 (commit f9a81b0) moved the sequencer's pairwise tag compares into the
start register stage and gave ``scan_en`` a 100 ps budget: WNS -49.0 ps, TNS
-0.8 ns, all 42 failing endpoints inside the sequencer.

R06 (commit 2544592) is the first run with the corrected packer (the earlier
netlists packed lanes 1 to 3 wrongly, see the commit message). The
placement moved, and two groups failed::

   -91.0 ps  293 endpoints  u_regs -> g_energy.u_align   (u_regs/run to slot_bad)
   -73.3 ps   50 endpoints  u_sequencer -> u_sequencer   (first_valid to spacing)
   -50.2 ps  167 endpoints  u_regs -> g_tag.u_align

``RUN`` left ``u_regs`` in the south and reached the framing logic of the
west and east lanes through 110 um of wire and 12 levels. Each lane now
takes its own registered copy of ``RUN`` and of the active state (commit
fb0be6b; the interface note lets the links see ``RUN`` one or two edges
after the B response).

R07 (commit fb0be6b) removed the ``u_regs`` groups, but its new compare of
each lane's start tag with the last taken tag sat behind the late take
select::

   -85.1 ps  8 endpoints  candidate_valid -> same_dropped[*]

The compares now run beside the confirmation and the take only selects
between their results (commit 44e2799). Across R05 to R07 the sequencer's
cells spread between the west lanes it listens to and the lanes it
broadcasts to, and a third to a half of each failing path is wire; the
placed figure moves by 30 to 40 ps from run to run for that reason.
