B1: first clock trees and global route
======================================

This run takes the placed database of run P3 (S2 netlist, 34,462 cells) through the clock tree and global
route with ``flow/cts.tcl`` and ``flow/grt.tcl``. Its netlist predates the fixed-slice change in
``ogu_meta``, which Yosys proves equivalent, and its placement predates the held staging read registers and
reset synchronizer of runs P4 to P6. It is a trial of the back-end stages, not the release database.

Hold buffers and the macro clock pins
-------------------------------------

Every macro input needs about 50 ps of hold at every corner. With the stock tree the first attempt ran out
of buffers::

    [INFO RSZ-0032] Inserted 8171 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Letting the ``HB`` hold cells in closed hold with 11,056 buffers. The macro clock pins then arrived 75 to
130 ps after the registers' mean (427.6 to 485.6 ps against 352 ps at SS), which adds hold at every macro
input. In attempt 4 each macro clock pin gets its own ``BUFx12``, fed from the ungated tree net whose late
arrival plus the buffer's delay is nearest the registers' mean. The macro pins then arrive at 383.9 to
468.7 ps and hold repair needs 8,263 buffers.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Hold buffers
     - Setup WNS (ps)
     - Hold WNS at FF (ps)
     - Cells
   * - 1, plain buffers
     - 8,171, stopped
     - -63.7
     - -35.4
     -
   * - 2, HB cells allowed
     - 11,056
     - -89.5
     - +8.1
     - 46,884
   * - 3, macro clocks beside the nearest leaf
     - 12,626
     - -89.5
     -
     - 48,453
   * - 4, macro clocks by arrival
     - 8,263
     - -89.6
     - +7.1
     - 44,091

Mean clock latency at SS is 353.5 ps on ``clk`` and 339.0 ps on ``axi_clk`` (202.4 and 205.2 ps at FF).
Of 2,232 setup violators after the tree, 2,197 are scan-enable pins, which the flow SDC times at 909 ps with
``scan_en`` free. The functional ones are 30 ``wd_in`` pins of metadata buffer 0 (-51.0 ps, their inputs
carry hold buffers), the enable of ``u_meta.u_stage1_gate`` (-49.1 ps) and three flop inputs.

Global route
------------

Global route found no overflow on M2 to M7 without layer adjustments::

    Layer  Usage   M2 20.0%  M3 18.1%  M4 16.0%  M5 3.7%  M6 19.2%  M7 0.3%
    Total  13.07%  0 / 0 / 0 overflow; wirelength 492,032 um, 45,388 nets

After repair on global-route parasitics, setup WNS was -15.2 ps (TNS -20.4 ps) and hold +5.0 ps at FF, with
44,337 cells. ``scripts/check_channels.tcl`` found 31 macro channels, the worst at 68.5% on M2 in the strip
north of operand bank 7 and the staging channels at most 31.5% (M6), against the specification's 85%. It was
seen to fail with the limit lowered to 60% and on a database without a global route.

The scan shift simulation (``scripts/scan_shift_sim.sh``) on a netlist written from this database shifted a
pattern through all 16 chains and checked it at ``scan_out`` (SCAN PASS). It failed on a copy with one scan
connection cut.

Detailed route
--------------

Detailed routing started on 3 threads. Its first iteration took 80 minutes and left 22,473 violations,
most of them on M2::

    [INFO DRT-0199]   Number of violations = 22473.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   1328      0    406      0    172      0     26      0      4      0      0
    Metal Spacing      194    625      0   1252      0    435      0     51      0     19      0      0
    Short                0   2852    114   1060     24    471      9     40      5     31      2      0
    eolKeepOut           0   6054      0   1264      0    863      0    180      0     24      0      0

The run was still in its second iteration when the session ended, so it gave no database, no GDS and no
verdict on pin access (review finding R12). Global route put M2 at only 20% of its resources, so the
misses point at local crowding at cell pins rather than at total demand. The next attempt should read the
marker places against the congestion map before changing the global-route layer adjustments or the cell
padding, and should run on more threads.

Open after this run
-------------------

- The clock tree must move to the current placement (run P6).
- ``scan_en`` should be timed at the shift period in the flow, so that repair does not spend area on paths
  that sign-off times only in shift.
- The RTL paths with no margin (counters in ``u_ctrl``, the request queue's read select and occupancy in
  ``u_sched``) need their fixes before RTL freeze.
