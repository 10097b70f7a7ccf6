R20 to R22: slew margin, trunk rule and clock balance at global route
======================================================================

Three runs followed R19b. R20 tried a wider rule on the clock trunk and was
stopped in detailed routing, R21 was stopped in global routing once the
clock balance at global route had been judged there, and R22 carried both
of the changes that held through to sign-off. R22 is ``make signoff`` on a
clone of commit 02c1b7f with an empty home folder, at 14 threads from the
tree step on. Its synthesis, floorplan and placement are R21's, made by
``make route`` on a clean clone of 487ffd6 at 8 threads, whose inputs
02c1b7f does not change, so their stage hashes were kept. R22 is therefore
not a clean checkout of 02c1b7f end to end, and it is no release.

**Nothing is signed off:** R22's verdict is SIGNOFF FAIL, with one hold
path, three clock pins' slew, 15 pins' signal slew and the record left.
``--release`` and ``--record`` were not run.

Causes and changes
------------------

Signal slew. On R19b's placement buffer trees the routed wires read slower
than the global route's estimate. The net into ``place16601/A`` had 43.2 fF
of wire at global route and 54.2 fF extracted, and its load pins 312 ps of
slew against 452 ps at SS, with the driver's own slew unchanged. Across 24
sampled pins over the limit the ratio ran from 1.1 to 1.5. The second
design repair at global route now aims 35% under the Liberty limit
(0cce118).

Port skew. The core_clk port registers' clock arrivals were read on R19's
databases at three stages, with sign-off's constraints and derates
(means in ps at SS):

.. list-table::
   :header-rows: 1

   * - registers
     - tree step (placement estimate)
     - global route (estimate)
     - sign-off (extracted)
   * - all 893 port registers
     - 345.7
     - 369.0
     - 354.5
   * - energy lanes 0 to 3 (west alignment tap)
     - 343.5 to 346.8
     - 405.2 to 410.0
     - 395.7 to 401.7
   * - tag lanes
     - 337.5 to 363.9
     - 348.1 to 372.0
     - 327.5 to 351.0
   * - primitive outputs
     - 337.2
     - 347.6
     - 334.8

The tree step balanced every group on placement estimates, which do not
see how the trunk legs to the west alignment tap are routed (they turn a
corner and change layers, and extracted at 33.5 to 34.6 ohm/um against the
tree step's 19.3). The global route's estimate shows the lateness. The tap
groups are now balanced once more after global routing, by the tree step's
rule and procedures (moved to ``flow/scripts/clock_balance.tcl``), and hold
is repaired after (02c1b7f). Judged at global route on R19's database, the
worst port register moved from 37.8 to 25.8 ps off the mean, setup ended at
-1.9 ps and hold at +24.0 ps after repair, and shift-mode hold on the
global route's parasitics went from -26.5 to -9.2 ps.

R20 and R21
-----------

R20 was ``make signoff`` on a fresh clone of commit 9067b67 at 8 threads,
which gave the 23 nets of the root and trunk buffers twice the width and
spacing on M4 to M7 besides the slew margin. Global route ended with 0
overflow, but detailed routing kept 80 violations after 15 iterations, 78
of them rect-only errors on M5 at the trunk nets' vias (router report of
iteration 15)::

   violation type: Rect Only
       srcs: net:clock_trunk_align_1_3_net
       bbox = (28.7520, 47.6960) - (28.7760, 47.7230) on Layer M5

The kit's width tables allow only 0.024, 0.12, 0.216 um and wider on M4
and M5, and both layers are rect-only, so a 0.048 um wire cannot take a via
without a non-rectangular shape. R20 was stopped in its 16th iteration and
487ffd6 takes the rule out. A width of 0.12 um was not tried.

R21 was ``make route`` on a fresh clone of 487ffd6 at 8 threads. It was
stopped in global routing in favour of R22, which took its placement.

R22 flow
--------

.. list-table:: The flow's own two-corner timing in ``func`` (ps)
   :header-rows: 1

   * - stage
     - setup WNS / TNS
     - hold WNS
     - other
   * - clock tree, after repair
     - -15.8 / -58.2
     - -145.5 (AXI ports, both corners in one session)
     - as R19: target 344.1; 18 leaf nets split; 7,425 hold buffers
   * - shift step
     -
     - shift +24.3 after repair
     -
   * - global route, after both repairs and the balance
     - -7.2 / -59.4
     - -154.7 (AXI and cfg_clk, both corners)
     - 0 overflow; 28 delay buffers to the target of 391.9 ps (the west
       alignment tap); 1,201 buffers in 622 nets from the repair with the
       slew margin; 60% utilization
   * - detailed route
     -
     -
     - 0 violations after 8 iterations, 24.9 minutes
   * - ECO
     - routed -22.2 / -334.5; +10.9 / 0 after 257 swaps, 45 cells kept
       for hold
     - -8.2 (AXI left out)
     - 41 pins over 300 ps of slew, 15 drivers swapped, 28 left

