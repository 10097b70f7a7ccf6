R19 and R19b: make signoff from a clean checkout, and its ECO run again
=========================================================================

R19 is one ``make signoff`` on a fresh clone of commit 7ead403, with an
empty home folder and an empty build folder, at 8 threads, started at 02:27
and ended with sign-off at 04:31 (2 hours 4 minutes to the verdict; the own
checks were stopped, see below). Its verdict is SIGNOFF FAIL, and the ECO
stage was found to have broken the routing. The clone was then moved to
commit b918719, which changes only the ECO stage, the ECO's settings, the
testbench and ``signoff/pending``, and ``make signoff`` ran again in it
(R19b, 04:33 to 05:30): the stage hashes redid the ECO, the final stage,
the views, sign-off and the own checks, and kept synthesis to detailed
routing from R19, whose inputs b918719 does not change. R19b is therefore
not a clean checkout of b918719 end to end, and it is no release.

**Nothing is signed off:** R19b's verdict is SIGNOFF OPEN, with port skew,
signal slew and the record open. ``--release`` and ``--record`` were not
run.

Flow
----

.. list-table:: Setup and hold in ``func`` (ps), the flow's own two-corner timing
   :header-rows: 1

   * - stage
     - setup WNS / TNS
     - hold WNS
     - other
   * - clock tree, after repair
     - -15.8 / -58.2
     - -152.3 (AXI ports, both corners in one session)
     - 19 leaf nets split; core_clk target 344.1, registers 317.2 to
       370.9 (as R17); 13,044 hold endpoints under the 25 ps margin, 6,736
       hold buffers (R17: 4,199 and 2,162 at 10 ps)
   * - shift step
     - 
     - shift +24.7 after repair
     - 
   * - global route, after both repairs
     - -4.4 / -4.4
     - -152.4 (AXI)
     - 0 overflow; 118 slew nets in the flow's repair, 9 in the second;
       60% utilization (R17: 57%)
   * - detailed route
     - 
     - 
     - 0 violations, 38.8 minutes, 853,848 um
   * - ECO (first pass, hold guard 15 ps)
     - routed -47.6 / -977.9; +11.5 after 628 swaps
     - -0.8 (AXI left out)
     - the database was written after extraction in the same session
   * - ECO (R19b, hold guard 25 ps)
     - routed -47.6 / -977.9; -13.5 / -13.5 after 618 swaps, 16 cells kept
       for hold
     - +7.4 (AXI left out)
     - extraction in a session of its own

First pass
----------

Sign-off of the first pass (both modes, SS, TT and FF, extracted)::

   PASS  20 checks, among them bench, coverage (99.72 / 99.05%), mutants
         (26 of 30, 18 of 20), equiv, rtl, crossings, placement, power
         (147.6 mW), ir (1.58%), goals
   FAIL  routing, drc, lvs   thousands of corner-spacing, end-of-line and
                     V1 enclosure errors, and 14 shapes missing from the GDS
   FAIL  slack       hold -0.8 ps at FF on 2 scan paths (func and shift);
                     setup met, +11.5 ps at SS
   FAIL  clocks      port skew 53.8 ps at SS (limit 47.2) on 57 of 893
                     core_clk port registers, cfg_clk 94.4 ps (limit 94.3);
                     clock-pin slew met at TT (R17: 117.1 ps)
   FAIL  electrical  slew 452 ps at SS on 271 pins (R17: 633 ps, 547 pins)
   FAIL  gatesim     test=cfg_reset on both netlists, from every start
   OPEN  record

Causes found:

- Routing, DRC, LVS: sign-off noted that no wire had a patch.
  ``extract_parasitics`` drops the router's patch shapes, and the ECO
  extracted and then wrote the database in one session. The extraction now
  runs in a session of its own that writes no database (b918719).
- Gatesim: the configuration-reset sweep over a map commit compared a
  commit dropped at offset 0 with the bench's model of the sweep entry,
  which is zero before its first write; the gate-level runs start the macro
  with random contents. The bench now reads the entry back before its
  first commit (b918719). The sweep entered the bench after R17, so R17's
  gate-level runs did not have it.
- Hold: two scan paths lost 0.8 ps through flops that the ECO swapped
  under a hold guard of 15 ps; the guard is 25 ps in b918719.
- cfg_clk skew: the gate tap of cfg_clk was split as a leaf; the gates on
  its copy escaped the gate balancing and their registers arrived 95 ps
  early (clock report: cfg_clk skew 121.3 ps, R17 44.6 ps). Fixed in
  c62a8dc, after R19, and judged at the tree step only.

The first pass's own checks were stopped when the clone moved to b918719.
By then the floorplan and scan targets, the SLVT share (9.5%) and the
four-state reset run on RTL and netlist had passed, the scan shift check
was running, and the clock report had failed: ``core_clk`` insertion
446.1 ps and skew 139.5 ps at SS (R17: 428.4 and 116.6), ``cfg_clk`` skew
121.3 ps.

R19b
----

Sign-off (both modes, SS, TT and FF, extracted)::

   PASS  25 checks: design bench coverage (99.72 / 99.05%) mutants (26 of
         30, 19 of 20) gatesim (22 runs, both netlists, random and
         all-ones starts) size equiv rtl structure crossings placement
         macros grid routing (0 violations) power (147.6 mW) ir (1.58%)
         drc lvs corners parasitics slack sdc constrained exceptions goals
   OPEN  clocks      port skew 53.8 ps at SS (limit 47.2) on 57 of 893
                     core_clk port registers, 55.6 ps at TT and 57.4 ps
                     at FF; cfg_clk 94.41 ps against 94.34 at SS only;
                     clock-pin slew met, 58.0 ps at TT (R17 117.1 ps)
   OPEN  electrical  slew 452 ps at SS on 276 pins, 171 at TT and 174 at
                     FF (limit 320); capacitance met
   OPEN  record      runs/signoff.csv not written
   N/A   lock (the clone has no locked copy beside it), frozen, antenna,
         rebuilt, levels, faults

.. list-table:: Slack at sign-off (ps), both modes
   :header-rows: 1

   * - corner
     - setup ``func``
     - hold (``func`` and ``shift``)
   * - SS
     - +11.5
     - +30.2
   * - TT
     - +196.8
     - +17.7
   * - FF
     - +293.5
     - +7.4

The ECO's own two-corner timing read -13.5 ps of setup on one endpoint
after its swaps, where sign-off reads +11.5 ps; its worst path at
sign-off ends on a macro input, whose timing views are typical only.

Own checks of R19b: eco, floorplan and scan targets, SLVT share (9.5% of cells), the
four-state reset run on RTL and routed netlist and the scan shift through
all 16 chains (18,082 bits) pass; the clock report and the listed bench
misses stand open in ``signoff/pending``. ``make signoff`` ended with exit
status 0 at 05:30.

The clock report: ``core_clk`` insertion 446.1 ps and skew 139.4 ps at SS
(R17: 428.4 and 116.6), ``cfg_clk`` skew 121.3 ps (R17: 44.6 ps), gate
outputs within 12.5 ps, 99.6% of ``core_clk`` flops gated, every enable
met in both modes (excerpt ``runs/r19_clock_report.txt``). The later
arrival of the latest ``core_clk`` registers against R17 was not traced.

Not run or not checked
----------------------

- The flow of commit c62a8dc (a tap's own net not split) has run only its
  tree step, on R17's placement.
- A slew margin for the repair at global route, which the 30 to 50%
  difference between estimated and routed slew on the buffer trees calls
  for, has not been run.
- The hand-off views of R19b were written but not read back; the last
  read-back is R15's (``runs/views_readback.rst``).
