R15: make signoff from a clean checkout
=======================================

R15 is ``make signoff`` on a fresh clone of the repository with an empty
home folder, at 8 threads. It was started at commit af1abe3 and carried
forward twice, each time with ``git pull`` and the same command, so that
only the stages whose inputs changed ran again (the stamps hash content):

* At global route the first attempt ended with 116 overflows beside the
  clock root, east of the sequencer (M4 46, M6 43). Commit 78e282e lowers
  the layer reserves on M3 to M7, since the straps of the new grid already
  take 16 to 17% of the M5 to M7 tracks. The run went on from global
  route (0 overflow after 12 extra iterations).
* The final report stopped because the hook's feed-point list was not
  global (commit 1c1331e). The run went on from the final report.

Synthesis, floorplan, placement and the clock tree are those of af1abe3,
whose inputs to these stages equal those of 1c1331e.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS
     - hold WNS
     - other
   * - placement
     - -30.7 ps / -0.03 ns (one endpoint)
     - -6.6 ps (FF, before the tree)
     - 68,750 cells
   * - clock tree, after repair
     - -3.0 ps / -0.01 ns
     - -138.5 ps (both corners, AXI ports)
     - 1,327 hold buffers
   * - global route
     - -101.7 ps / -10.2 ns
     - -140.1 ps
     - 0 overflow
   * - detailed route
     -
     -
     - 0 violations, 34 minutes
   * - final, flow report
     - -166.2 ps / -12.6 ns
     - -133.3 ps
     - IR 6.9 mV VDD at SS
   * - sign-off, ``func`` SS
     - -166.2 ps, 109 of 30,852 endpoints
     - -21.7 ps (SS), -34.2 ps (FF)
     - 75,003 cells, 818,737 um of wire

Sign-off (both modes, SS, TT and FF, extracted)::

   PASS  placement size structure design equiv crossings grid parasitics
         corners lvs bench power macros coverage ir routing gatesim drc
         mutants rtl exceptions constrained sdc goals
   FAIL  electrical  slew 876 ps on cloned clock gate enables, one
                     capacitance over by 11 fF
   FAIL  slack       setup -166.2 ps; hold -34.2 ps (func), -133.6 ps
                     (shift); DAQ output hold -27.0 ps (shift)
   FAIL  clocks      port skew 256.7 ps (regional gate enable registers);
                     clock-pin slew 110.6 ps at TT on 16 pins
   ERROR record      no recorded figures yet
   figures: power_mw=144.64 ir_drop_pct=1.57 (VSS 1.30) setup_slack_ns=-0.166
            hold_slack_ns=-0.134 die_area_um2=42553 wire_length_um=818737

Own checks: floorplan and scan targets pass (16 chains, 14,142 scan
flops), SLVT 9.7% of 75,003 cells, the four-state reset run passes on RTL
and on the routed netlist, and the scan shift run passes through all 16
chains (18,082 bits). The clock report misses core_clk insertion
(423.2 ps at SS, mean 331.9 ps) and skew (129.6 ps at SS); gate outputs
lie within 11.2 ps, 99.6% of core_clk flops are behind a regional gate and
every enable is met in both modes (worst hold 41.5 ps).

What the figures say:

* The worst setup path starts at a crossbar window register, an SDFHx1
  driving 42 fF at 0.67 ns of slew (343 ps clock to output), then three
  BUFx2 placement buffers. Nothing resized it after the tree: the flow's
  post-tree script repairs setup and hold but not slew, and repair at global
  route is switched off. A slew and timing repair after the tree and at
  global route, then a scripted ECO on the routed database, are next.
* The tree met 345 ps of insertion and 41 ps of skew on estimated wires,
  but the routed tree reaches 423 ps on a few late leaves. The cloned small
  gates were not followed by a slew repair of their enable and ``scan_en``
  nets (1,420 pins over at SS).
* Hold in ``shift`` is not repaired by the flow, which loads ``func``
  only; the worst paths enter synchronizer first stages and the DAQ
  outputs.
* The sequencer fence raised placed wirelength by 16% (481,000 um in R12 to
  560,000 um in R14, 577,000 um here), because it stands between the
  energy lanes and the centre.

``make signoff`` exited with a failure, as it must while misses stand; at
that point ``signoff/pending`` did not exist yet. The rows added since
(commit of this record) list each miss with its R15 figure; a timing-only
rerun with them gave OPEN on electrical, slack, clocks and record.

Not run: a sign-off run with ``--record``; the views were written but not
read back by an integrating level.
