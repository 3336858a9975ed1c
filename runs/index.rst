Runs
====

Each row is a run that decided something. Timing is at the slow corner (SS) with 5% OCV, 10% on the
macros and 27 ps setup uncertainty, from the flow SDC (scan enable free) unless a record says otherwise.
Area is the design area (cells, taps and macros) from the placement report.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S2 first synthesis
     - ee69f49
     - synthesis
     -
     -
     -
     -
     -
     - 12,422
     - :doc:`s2_first_synthesis`
   * - P2 placement, scan enable chained
     - ee69f49
     - placement (stopped)
     - -2,845
     - -6.39e6
     -
     -
     -
     -
     - :doc:`p3_placement`
   * - P3 placement, gain buffering first
     - ee69f49
     - detailed placement
     - -7.4
     - -1,108
     - -32 (ideal clocks)
     - 0.099 (placer)
     -
     - 13,281
     - :doc:`p3_placement`
   * - P4 staging read registers held at the banks
     - ee69f49
     - detailed placement
     - -2.4
     - -33
     - -32 (ideal clocks)
     -
     -
     - 13,281
     - :doc:`p3_placement`
   * - P5 full flow on S3
     - ea17f87
     - detailed placement
     - -11.7
     - -26.8
     -
     -
     -
     - 13,313
     - :doc:`p6_floorplan`
   * - P6 core reset synchronizer at the south outputs
     - ea17f87
     - detailed placement
     - -6.7
     - -504
     - -32 (ideal clocks)
     -
     -
     - 13,321
     - :doc:`p6_floorplan`
