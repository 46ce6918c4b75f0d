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
