R24: routed-database fixes for the last three sign-off misses
==============================================================

R24 takes R23b's three sign-off misses that the ECO could reach (DAQ
output hold in shift, one late port register, signal slew) to their causes
on R23b's routed database, and changes the ECO stage only. Three runs, all
at 14 threads:

- R24t, a trial: ``make signoff`` on a clone of commit 538d271 in a build
  folder copied from R23b, so from the ECO stage on, on R23b's detailed
  route.
- R24: ``make route`` on a clean clone of commit c9b0c20 with an empty
  build folder and an empty home, then, in the same clone pulled to commit
  b84f468 (which changes only the ECO stage's inputs, so every earlier
  stage's stamp stood), ``make signoff``. It is the first run since R17 to
  build every stage from the committed files in one build folder.
- R24b: ``make signoff`` on a clone of commit eaf5ab6 in a build folder
  copied from R24 after its route, so from the ECO stage on.

Commit 5b14be3 came after R24b started and 9342812 after its ECO; neither
has been run.

Causes on R23b's database
-------------------------

Each miss was read on R23b's final database with sign-off's extraction of
each corner and sign-off's copies of the Liberty views, in OpenROAD
sessions of one corner (probe scripts outside the repository, not kept).

.. list-table::
   :header-rows: 1

   * - miss (R23b, sign-off)
     - what the probes read
     - cause
   * - DAQ output hold in ``shift`` at FF, -4.7 ps on 7 outputs
     - DAQ registers clocked at 184.5 ps through the shift step's six
       delay buffers on the DAQ multiplexer's scan input; the reference
       register (nearest the mean) at 233.4 ps
     - the shift step aligned the DAQ root's mean to the core's on
       placement estimates; the global route's balancing then delayed the
       core's tree, and nothing aligned the DAQ root again
   * - port skew, ``u_map/entry[117]`` 56.8 ps after the mean at SS
       (limit 47.2)
     - the register is the tail of scan chain 1 (so a port register).
       Its clock gate's balancing delay buffer ``clock_delay20393``
       (BUFx2) stands 100 um west and south of the region's gate tap
       ``clock_gate_tap_ctrl_0``; the tap's net reaches it and four other
       far loads at 155 to 162 ps of slew at SS (near loads 68 to 111 ps),
       and the BUFx2 takes 34 ps on that slew. One of the far loads,
       ``clock_split_65``, drives no load at all
     - a gated group placed far from its gate tap; the balancing delay
       was set on placement estimates, and the routed branch is later
   * - slew at SS, 362 ps on ``u_clocking/u_daq_mux/u_mux/B2``
     - the net is the ``scan_mode`` port's, driven by the port with no
       buffer (inputs under case analysis get none), 27 fF of wire to
       the DAQ multiplexer 190 um away
     - the ECO's slew patch left out every net with a port
   * - slew at FF, 36 scan-enable pins at up to 330.3 ps
     - one net of 102 loads (``net34634``, BUFx24 driver, 14 fF of wire,
       93 to 133 fF of pins); driver slew 24 ps at FF, so the wire's RC
       makes the rest. On the ECO's database before its new route the
       same pin read 262 ps at FF
     - the ECO's new detailed route (every wire taken up) took the net
       from 262 to 330 ps; at the ECO's aim of 300 ps it was not split

The SE pins read more slew at FF than at SS because their input
capacitance is larger in the FF views (1.02 to 1.24 fF against 0.84 to
1.08 fF).

Changes (commits 538d271, b84f468, eaf5ab6, 5b14be3 and 9342812)
----------------------------------------------------------------

- ``flow/scripts/eco_shift.tcl`` (new), run by the ECO stage ahead of the
  first pass, with the shift constraints and the routed extraction at the
  fast corner alone: the buffers that carry only a clock multiplexer's
  scan input go to slower threshold voltages (SLVT to LVT to RVT), one at
  a time from the multiplexer back, while the domain's mean arrival stays
  under the core's and shift hold does not fall below its own worst figure
  or the ECO's hold aim. A swap moves no cell and no wire.
- ``flow/scripts/eco.tcl``, first pass:

  - port skew: a port register later than the port registers' mean by
    more than 35 ps (slow corner) is traced up its tree to the first tree
    pin over the tree aim (120 ps); that net's loads over the aim get a
    repeater of the driver's cell, if the registers below keep 30 ps of
    hold on the paths they launch. In 538d271 the repeater stood half way;
    in b84f468 it stands at the loads' centre and a single-load balancing
    delay buffer at that pin is taken out;
  - nets driven by an input port are split like other signal nets (a
    buffer half way between port and loads);
  - signal nets of 48 loads or more are split from 240 ps, with a BUFx12f
    at the centre of the loads over that aim;
  - (b84f468) every signal split stands half way between driver and
    loads; (eaf5ab6) a BUFx12f a tenth of the way from the driver,
    reverted after R24b (9342812);
  - new clock nets keep to M4 and above, as at global route.
- (5b14be3, after R24b started; not yet run) the shift alignment takes
  the DAQ root only, the hold aim of the first pass goes from 5 to 15 ps
  and the clock-sink slew aim from 60 to 50 ps (section R24).

R24t: the ECO of 538d271 on R23b's detailed route
-------------------------------------------------

Shift alignment at FF: the configuration root's mean from 264.2 to 272.1
ps (6 swaps) and the DAQ root's from 219.4 to 241.9 ps (12 swaps), against
the core's 272.1 ps; the flow's worst DAQ output hold in shift went to
+24.8 ps, and shift hold elsewhere stayed at its own worst (-4.3 ps in the
flow's view, on scan inputs of the crossbar, which sign-off reads as met).

First pass: 724 cells swapped (as R23b), 76 hold cells, 12 signal splits,
4 wide nets (``net34634``: 64 of 102 loads), ``scan_mode`` split, one
port-skew repeater on ``clock_gate_tap_ctrl_0_net`` (5 far loads); 93
cells added; new detailed route 25.2 minutes, 0 violations. Second pass:
16 swaps; the flow's view read setup -16.1 ps (R23b: -48.9 ps).

Sign-off (1.6d): SIGNOFF FAIL, 24 passed.

.. list-table::
   :header-rows: 1

   * - item
     - R23b
     - R24t
   * - setup, SS
     - +10.7 ps
     - +12.5 ps
   * - internal hold, FF
     - +3.4 ps
     - +3.2 ps
   * - DAQ output hold in ``shift``, FF
     - -4.7 ps
     - +14.3 ps (+88.1 ps at SS, +44.0 ps at TT)
   * - port skew, SS
     - 56.8 ps (``u_map/entry[117]`` at 415.6 ps, mean 358.8 ps)
     - 63.1 ps (the same register at 421.0 ps, mean 357.9 ps)
   * - signal slew
     - 362 ps at SS (1 pin), 330.3 ps at FF (36 pins)
     - 471.8 ps at SS on the input of a split buffer, 325.6 ps on one of
       its net's loads; the select and the scan-enable pins met
   * - clock-pin slew, TT
     - 41.2 ps
     - 39.7 ps

Read: the shift alignment closed the DAQ output hold, and the port-net and
wide-net splits closed the two slew misses. The repeater half way to the
far loads brought their slew under the aim but clocked ``u_map/entry[117]``
about 6 ps later: the balancing delay buffer stayed, and the repeater's
own delay outweighed what the shorter wires saved. The new slew miss is
``net18658``: the split (the global route's rule, a buffer at the centre
of the loads over the aim when only some are) put the buffer 60 um east of
its BUFx3 driver, which then drove that wire; R23b's route had left the
same buffer's input under the limit. Both went into b84f468.

R24: clean checkout, ECO of b84f468
-----------------------------------

The placement differs from R22's (which R23b kept): R22 placed at 8
threads and R24 at 14, and the count changes the placer's repair (R24:
87 buffers in 35 nets at the resize step, R22: 107 in 42). Synthesis gave
the same netlist as R22's but for the source paths in its attributes.

.. list-table::
   :header-rows: 1

   * - stage (flow's view)
     - R24
   * - tree step
     - 135 leaf nets split at macros; hold repair stopped at the buffer
       limit (RSZ-0060) after 7,949 hold buffers; setup -13.0 ps
   * - shift step
     - configuration root 7 delay buffers, DAQ root 5
   * - global route
     - 16 delay buffers ahead of the taps; setup -26.5 ps; slews at the
       end: 14 clock sinks over 50 ps (worst 71.5 ps), 62 tree pins over
       120 ps, 144 signal loads over 208 ps
   * - detailed route
     - 0 violations
   * - ECO, shift alignment (FF)
     - configuration root mean 240.6 to 249.4 ps (6 swaps), DAQ root 215.2
       to 234.3 ps (10 swaps), against the core's 249.9 ps
   * - ECO, first pass
     - 522 swaps; 18 hold cells; 19 signal splits (BUFx4 half way), 4
       wide nets, 1 clock copy; the port-skew patch found
       ``clock_gate_tap_ctrl_0_net`` again and kept it, since a register
       below read -18.9 ps of hold in the flow's view; 42 cells added; new
       detailed route 40 minutes, 0 violations
   * - ECO, second pass
     - 23 swaps; setup +2.9 ps in the flow's view; 38 signal loads over
       300 ps (worst 517.1 ps), 1 clock sink over 60 ps (68.7 ps)

Sign-off (1.6d): SIGNOFF FAIL, 24 passed; failed: slack, clocks; open:
electrical, record.

.. list-table::
   :header-rows: 1

   * - item
     - R24
   * - setup
     - +10.2 ps at SS, +204.3 ps at TT, +271.8 ps at FF
   * - internal hold
     - -4.3 ps at FF in ``func`` and ``shift``, 3 endpoints, worst
       ``u_sequencer/queue_tag[5][2]`` to ``u_sequencer/same_dropped[1]``
       (SI); +26.8 ps at SS and +9.9 ps at TT in ``func``
   * - AXI input hold in ``shift``
     - -4.4 ps at SS, ``s_axi_wstrb[0]`` to ``u_regs/write_strobe_q[0]``
   * - DAQ output hold in ``shift``
     - met, +26.7 ps at FF (``daq_data[16]``)
   * - port skew
     - met, 41.1 ps (limit 47.2 ps)
   * - clock-pin slew at TT
     - 63.8 ps on ``u_map/step_read_q`` (limit 60 ps), one pin
   * - signal slew
     - 19 pins over at SS, 15 at TT, 12 at FF; worst ``place17278/A``,
       503 ps at SS, on the net of an ECO split buffer
   * - placed cells, power, IR drop, utilization
     - 87,869; 148.7 mW; 1.59%; 60.2%
   * - routing, DRC, LVS, gate-level simulation
     - pass

Read:

- The shift alignment closed DAQ output hold here too. The configuration
  root's alignment was not needed (no miss) and cost AXI input hold in
  shift at SS: on R24's database, setting the three swapped
  configuration-root buffers back to SLVT moves that check 27 ps earlier
  at SS (probe session, not kept). 5b14be3 aligns the DAQ root only.
- The three hold misses at FF are scan inputs that the flow read above its
  5 ps aim before the first pass's new route; the new route moved them by
  up to 9 ps. The clock pin over 60 ps at TT read under the 60 ps aim
  before that route. 5b14be3 raises the aims to 15 ps and 50 ps.
- Port skew met without the patch: R24's tree differs from R23b's, and
  its latest port register lies within the limit.
- The signal splits half way left four nets over the limit at sign-off
  (19 pins; seven nets over 300 ps in the flow's view), worst the
  new buffer's own loads spread over 60 um (``route_split_net_eco_637588``,
  BUFx4 at x 56 um, loads at x 58 to 114 um) and weak drivers still
  driving half the wire (``net15666``, BUFx2, 413 ps at the new buffer's
  input). eaf5ab6 puts a BUFx12f beside the driver instead (R24b).

R24b: the ECO of eaf5ab6 on R24's route
---------------------------------------

Everything before the signal splits matched R24 (same swaps, 18 hold
cells, 4 wide nets, 1 clock copy); the 19 signal splits took a BUFx12f a
tenth of the way from the driver. New detailed route 49.6 minutes, 0
violations. Second pass: 59 swaps; setup +2.8 ps in the flow's view; 46
signal loads over 300 ps, worst 844.5 ps (R24: 38 loads, 517.1 ps), on
``route_split_net_eco_637588``, whose BUFx12f at x 37 um drives six loads
at x 53 to 114 um; a clock sink at 60.7 ps (R24: 68.7 ps).

Sign-off (1.6d, with R23b's pending rows in that clone): SIGNOFF FAIL.
Setup +10.4 ps at SS; internal hold -18.7 ps at FF on 4 endpoints and
-4.5 ps at TT, worst the same sequencer scan input as R24's; AXI input
hold in shift -3.3 ps at SS; DAQ output hold in shift met; port skew met
(43.6 ps); clock-pin slew met (55.5 ps at TT); signal slew on 43 pins at
SS, worst 844.5 ps on ``place17278/A``; 87,869 cells placed; routing, DRC,
LVS and gate-level simulation pass.

Read: a strong buffer beside the driver does not mend loads that stand up
to 80 um apart; the wire on the lower layers makes the slew. 9342812
returns to R24's rule (half way), the better of the two on the same
route.

What was not run or not traced
------------------------------

- Commits 5b14be3 (shift alignment of the DAQ root only, hold aim 15 ps,
  clock-sink slew aim 50 ps) and 9342812 (signal splits half way again)
  have not been run.
- The flow's two-corner view still reads setup and hold apart from
  sign-off (R24: +2.9 ps against +10.2 ps for setup); not traced.
- The ECO takes every wire up and routes again, and whatever that route
  moves past a limit stays: no pass after it adds cells. A patch after
  the second extraction, with an incremental route of the touched nets
  only, was not tried (on R22's database an ECO that kept the other wires
  stopped with DRT-1231).
- The placement buffer trees that the signal splits mend (BUFx2 and BUFx3
  drivers reaching loads 50 to 100 um apart) come from the placement's
  repair; the placement stage was not changed.
- ``clock_split_65`` on R23b's database, a leaf split at a macro, drives
  no load; the tree step's split was not traced for it.
