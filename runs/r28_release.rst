R28: AXI input hold in shift, and the views' reference registers
==================================================================

R27 left one sign-off miss: AXI input hold in ``shift`` at SS, -4.3 ps
from ``s_axi_wstrb[0]`` to ``u_regs/write_strobe_q[0]``. It comes from
the ECO's shift alignment of the configuration root (R24's record), and
the patch stage neither loaded the shift constraints nor patched the AXI
ports. R28 adds a shift-mode step to each patch pass and runs the patch
stage again on R24's ECO database.

R28: ``make signoff FLOW_CORES=14 THREADS=14`` with an empty home, on a
clone of commit 3931721 in a copy of R27's build folder. R27's folder is
R24's (``make route`` on a clean checkout of commit c9b0c20, then the ECO
stage of commit b84f468, whose scripts and settings 3931721 still has byte
for byte), so the stamps up to the ECO stood and R28 ran the patch stage,
the finish, the views, sign-off and the own checks.

Changes
-------

Commits bb1b709 and 3931721 (``flow/scripts/eco_patch.tcl``,
``flow/flow.mk``, ``TCC_PATCH_SHIFT_HOLD_AIM`` in ``flow/config.mk``):
each patch pass runs a third session between the extraction and the
patch, ``TCC_PATCH_STEP=shift`` with ``CORNERS=slow`` alone. It reads the
pass's extraction before the shift SDC, since the SDC draws each port
budget's reference register from the arrivals at hand when it is read,
and it frees ``scan_en`` and holds every scan flop's SE at 1 instead,
since OpenSTA passes no clock through a clock gate whose SE is held at 1
and the reference would then come from the ungated registers alone. Every
AXI input whose hold reads under 12 ps gets the smallest delay cell of the
ECO's list that brings it to 12 ps, behind its input buffer, so that only
paths from that port slow down. The step writes a list; the patch session
inserts, places and routes those cells with its own edits, and logs
``func`` setup through each. A pass with no shift cell and nothing else
ends the stage as before.

The step was tried first on R24's ECO database with R27's pass-1
extraction (a session outside the stage, same script): it read
``s_axi_wstrb[0]`` at -4.4 ps, ``s_axi_awaddr[2]`` +0.3, ``[5]`` +5.5,
``s_axi_wstrb[1]`` +7.3 and ``s_axi_awaddr[4]`` +9.8, against sign-off's
-4.3, +0.4, +5.6, +7.4 and +9.9 ps on R27. An earlier probe that read the
SPEF after the SDC and loaded both corners had named another reference
register and read -2.1 ps.

The first launch of R28 at bb1b709 stopped in pass 1's patch session
(STA-2200): the cell was looked up by the name given to ``insert_buffer``,
which appends a number to it; 3931721 takes the instance it returns, and
the run was started again from the patch stage.

Commit 1e43e04 (``flow/scripts/views.tcl``): the hand-off views' flat mode
SDCs are read after the extraction, and in shift with the line that holds
``scan_en`` moved to the end of a copy of the SDC (the written file still
holds it). Written again on R27's database in sessions outside the stage,
the func and shift files at SS and FF named the same reference registers
as R27's sign-off constraints, where R27's own files named others.

