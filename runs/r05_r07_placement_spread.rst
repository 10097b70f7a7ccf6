R05 to R09: the last placed paths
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

R08 (commit 44e2799): WNS -59.8 ps, TNS -1.1 ns, 45 endpoints, all in the
sequencer's take. The worst ended in ``take_due_q``: synthesis had shared one
adder between the direct and the candidate due and put it behind the take
select (a carry chain of MAJ cells after the select).

R09 (commit 6f7f838) added the dues a cycle ahead, but wrote the candidate's
sum behind the late load select, and the sequencer's cells spread further
(a 167 ps wire on the worst path): WNS -217.4 ps. Commit c539978 keeps the
two candidate sums in separate registers, selected by a registered flag, and
gives the tag lanes their own copy of the first-take flag, whose long net to
the east column had pulled the confirmation logic apart.

R11 (commit c539978, the run of the CI script on a clean checkout): WNS
-74.7 ps, TNS -2.4 ns, all 63 endpoints in the sequencer; the worst ended in
``same_dropped``, where the drop select fanned out to the eight compare
registers. R12 (commit 2180877) registers the compares on their own and lets
the registered take and drop choose between them a cycle later: WNS -68.7
ps, TNS -2.2 ns, 44 endpoints in the sequencer and one in the readout. The
layout picture (``r12_place.png``) shows the sequencer's cells in two groups,
one beside the west energy column and one east of the centre, so that a
third of each failing path is wire. The next step is a placement region
that keeps the sequencer in one place, near the energy lanes whose starts it
confirms.
