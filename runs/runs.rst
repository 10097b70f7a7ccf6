Implementation runs
===================

One row per flow run that decided something. Timing is setup at SS (0.63 V,
100 C) with 5% derates in ``func`` and ideal clocks before CTS; hold is the
worst at FF. Cells are placed standard cells without taps and fill. Each run
names the commit of its inputs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - R01
     - 69788e2
     - synthesis
     - 96,645
     -
     -
     -
     -
     -
     - cells 22,943
   * - R02
     - uncommitted RTL between 69788e2 and 935e42e
     - placement
     - 79,771
     - -317.7
     - -329.7
     - -5.4
     - not run
     - not run
     - core 243.8 x 174.2
   * - R03
     - 3ed0f18
     - placement
     - 67,175
     - -308.2
     - -54.3
     - -5.8
     - not run
     - not run
     - die 241.7 x 173.9, core 40,251
   * - R04
     - 935e42e
     - placement
     - 67,550
     - -55.5
     - -2.2
     - not read
     - not run
     - not run
     - core 40,636
   * - R05
     - f9a81b0
     - placement
     - 67,395
     - -49.0
     - -0.8
     - not read
     - not run
     - not run
     - die 242.8 x 174.7
   * - R06
     - 2544592
     - placement
     - 66,948
     - -91.0
     - -15.9
     - -6.7
     - not run
     - not run
     - die 242.8 x 174.7
   * - R07
     - fb0be6b
     - placement
     - 67,219
     - -85.1
     - -2.7
     - -9.2
     - not run
     - not run
     - die 242.8 x 174.7
   * - R08
     - 44e2799
     - placement
     - 67,200
     - -59.8
     - -1.1
     - -6.7
     - not run
     - not run
     - die 242.8 x 174.7
   * - R09
     - 6f7f838
     - placement
     - 67,558
     - -217.4
     - -10.9
     - -9.2
     - not run
     - not run
     - die 242.8 x 174.7
   * - R11
     - c539978
     - placement
     - 67,055
     - -74.7
     - -2.4
     - -9.2
     - not run
     - not run
     - die 243.2 x 175.0
   * - R12
     - 2180877
     - placement
     - 67,402
     - -68.7
     - -2.2
     - -6.7
     - not run
     - not run
     - die 243.2 x 175.0
   * - R10
     - uncommitted RTL before 2544592, flow of 27bab3a
     - GDS
     - 77,903 (with tree and repair buffers)
     - -544.9
     - -412
     - -246.1
     - 0
     - 0
     - cells 23,042
   * - R13
     - 2180877 (flow of 80fe49f)
     - GDS, sign-off
     - 83,306 (with tree and repair buffers)
     - -199.2 (sign-off), -354.8 (flow)
     - -540 (flow)
     - -133.4 (sign-off)
     - 0
     - 0
     - die 243.2 x 175.0
   * - R14
     - 1726d9f
     - placement
     - 68,146
     - +36.0
     - 0
     - -6.8
     - not run
     - not run
     - die 243.2 x 175.0
   * - R15
     - 1c1331e (clean checkout)
     - GDS, sign-off
     - 68,750 placed, 75,003 routed
     - -166.2 (sign-off), -30.7 (placed)
     - -2.7 (sign-off)
     - -34.2 (func), -133.6 (shift, SS)
     - 0
     - 0
     - die 243.2 x 175.0
   * - R16a
     - 6cfa488 (working folder)
     - clock tree
     - -
     - -5.7 (after the shift step)
     - -0.09
     - shift: -78.6 before, +10.0 after
     - not run
     - not run
     - die 243.2 x 175.0
   * - R16
     - b1143bc (working folder)
     - global route, failed
     - 
     - -28.7 (tree)
     - -0.23
     - 
     - 60
     - not run
     - die 243.2 x 175.0
   * - R17
     - 86c972a (clean checkout, release 1.0)
     - GDS, sign-off
     - 77,513 routed
     - -55.9 (sign-off)
     - -0.83 (sign-off)
     - -9.3 (func and shift, FF)
     - 0
     - 0
     - die 243.2 x 175.0
   * - R17e
     - bb4e2a1 (ECO on a copy of R17)
     - ECO, routed
     - -
     - -79.3 (flow, extracted)
     - -0.20 (flow)
     - not judged
     - 0
     - 0
     - die 243.2 x 175.0
   * - R18
     - 86c972a and scratch scripts, ending in 9af9b98 (copies of R17)
     - tree step and ECO on copies
     - -
     - +12.1 (ECO by threshold voltage, flow, extracted)
     - 0.0 (flow)
     - -9.3 (flow, not repaired)
     - -
     - -
     - die 243.2 x 175.0
   * - R19
     - 7ead403 (clean checkout)
     - GDS, sign-off
     - 86,823 routed
     - +11.5 (sign-off)
     - 0 (sign-off)
     - -0.8 (FF, 2 scan paths)
     - 0
     - thousands (patches lost in the ECO)
     - die 243.2 x 175.0
   * - R19b
     - b918719 (ECO onward, on R19's routing)
     - GDS, sign-off, own checks
     - 86,823 routed
     - +11.5 (sign-off)
     - 0 (sign-off)
     - +7.4 (FF)
     - 0
     - 0
     - die 243.2 x 175.0
   * - R20
     - 9067b67 (clean checkout)
     - detailed route, stopped
     - -
     - -
     - -
     - -
     - 0
     - 80 after 15 iterations (rect-only on M5, trunk rule)
     - die 243.2 x 175.0
   * - R21
     - 487ffd6 (clean checkout)
     - global route, stopped; its placement went to R22
     - -
     - -
     - -
     - -
     - -
     - -
     - die 243.2 x 175.0
   * - R22
     - 02c1b7f (from the tree step on; R21's placement)
     - GDS, sign-off, own checks
     - 87,991 routed
     - +10.9 (sign-off)
     - 0 (sign-off)
     - -8.2 (FF, one scan path)
     - 0
     - 0
     - die 243.2 x 175.0
   * - R23a
     - fd06686 (from the tree step on; R22's placement)
     - detailed route, stopped
     - -
     - -223.3 (flow, end of global route)
     - -24.6 (flow, end of global route)
     - -
     - 0
     - -
     - die 243.2 x 175.0
   * - R23b
     - e40ac6a (from global route on; R22's placement, R23a's tree step)
     - GDS, sign-off, own checks
     - 88,425 routed
     - +10.7 (sign-off)
     - 0 (sign-off)
     - +3.4 (FF, internal); -4.7 (FF, shift, DAQ outputs)
     - 0
     - 0
     - die 243.2 x 175.0
   * - R24t
     - 538d271 (from the ECO on; R23b's route)
     - GDS, sign-off
     - 88,430 routed
     - +12.5 (sign-off)
     - 0 (sign-off)
     - +3.2 (FF); DAQ outputs in shift +14.3 (FF)
     - 0
     - 0
     - die 243.2 x 175.0
   * - R24
     - c9b0c20 to route, b84f468 from the ECO on; clean checkout
     - GDS, sign-off, own checks
     - 87,869 routed
     - +10.2 (sign-off)
     - 0 (sign-off)
     - -4.3 (FF, 3 scan inputs); -4.4 (SS, shift, AXI input)
     - 0
     - 0
     - die 243.2 x 175.0
   * - R24b
     - eaf5ab6 (from the ECO on; R24's route)
     - GDS, sign-off
     - 87,869 routed
     - +10.4 (sign-off)
     - 0 (sign-off)
     - -18.7 (FF, 4 endpoints); -3.3 (SS, shift, AXI input)
     - 0
     - 0
     - die 243.2 x 175.0
   * - R25
     - 7fff6ba (from the ECO on; R24's route)
     - GDS, sign-off
     - 87,956 routed
     - +10.5 (sign-off)
     - 0 (sign-off)
     - -8.2 (FF, 5 scan inputs); AXI input in shift met
     - 0
     - 2 (M3 spacing)
     - die 243.2 x 175.0
   * - R26
     - fdefc0d (from the patch stage on; R25's ECO)
     - patch, first pass; stopped
     -
     -
     -
     -
     - 0
     - 1,776 (patch route, stalled)
     - die 243.2 x 175.0
   * - R27
     - f215255 (from the patch stage on; R24's ECO)
     - GDS, sign-off, own checks
     - 87,888 routed
     - +8.6 (sign-off)
     - 0 (sign-off)
     - +8.4 (FF); -4.3 (SS, shift, AXI input)
     - 0
     - 0
     - die 243.2 x 175.0
   * - R28
     - 3931721 (from the patch stage on; R24's ECO)
     - GDS, sign-off, own checks
     - 87,893 routed
     - +8.6 (sign-off)
     - 0 (sign-off)
     - +8.3 (FF); +14.1 (SS, shift)
     - 0
     - 0
     - die 243.2 x 175.0
   * - R29
     - 98ed5ca, resumed at 3f3caf8; sign-off at 681c6ac (clean checkout)
     - GDS, sign-off (SIGNOFF PASS), own checks
     - 87,893 routed (R28's database)
     - +8.6 (sign-off)
     - 0 (sign-off)
     - +8.3 (FF); +14.1 (SS, shift)
     - 0
     - 0
     - die 243.2 x 175.0
   * - R30
     - 3f3caf8 with the trial patches of ``runs/r30_clock_trials/``
     - tree step (T0 to T5), global route without repair (G0 to G5)
     -
     -
     -
     -
     -
     -
     - core_clk insertion and skew only
   * - R31
     - ECO at 5b98690, patch stage at 5713f45, a80e115 and f43fba3 (``runs/r31_release/flow.patch``), on R29's route
     - ECO; patch stage stopped in its first pass (two M3 spacing violations at the PLL keep-out)
     - not counted
     - +10.4 (ECO, flow's view)
     - 0 (ECO, flow's view)
     - not read
     - 0
     - 2 (patch route)
     - core_clk 401.1 ps insertion and 86.3 ps skew at SS after the ECO
   * - R32a
     - 45b8ea0 on R31's ECO database
     - patch stage, stopped in its third pass (its balance drove the tree apart)
     - not counted
     - -8.7 (first pass, flow's view)
     - not read
     - -11.2 (third pass, before it)
     - 0
     - 0 (first and second pass routes)
     - core_clk 405.7 ps insertion and 75.9 ps skew at SS, 79.7 ps at FF after the first pass
   * - R32b
     - fc4009a, ECO and patch on R29's route
     - sign-off (SIGNOFF FAIL: routing, clocks)
     - not counted
     - +12.1
     - 0
     - +8.2
     - 0
     - 303 against the grown obstructions left in the database
     - core_clk 406.2 ps insertion and 76.3 ps skew at SS, 79.7 ps at FF; port skew 48.8 ps
   * - R32t
     - fc4009a with ``runs/r32_release/trunk_paths.patch``, R29's placement
     - tree step and one global route (trial)
     - not counted
     - not read
     - not read
     - not read
     - not read
     -
     - core_clk 425.6 ps insertion and 111.1 ps skew at global route (R30's G0: 414.2 and 116.5)
   * - R32c
     - 2f61e03, patch stage on R32b's ECO database
     - GDS, sign-off (SIGNOFF PASS), own checks
     - 87,958 routed
     - +12.1 (sign-off)
     - 0 (sign-off)
     - +8.2 (FF); +15.2 (SS, shift)
     - 0
     - 0
     - die 243.2 x 175.0; core_clk 401.1 ps insertion, 71.2 ps skew at SS and 79.7 ps at FF
   * - R33a
     - c40a139, clean checkout (fresh clone, empty build folder and home), 14 threads
     - sign-off (SIGNOFF FAIL: slack, clocks, electrical, record); the ECO stopped with GRT-0232, the patch stage had no input
     - 89,103 routed
     - -89.9 (sign-off, router's database)
     - -0.65 (ECO's reading)
     - +1.3 (SS, shift)
     - 0
     - 0
     - core_clk 479.8 ps insertion and 134.1 ps skew at SS
   * - R33b
     - 89dedfa, ECO on R33a's route
     - ECO, stopped with GRT-0232 again; run stopped in the patch stage
     - not counted
     - +10.0 (ECO's first swap round)
     - not read
     - +10.8 (same)
     - not reached
     -
     - 9 inner tree nets split, no leaf delay buffers
   * - R33w
     - c40a139 with ``runs/r33_release/tree_wires_readings.patch`` and ``tree_wires.patch``, R33a's placement
     - tree step and one global route a variant (trial); variant B through the route stage's repairs, which ended with 2 gcells over by one track (GRT-0116)
     - not counted
     - +0.1 (B, route stage's second repair)
     - not read
     - not read
     - 2 gcells (B)
     - 165 (route of the rule's nets alone)
     - core_clk 359.4 ps insertion and 70.7 ps skew at global route with the rule (G0: 421.6 and 118.3)
   * - R33c
     - 5ee92b1, ECO and later stages on R33a's route
     - sign-off (SIGNOFF FAIL: slack, electrical, record); own checks
     - 89,327 routed
     - -84.5 (sign-off, one endpoint)
     - -0.08
     - +8.5 (FF); +16.5 (SS, shift)
     - 0 (ECO's global route from the start)
     - 0
     - core_clk 445.8 ps insertion, 91.6 ps skew at SS and 82.3 ps at FF; cfg_clk 421.4 ps; 5 to 6 pins over the slew limit
   * - R34
     - f4afe12, patch stage and later stages on R33c's ECO database
     - sign-off (SIGNOFF FAIL: electrical, record); own checks
     - 89,314 routed
     - +11.1 (sign-off)
     - 0
     - +8.2 (FF)
     - not counted (GRT-0115 in the patch's first pass, no report)
     - 0
     - one pin over the slew limit (hold buffer output, 323.7 ps); core_clk 438.0 ps insertion, 83.9 ps skew at SS; cfg_clk 423.2 ps
   * - R35
     - clean checkout of f4afe12 through the route; 5915e80 from the ECO on
     - sign-off (27 passed; failed record only); record run; own checks
     - 89,321 routed
     - +10.9 (sign-off)
     - 0
     - +8.25 (FF); +16.3 (SS, shift)
     - 0 at route; not counted in the patch (GRT-0115, no report)
     - 0
     - core_clk 437.2 ps insertion, 82.5 ps skew at SS and 79.9 ps at FF; cfg_clk 421.5 ps; worst slew 314.4 ps
   * - R36
     - d6d1912, patch stage and later stages on R33c's ECO database
     - sign-off (SIGNOFF PASS, 28 passed, record included); own checks
     - 89,379 routed
     - +12.2 (sign-off)
     - 0
     - +7.6 (FF); +15.8 (SS, shift)
     - not counted in the patch (GRT-0115, no report)
     - 0
     - core_clk 438.6 ps insertion, skew met at 72.5 ps (SS) and 79.2 ps (FF); cfg_clk 421.6 ps
   * - R37
     - clean checkout of ded49d2
     - patch stage; stopped with its machine, no result
     - not counted
     - not read
     - not read
     - not read
     - not read
     - not read
     - ECO database byte for byte R35's
   * - R38o
     - ded49d2 (RTL before the mends), 8 threads
     - placement (reference for R38)
     - 68,488 placed
     - -30.2
     - -0.03
     - not run
     - not run
     - not run
     - cells 9,491.6; 51.94%
   * - R38a
     - mended RTL (integration of this commit's RTL), 8 threads
     - placement
     - 68,712 synthesized
     - +34.5
     - 0
     - not run
     - not run
     - not run
     - cells 9,788.7; outline at 52.01%, die 43,082 um2 (over the goal)
   * - R38b
     - mended RTL, frozen outline, 8 threads
     - placement
     - 70,155 placed
     - -37.6
     - -0.04
     - not run
     - not run
     - not run
     - cells 9,788.7; 52.69% of the core less the keep-out
   * - R39
     - clean checkout of f0571ab (this commit's RTL and flow stages), 12 threads
     - detailed route, third iteration (14,903 violations after the second); stopped by hand
     - 90,608 after the route stage's repairs
     - -104.1 (tree step); -19.4 (route stage's global route)
     - -0.17 (global route)
     - not read
     - not read
     - not reached
     - R33a, the same stages for the RTL before the mends: -118.4 and -50.8
   * - R40
     - clean checkout of 805e32d (the mended RTL), 14 threads
     - patch stage, first pass; stopped by hand (its detailed route left 5,441 violations after three DRT-1231 stops)
     - not counted
     - -19.4 (route stage's global route); +12.8 after the ECO (flow's view)
     - 0.0 after the ECO
     - -48.4 after the ECO (flow's view)
     - none (ECO's global route)
     - 0 after the route stage; 1 M3 spacing after the ECO's route; 5,441 in the patch's route
     - cells 9,788.7 after synthesis; 847,712 um of wire after the ECO
   * - R41
     - clean checkout of 678d050 (8 threads) to placement, 135e616 (10 threads) from the tree step
     - patch stage, first pass, second route session; ended with its machine, no result
     - 92,482 synthesized
     - -2.4 (placement, ideal clocks); -140.9 (tree step); -17.9 (route stage's global route); -14.0 on the routed extraction, +0.2 after the ECO (flow's view)
     - -0.01 (placement)
     - -137.9 (route stage); -139.3 after the ECO; +8.1 after the patch stage's hold patch, before its route
     - none (route stage)
     - 0 after the route stage (1,041,726 um of wire)
     - cells 14,480.6; 52.02%, die 269.676 x 193.860 um (52,279 um2)
   * - R42
     - clean checkout of 9d45177 (10 threads to the route), 7436467 from the ECO (14 threads; feed points only differ)
     - patch stage, third pass (setup -24.2, latest core_clk sink 523.7 ps before it); stopped at the session's end, no result
     - 96,741 synthesized
     - -0.6 (placement, ideal clocks); -106.5 (tree step); -5.9 (route stage's global route); +10.3 after the ECO (flow's view); -12.6 after the patch's second pass, before its route
     - -0.001 (placement)
     - -170.6 (route stage); -168.2 after the ECO; +8.0 after the patch's second hold patch, before its route
     - none (route stage)
     - 0 after the route stage (1,125,994 um), the ECO's route and both patch routes (1,130,265 um)
     - cells 15,321.3; 52.05%, die 273.834 x 196.830 um (53,899 um2); latest core_clk sink 505.5 ps before the second patch pass
   * - R43
     - clean checkout of a8960b0, efd4011 from the tree step (patch balance and views only differ); 14 threads
     - ECO; stopped at the session's end, no result
     - 96,741 synthesized
     - -0.6 (placement, ideal clocks); -106.5 (tree step); -5.9 (route stage's global route)
     - -0.001 (placement)
     - -170.6 (route stage)
     - none (route stage)
     - 0 after the route stage (1,125,994 um)
     - cells 15,321.3; 52.05%, die 273.834 x 196.830 um (53,899 um2); route stage 5 h 3 min after the start on this machine

Records: ``r01_first_synthesis.rst``, ``r02_first_placement.rst``,
``r03_clock_gating.rst``, ``r04_pipelined_rtl.rst``,
``r05_r07_placement_spread.rst`` (R05 to R09, R11, R12), ``r38_mended_rtl.rst`` (R38),
``r10_first_route.rst``, ``r13_r14_first_signoff.rst``,
``r15_clean_signoff.rst``, ``r16_closure_attempts.rst`` (R16, R16a to
R16c and the ECO versions), ``r17_release.rst``,
``r18_closure_attempts.rst`` (R18, R18a to R18c and the ECO versions),
``r19_release.rst`` (R19 and R19b), ``r20_r22_release.rst`` (R20 to R22),
``r23_release.rst`` (R23a and R23b), ``r24_release.rst`` (R24t, R24 and
R24b), ``r25_r27_release.rst`` (R25 to R27), ``r28_release.rst``
(R28), ``r29_release.rst`` (R29), ``r30_clock_trials.rst`` (R30),
``r31_release.rst`` (R31, R31a and R31b), ``r32_release.rst`` (R32a to
R32c and the trial R32t), ``r33_release.rst`` (R33a to R33c and the trial
R33w), ``r34_release.rst`` (R34 to R36), ``r40_release.rst`` (R40), ``r41_release.rst`` (R41), ``r42_release.rst`` (R42), ``r43_release.rst`` (R43). R10 ran beside
R06 to R09 in a build folder of its own and is listed after them.
