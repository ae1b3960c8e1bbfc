Runs
====

One row for each run that decided something, newest last. Times are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
and 27 ps setup uncertainty unless the record says otherwise. A dash means the stage did not produce that figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - syn-1
     - tile
     - 8304bd5
     - synthesis, REMAP_REACH 8
     - -60 (estimate)
     - -121,005 (no wires)
     - -
     - -
     - -
     - 8,357
     - :doc:`tile_first_synthesis`
   * - syn-2
     - tile
     - c0959d4
     - synthesis, REMAP_REACH 4
     - -4.7 (estimate)
     - -11,855 (no wires)
     - -
     - -
     - -
     - 8,194
     - :doc:`tile_first_synthesis`
   * - grid-1
     - top
     - 72c866f
     - floorplan, grid-only drop
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`top_grid_drop`
   * - bench-1
     - top
     - c0959d4
     - RTL testbench
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`bench_first_runs`
   * - place-1
     - tile
     - c0959d4
     - global placement, 52.1% floorplan utilization
     - -81.4
     - -1,755
     - +15.1 (ideal clocks)
     - 0 (global route on the placed database)
     - -
     - 9,333 (with scan flip-flops)
     - :doc:`tile_first_placement`
   * - bench-2
     - top
     - f7c5ac2
     - RTL testbench, 11 runs
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`bench_first_runs`
