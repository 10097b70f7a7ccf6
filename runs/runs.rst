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
     - die 241.7 x 173.9

Records: ``r01_first_synthesis.rst``, ``r02_first_placement.rst``,
``r03_clock_gating.rst``.
