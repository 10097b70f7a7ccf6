Osakaite-TCC integration
========================

``tcc_top`` is hardened as one flat block of 273.834 x 196.830 um that
contains 21 SRAM macros. Eight energy links enter on the west edge and
eight tag links on the east edge, primitives and DAQ events leave on the
north edge, and the clocks, resets, AXI4-Lite, Level-1 accept and scan
ports sit on the south edge. Signals stay on M1 to M7, and the supply pins
are the M9 straps.

This note gives what the level that places the block needs. The outline,
keep-out, pins and bump array are those of run R42 (``make signoff`` on a
clean checkout of the mended RTL, run record ``runs/r42_release.rst``),
whose outline follows from the synthesized cells at 52%. The other layout,
timing and power figures come from run R17, the run of release 1.0 (``make
signoff`` on a clean checkout of commit 86c972a, run record
``runs/r17_release.rst``). Release 1.0 is not signed off, and its sign-off
verdict is SIGNOFF FAIL. A figure that R17 did not measure again names
run R15 (run record ``runs/r15_clean_signoff.rst``). Behaviour at the
ports is defined in the Osakaite-TCC interface note.

The later runs R33a to R33c (``runs/r33_release.rst``), on the current
flow's placement, read SIGNOFF FAIL, and no view of theirs is handed
off. The latest run that passed sign-off, R32c (``runs/r32_release.rst``), is ``make signoff`` at
commit 2f61e03 on a copy of R29's clean-checkout build folder, from the
ECO on; its sign-off reads SIGNOFF PASS. It has R29's floorplan, pins and
grid. The ``core_clk`` tree's insertion delay misses the specification's
limit (401.1 ps against 350 ps at SS, own clock report), and its skew is
met (71.2 ps at SS, 79.7 ps at FF). Where it differs from R17 for a level
that places the block: setup is met at every corner (+12.1 ps at SS);
hold is met at every corner in ``func`` (+8.2 ps at FF) and in ``shift``
(+15.2 ps at SS, AXI inputs included, +8.2 ps at FF); the ``core_clk``
port registers lie within 28.2 ps of their mean (limit 47.2 ps);
clock-pin slew at TT is 47.1 ps at most; slew and capacitance are met;
87,958 cells are placed; power at TT is 148.6 mW and IR drop 1.59%. Five
AXI inputs (``s_axi_awaddr[2]``, ``[4]``, ``[5]``, ``s_axi_wstrb[0]``,
``[1]``) carry a delay cell behind their input buffer for hold in shift.
The hand-off views are R32c's, written with commit 8716fb0's views step;
their output arcs agree with the block within 1.6 ps on setup, and read
5 to 26 ps optimistic on hold at SS (``runs/views_readback.rst``). The tables below stay R17's.

Outline and keep-out
--------------------

Coordinates are in um from the lower left corner of the die.

.. list-table::
   :header-rows: 1

   * - item
     - lower left
     - upper right
     - size
   * - die
     - (0, 0)
     - (273.834, 196.830)
     - 53,899 um2
   * - core (713 rows of 0.27 um, 0.054 um sites)
     - (2.160, 2.160)
     - (271.674, 194.670)
     - 269.514 x 192.510 um
   * - PLL keep-out
     - (121.932, 2.160)
     - (151.932, 27.160)
     - 30 x 25 um

