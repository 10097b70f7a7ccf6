R23: leaves split at macros, slew read at global route, routed ECO patch
========================================================================

R23 takes R22's three sign-off misses (hold at FF on one scan path,
clock-pin slew on three pins, signal slew on 15 pins) to their causes.
R23a was stopped at detailed route; R23b is ``make signoff`` at 14 threads
on a clone of commit e40ac6a that kept R22's synthesis, floorplan and
placement (whose inputs e40ac6a does not change), from the tree step on.

Causes on R22's databases
-------------------------

Each miss was read on R22's final database with sign-off's SS extraction
and on its global-route database with the global route's estimate, in
sessions of OpenROAD with the slow Liberty and sign-off's copies of the
sequential views (probe scripts outside the repository, not kept).

.. list-table::
   :header-rows: 1

   * - miss
     - global route's estimate (SS)
     - sign-off's extraction (SS)
     - cause
   * - clock-pin slew, ``u_xbar/tower_strips[321]`` and two more
     - 128.6 ps, wire 22.5 fF
     - 120.8 ps, wire 23.0 fF (117.6 ps at TT)
     - the leaf ``clknet_leaf_8_clock_tap_build_0_net`` (driver at x 38.2
       um) has three registers at x 11 to 13 um, west of the energy SRAM
       at x 17.2 to 25.5 um, and seven east of it; clocks keep to M4 and
       above, and the net is routed over and round the macro
   * - hold, ``g_energy[4].u_align/framing_drop/SI``
     - capture leaf buffer's input 182.7 ps of slew
     - 208.9 ps of slew; the capture clock 138 ps after the launch at FF
     - the capture leaf buffer stands 50 um east of its driver, whose net
       of 13 loads reaches over the energy SRAMs; the path's three hold
       cells are of the slowest flavour already, so the ECO's swaps
       could not mend it
   * - signal slew, ``_079876_/B2`` and 14 more
     - 285 to 353 ps on three placement buffer trees
     - 327 to 429 ps
     - a BUFx5 drives seven loads over 75 um with 223 um of routed wire
       (M2 to M7, 48 fF); its own output slew is 104 ps. repair_design at
       global route, 35% under the limit, left the net alone: it judges
       its repeaters on Steiner-tree estimates, and a trial of it on the
       stage's database left 204 pins over its aim
       (``_079876_/B2`` at 320 ps)

The global route's estimate saw all three within 20% of sign-off's
figure. It is not used to split nets inside an incremental global route,
though: see R23a.

Changes
-------

- Tree step (fd06686, f275ef3): a leaf net whose sinks stand on both
  sides of a macro (two sinks within the macro's extent on one axis, on
  either side of it on the other) is split at the macro, the sinks beyond
  it from the driver taking a copy of the driver; the search runs again on
  the split nets, up to three passes, so a remainder still over the 60 um
  span is split in turn. R23's tree step split 134 leaf nets, 117 of them
  at a macro (R22: 18).
- Global route (e40ac6a): slews of clock sinks (aim 50 ps), of the tree's
  inner pins (120 ps) and of signal loads (208 ps, 35% under the limit)
  are reported at the stage's start and end (``flow/scripts/slew_split.tcl``).
- ECO (318e517, 41abd96): two passes. The first swaps threshold voltages
  as before, then patches what swaps cannot mend: a delay cell ahead of
  each endpoint under 5 ps of hold at the fast corner (the smallest of
  HB1xp67 to HB4xp67 that reaches it while setup keeps 10 ps), a buffer
  ahead of the loads over 300 ps of each signal net, and a copy of the
  driver of each clock leaf with sinks over 60 ps at SS; the fillers are
  taken out, only the new cells are legalized, every wire is taken up and
  the design is routed again on the global route's guides, with one
  antenna repair. The second pass extracts the result and swaps threshold
  voltages again.

Trials on R22's databases
-------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - clock nets split inside the incremental global route, copies made
       in the database
     - in three of four trials the resizer's next ``insert_buffer``
       stopped with EST-0104, inconsistent parasitics state: with no new
       estimate between, after a new estimate, and after an incremental
       route and a new estimate; in the fourth, signal buffers went in
       after such edits and an estimate. A copy made through OpenSTA's ``make_instance``
       stopped on an error in the trial script and was not tried again.
       Clock copies are therefore made only at the tree step and as the
       ECO's last edit
   * - routed ECO that keeps the other nets' wires (12 hold cells)
     - 0 violations at 10% to 50% of the router's first pass, then
       DRT-1231 (a pin without an access point) on
       ``g_tag[5].u_align/g_fifo.fifo_slot[5][51]/SE``, a net that the
       patch did not touch; stopped
   * - routed ECO with every wire taken up (12 hold cells)
     - the guides of every net kept, the changed nets' guides from the
       incremental global route; 0 violations after 54 minutes at 6
       threads; on its extraction, in the flow's two-corner timing, hold
       +8.9 ps (from -8.2) and setup +0.9 ps (from +10.9), before any
       second pass
   * - the ECO's first pass up to its route (the committed script with
       the route left out)
     - 6 hold endpoints under 5 ps, 11 signal nets over 300 ps, the one
       clock leaf over 60 ps; delay cells HB1xp67 to HB3xp67 chosen

