R29: make signoff from a clean checkout
========================================

R28's sign-off and record run came from R24's build folder: a clean
checkout's ``make route`` of commit c9b0c20, the ECO stage of b84f468,
then commit 3931721 from the patch stage on. R29 is ``make signoff`` from a
fresh clone with an empty build folder and an empty home, to see whether
the committed files rebuild the level and whether the result is R28's.

Run
---

- Started on 2026-12-27 at 08:30: a clone of commit 98ed5ca in a folder of
  its own, ``build/`` empty, ``HOME`` an empty folder, ``env -i`` with the
  tools' ``PATH``, ``make signoff FLOW_CORES=14 THREADS=14``.
- A session stop ended it in its detailed route (the synthesis,
  floorplan, placement and tree stamps were written; the route stamp was
  not).
- Resumed at 11:17 with ``make signoff FLOW_CORES=14 THREADS=14`` in the
  same folder after ``git pull`` to commit 3f3caf8, which changes documents
  only: the four stamps stood (their content hashes are unchanged), and
  the route stage ran again from its start.
- During the patch stage the clone was brought to commit 681c6ac, which
  changes the testbench, the listed misses, ``signoff/pending`` and
  documents, and no file of the flow, the RTL, ``design.json`` or the
  sign-off configuration (``git diff --stat 3f3caf8 681c6ac`` over them is
  empty). The sign-off and own checks of the recipe therefore ran 681c6ac's
  testbench and pending rows.

Reproduction
------------

Checksums of the databases against R24's folder (the ORFS logs' sha1
column, and ``sha1sum`` of the ECO's files):

.. list-table::
   :header-rows: 1

   * - stage
     - R29 against R24
   * - floorplan, placement (global, detailed), tree
     - equal
   * - global route (``5_1_grt.odb``)
     - differs: d529172c against 3cd9bdd0 (76 bytes longer; one list holds
       1,647 entries where R24's holds 1,646, not traced to its object); its
       log equals R24's line for line but for paths and run time
   * - detailed route (``5_2_route.odb``), fill (``5_3_fillcell.odb``)
     - equal (1e97486e, f1676d12)
   * - ECO (``5_4_eco_patched.odb``, ``5_5_eco.odb``)
     - equal (2d52c36c, 13add109)

and against R28's folder (R24's ECO database, then the patch stage and
the finish of commit 3931721):

.. list-table::
   :header-rows: 1

   * - stage
     - R29 against R28
   * - patch passes 1 to 3 (``5_6_patch_1.odb`` to ``5_6_patch_3.odb``)
       and pass 1's list of AXI delay cells
     - equal (5c3ac210, fa6bfd37, fa6bfd37)
   * - final database, DEF and netlist
     - equal (65cc38bb, aee2eac1, 3db32729)
   * - final extraction
     - equal but for its ``*DATE`` line

The global route's database differs, and the detailed route's does not:
the difference leaves the guides as they were. The ECO stage's inputs are
b84f468's byte for byte, so R29's ECO database is the one on which R27
and R28 ran their patch stages, and from there on R29 rebuilt R28's
databases byte for byte. Every figure of R28's record (timing, slew, port
skew, cells, power, IR drop, layout) therefore stands for R29's database;
R29's own sign-off run is below.

Sign-off
--------

The recipe's sign-off run (``signoff run signoff/tcc.toml -D work=flow -j
14``, sign-off 1.6d, 15:40 to 15:59 by its folder): **SIGNOFF PASS tcc: 28
passed**; not applicable: lock (the clone stands outside the project's
folder, so there is no lock to compare; the lock check passes from the
repository's own folder and in the test command), frozen, antenna,
rebuilt, levels and faults. The record check passed 17 of 17 items
against ``runs/signoff.csv`` (R28's record run). Of the 95 figures in its
report, 94 equal those of R28's record run; the one that differs is the
RTL simulation's run time (3.1 s against 3.6 s). Its bench ran 681c6ac's
testbench, in which ``test=core_reset_daq`` includes the sweep of the DAQ
reset's handshake: 16 of 16 runs passed, coverage 99.72% of lines and
99.05% of branches, mutants 26 of 30 and 20 of 20.

Own checks
----------

``scripts/own_checks.sh`` at commit 681c6ac, run on R29's final database
(a second clone whose build folder links to R29's results and logs, 4
threads) while the recipe wrote the views: eco, patch, floorplan,
slvt_share, reset_x_rtl, reset_x_netlist and scan_shift pass; clock_report
(core_clk insertion 434.4 ps and skew 122.1 ps at SS, 106.2 ps at FF) and
bench_misses (``test=late_first_word``, 39 errors) are open rows of
``signoff/pending``. The recipe's own run of the same script, after the
sign-off (15:59 to 16:12), printed the same summary, and ``make signoff``
ended without an error.

Record
------

``signoff run signoff/tcc.toml -D work=flow -j 14 --record --out
build/signoff/record`` from the repository's own folder at commit ef5a254,
with ``build`` a link to R29's build folder (16:13 to 16:31): **SIGNOFF
PASS tcc: 28 passed** (lock passed against the locked limits); not
applicable: frozen, antenna, rebuilt, levels, faults and record, which
wrote its 15 figures to ``runs/signoff.csv`` rather than comparing them.
The file it wrote is byte for byte the one that R28's record run wrote.

Not run
-------

- The hand-off views were written by the recipe and not read back by it; a
  later read-back on this build folder is in ``runs/views_readback.rst``.