The keep-out is centred on the south edge to within the site grid (its
centre lies at x = 136.932 against the die's 136.917) and starts at the
core edge, 2.16 um above the die edge.

No cell of the block stands in the keep-out, and M1 to M4 are blocked
over it, from the die edge to its north side, so that the PLL can take
those layers. The
block's routes and its grid cross it from M5 up, and one pad of the bump
array (section Power), at x = 136.92 on the southern row, lies over it on
M9. The LEF abstract leaves the keep-out open on every
layer up to M4 and on the cuts up to V4, and obstructs it from M5 up. The
PLL must therefore keep to M4 and below, and its own supply and shielding
are the level above's. In R15 the keep-out was a placement blockage only,
and 339 of the block's nets crossed it on M2 to M7.

The top routes around the block, not over it, because the abstract
obstructs M1 to M9 over the whole outline except the keep-out's opening.

Pins
----

Every signal pin sits on the die edge: 0.096 x 0.024 um on M4 on the west
and east edges, 0.024 x 0.096 um on M5 on the north and south edges. The
table gives each group's span along its edge, x for the north and south
edges and y for the west and east edges, read from R42's floorplan
database. The north edge leaves four gaps of about 18 um in its rows of
pins, inside ``prim_data``, ``prim_tower`` and ``daq_data``.

.. list-table::
   :header-rows: 1

   * - side
     - layer
     - ports
     - span (um)
     - pitch (um)
   * - west
     - M4
     - ``energy_valid[7:0]``, ``energy_data[319:0]``
     - 4.428 to 192.396
     - 0.53 to 0.58
   * - east
     - M4
     - ``tag_valid[7:0]``, ``tag_data[447:0]``
     - 4.380 to 192.444
     - 0.38 to 0.43
   * - north
     - M5
     - ``prim_valid[3:0]``
     - 4.812 to 8.652
     - 1.25 to 1.30
   * - north
     - M5
     - ``prim_data[47:0]``
     - 9.948 to 87.324
     -
   * - north
     - M5
     - ``prim_tower[27:0]``
     - 88.620 to 140.124
     -
   * - north
     - M5
     - ``prim_crossing[5:0]``
     - 141.420 to 147.900
     -
   * - north
     - M5
     - ``daq_clk``, ``daq_rst_n``, ``daq_valid``, ``daq_last``
     - 149.148 to 153.036
     -
   * - north
     - M5
     - ``daq_data[63:0]``
     - 154.332 to 269.052
     -
   * - south
     - M5
     - ``core_clk``
     - 152.940
     - 0.77 to 0.82
   * - south
     - M5
     - ``scan_clk``, ``scan_mode``, ``scan_en``
     - 154.332 to 155.916
     -
   * - south
     - M5
     - ``core_rst_n``, ``cfg_rst_n``, ``cfg_clk_out``, ``l1a``
     - 156.732 to 159.132
     -
   * - south
     - M5
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 159.900 to 184.668
     -
   * - south
     - M5
     - ``s_axi_*`` (AR, AW, B, R and W channels, west to east)
     - 185.484 to 269.292
     -
   * - top
     - M9
     - ``VDD``, ``VSS``
     - straps over the whole core (section Power)
     -

``core_clk`` stands 1.01 um east of the keep-out. The south edge carries
no pins west of the keep-out.

Each link has a band of its own on its edge, link 0 at the north end:

.. list-table::
   :header-rows: 1

   * - link
     - energy pins, west (y, um)
     - tag pins, east (y, um)
   * - 0
     - 169.404 to 192.396
     - 169.308 to 192.444
   * - 1
     - 145.836 to 168.828
     - 145.740 to 168.924
   * - 2
     - 122.268 to 145.260
     - 122.172 to 145.356
   * - 3
     - 98.700 to 121.692
     - 98.604 to 121.788
   * - 4
     - 75.132 to 98.124
     - 75.036 to 98.220
   * - 5
     - 51.564 to 74.556
     - 51.516 to 74.652
   * - 6
     - 27.996 to 50.988
     - 27.948 to 51.084
   * - 7
     - 4.428 to 27.420
     - 4.380 to 27.516

Port timing
-----------

The budgets are the specification's and stand in
``flow/constraints/tcc_func.sdc`` and ``tcc_shift.sdc``. A maximum input
delay is the time from the clock edge to the data at the block pin that
the block accepts, and a maximum output delay is the time that the block
leaves outside for the path to the next register. The minimum delays are
0, so data must not change before the clock edge at the reference point.

.. list-table:: Functional mode
   :header-rows: 1

   * - ports
     - dir
     - clock
     - max delay (ps)
   * - ``energy_valid``, ``energy_data``, ``tag_valid``, ``tag_data``
     - in
     - ``core_clk``
     - 380
   * - ``l1a``
     - in
     - ``core_clk``
     - 470
   * - ``prim_valid``, ``prim_data``, ``prim_tower``, ``prim_crossing``
     - out
     - ``core_clk``
     - 425
   * - ``daq_valid``, ``daq_last``, ``daq_data``
     - out
     - ``daq_clk``
     - 1,560
   * - ``s_axi_*`` inputs
     - in
     - ``cfg_clk_out``
     - 1,040
   * - ``s_axi_*`` outputs
     - out
     - ``cfg_clk_out``
     - 1,040
   * - ``core_rst_n``, ``cfg_rst_n``
     - in
     - none
     - 943.4 from the pin to the synchronizers, no hold check
   * - ``daq_rst_n``
     - in
     - none
     - 3,125 from the pin to the synchronizer, no hold check

Setup uncertainty is 3% of each period (28.4 ps on ``core_clk``, 56.7 ps on
``cfg_clk_out``, 93.8 ps on ``daq_clk``) and hold uncertainty 8 ps, with
5% derates on cells and wires. Inputs are driven by a ``BUFx2_ASAP7_75t_R``
and outputs load 10 fF.

The ``core_clk`` and ``daq_clk`` budgets count from the clock at the
block's register nearest the mean arrival of its tree (``at_mean_arrival``
in the SDC), not from the clock pin. The top's registers that talk to the
block must therefore see the clock at the block's mean arrival (section
Clock latencies), or the difference comes out of the budget. The AXI
budgets count from the ``cfg_clk_out`` edge at the block pin, since no
register of the block runs on the forwarded clock.

