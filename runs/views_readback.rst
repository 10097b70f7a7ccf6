Hand-off views of R15, read back
================================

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
