R25 to R27: the ECO's new aims, and a patch stage after the ECO
===============================================================

R24 left four misses that all followed from the ECO's first pass, which
decides its patches on the router's extraction and then takes up every
wire and routes the design again: internal hold at FF, one clock pin's
slew at TT, signal slew on the nets of the ECO's own splits, and AXI input
hold in shift from the configuration root's alignment. Three runs, all at
14 threads, from R24's build folder (so on R24's placement, tree and
route, which a clean clone of commit c9b0c20 built):

- R25: ``make signoff`` on a clone of commit 7fff6ba in a copy of R24's
  build folder, so from the ECO stage on. It runs commits 5b14be3 (the
  shift alignment takes the DAQ root only; the first pass's hold aim goes
  from 5 to 15 ps and its clock-sink aim from 60 to 50 ps) and 9342812
  (signal splits half way, as in R24).
- R26: ``make signoff`` on a clone of commit fdefc0d in a copy of R25's
  build folder after R25's final stage, so from the new patch stage
  (section Changes) on R25's ECO database. Stopped in the patch's first
  pass (section R26).
- R27: ``make signoff`` on a clone of commit f215255 in a copy of R24's
  build folder. f215255 sets the ECO stage's scripts and settings back to
  b84f468's, byte for byte, so R24's ECO stamp stood and R27 runs the
  patch stage on R24's ECO database, then the finish, the views and
  sign-off.

Changes (commits eeb339d, ef2daae, fdefc0d and f215255)
-------------------------------------------------------

``flow/scripts/eco_patch.tcl`` runs as a stage of its own (``make patch``)
between the ECO and the finish, in up to three passes (``TCC_PATCH_*`` in
``flow/config.mk``). Each pass extracts the database before it in a
session of its own, then, with both corners loaded:

- a signal driver whose loads read over 290 ps takes the smallest larger
  drive strength of the same cell and flavour that brings them under 290
  ps, timed on the net's own extracted wires; where none does, the loads
  still over move behind a BUFx4 at their centre;
- a clock leaf buffer whose sinks read over 55 ps at SS takes a larger
  size the same way; where none is enough, it keeps its size and a copy of
  it at the sinks' centre takes the sinks over the aim;
- an endpoint under 8 ps of hold at the fast corner gets the smallest
  delay cell that brings it to 8 ps without taking its setup under the
  ECO's 10 ps margin;
- the nets that the route report before the pass names (the ECO's, or the
  previous pass's) are marked for the global route and lose their wires.

Only the new and resized cells are legalized (the rest stay locked); only
the nets whose pins were added, moved or resized lose their wires; then
an incremental global route and a detailed route. A pin without an access
point (DRT-1231) on a net that kept its wire has that net taken up too,
and nets left with violations are taken up and routed again, up to six
routes in all. A pass with nothing to do ends the stage. The own checks
gain ``patch``: every pass that ran ended with its own line, none failed,
and the last left no routing violations.

Trial on R24's ECO database (probe sessions outside the repository, at
6 threads, from eeb339d): the first pass resized 11 drivers, split 3 nets,
put 12 delay cells and copied 2 clock leaf drivers; its route took about
17 minutes and ended with 0 violations. The second pass's extraction then
read, in the flow's two-corner view, setup +8.6 ps, hold +7.9 ps, no clock
sink over 55 ps and 4 signal loads over 290 ps (worst 299.1 ps; R24 after
the ECO: 47 over 290 ps, worst 503.0 ps). The trial was stopped in its
second pass's route to free the memory for R26.

R25: the ECO of 5b14be3
-----------------------

ECO, first pass: 548 swaps, 103 hold endpoints under the new 15 ps aim, 19
signal splits, 4 wide nets, 3 clock nets with sinks over 50 ps; 129 cells
added. Its new detailed route ran 64 iterations and ended with 2 M3
spacing violations of ``net37052`` against a macro's obstruction. Second
pass: 53 swaps; in the flow's view setup +10.5 ps, hold -8.2 ps, 3 clock
sinks over 50 ps (worst 50.1 ps), 34 signal loads over 300 ps (worst
472.8 ps).