In shift mode every data port, the scan chains included, is driven and
sampled on ``scan_clk`` with 3 ns each way, and the resets are bounded to
5 ns. In functional use ``scan_in`` and ``scan_out`` are timed on
``core_clk`` (300 ps, ``scan_en`` 100 ps), so that the flow keeps the chains
constrained. They carry no function.

In R17 every port meets setup and hold in both modes at SS, TT and FF.
The table gives the least slack of each interface in ``func``, for setup
at SS and for hold at FF, from sign-off's worst path at each endpoint.

.. list-table:: Port slack in R17, ``func``
   :header-rows: 1

   * - ports
     - setup SS (ps)
     - hold FF (ps)
   * - ``energy_*``, ``tag_*``
     - 162.0
     - 8.5
   * - ``l1a``
     - 189.0
     - 43.6
   * - ``s_axi_*`` inputs
     - 319.7
     - 46.7
   * - ``scan_in``
     - 98.3
     - 17.5
   * - ``prim_*``
     - 273.8
     - 38.0
   * - ``daq_valid``, ``daq_last``, ``daq_data``
     - 1,230.9
     - 50.9
   * - ``s_axi_*`` outputs
     - 394.4
     - 34.6
   * - ``scan_out``
     - 219.1
     - 67.1

In shift mode the least port hold slack is 1.9 ps on the AXI inputs at SS
and 4.2 ps on the link inputs at FF, and the outputs keep at least 25.4 ps
(DAQ outputs, FF). R15's port hold misses (145 of the 784 link inputs at FF
by up to 22.5 ps, ``scan_in[1]``, and 63 of the 207 outputs in shift mode
by up to 27.0 ps) are gone in R17.

Forwarded configuration clock
-----------------------------

``cfg_clk`` is ``core_clk`` divided by two inside the block. It leaves on
``cfg_clk_out`` from a buffer of the configuration tree, so its phase
relative to ``core_clk`` needs no agreement with the outside. Every high
phase lasts one ``core_clk`` period.

The AXI4-Lite master must:

* run its AXI registers on ``cfg_clk_out`` as it arrives, launching on a
  rising edge and sampling on the next, and never on a divider of its own
