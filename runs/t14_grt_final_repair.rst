T14 and T15: repair after the global-route stage's last incremental route
==========================================================================

Release run R7 (runs/r7_release.rst) ended its global-route stage at -32.1 ps of setup at SS, on
global-route estimates, although the stage's setup repair had reached +8.3 ps before its hold repair. Both
trials read R7's databases on the same machine with 3 threads and judge on global-route parasitics
(``estimate_parasitics -global_routing``). Neither changes the flow on main.

Cause
-----

The worst path runs from ``u_stage.count_beats_written`` through ``place9800`` (a BUFx6f of placement
repair with 8 loads) to ``_43867_`` (OR3x1, RVT) about 90 um away, then through the carry chain of
``u_ctrl.gen_counter[1]`` to ``count_q[31]``. None of its cells moved between the clock-tree and the
global-route databases. On placement estimates it had +92.8 ps. After the stage's hold repair (1,785
buffers) and the legalization and incremental route that follow it, the OR3x1 takes 155.9 ps, so the long
net's route came out slower in the incremental pass, as the chained clock leaf of run R6 did
(runs/t13_clock_leaf.rst). The stage ends with no repair after that last incremental route.

T14: slew repair after the last incremental route
-------------------------------------------------

Two rounds of ``repair_design -slew_margin 20 -cap_margin 10``, each legalized with the clock cells held and
routed incrementally, after the stage's timing repair:

.. list-table::
   :header-rows: 1

   * - Point in the stage
     - Worst data load slew at SS (estimated)
     - Data nets over 288 ps
   * - after timing repair (the stage as on main)
     - 293.9 ps (``_02933_``)
     - 1
   * - after slew repair, round 1 (10 slew misses found, 9 buffers, 2 cells resized)
     - 253.7 ps (``net9530``)
     - 0
   * - after slew repair, round 2
     - 253.7 ps
     - 0

Setup (-32.1 ps) and hold (+14.2 ps at FF) did not move. R7's own stage, without these rounds, already has
its worst data load at 293.9 ps estimated, against R6's 410.9 ps.

T15: setup repair by threshold swaps after the last incremental route
---------------------------------------------------------------------

On R7's global-route database: ``repair_timing -setup -setup_margin 8 -sequence vt_swap``, then the full
setup repair, legalization with the clock cells held, and an incremental route.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup at SS
     - Hold at FF
   * - R7's stage result
     - -32.1 ps (4 endpoints)
     - +14.2 ps
   * - after threshold swaps (2 cells to LVT)
     - +8.3 ps
     - +14.2 ps
   * - after the full setup repair (nothing more to do), legalization and incremental route
     - +8.3 ps
     - +14.2 ps

A swap keeps the cell's outline and pins, so it moves nothing and reroutes nothing. Both steps belong at the
end of the global-route stage: the slew repair first, then the threshold swaps. They are not yet in
``flow/grt.tcl``, since release run R7 was running on main when they were tried.