Sign-off (1.6d): SIGNOFF FAIL, 23 passed; failed: routing, slack, clocks;
open: electrical, record.

.. list-table::
   :header-rows: 1

   * - item
     - R24
     - R25
   * - setup, SS
     - +10.2 ps
     - +10.5 ps
   * - internal hold, FF
     - -4.3 ps (3 endpoints)
     - -8.2 ps (5 in ``func``, 6 in ``shift``), worst
       ``u_xbar/tower_number[14]`` to ``u_map/load_data[66]`` (SI)
   * - AXI input hold in ``shift``, SS
     - -4.4 ps
     - met
   * - clock-pin slew, TT
     - 63.8 ps
     - met
   * - port skew, SS
     - 41.1 ps
     - 53.7 ps on ``u_map/load_data[6]`` (limit 47.2 ps)
   * - signal slew
     - 19 pins at SS, worst 503 ps
     - 15 pins at SS, worst 457.2 ps (``_076163_/A1``)
   * - routing
     - pass
     - 2 M3 spacing violations (``net37052`` against obstructions at
       x 109.8 and 117.3 um, y 27.2 um)

Read:

- Aligning the DAQ root only closed AXI input hold in shift, and the 50 ps
  clock-sink aim closed the clock pin, as R24's record expected.
- The 15 ps hold aim put 103 delay cells where R24's 5 ps put 18, and the
  new route still moved five scan inputs under zero: the full route moves
  hold by more than any aim set before it can be trusted to cover.
- Port skew: ``u_map/load_data[6]`` is clocked through
  ``clkbuf_2_2_0_clock_tap_ctrl_0_net`` (BUFx12f, 12 loads, 58.9 fF),
  which reaches the leaf buffer ``clkbuf_leaf_23_clock_tap_ctrl_0_net``
  at 169.7 ps of slew and 49.7 ps of wire delay at SS (flow's extraction
  of the final database, one-corner session). The ECO's second pass found
  the register 66.6 ps after the mean in its view and the net above it,
  and kept the net, since a register below read -1.7 ps of hold, under
  the 30 ps guard.
- The routing violations are the first since R19 at sign-off; the ECO's
  route did not clear them in 64 iterations.

R26: the patch on R25's ECO database
------------------------------------

The first pass (R25's database, with its two inherited violations)
resized 14 drivers, split 4 nets and put 9 delay cells; no clock copy was
needed. Its incremental route then stopped twice with DRT-1231, on the
scan-enable pins ``g_tag\[4\].u_align\/write_word\[34\]$_DFF_P_/SE``
and ``u_map\/load_data\[209\]$_SDFFE_PP0P_/SE``, both on nets the pass
had not touched (a first attempt at ef2daae found no instance for the
first pin, since it took the escapes out of the router's name; fdefc0d
keeps them). With those two scan-enable nets' wires taken up (each spans
a large part of the die) the third route went from 3,081 violations to
1,776 in ten iterations and stayed there, each iteration on one thread
for two minutes; the run was stopped at its 13th iteration. What makes
the router ask for those pins' access points on R25's database, and not
on R24's (the trial above), was not traced.

R27: the patch on R24's ECO database
------------------------------------