* fit its clock delay from the block pin, its clock-to-output time and the
  wire into the 1.04 ns of the block's inputs
* fit the wire and its own setup time for the block's outputs into the
  1.04 ns before the next edge at the pin
* keep its clock no later than 34.6 ps plus the wire delay of the data,
  less its hold time, after the edge at the pin, since the block's outputs
  change at least 34.6 ps after that edge (R17, FF)
* let a transfer in progress wait while the clock is stopped, without a
  time-out and without driving it from another clock
* be reset with ``cfg_rst_n``, because the block's AXI outputs are low only
  from the second or third ``cfg_clk_out`` edge after ``cfg_rst_n`` falls,
  and a handshake completed before then gets no response

A core reset stops ``cfg_clk_out`` low within four ``core_clk`` cycles,
after a full high phase, and it restarts within four cycles after the core
leaves reset. A transfer in progress then continues.

In shift mode ``cfg_clk_out`` carries ``scan_clk``.

Clock latencies
---------------

The table gives R17's routed figures with extracted parasitics in
``func``: the mean arrival over each tree's port registers, from sign-off
(the reference of the port budgets), and the earliest and latest leaf from
the clock report. The ``cfg_clk_out`` row is the delay from the
``core_clk`` pin to the ``cfg_clk_out`` pin, early and late with the 5%
derates, measured on the R17 database and parasitics with the ``func``
SDC.

.. list-table::
   :header-rows: 1

   * - clock, from its pin
     - mean SS (ps)
     - mean TT (ps)
     - mean FF (ps)
     - leaves SS (ps)
     - leaves FF (ps)
   * - ``core_clk``
     - 320.6
     - 250.1
     - 212.9
     - 311.8 to 428.4
     - 200.7 to 302.0
   * - ``cfg_clk`` (from ``core_clk``)
     - 324.3
     - 247.4
     - 206.7
     - 329.0 to 373.6
     - 194.4 to 247.6
   * - ``daq_clk``
     - 135.3
     - 97.0
     - 76.4
     - 141.1 to 153.6
     - 76.1 to 89.5
   * - ``cfg_clk_out`` pin (from ``core_clk``), early to late
     - 328.3 to 386.0
     - 246.4 to 289.2
     - 202.5 to 237.2
     -
     -
   * - ``scan_clk``, shift mode
     - 351.2
     - 270.7
     - 227.9
     -
     -

The top balances its ``core_clk`` registers for the links, primitives and
L1A against the ``core_clk`` mean, and its DAQ receiver against the
``daq_clk`` mean. At SS every one of the block's 893 ``core_clk`` port
registers lies within 47.2 ps of the mean, the farthest 41.5 ps late
(37.6 ps at FF). The ``cfg_clk`` and ``daq_clk`` port registers lie within
21.8 ps and 6.0 ps of their means at SS. The ``core_clk`` tree itself
misses its insertion (428.4 ps against 350) and skew (116.6 ps against 80)
targets in R17.

Resets
------

``core_rst_n`` and ``daq_rst_n`` are asserted asynchronously and released
through a two-stage synchronizer on their own clocks. ``cfg_rst_n`` passes
through a two-stage synchronizer on ``core_clk`` both ways, and the
registers take it at the second or third ``cfg_clk`` edge after it falls
or rises. A reset's clock must run while it is held, and ``cfg_clk_out``
runs only while the core is out of reset. At power-up we therefore release
them in this order:

#. Hold all three low with ``core_clk`` and ``daq_clk`` running.
#. Release ``core_rst_n`` after at least 16 ``core_clk`` cycles.
   ``cfg_clk_out`` starts within four cycles after the core leaves
   reset.
