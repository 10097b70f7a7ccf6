Hand-off views of R15, R29 and R32c, read back
=============================================

The hand-off views were rebuilt with ``make views`` from the R15 database
(a copy of the R15 build folder, routed at commit 1c1331e) with the
current views step, at 4 threads. The step took 11 minutes 48 seconds,
of which the clock report took about 4.5 minutes. It wrote:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``tcc_top.gds``
     - layout, as streamed by the flow
   * - ``tcc_top.lef``
     - abstract: pins, clock pins marked ``USE CLOCK``, obstructions on M1 to M9 and V1 to V8
   * - ``tcc_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models of ``func``, one corner per session, without the ports' driving cell
   * - ``tcc_top.v``, ``tcc_top_physical.v``
     - routed netlist without and with fill, taps and decaps (the second with supplies)
   * - ``tcc_top_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the final extraction (the kit has one set of rules, so the three are the same)
   * - ``tcc_top_func.sdc``, ``tcc_top_shift.sdc``
     - the mode constraints written out flat by ``write_sdc``, port budgets resolved to their reference registers
   * - ``tcc_top_clock_report.txt``
     - the clock report

Removing the driving cell moved the model's arcs as expected. At SS the
hold requirement of ``l1a`` (17.8 fF of pin load) went from 166.2 ps in
the R15 model to 228.4 ps, and its setup requirement from -111.6 ps to
-174.2 ps. The ``scan_en`` arcs of the R15 model are gone, because the
views now hold ``scan_en`` low as sign-off does in ``func``.

Read-back
---------

``scripts/views_readback.tcl`` builds a small top (``tcc_readback``) that
holds one ``tcc_top``, read from ``tcc_top.lef`` and the Liberty of one
corner, and compares it with the routed block (``6_final.odb`` with its
SPEF) under the same boundary constraints: clocks at the ports, zero port
delays, ideal drive, 10 fF loads and the 5% derates. A port's slack is
then its requirement against the clock edge at the clock port. Each side
and corner ran in a session of its own::

   TCC_READBACK_SIDE=model TCC_READBACK_CORNER=slow TCC_READBACK_VIEWS=<views> \
     make sta-script SCRIPT=scripts/views_readback.tcl FLOW_WORK=<R15 copy>

Figures in ps, model minus block in the last columns:

.. list-table::
   :header-rows: 1

   * - port
     - corner
     - setup, model
     - setup, block
     - hold, model
     - hold, block
     - setup diff.
     - hold diff.
   * - ``energy_data[0]``
     - SS
     - 1080.3
     - 1058.5
     - -198.4
     - -219.7
     - +21.8
     - +21.3
   * - ``energy_data[0]``
     - FF
     - 1073.3
     - 1059.9
     - -157.8
     - -171.7
     - +13.4
     - +13.9
   * - ``tag_data[447]``
     - SS
     - 1028.3
     - 1006.7
     - -140.5
     - -163.1
     - +21.6
     - +22.6
   * - ``l1a``
     - SS
     - 1117.6
     - 1101.7
     - -257.3
     - -277.3
     - +15.9
     - +20.0
   * - ``l1a``
     - FF
     - 1056.3
     - 1045.7
     - -174.3
     - -187.5
     - +10.6
     - +13.2
   * - ``prim_data[47]``
     - SS
     - 483.6
     - 482.9
     - 408.9
     - 385.0
     - +0.7
     - +23.9
   * - ``daq_data[0]``
     - SS
     - 2846.9
     - 2845.8
     - 243.8
     - 229.0
     - +1.1
     - +14.8
   * - ``daq_data[0]``
     - FF
     - 2975.2
     - 2974.2
     - 134.4
     - 128.1
     - +1.0
     - +6.3
   * - ``daq_valid``
     - SS
     - 2840.9
     - 2839.8
     - 249.2
     - 234.8
     - +1.1
     - +14.4
   * - ``s_axi_awaddr[0]``
     - SS
     - none
     - 1712.1
     - none
     - 73.9
     -
     -
   * - ``s_axi_awaddr[0]``
     - FF
     - none
     - 1788.5
     - none
     - 39.2
     -
     -
   * - ``s_axi_rdata[0]``
     - SS
     - none
     - 1688.6
     - none
     - 147.8
     -
     -
   * - ``s_axi_rdata[0]``
     - FF
     - none
     - 1791.5
     - none
     - 68.4
     -
     -