.. list-table::
   :header-rows: 1

   * - pass (flow's two-corner view)
     - before the pass
     - edits
     - route
   * - 1
     - setup +2.9 ps, hold -4.3 ps; 2 clock sinks over 55 ps (worst
       68.7 ps), 47 signal loads over 290 ps (worst 503.0 ps)
     - 11 drivers resized (for example BUFx2 to BUFx8 on ``net15666``,
       413.5 to 278.7 ps); 3 nets split where a BUFx24 still left 319 to
       443 ps; 12 delay cells; 2 clock leaf drivers copied (a BUFx24
       left 55.0 and 65.1 ps)
     - 36 nets' wires taken up; 1,384 violations after the first
       iteration, 0 after seven; 26 minutes for the pass
   * - 2
     - setup +8.6 ps, hold +7.9 ps; no clock sink over 55 ps; 4 signal
       loads over 290 ps (worst 299.1 ps)
     - 1 driver resized, 1 net split (a flop's two loads at 299.1 ps), 1
       delay cell
     - 4 nets' wires taken up; 0 violations; 17 minutes
   * - 3
     - setup +8.6 ps, hold +8.4 ps; no clock sink over 55 ps, no signal
       load over 290 ps
     - nothing to patch; the stage ends
     -

The first two passes read the same figures as the trial at 6 threads,
up to the trial's stop in its second route.

Sign-off (1.6d): SIGNOFF FAIL, 24 passed. With the run's own
``signoff/pending`` (R24's rows), slack, clocks and electrical read FAIL
only on the rows that no longer had a miss under them; the one miss left
is AXI input hold in shift at SS. With ``signoff/pending`` brought to R27,
a run of those four checks alone on R27's database (``--only
slack,clocks,electrical,record``) is recorded below.

.. list-table::
   :header-rows: 1

   * - item
     - R24
     - R27
   * - setup
     - +10.2 ps at SS
     - +8.6 ps at SS, +204.5 ps at TT, +272.4 ps at FF
   * - hold in ``func``
     - -4.3 ps at FF (3 scan inputs)
     - +8.4 ps at FF, +17.1 ps at TT, +28.5 ps at SS
   * - hold in ``shift``
     - -4.4 ps at SS (AXI input), -4.3 ps at FF
     - -4.3 ps at SS (``s_axi_wstrb[0]`` to ``u_regs/write_strobe_q[0]``),
       +12.9 ps at TT, +8.4 ps at FF (DAQ outputs met)
   * - port skew, SS
     - 41.1 ps
     - 41.0 ps
   * - clock-pin slew, TT
     - 63.8 ps
     - 44.1 ps
   * - signal slew
     - 19 pins over at SS, worst 503 ps
     - met at every corner
   * - placed cells, power, IR drop, utilization
     - 87,869; 148.7 mW; 1.59%; 60.2%
     - 87,888; 148.7 mW; 1.59%; 60.2%
   * - routing, DRC, LVS, gate-level simulation
     - pass
     - pass
   * - ``core_clk`` insertion and skew (own clock report)
     - 434.2 ps, 121.9 ps at SS
     - 434.1 ps, 121.8 ps at SS; 105.9 ps at FF

Read: the patch stage closed every miss that the ECO's full new route
left in R24 (internal hold, the clock pin, signal slew) without moving
any other figure by more than 1.6 ps (setup): it took up the wires of 40
nets besides its new ones and kept every other wire. The AXI input hold in shift is R24's: it comes from
the ECO's shift alignment of the configuration root (R24's record), and
the patch stage neither loads the shift constraints nor patches hold on
the AXI ports.

Own check ``patch`` read FAIL on R24's build folder after the trial
(its second pass stopped without its closing line), and PASS on R27.

What was not run or not traced
------------------------------

- A delay cell ahead of ``u_regs/write_strobe_q[0]`` for the AXI input
  hold in shift at SS, chosen in a session of the slow corner with the
  shift constraints, was not tried; nor was an ECO that aligns the DAQ
  root only (as in R25) followed by the patch stage, since R26 stopped.
- Why the router asked for access points of two untouched scan-enable
  pins on R25's database, and stalled once their nets were taken up, was
  not traced; the patch stage has completed on R24's database only.
- R25's port-skew miss (``clkbuf_2_2_0_clock_tap_ctrl_0_net`` reaching a
  leaf buffer at 169.7 ps of slew) would need the port-skew repeater in
  the patch stage, after its hold patch; not written.
- ``flow/scripts/eco_patch.tcl`` repeats blocks of ``flow/scripts/eco.tcl``
  (hold delay cells, clock-driver copy, router arguments, cell checks);
  folding them into shared procedures changes the ECO stage's inputs and
  was left for the next change of that stage.
- The flow's two-corner view and sign-off agreed on setup in R27 (+8.6
  ps both); the R23b difference remains untraced.