#. Release ``cfg_rst_n`` at least 16 ``cfg_clk_out`` cycles later.
#. Release ``daq_rst_n`` after at least 16 ``daq_clk`` cycles, at any
   point relative to the others. L1As are accepted once the FIFO handshake
   has run (``STATUS.DAQ_READY``).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Clears alignment, sequencing, builders, classifier, ring count, the
       core side of the readout and every counter, and stops
       ``cfg_clk_out``. The configuration registers, the map and the ring
       contents stay.
   * - ``cfg_rst_n``
     - 16 ``cfg_clk_out`` cycles
     - Returns the registers and the AXI slave to reset (``RUN`` = 0). The
       core keeps running.
   * - ``daq_rst_n``
     - 16 ``daq_clk`` cycles
     - Clears the DAQ side of the readout FIFO. Events not yet sent are
       lost.

After power-up, when the state is unknown, ``prim_valid`` is low from the
third ``core_clk`` edge after ``core_rst_n`` falls. The exact cycle of
each effect, the FIFO handshake after a core or DAQ reset and what a port
does in the first cycle after a reset are given in the Osakaite-TCC
interface note, section Resets.

Scan
----

The block is full scan with 16 chains, ``scan_in[i]`` to ``scan_out[i]``.
A chain stays on one clock tree and is stitched by location. The lengths
are those of the R17 database, the same as in R15.

.. list-table::
   :header-rows: 1

   * - chains
     - clock tree
     - flops each
   * - 0 to 12
     - ``core_clk``
     - 975
   * - 13
     - ``core_clk``
     - 969
   * - 14
     - ``daq_clk``
     - 79
   * - 15
     - ``cfg_clk``
     - 419

The chains hold 14,142 flops. Reset synchronizers, the other synchronizers
and the clock divider stay off them. For shift, ``scan_mode`` and
``scan_en`` are held high: every clock root takes ``scan_clk``, every
clock gate is opened through its test enable and every flop takes its scan
input. Shift runs at 100 MHz, so a full load of the longest chain takes
975 cycles, 9.75 us. Only shift is constrained and signed off. Capture
with ``scan_en`` low has no mode of its own.

In functional use ``scan_mode`` and ``scan_en`` must be tied low.
``scan_out`` then shows the last flop of each chain and carries no defined
value.

In R17 shift-mode hold misses by up to 9.3 ps at FF on 27 scan paths,
the same paths that miss in ``func``, and is met at SS and TT (open in
``signoff/pending``). R15 missed by up to 133.6 ps at SS on paths into
synchronizer first stages. The shift simulation of the routed netlist
passes through all 16 chains in R17, with 18,082 bits compared.

Power
-----

The grid has followpin rails on M1 and M2, a mesh on M5 (0.12 um every
2.7 um) and M6 (0.288 um every 5.4 um), M7 straps of 0.288 um every 5.4 um,
and straps of 1.6 um every 5.4 um per net on M8 and M9, which carry no
signals. The block pins are the M9 straps: 50 of ``VDD`` and 50 of
``VSS``, alternating every 2.7 um and running the height of the core
(R42).

The block is fed from a 7 by 5 array of micro-bumps at 40 um with 20 um
pads, centred on the die, 18 bumps of ``VDD`` and 17 of ``VSS``. Each pad lands on the three or
four M9 straps of its net below it. The landing points are generated from
the floorplan (``make feeds``) into ``flow/power/feeds.toml``, which the
flow and sign-off read.

.. list-table:: Bump centres (um)
   :header-rows: 1

   * - y
     - x = 16.92
     - 56.92
     - 96.92
     - 136.92
     - 176.92
     - 216.92
     - 256.92
   * - 178.42
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 138.42
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 98.42
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 58.42
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 18.42
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

The specification allows 2% static drop a rail (14 mV at 0.7 V). From the
feed points down, the block takes 11.1 mV (1.58%) on ``VDD`` and 9.1 mV
(1.30%) on ``VSS`` in R17, at 146.7 mW on the workload at TT. The drops of
the levels add, so the package and any top grid between the supply and
these bumps have what is left of the 2%: 0.42% (2.9 mV) on ``VDD`` and
0.70% (4.9 mV) on ``VSS``.

Estimates
---------