Clock latency, earliest and latest register clock pin against the model's
clock tree path arcs:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - model early / late
     - block early / late
   * - ``core_clk``
     - SS
     - 40.8 / 397.8
     - 38.7 / 417.7
   * - ``core_clk``
     - FF
     - 26.0 / 293.1
     - 24.7 / 307.7
   * - ``daq_clk``
     - SS
     - 85.5 / 104.4
     - 81.2 / 109.6
   * - ``daq_clk``
     - FF
     - 52.5 / 67.2
     - 49.9 / 70.6

The abstract holds every pin on its planned side and layer: energy links
west on M4 (328), tag links east on M4 (456), primitives (86) and DAQ (68)
north on M5, and AXI (106), scan (35), ``l1a``, clocks and resets south
on M5.

Differences and their cause
---------------------------

* The model is written without the derates: its latencies are exactly the
  block's divided by 1.05 (late) and 0.95 (early). The top derates the
  model's delay arcs but not its setup and hold arcs, so the input
  requirements read 5% of the data and clock paths optimistic: 16 to 24 ps
  at SS and 10 to 15 ps at FF, on setup and on hold alike. A top that times with
  these models must add that margin at the block's inputs.
* Outputs agree within 1.1 ps on setup. Hold at the outputs reads 6 to
  24 ps optimistic, because the model keeps one clock-to-output table per
  arc, from the late path, for early analysis too.
* The AXI ports have no arcs at all. ``cfg_clk`` is a generated clock on an
  internal pin (the mux after the divider), and ``write_timing_model``
  relates arcs only to clocks defined on ports. ``cfg_clk_out`` gets two
  arcs related to itself and none from ``core_clk``, so a top cannot derive
  the forwarded clock's latency from the model either. Until the model
  carries them, the AXI interface must be timed at the top on the routed
  netlist with its SPEF, where the block figures above apply.

Not checked
-----------

* The top was not placed or routed against the abstract, so pin access
  through the obstructions (which cover the pin shapes) and the cut-layer
  obstructions were not tried by a router.
* The TT model and the ``shift`` constraints were written but not read
  back against the block. The written SDC files were not read by another
  tool.
* The scan ports carry no arcs in the models, since ``scan_en`` is held
  low, so shift-mode timing at a top needs the netlist.
* The GDS was copied from the flow and not streamed or checked again.

R29
---

R29's views (``build/views`` of its clean-checkout build folder, the
database of R28) were read back with the same script and commands, at 4
threads, each side and corner in a session of its own (commit 29754a8).
Figures in ps, model minus block in the last columns:

.. list-table::
   :header-rows: 1

   * - port
     - corner
     - setup, model
     - setup, block
     - hold, model
     - hold, block
     - setup diff.
     - hold diff.
   * - ``energy_data[0]``
     - SS
     - 959.5
     - 931.5
     - -112.3
     - -138.4
     - +28.0
     - +26.1
   * - ``energy_data[0]``
     - FF
     - 1020.1
     - 1003.8
     - -113.0
     - -128.9
     - +16.3
     - +15.9
   * - ``tag_data[447]``
     - SS
     - 1024.2
     - 999.9
     - -139.7
     - -163.8
     - +24.3
     - +24.1
   * - ``l1a``
     - SS
     - 1015.4
     - 989.7
     - -159.8
     - -182.3
     - +25.7
     - +22.5
   * - ``l1a``
     - FF
     - 1028.3
     - 1013.2
     - -123.0
     - -136.5
     - +15.1
     - +13.5
   * - ``prim_data[47]``
     - SS
     - 436.0
     - 464.2
     - 447.6
     - 399.0
     - -28.2
     - +48.6
   * - ``prim_data[47]``
     - FF
     - 641.2
     - 654.3
     - 271.8
     - 246.9
     - -13.1
     - +24.9
   * - ``daq_data[0]``
     - SS
     - 2858.0
     - 2885.9
     - 233.9
     - 198.8
     - -27.9
     - +35.1
   * - ``daq_data[0]``
     - FF
     - 2972.5
     - 2985.0
     - 137.5
     - 119.1
     - -12.5
     - +18.4
   * - ``daq_valid``
     - SS
     - 2816.7
     - 2844.7
     - 266.7
     - 228.4
     - -28.0
     - +38.3