Patch passes (flow's view)
--------------------------

.. list-table::
   :header-rows: 1

   * - pass
     - shift step (SS alone)
     - before the patch (two corners, ``func``)
     - edits
     - route
   * - 1
     - 5 AXI inputs under 12 ps: ``s_axi_wstrb[0]`` -4.4 ps,
       ``s_axi_awaddr[2]`` +0.3, ``[5]`` +5.5, ``s_axi_wstrb[1]`` +7.3,
       ``s_axi_awaddr[4]`` +9.8; one HB1xp67 each (21.9 to 34.2 ps after)
     - setup +2.9 ps, hold -4.3 ps
     - as R27 (11 drivers resized, 3 splits, 12 delay cells, 2 clock
       copies) and 5 shift delay cells; ``func`` setup through them 429.6
       to 461.7 ps
     - 41 of 65 touched nets' wires taken up; 0 violations
   * - 2
     - none under 12 ps
     - setup +8.6 ps, hold +7.9 ps
     - 1 driver resized, 1 split, 1 delay cell (as R27)
     - 4 nets' wires taken up; 0 violations
   * - 3
     - none under 12 ps
     - setup +8.6 ps, hold +8.3 ps
     - nothing to patch; the stage ends
     -

The patch stage took about 61 minutes (05:35 to 06:36 by its logs), its
three shift sessions about 2 minutes each.

Sign-off
--------

Sign-off 1.6d: SIGNOFF FAIL, 26 passed; failed: slack; open: record. The
one failed item is the pending row ``tcc:slack:hold/shift/SS``, which had
nothing left under it ("nothing fails under the pending row: remove the
row"); every timing item passed. The row is removed. The record run is in
section Record.

.. list-table::
   :header-rows: 1

   * - item
     - R27
     - R28
   * - setup
     - +8.6 ps at SS, +204.5 ps at TT, +272.4 ps at FF
     - +8.6 ps at SS, +204.5 ps at TT, +273.3 ps at FF
   * - hold in ``func``
     - +8.4 ps at FF, +17.1 ps at TT, +28.5 ps at SS
     - +8.3 ps at FF, +17.1 ps at TT, +28.5 ps at SS
   * - hold in ``shift``
     - -4.3 ps at SS (``s_axi_wstrb[0]``), +12.9 ps at TT, +8.4 ps at FF
     - +14.1 ps at SS (``s_axi_wdata[16]`` to
       ``u_regs/write_data_q[16]``, an input over the step's 12 ps aim),
       +17.1 ps at TT, +8.3 ps at FF
   * - port skew, SS
     - 41.0 ps
     - 41.1 ps
   * - clock-pin slew, TT
     - 44.1 ps
     - 44.1 ps
   * - signal slew, capacitance
     - met
     - met
   * - placed cells, power, IR drop, utilization
     - 87,888; 148.7 mW; 1.59%; 60.2%
     - 87,893; 148.7 mW; 1.59%; 60.2%
   * - routing, DRC, LVS, gate-level simulation
     - pass
     - pass (0 router and 0 DRC violations)
   * - ``core_clk`` insertion and skew (own clock report)
     - 434.1 ps, 121.8 ps at SS; 105.9 ps at FF
     - 434.4 ps, 122.1 ps at SS; 106.2 ps at FF (``runs/r28_clock_report.txt``)

Hand-off views
--------------

R28's views stage ran 1e43e04's script. For each mode and corner
(``func`` and ``shift`` at SS, TT and FF) the set of ``-reference_pin``
registers in ``build/views/tcc_top_MODE_CORNER.sdc`` equals the set in
sign-off's constraints of that mode and corner
(``build/signoff/tcc/timing/MODE/CORNER/effective.sdc``), with the same
number of ports on each, compared by ``grep -o`` of the
``reference_pin [get_pins {...}]`` words, sorted and counted (on R19's
database the SS file's register lay 6.8 ps from sign-off's). The port
budgets' values were not compared line by line.

Own checks
----------

``scripts/own_checks.sh`` at the end of ``make signoff``: eco, patch,
floorplan, slvt_share, reset_x_rtl, reset_x_netlist and scan_shift PASS;
clock_report OPEN (``core_clk`` insertion 434.4 ps and skew 122.1 ps at
SS, 106.2 ps at FF; ``cfg_clk`` 383.5 ps and 47.3 ps; gate outputs within
10.1 ps; 99.6% of ``core_clk`` flops gated; every enable met in both
modes) and bench_misses OPEN (the two listed runs still fail), both
listed in ``signoff/pending``. ``make signoff`` exited 1, since the
sign-off verdict was FAIL on the stale pending row.

Record
------

With ``signoff/pending`` brought to R28 (commit 3f7c65e: the rows of the
AXI input hold, the record and the views' SDCs removed, the clock report's
row at R28's figures), a whole sign-off run from the repository's root on
R28's build folder, ``signoff run signoff/tcc.toml -D work=flow -j 14
--record`` with an empty home (07:54 to 08:24; the document edits of the
next commit, 3037701, stood uncommitted in the tree):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 503 s
   PASS  electrical   13 of 13 items passed, 482 s
   PASS  routing      5 of 5 items passed, 1203 s
   PASS  drc          3 of 3 items passed, 1276 s
   PASS  clocks       16 of 16 items passed, 1738 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lines above are an excerpt of the run's summary; ``runs/signoff.csv``
holds its figures (setup slack 8.644 ps, hold slack 8.267 ps, 148.704 mW,
die 42,553.1 um2). Run from the repository's root, the ``lock`` check
compared the limits with the locked copy, which ``make signoff``'s run in
the clone's build folder had read as not applicable.

What was not run or not traced
------------------------------

- R28 ran from R24's build folder up to the ECO, not from a clean
  checkout of 3931721; the stages up to the ECO have the same input hashes
  at 3931721 as at c9b0c20 and b84f468, which is what the stamps check,
  and the patch stage's passes at 6 and 14 threads read the same in R27.
  R29, ``make signoff FLOW_CORES=14 THREADS=14`` of commit 98ed5ca (the
  flow of 3931721, later commits being documents) on a fresh clone with an
  empty build folder and an empty home, started at 08:30 beside the CI
  dry run and was in its detailed route when this record was landed,
  which ends it. Its stamps for synthesis, floorplan, placement and the
  tree have R24's hashes; the databases after the floorplan, global
  placement, detailed placement and the tree have R24's checksums (the
  sha1sum column of the flow's log table: c11552ea, 7b0191fd, 15244c59,
  c1b4ad0e); the tree step's ``func`` report reads as R24's (setup WNS
  -37.6 ps, TNS -2011.5 ps, hold WNS -120.5 ps). The global route's log
  (5_1_grt) matches R24's line for line but for the run time and the
  checksum (R29 d529172c, R24 3cd9bdd0): its database is 76 bytes longer,
  one list of 1,646 entries holding 1,647, not traced to its object. The
  detailed route's progress lines (violations at each tenth of each
  iteration) equal R24's through the iteration numbered 5 (613 violations
  after it), the last read at 10:48. A clean checkout's ``make signoff``
  ending in SIGNOFF PASS was still to be seen; R29 was resumed and ended
  in SIGNOFF PASS in the next session (``runs/r29_release.rst``).
- The patch stage's ``func`` session and the ECO's shift alignment
  (``flow/scripts/eco_shift.tcl``) read the SDC before the SPEF, so their
  port budgets take reference registers from arrivals without wires. R28's sign-off met every port check; those
  sessions were left as they are, since changing the ECO's scripts changes
  its stamp and so its result.
- The shift step patches the AXI inputs only. Other shift-mode hold
  (scan inputs, DAQ outputs) is left to the ECO's alignment and the
  ``func`` patch; R28 met it (+8.3 ps at FF).