Every macro has a typical view only, so the figures that rest on the
macros are estimates:

* timing to and from the macros, which carry a 10% derate at every corner
  in place of corner views, and those arcs in the block's Liberty models
* the power, since sign-off takes 119.3 mW of the 146.7 mW from the macros'
  typical views (the specification assigns them 34.2 mW), and with it the
  static drop above

The port paths start and end at flops, so the port budgets and the clock
latencies do not rest on the macro views.

Hand-off views
--------------

``make views`` builds the views from the final database into
``build/views``, running the flow first where its stages are out of date.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``tcc_top.gds``
     - layout, in which the macro cells are empty because the kit's SRAMs
       have no layout
   * - ``tcc_top.lef``
     - abstract: pins with their layers, clock pins marked as clocks, and
       an obstruction over the outline on every metal and cut layer used,
       except the keep-out's opening on M1 to M4 and V1 to V4
   * - ``tcc_top_ss.lib``, ``tcc_top_tt.lib``, ``tcc_top_ff.lib``
     - timing models from the ``func`` constraints with the routed tree
       and clock source latency 0, without the SDC's driving cell, so the
       top adds its own drivers
   * - ``tcc_top.v``
     - routed netlist without physical-only cells
   * - ``tcc_top_physical.v``
     - routed netlist with physical-only cells and supply connections
   * - ``tcc_top_ss.spef``, ``tcc_top_tt.spef``, ``tcc_top_ff.spef``
     - parasitics, one extraction under three names, because the kit has
       one set of extraction rules
   * - ``tcc_top_func_ss.sdc``, ``tcc_top_func_tt.sdc``,
       ``tcc_top_func_ff.sdc`` and the same three of ``shift``
     - constraints of each mode and corner, written flat so that they read
       without the sign-off command's helpers, each in a session with its
       corner alone loaded
   * - ``tcc_top_clock_report.txt``
     - clock report: insertion and skew of each tree, and each regional
       gate's arrival and enable slack, in both modes at SS and FF

R17 wrote the set above. R15 wrote an earlier set, with models and
parasitics at SS and FF only. The read-back of the models against the
routed block was made on R15's views and has not been repeated on R17.
Like R15's, the R17 models carry no arcs on the AXI ports (only two arcs
of ``cfg_clk_out`` to itself), so the AXI interface must be timed at the
top on the routed netlist with its SPEF.

Sign-off refers the ``core_clk`` and ``daq_clk`` budgets at each corner
to the register nearest that corner's mean arrival. Up to R19 the views
held one flat SDC a mode, written with both corners loaded, so every
corner named the same register (``u_classifier/at_high_q[39]`` and
``u_readout/daq_data[10]`` in ``func`` on R17). Timed with that file on
the routed block, R17's ``core_clk`` port slacks differed from the table in
section Port timing by 11.1 ps at SS (links 173.1 ps of setup in place of
162.0 ps), and with the ``shift`` file the AXI inputs missed hold by 4.5 ps
at FF, where sign-off finds 9.2 ps of slack.

The views now write one file for each mode and corner. On R19's database
the SS and FF files of ``func`` named different registers
(``u_classifier/at_high_q[0]`` and ``u_map/entry[128]``), but the SDC was
read before the extraction, so the mean came from arrivals without wires:
at SS sign-off chose ``g_tag[3].u_align/g_fifo.fifo_slot[1][21]``, whose
arrival on sign-off's parasitics lies 6.8 ps before that of the register
in the SS file. From R28 on, each file is written in a session that reads
the extraction first, and in ``shift`` holds ``scan_en`` only after the
budgets (with it held first, OpenSTA passes no clock through the clock
gates and the mean would come from the ungated registers alone). In R28
every file, ``func`` and ``shift`` at SS, TT and FF, names the same
reference registers as sign-off's constraints of that mode and corner
(``runs/r28_release.rst``, section Hand-off views). The budgets' values
were not compared line by line; the figures in section Port timing
remain the reference.