Clock latency, earliest and latest register clock pin, model against
block: ``core_clk`` 40.4 / 408.2 against 38.4 / 428.6 ps at SS and 25.7 /
291.7 against 24.4 / 306.3 ps at FF; ``daq_clk`` 92.2 / 111.4 against 87.6
/ 117.0 ps at SS. The AXI ports again have no arcs in the models, and the
abstract holds every pin on its planned side and layer (328 energy pins
west on M4, 456 tag pins east on M4, 86 primitive and 68 DAQ pins north
on M5, 106 AXI and 35 scan pins south on M5).

* Inputs read 24 to 30 ps optimistic at SS and 14 to 18 ps at FF on setup
  and hold alike, as in R15 (the model's setup and hold arcs carry no
  derate).
* Outputs now read 28 ps pessimistic on setup at SS and 13 ps at FF, where
  R15's agreed within 1.1 ps, and 34 to 49 ps optimistic on hold at SS
  (R15: 6 to 24 ps). The model's latencies are still the block's divided
  by 1.05. The cause of the setup difference was not traced. A top that
  times with these models must allow for both.
* The TT model, the ``shift`` constraints and the GDS were not read back,
  as for R15.

R32c
----

R29's output arcs were traced to the timing model's constraints. The
views step reads the extraction ahead of the SDC, whose port budgets time
the design, so the design had been timed with the 10 fF output load
before ``write_timing_model`` ran. The model then kept that load in the
port's arrival and added it again from each arc's table. At SS the table
of ``prim_data[47]`` read 483.2 ps at its 10.26 fF against the block's
456.4 ps without derates, and its first point (1.44 fF) held the
already loaded arrival. Written from the same database without
``set_load``, the table came out as from R15's order of reads, where
nothing was timed before the model. Commit 8716fb0 leaves ``set_load``
out of the model's copy of the func SDC, as it already did
``set_driving_cell``.

R32c's views (``build/views`` of its build folder, commit 2f61e03's flow)
were read back with the same script, each side and corner in a session
of its own at 2 threads. Figures in ps, model minus block in the last
columns:

.. list-table::
   :header-rows: 1

   * - port
     - corner
     - setup, model
     - setup, block
     - hold, model
     - hold, block
     - setup diff.
     - hold diff.
   * - ``energy_data[0]``
     - SS
     - 959.0
     - 931.0
     - -111.8
     - -137.9
     - +28.0
     - +26.1
   * - ``energy_data[0]``
     - FF
     - 1019.7
     - 1003.5
     - -112.6
     - -128.5
     - +16.2
     - +15.9
   * - ``tag_data[447]``
     - SS
     - 1025.0
     - 1000.6
     - -140.7
     - -164.8
     - +24.4
     - +24.1
   * - ``l1a``
     - SS
     - 1015.9
     - 990.3
     - -161.2
     - -183.7
     - +25.6
     - +22.5
   * - ``prim_data[47]``
     - SS
     - 457.8
     - 457.2
     - 432.4
     - 406.3
     - +0.6
     - +26.1
   * - ``prim_data[47]``
     - FF
     - 652.9
     - 652.2
     - 262.1
     - 249.4
     - +0.7
     - +12.7
   * - ``daq_data[0]``
     - SS
     - 2887.6
     - 2886.4
     - 211.8
     - 198.3
     - +1.2
     - +13.5
   * - ``daq_data[0]``
     - FF
     - 2986.5
     - 2985.5
     - 124.8
     - 118.7
     - +1.0
     - +6.1
   * - ``daq_valid``
     - SS
     - 2847.3
     - 2846.2
     - 243.9
     - 227.2
     - +1.1
     - +16.7

- Outputs agree within 1.6 ps on setup again, over the six outputs read
  at SS and FF (R29: 28 ps pessimistic at SS).
- Hold at the outputs reads 5 to 26 ps optimistic, as in R15, because the
  model keeps one clock-to-output table per arc, from the late path.
- Inputs read 14 to 29 ps optimistic on setup and hold alike, as before,
  since the model's setup and hold arcs carry no derate.
- Clock latency, model against block: ``core_clk`` 40.4 / 376.4 against
  38.4 / 395.3 ps at SS, ``daq_clk`` 92.8 / 111.0 against 88.1 / 116.5
  ps. The AXI ports still have no arcs.
- The TT model, the ``shift`` constraints and the GDS were not read back.