Sign-off (both modes, SS, TT and FF, extracted)::

   PASS  24 checks: design bench coverage (99.72 / 99.05%) mutants (26 of
         30, 20 of 20) gatesim (22 runs) size equiv rtl structure
         crossings placement macros grid routing (0 violations) power
         (147.7 mW) ir (1.58%) drc lvs corners parasitics sdc constrained
         exceptions goals
   FAIL  slack       hold -8.2 ps at FF in func and shift, one scan path;
                     setup met (+10.9 ps at SS)
   FAIL  clocks      clock-pin slew 117.6 ps at TT on 3 pins (limit 60);
                     port skew met, core_clk 28.3 ps at SS (limit 47.2),
                     cfg_clk 12.8 ps; the port-skew row of signoff/pending
                     was stale
   OPEN  electrical  slew 429 ps at SS on 15 pins, 8 at TT, 5 at FF
                     (limit 320); capacitance met
   OPEN  record      runs/signoff.csv not written

.. list-table:: R19b against R22 at sign-off
   :header-rows: 1

   * - figure
     - R19b
     - R22
   * - setup at SS
     - +11.5 ps
     - +10.9 ps
   * - hold at FF
     - +7.4 ps
     - -8.2 ps (one path)
   * - port skew core_clk at SS / TT / FF
     - 53.8 / 55.6 / 57.4 ps
     - 28.3 / 25.1 / 30.5 ps
   * - port skew cfg_clk at SS
     - 94.4 ps (limit 94.3)
     - 12.8 ps
   * - signal slew at SS
     - 452 ps, 276 pins
     - 429 ps, 15 pins
   * - clock-pin slew at TT
     - 58.0 ps
     - 117.6 ps, 3 pins
   * - core_clk insertion / skew at SS (clock report)
     - 446.1 / 139.4 ps
     - 458.7 / 113.7 ps
   * - cfg_clk skew at SS (clock report)
     - 121.3 ps
     - 36.4 ps
   * - placed cells, wire
     - 86,823, 853,848 um
     - 87,991, 851,125 um

The hold miss is a scan link from ``u_sequencer/queue_tail[4]`` (control
tap) into ``g_energy[4].u_align/framing_drop/SI``, whose leaf buffer
``clkbuf_leaf_59_clock_tap_align_1_net`` drives 5 pins with 89.6 ps of
cell delay at FF, so the capture clock comes 138 ps after the launch. Its
three hold buffers are already of the slowest flavour, and the ECO can not
add a buffer.

The clock-pin slew misses are the three registers of
``clknet_leaf_8_clock_tap_build_0_net`` west of the west macro column.
The net's ten sinks stand on both sides of the column, 44 um of
half-perimeter, under the 60 um at which a leaf is split. Its extraction
reads 23.0 fF and 4.8 kohm, against 11.7 fF and 2.6 kohm for the net of
the same name in R19b, which met the limit, so the router took a path
about twice as long; the path itself was not traced.

Of the 15 slew pins, 13 are on placement buffer trees and two are the
select inputs of the DAQ clock multiplexer (335 ps).

Own checks of R22: eco, floorplan and scan targets, SLVT share (9.0% of
cells), the four-state reset run on RTL and routed netlist and the scan
shift through all 16 chains (18,082 bits) pass; the clock report and the
listed bench misses stand open in ``signoff/pending``. The clock report
(excerpt ``runs/r22_clock_report.txt``) has ``core_clk`` insertion
458.7 ps and skew 113.7 ps at SS, 118.1 ps at FF, ``cfg_clk`` skew 36.4 ps,
gate outputs within 11.7 ps, 99.6% of ``core_clk`` flops gated and every
enable met in both modes. ``make signoff`` ended with a non-zero status,
since sign-off failed.

``signoff/pending`` was then brought to R22: the port-skew row went, and
rows for the hold path and the clock-pin slew came in. A run of
``slack``, ``clocks``, ``electrical`` and ``record`` alone on R22's
database with those rows (``signoff run ... --only
slack,clocks,electrical,record``) reads all four OPEN, with no stale row.

Not run or not checked
----------------------

- The views of R22 were not read back; the last read-back is R15's.
- A legal wider trunk rule (0.12 um) and a smaller leaf split span were
  not tried.
- The per-corner flat SDCs of ``func`` were compared with sign-off at SS on
  R19's database only.
