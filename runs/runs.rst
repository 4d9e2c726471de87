Runs
====

One row per run that decided something. Timing is at the slow corner in the functional mode, in ps;
hold at the fast corner. A dash means the stage did not produce that figure. ``signoff.csv`` holds the figures of the last
recorded sign-off run, written by ``make signoff SIGNOFF_FLAGS=--record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - 7c23937
     - synthesis
     - met (estimate)
     - 0
     - -
     - -
     - -
     - 3,053 at 10 ways
     - ``r01_first_synthesis.rst``
   * - r02
     - 3c00b5b
     - GDS, full sign-off
     - +71.0 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0.4% of die (global route)
     - 0
     - 5,142 cells, 54.1% utilization
     - ``r02_first_full_pass.rst``
   * - r03
     - bca3979
     - placement at 6, 8 and 10 ways
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r03_floorplan_ways.rst``
   * - r04
     - 8a7be61
     - GDS, SIGNOFF PASS
     - +71.0
     - 0
     - +5.7
     - 0.4% of die (global route)
     - 0
     - 5,142 cells, 54.1% utilization
     - ``r04_signoff_pass.rst``
