Runs
====

One row for each run that decided something. WNS and TNS are setup at SS with the flow's
constraints, hold is the worst hold slack at FF; figures before the clock tree use ideal
clocks. Each run's record is linked in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area or utilization
     - Record
   * - r01
     - ``095e1e9``
     - ``ctc_bank``
     - detailed placement
     - +38
     - 0
     - not run
     - 3 edges (estimate)
     - not run
     - 56.5%
     - ``r01_first_placement.rst``
   * - r01
     - uncommitted trial floorplan
     - ``fernbird_ctc``, 8 banks
     - detailed placement
     - not timed (no bank view)
     - 
     - not run
     - not run
     - not run
     - 58,810 instances
     - ``r01_first_placement.rst``
   * - r04g
     - ``fc67007``
     - ``ctc_bank``
     - GDS, views, whole sign-off
     - +48.9 (sign-off +50.2)
     - 0
     - +5.8 (sign-off +5.3)
     - 3 edges by 1 track
     - 0
     - 58.2%, 12,192 um2
     - ``r04_bank_route.rst``
   * - r02
     - working tree between ``427be72`` and the next bench commit
     - bench at 6, 7 and 8 banks
     - throughput runs
     - 
     - 
     - 
     - 
     - 
     - 2.000 lookups a cycle (shuffled), 1.954 (random banks) at six
     - ``r02_bank_count_throughput.rst``
   * - r03
     - working tree between ``d3c217e`` and ``427be72``
     - both levels
     - mutants
     - 
     - 
     - 
     - 
     - 
     - top 29 of 30 and 19 of 20, bank 29 of 30 and 19 of 20
     - ``r03_mutants.rst``
   * - r05b
     - RTL of ``d3c217e``, flow of ``3f66143``
     - ``fernbird_ctc``, 6 banks
     - detailed placement
     - -37.2
     - -148
     - not run
     - not run
     - not run
     - 38,600 cells
     - ``r05_top.rst``
   * - r05e
     - RTL of ``d3c217e``, flow of ``3f66143``
     - ``fernbird_ctc``, 6 banks
     - GDS, whole sign-off
     - +22.2 (sign-off +27.0)
     - 0
     - +10.4 (sign-off +10.1)
     - 21 edges over the derated capacity, none over the tracks
     - 0 router violations; DRC not finished
     - 59,482 cells, 138,088 um2
     - ``r05_top.rst``
   * - r06
     - routed bank r04g and top r05e
     - flat, both levels
     - own hierarchy checks
     - +19.6 flat
     - 0
     - +5.3 flat
     - 
     - 
     - insertion 561 ps, skew 81 ps at SS
     - ``r06_own_hierarchy_checks.rst``
