T2: placement repair under a fanout bound
=========================================

Run R2's sign-off found 10 loads at SS, 4 at TT and 23 at FF over the library's 320 ps of slew, all on
``net8597``: a BUFx10 that placement repair inserted (``place8597``), with 100 loads. This trial asks
whether a fanout bound on the placement stage's ``repair_design`` removes such nets at their source.

The net
-------

Release run R3 gave R2's setup, hold and placed cell count through global route.
On R3's databases (``scripts/report_fanout.tcl``, placement estimates at either corner):

- ``net8597`` carries the select of ``u_stage.input_row[1]``, four buffers down from its register, to 100
  loads in a box of 18 x 8 um. It reads 159.0 ps after placement and 158.9 ps on the global-route
  database. R2's sign-off read up to 334.9 ps at FF on its extracted wires.
- After placement, 484 nets have 24 loads or more, and 123 of them more than 50 (at most 135), most on
  the scan enable (116 nets) and on crossbar configuration registers. On the global-route database the
  slowest of them reads 221.4 ps (``net10341``, 32 loads), and R2's sign-off passed every other net.

So the estimates rank ``net8597`` below nets that route within the limit: its routed wire came out about
twice its estimate. A slew margin in placement or global-route repair would not reach it before it
tightened every net above 159 ps.

What was run
------------

``flow/trial_fanout_bound.sh`` (3 threads): the placement stage of ``flow/place.tcl`` with
``set_max_fanout 50 [current_design]`` ahead of its ``repair_design``, from R3's global placement, then the
flow's clock-tree and global-route stages unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - R3 (no bound)
     - T2 (bound of 50)
   * - Placed cells
     - 35,012
     - 35,163
   * - Setup at SS after placement (ideal clocks)
     - +2.0 ps
     - +0.8 ps
   * - Setup at SS after the clock tree
     - +1.1 ps
     - -9.2 ps
   * - Setup at SS after global route and repair
     - +8.3 ps
     - +5.4 ps
   * - Hold at FF after global route
     - +12.6 ps
     - +12.8 ps
   * - Cells after global route
     - 44,139
     - 44,311
   * - Nets of more than 50 loads on the global-route database
     - 123 (at most 122 loads)
     - 29 (at most 73)
   * - Slowest load among nets of 24 loads or more, placement estimate
     - 221.4 ps (32 loads)
     - 269.3 ps (a BUFx2 with 50 loads)

Result
------

Not taken. The bound split the large nets, but repair drove many of the new 50-load nets with BUFx2 cells,
sized to the estimate's slew limit: 25 nets read 240 to 269 ps on estimates, all functional selects
(``u_stage.count[1]`` on 8 of them, ``u_stage.input_row[1]``, crossbar configuration registers, the
scheduler's write pointer). At the routed-to-estimate ratio of ``net8597`` they would be far over the
limit. Setup lost 2.9 ps at global route. No detailed route was run on it.

The slew is therefore mended where it can be seen, on the extracted wires of the routed database: the ECO
stage splits a net whose loads read over 90% of the limit there (trial T3).
