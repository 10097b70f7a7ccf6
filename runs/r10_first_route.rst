R10: first run to a routed database and GDS
===========================================

The flow's new stages (clock cluster before global placement, trunks and
taps, tree below the taps, post-tree repair, routing, fill, GDS, views) ran
once end to end in a build folder of their own. Synthesis and floorplan were
taken from the run before R05, so the netlist still carried the packer
error fixed in commit 2544592; the figures below judge the clock and the
flow, not the final RTL. ``signoff`` was not run on it.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS
     - hold WNS at FF
     - overflow
     - router DRC
     - time
   * - placement
     - about -300 ps (placer estimate)
     -
     -
     -
     - 10 min
   * - CTS, after repair
     - -481.5 ps / -761 ns
     - -168.2 ps
     -
     -
     - 7 min
   * - global route
     - -565.5 ps / -926 ns
     - -282.3 ps
     - 0
     -
     - 8.5 min
   * - final, extracted
     - -544.9 ps / -412 ns
     - -246.1 ps
     -
     - 0
     - 36 min

Clock report (``scripts/clock_report.tcl``) on the final database::

   core_clk insertion max   448.9 ps (SS)  304.2 ps (FF)  limit 350  FAIL
   core_clk skew            173.6 ps (SS)  128.1 ps (FF)  limit 80   FAIL
   cfg_clk insertion max    449.2 ps (SS)  247.6 ps (FF)  limit 420  FAIL
   cfg_clk skew              22.1 ps        20.2 ps        limit 80   PASS
   daq_clk skew              15.8 ps        17.6 ps        limit 80   PASS
   gate output spread         9.6 ps         3.1 ps        limit 20   PASS
   core_clk flops behind a regional gate   99.6%          limit 90%  PASS

Every regional gate's enable meets setup and hold in both modes (worst hold
40.1 ps at FF).

Diagnosis.

* Setup: the worst endpoints are the enables of the clock gates that
  synthesis inserted for enabled register groups. A gate sees the clock one
  tree depth before its flops, so its enable path loses that insertion
  delay, about 300 ps at SS, from a cycle that ideal-clock placement had
  given it in full. Placement at -50 to -90 ps became -480 ps after the tree.
* Skew and part of the insertion: the SRAM clock pins were hung on nets that
  feed the small clock gates and ran 318 ps early or 491 ps late. The post-
  tree script now hangs them on register leaves only; a CTS-only trial with
  that change gave 90 ps of skew at SS. Balancing every gated group to the
  latest (about 435 ps) sets the insertion delay.
* Hold: repair stopped at its 10% buffer limit (7,881 buffers), worst -208
  ps on a scan input.

Next: the small clock gates need their enables from a register close to
the gate (or fewer, larger gated groups), and shallower trees below them;
the routed run is then repeated from the current RTL.

Layout picture (routed and filled; flops coloured by unit, other cells
grey, keep-out red): ``r10_route.png``.
