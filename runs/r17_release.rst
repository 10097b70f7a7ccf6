R17: release 1.0, make signoff from a clean checkout
====================================================

R17 is release 1.0: one ``make signoff`` on a fresh clone of commit
86c972a, with an empty home folder and an empty build folder, at 8
threads, started at 21:07 and ended at 23:53 (2 hours 46 minutes). Nothing was carried
forward. The verdict is **SIGNOFF FAIL: release 1.0 is not signed off.**
``signoff run signoff/tcc.toml --release`` was not run, since it asks for
SIGNOFF PASS.

.. list-table:: Flow, setup and hold in ``func`` (ps), the flow's own two-corner timing
   :header-rows: 1

   * - stage
     - setup WNS / TNS
     - hold WNS
     - other
   * - clock tree, after repair
     - -3.6 / -3.6
     - -146.6 (AXI ports, both corners in one session)
     - 2,162 hold buffers; core_clk target 344.1, registers 321.4 to 370.9
   * - shift step
     - -47.8 / -124.1 (func, after it)
     - shift: -85.8 before, -52.7 after alignment, +10.0 after repair
     - cfg root +8 and DAQ root +6 delay buffers on their scan inputs
   * - global route, after repair
     - -1.4 / -2.8
     - -146.1
     - 0 overflow, 981,856 um; 211 buffers for slew, 512 hold buffers
   * - detailed route
     -
     -
     - 0 violations, 33 minutes
   * - ECO
     - routed -55.9 / -828.5
     - -141.1
     - failed: unrouted nets after routing again; the router's database went on
   * - sign-off, ``func`` SS
     - -55.9, 54 of 30,852 endpoints, TNS -0.83 ns
     - -9.3 (FF), 27 endpoints
     - 77,513 placed cells, 824,388 um of wire

Sign-off (both modes, SS, TT and FF, extracted)::

   PASS  size placement structure design crossings equiv grid bench lvs
         parasitics corners power coverage macros ir gatesim routing
         constrained exceptions sdc drc mutants rtl goals
   FAIL  electrical  slew 633 ps at SS on 547 pins (place16723/A), limit
                     320; the pending row for capacitance has nothing left
                     under it
   FAIL  slack       setup -55.9 ps (func SS); hold -9.3 ps (func and
                     shift, FF); the pending row for output hold in shift
                     has nothing left under it
   FAIL  clocks      clock-pin slew 117.1 ps at TT on 15 pins, limit 60;
                     the pending row for port skew has nothing left under
                     it (41.5 ps against 47.2)
   OPEN  record      runs/signoff.csv not written
   N/A   lock (the clone has no locked copy beside it), frozen, antenna,
         rebuilt, levels, faults

Three of the failing checks fail partly because R15's rows for port skew,
capacitance and output hold in ``shift`` stood in the clone's
``signoff/pending`` although those items now pass; sign-off asks for such
rows to be removed. The misses that remain are each in
``signoff/pending`` with their R17 figure.

.. list-table:: R15 against R17
   :header-rows: 1

   * - item
     - limit
     - R15
     - R17
   * - setup, func SS
     - 0
     - -166.2 ps, 109 endpoints
     - -55.9 ps, 54 endpoints
   * - hold, func FF
     - 0
     - -34.2 ps, 411 endpoints
     - -9.3 ps, 27 endpoints
   * - hold, shift
     - 0
     - -133.6 ps (SS), 768 endpoints (FF)
     - -9.3 ps (FF), 27 endpoints
   * - output hold, shift
     - 0
     - -27.0 ps, 63 outputs
     - met
   * - port skew, core_clk
     - 47.2 ps
     - 256.7 ps
     - 41.5 ps
   * - clock-pin slew, TT
     - 60 ps
     - 110.6 ps, 16 pins
     - 117.1 ps, 15 pins
   * - slew, SS
     - 320 ps
     - 876 ps, 1,420 pins
     - 633 ps, 547 pins
   * - capacitance
     - 46.1 fF
     - 57.7 fF, one driver
     - met
   * - core_clk insertion / skew, SS
     - 350 / 80 ps
     - 423.2 / 129.6 ps
     - 428.4 / 116.6 ps
   * - power, IR drop
     - 2%
     - 144.6 mW, 1.57%
     - 146.7 mW, 1.58%

Other figures of R17: coverage 99.72% of lines and 99.05% of branches;
mutants 26 of 30 and 18 of 20; latency 31 cycles and crossing 22;
1,078 crossings; DRC and router violations 0; SLVT 9.5% of cells;
``cfg_clk`` insertion 373.6 ps and skew 44.6 ps at SS; gate outputs within
12.4 ps; 99.6% of ``core_clk`` flops behind a gate; every regional gate
enable met in both modes. Power and IR drop rest on the typical-only SRAM
views (119.3 mW of the 146.7 mW is in the macros) and are estimates.

Own checks (``scripts/own_checks.sh``)::

   FAIL  eco            the ECO stopped with unrouted nets; the router's
                        database went on
   PASS  floorplan      floorplan and scan targets, the keep-out's routing
                        on M1 to M4 included
   PASS  slvt_share     9.5% of cells
   OPEN  clock_report   core_clk insertion 428.4 ps and skew 116.6 ps at SS
   PASS  reset_x_rtl    400 edges, no unknown output
   PASS  reset_x_netlist
   PASS  scan_shift     18,082 bits on 16 chains, 18 synchronizer first
                        stages held unknown

``make signoff`` therefore ended with exit status 2 (make's code for a
failed recipe): the sign-off command gave FAIL and the own checks failed
on the ECO. The listed bench misses were added to the own checks after
86c972a and did not run in R17.

Causes and what follows
-----------------------

- The ECO, the stage meant to take the routed misses (setup, the last
  hold paths and the slew of the buffer trees), fell back. Its global
  route was started after the repair and gave the repair's new nets no
  guides, so the router left them open. Commit bb4e2a1 starts it before
  the repair; on a copy of R15 that version routed with 0 violations and
  took setup from -166.2 to -99.9 ps. Run after R17 ended on a copy of
  R17's routed database (R17e), it repaired setup to +10.4 ps and hold to
  +5.1 ps on the extracted parasitics, with 97 buffers for slew, 60 for
  setup and 91 for hold; but routing the whole design again moved the
  wires, and the result read -79.3 ps of setup (TNS -0.20 ns, against
  -55.9 ps and -0.83 ns before) in the flow's two-corner timing, with 0
  routing violations. An ECO that keeps the unchanged wires is the next
  step; sign-off was not run on R17e.
- The core_clk insertion and skew causes are in
  ``runs/r16_closure_attempts.rst``; nothing in R17 changed the tree's
  structure.
- The 547 slew misses sit on placement repair buffer trees with long
  routed wires, which the repairs on estimated wires do not see.

Not run: ``signoff run --release`` (needs SIGNOFF PASS), ``--record``
(written once timing has closed), flat timing across a hierarchy (the
level is flat). The hand-off views were built by the run
(``build/views``); the read-back of views is the R15 record
(``runs/views_readback.rst``) and was not repeated on R17.
