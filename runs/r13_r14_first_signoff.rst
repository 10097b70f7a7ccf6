R13 and R14: first sign-off run, sequencer fence
=================================================

R13: the current RTL to GDS
---------------------------

R13 took the R12 placement (commit 2180877) through the clock tree,
routing, fill and GDS with the flow of that commit, in 1 hour at 8 threads
(clock tree 12 minutes, global route 9, detailed route 31). The router
ended with no violation and global routing with no overflow. The final
report was run again with the earlier final-report hook, because the new
grid's feed-point check (commit of the power grid) does not fit R13's old
grid.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS
     - hold WNS at FF
   * - placement (R12)
     - -68.7 ps / -2.2 ns
     - -6.7 ps
   * - global route
     - -395.0 ps / -811 ns
     - -280.8 ps
   * - final, flow report
     - -354.8 ps / -540 ns
     - -252.4 ps
   * - final, sign-off (``func``)
     - -199.2 ps, 344 of 30,214 endpoints
     - -145.3 ps (SS), -133.4 ps (FF)

The routed netlist could not be read by Yosys, because the clock trunk and
balance buffers shared their names with their output nets. Commit 2725ac1
renames the nets. For this run only, a copy of the database with the nets
renamed by a script (no other change) was given to ``signoff run`` in full.

Sign-off on R13 (both modes, SS, TT and FF)::

   PASS  lock placement size structure design equiv crossings grid lvs
         parasitics corners exceptions constrained sdc coverage routing
         macros drc mutants goals
   FAIL  electrical   slew up to 0.65 ns on placement buffers (limit 0.32);
                      seven scan ports without a buffer
   FAIL  slack        setup -199.2 ps (sequencer); hold -145.3 ps on scan
                      inputs of gated flops fed from the clock-gate
                      enable registers
   FAIL  clocks       clock-pin slew 117 ps at TT (limit 60); port
                      registers up to 310 ps from the mean arrival
   FAIL  gatesim      every run stops at edge 2 from a random start
   FAIL  rtl          3,011 of 12,878 registers unmatched or differing
   ERROR power, ir    the workload run fails on the netlist (scan_out)
   ERROR record       no recorded figures yet

Own checks on R13: floorplan, SLVT share (8.9%) and the four-state reset
run on RTL pass. The clock report fails on insertion (core_clk 438.5 ps at
SS, limit 350; cfg_clk 536.1 ps, limit 420) and skew (138.4 ps, limit 80);
the four regional gates' outputs lie within 12.7 ps, 99.6% of the core_clk
flops are behind one, and every gate enable is met in both modes. The scan
shift run lost 506 bits on one chain, and the four-state run on the netlist
flagged ``scan_out``.

Causes and fixes, each committed:

* Scan ports: each chain end gets a buffer beside its pin (scan
  stitching).
* ``scan_out`` in the netlist shows the last flop of each chain, so the
  testbench and the four-state run no longer require it to be 0 or known.
  The interface note says so.
* Gate-level runs from a random start: after power-up the regional gate's
  enable register may hold back the first reset edge, so the testbench
  judges the outputs from the second edge of the first reset.
* Scan shift: the zero-delay run raced on routed clock branches of
  different depth. Flop outputs now carry 20 ps in the simulation copy of
  the cell models, and all 16 chains shift correctly on R13 (18,080 bits).
  The four-state run on R13's netlist then passes too.
* ``rtl``: synthesis merges the words of small register arrays into wide
  memory ports and names the bits after the merged words, so the
  comparison finds no partner for them (``u_readout.fifo_q``, the tag
  FIFO slots, the classifier planes) and everything they feed differs.
* Slack, slew and the clocks: the clock tree, balance and repair work is
  the next step (insertion, skew, hold on scan paths, slew repair after the
  tree).

The routed picture (``r13_route.png``) shows flops by unit as in earlier
pictures.

R14: sequencer fence at placement
---------------------------------

R12's 44 failing sequencer endpoints all started at ``take_q``: the take
loop ran from the take logic east of the centre to the lane tags by the
west edge and back in one cycle, with 100 ps of wire::

   u_sequencer/take_q/QN             98.1    98.1   at (138,39)
   place16135/A (wire)               49.4   193.9   to x about 10
   place12652/A -> _088771_/A (wire) 39.6   629.3   back to (140,68)
   u_sequencer/seq_dropped[3]/D             942.7   slack -68.7

``flow/scripts/place_region.tcl`` fences the sequencer's 568 flops and the
cells that serve only them (2,736 cells, 439 um2) in an exclusive region
one column gap east of the inner energy column, just north of the map,
for global placement, and removes it before the placement repair. A run
that kept the fence through repair ended at -4.1 ps, because the repair
buffers were pushed out of the region.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - placed cells
     - hold at FF (ps)
   * - R12, commit 2180877
     - -68.7
     - -2.23
     - 45
     - 67,402
     - -6.7
   * - R14, commit 1726d9f
     - +36.0
     - 0
     - 0
     - 68,146
     - -6.8

The take path now has +73.7 ps with 16.9 ps of wire. The worst path is
``queue_head`` to ``queue_count`` (+36 ps, about 20 levels of logic). The
flow check, ``signoff run --early`` and the floorplan check pass on R14.
The fence costs about 1,500 um2 between the energy lanes and the centre,
and 744 more cells (placement buffers on crossbar nets). Picture:
``r14_place.png`` (the sequencer in olive, west of the centre above the
map).