R23a: signal nets split inside the incremental global route
-----------------------------------------------------------

R23a (commit fd06686, 14 threads, from the tree step on R22's placement)
split signal nets at global route, after the second repair_design, by the
rule above (loads over 208 ps behind a buffer, up to three rounds with a
new estimate between). The estimate inside the incremental global route
was not brought up to date for the nets that the repair had changed, so
the figures were stale: 2,428 loads read over the aim after the repair
(R22's whole stage had left 237), and each of the three rounds split the
same 792 or 793 nets again, with 2,427 loads still over the aim at the
end. The resizer's own setup repair, inside the same route, read -32.4 ps
and mended it to -11.1 ps; once the router had followed, the stage ended
at -223.3 ps of setup (TNS -24.6 ns), 1,355 signal loads over the aim and
the worst at 421.8 ps. R23a was stopped in detailed routing, and e40ac6a
takes the split out of the global route: the stage reports slews only
where the estimate is whole, at its start and its end, and the ECO
patches what is left on the extraction.

R23a's tree step is R23b's (the tree step's inputs did not change):

.. list-table:: Tree step, the flow's two-corner timing (ps)
   :header-rows: 1

   * - run
     - leaf nets split
     - delay buffers, taps and small gates
     - core_clk target, registers
     - hold buffers
     - setup WNS / TNS after repair
   * - R22
     - 18
     - 66 and 132
     - 344.1, 317.2 to 370.9
     - 7,425
     - -15.8 / -58.2
   * - R23a, R23b
     - 134 (114 in the first pass, 107 of them at a macro; 20 in later passes)
     - 67 and 106
     - 345.0, 321.8 to 379.2
     - 761
     - -28.0 / -113.0

Both hold repairs stopped at the same area limit (+6.0%) with the same
misses left for later stages (TNS -2.26 and -2.38 ns, the worst a
shift-mode path); R23's used far fewer and larger cells. Why the count
fell by a factor of ten was not traced.

R23b flow
---------

.. list-table:: The flow's own two-corner timing in ``func`` (ps)
   :header-rows: 1

   * - stage
     - setup WNS / TNS
     - hold WNS
     - other
   * - clock tree, after repair
     - -28.0 / -113.0 (R22 -15.8 / -58.2)
     - -148.2 (AXI ports, both corners in one session)
     - target 345.0; 134 leaf nets split; 761 hold buffers
   * - shift step
     -
     - shift +23.6 after repair
     -
   * - global route, after both repairs and the balance
     - -31.8 / -378.9 (R22 -7.2 / -59.4)
     - -158.9 (AXI and cfg_clk, both corners)
     - 0 overflow; 38 delay buffers in the balance; 1,196 buffers in 615
       nets from the repair with the slew margin; 184 hold buffers; 60%
       utilization. At the stage's start 0 clock sinks over 50 ps, 54 of
       the tree's inner pins over 120 ps (worst 257.8 ps) and 5,112
       signal loads over 208 ps; at its end 0, 53 and 151
   * - detailed route
     -
     -
     - 0 violations after 9 iterations, 28.8 minutes
   * - ECO, first pass
     - routed -69.8 / -1,401.5; -39.5 / -96.4 after 724 swaps (27
       cells kept for hold); no cell left to swap after the first round
     - 76 endpoints under 5 ps (worst -4.3 ps) took an HB1xp67 each
     - 12 signal nets over 300 ps took a buffer; no clock leaf over
       60 ps; 88 cells added; routed again in 23.1 minutes, 0 violations
       after 10 iterations, no antenna violation
   * - ECO, second pass
     - -48.9 / -346.9 on the new extraction; nothing left to swap
     -
     - 2 slew drivers swapped

The new detailed route cost 9.3 ps of setup on the worst path (-39.6 to
-48.9 ps), as the trial on R22's database had (+10.9 to +0.9 ps).

The flow's two-corner view is not sign-off's. Before the ECO its worst
``core_clk`` path at SS, ``u_map/entry[74]`` to
``u_xbar/tower_strips[180]/D`` at -69.8 ps, was launched at 426.2 ps of
clock latency and captured at 326.9 ps (99.3 ps of skew, as on R17's
worst path), and scan_en's path delays to the DAQ registers read -41 ps
there; sign-off, one corner and mode at a time
with its own parasitics, read setup met at +10.7 ps at SS on the same
database. The difference was not traced further in this run.

R23b sign-off
-------------

``signoff run signoff/tcc.toml`` (version 1.6d) on R23b's database, with
``signoff/pending`` as at R22::

   SIGNOFF FAIL tcc (not signed off): 24 passed; failed: slack, clocks;
   open: electrical, record
   fail output_hold/shift/FF: -0.004722 ns (at least 0),
        u_readout/daq_data[21]$_SDFF_PP0_/QN to daq_data[21]; 7 of 207
        endpoints miss, by 0.02017 ns in all
   fail pending/hold/*/FF: nothing fails under the pending row
        tcc:slack:hold/*/FF: remove the row
   fail port_skew/func/SS/core_clk: 0.056755 ns (at most 0.04717),
        u_map/entry[117]$_DFFE_PP_/CLK at 0.4156, mean 0.3588; 1 of 893
        port registers over
   fail port_skew/func/TT/core_clk: 0.049467 ns (at most 0.04717)
   fail pending/slew/*/TT: nothing fails under the pending row
        tcc:clocks:slew/*/TT: remove the row
   fail slew/func/SS: 1 pins over; worst u_clocking/u_daq_mux/u_mux/B2
        0.362 ns (at most 0.32)
   fail slew/func/FF: 36 pins over; worst
        u_readout/fifo_q[2][44]$_DFFE_PP_/SE 0.3303 ns (at most 0.32)

.. list-table:: R22 against R23b, sign-off's figures
   :header-rows: 1

   * - item
     - R22
     - R23b
   * - setup at SS, TT, FF (ps)
     - +10.9, +158.4, +220.1
     - +10.7, +178.5, +238.8
   * - internal hold at FF, func (ps)
     - -8.2 (one scan path)
     - +3.4
   * - output hold, shift, FF (ps)
     - met
     - -4.7 on 7 DAQ outputs
   * - clock-pin slew, worst (ps, limit 60 at TT)
     - 117.6 on 3 pins
     - 41.2
   * - signal slew over 320 ps
     - 15 pins at SS (429 ps), 8 at TT, 5 at FF
     - 1 pin at SS (the DAQ clock multiplexer's select, 362 ps), 0 at
       TT, 36 at FF (330.3 ps on the readout FIFO's scan enables)
   * - port skew, core_clk (ps, limit 47.2)
     - 28.3 at SS
     - 56.8 at SS, 49.5 at TT, one register, ``u_map/entry[117]``
   * - placed cells, power at TT, IR drop
     - 87,991, 147.7 mW, 1.58%
     - 88,425, 148.5 mW, 1.59%

Closed against R22: internal hold at every corner, and clock-pin slew
(the sinks across macros now hang on leaves of their own). Signal slew at
SS fell from 15 pins to one. New in R23b: one ``core_clk`` port register
of the map, 56.8 ps after the mean at SS; DAQ output hold in shift mode at
FF, by 4.7 ps on seven outputs; and 36 scan-enable pins of the readout
FIFO at 330 ps at FF, pins that met the limit in R22. Not traced in this run:
why the map register comes late (the tree step's leaf splits moved the
map's leaves), why the scan-enable tree is slower at FF than at SS, and the
DAQ output hold paths.

Own checks of R23b (``scripts/own_checks.sh``): ECO, floorplan and scan
targets, SLVT share (9.6% of 88,425 cells), the four-state reset on RTL
and netlist and the scan shift through all 16 chains pass; the clock
report (``core_clk`` insertion 453.8 ps and skew 97.9 ps at SS, 93.5 ps at
FF; ``runs/r23_clock_report.txt``) and the two listed bench misses stand
open in ``signoff/pending``.

``signoff/pending`` was brought to R23b after the run: the rows of the
closed hold and clock-pin slew misses went out, rows for the DAQ output
hold and the port register came in, and the slew and clock report rows
took R23b's figures. With those rows, ``signoff run --only
slack,clocks,electrical,record`` on R23b's database reads all four OPEN
(``SIGNOFF PARTIAL``, no stale row).

DAQ output hold in shift (sign-off's report, FF): ``daq_data[21]`` is
launched by a DAQ register clocked at 184.5 ps, through the shift step's
delay chain on the DAQ root, and its output budget counts from the
reference register ``u_readout/event_number_q[5]`` on the ring tap,
clocked at 233.4 ps; the output arrives at 236.7 ps against 241.4 ps
required. The ring tap's clock came later in R23b (seven balancing
delay buffers ahead of it), and the shift step aligns the DAQ root to
``scan_clk`` before that. Not done in R23: a fix for it; the late map
register and the readout FIFO's scan-enable slew at FF were not traced; the ECO's slew
patch aims in the flow's two-corner view, which read 64 pins over 300 ps
after it, and sign-off's per-corner view was not compared pin by pin.
