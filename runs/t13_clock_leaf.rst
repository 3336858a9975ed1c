T12 and T13: the chained clock leaf of run R6
=============================================

Run R6 failed sign-off's clock-pin slew on one scheduler leaf (83.06 ps at TT against 60). The net's global
route guide already runs as a chain through its 15 flops, and the global-route stage's own estimate puts
its far pin at 86.7 ps at SS. Each trial below reads R6's databases of the clock-tree and global-route stages
and judges the leaf on global-route parasitics (``estimate_parasitics -global_routing``).

T12: routing alpha and a one-pass route
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Global route
     - Worst clock pin at SS
     - Worst data load at SS
     - Setup at SS, hold at FF
   * - R6's stage (one pass, repair, two incremental passes)
     - 86.7 ps (``gen_queue[23]``)
     - 410.9 ps (``net9313``)
     - +7.6, +14.5 ps
   * - one pass on the clock-tree database, default routing alpha
     - 53.7 ps (operand bank clock)
     - not taken
     - not taken
   * - the same with ``set_routing_alpha 0.3 -clock_nets``
     - 53.7 ps
     - not taken
     - not taken
   * - the same with ``set_routing_alpha 0.8 -clock_nets``
     - 59.4 ps (``gen_queue[11]``)
     - not taken
     - not taken
   * - one pass on R6's repaired placement
     - 54.2 ps
     - 278.0 ps
     - -1.9, +0.7 ps

The default alpha already gives the tree, and a higher alpha makes another leaf slower, so the alpha is not
the cause. The leaf is a tree whenever it is routed in one pass, and it became a chain in the stage's
incremental passes, which route again every net of a cell that legalization moves. The hold buffers
(1,900) are legalized next to the flops they serve, and flops moved by up to 12.2 um. A route of everything in one pass
after repair is no answer either, since it loses 9.5 ps of setup and 13.8 ps of hold against the estimates that
repair worked on.

T13: clock cells held during legalization
-----------------------------------------

The global-route stage now sets every cell on a clock net (flops, clock gates, clock buffers) to FIRM while
each repair is legalized, and back to PLACED after it (``hold_clock_cells`` in ``flow/grt.tcl``), so that no
clock leaf enters an incremental route. The stage was run on R6's clock-tree database with 8 threads:

.. list-table::
   :header-rows: 1

   * - Figure, at the end of the global-route stage
     - R6
     - T13
   * - Worst clock pin at SS (estimated)
     - 86.7 ps
     - 53.7 ps (operand bank clock)
   * - Worst data load at SS (estimated)
     - 410.9 ps (``net9313``)
     - 341.8 ps (``net10341``)
   * - Setup at SS, hold at FF (the stage's report)
     - +7.6, +14.5 ps
     - +5.4, +6.0 ps
   * - Hold buffers inserted, cells
     - 1,900, 43,989
     - 1,887, 43,976

The clock leaf is fixed at global route. The data slew is not: ``net10341``, the net of R4 and R5, is back at
341.8 ps estimated, and hold at FF has 8.5 ps less room before detailed routing. T13 was not taken through
detailed routing or sign-off, so its effect on the extracted figures is not known. The change is in the
flow's global-route stage; the next whole run will show it.
