R10: release run of 79eff3e, failed in the ECO stage's held route
=================================================================

``make signoff THREADS=12 SIGNOFF_THREADS=10`` from a clean clone of 79eff3e with an empty build folder,
started at 06:05 (UTC) in one start. Trial T18 ran beside it on 3 threads until 08:20, during placement,
the clock tree, global route and the first hour of detailed route (runs/t18_upright_margin.rst). The
scripts are R9's with the global-route change of 946ff41: a slew margin of 30% for the last slew repair, and
a placement check with a second legalization after each one that holds the clock cells.

The base revision ended in **SIGNOFF FAIL** on four checks. The changed revision's branch was stopped by
hand at 11:36, in its sign-off run, to leave the session time to record the run; by then its grid,
electrical and clocks checks had failed too. R10 is therefore not release 1.0.

::

    FAIL  electrical   11 of 13 items passed, 171 s
    FAIL  clocks       15 of 16 items passed, 1106 s
    FAIL  routing      5 of 8 items passed, 2316 s
    FAIL  drc          3 of 5 items passed, 2438 s
    SIGNOFF FAIL ogu (not signed off): 24 passed; failed: routing, drc, clocks, electrical; open: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
     - Time
   * - synthesis
     -
     -
     - 33,707
     - 2 min
   * - floorplan, grid, scan, placement
     - +2.0 (estimated)
     -
     - 35,012
     - 15 min
   * - clock tree and repair (5,756 hold buffers)
     - +1.1 (estimated)
     - +3.6 (estimated)
     - 42,085
     - 16 min
   * - global route and repair (1,887 hold buffers)
     - +8.3 (estimated)
     - -2.4 (estimated)
     - 44,019
     - 34 min
   * - detailed route and fill (0 violations)
     - +10.8 (extracted)
     - -4.7
     - 44,019
     - 76 min
   * - ECO (9 hold buffers, held route of 240 nets in 5 rounds)
     - +11.3
     - +2.9
     - 44,028
     - 66 min
   * - GDS and whole sign-off run of the base
     - +11.3 (SS), +182.4 (TT), +248.9 (FF)
     - +2.9 (FF), +8.7 (TT), +12.1 (SS)
     -
     - 48 min

The first three stages gave R9's figures. The new placement check fired once in global route, after the
last slew repair, on the same scan flop as in trial T17::

    [WARNING DPL-0005] Overlap check failed (1).
     u_ctrl.gen_counter\[4\].count_q\[0\]$_SDFFE_PP0P_ (SDFHx2_ASAP7_75t_R) overlaps TAP_TAPCELL_ROW_190_1_4254 (TAPCELL_ASAP7_75t_L)
    GRT: cells held on clock nets overlap after legalization; legalizing again without the hold

and the second legalization moved it 0.1 um, so the fill check of the routing stage passed. Global route
ended with hold at -2.4 ps at FF, against R9's +14.2 ps from the same clock-tree database: the worst path is
a shift path from ``u_xbar.out_data[293]`` into the scan input of ``u_opnd.transport_data[299]``, whose
capture clock reads 42.4 ps on one buffer of the gated ``u_opnd.transport_gclk`` subtree. Which step after
the stage's hold repair lost the margin was not found.

What failed
-----------

The routed block read -4.7 ps of hold at FF, so the ECO stage repaired hold for the first time in a release
run (``Inserted 9 hold buffers``, 18 changed nets) and routed the changes with every other net held. The
held route's clean-up rounds did not converge::

    Held check: 24 tiles, 26 markers touching routed nets, 43 nets to route again
    Held check: 24 tiles, 44 markers touching routed nets, 62 nets to route again
    Held check: 26 tiles, 56 markers touching routed nets, 79 nets to route again
    Held check: 27 tiles, 54 markers touching routed nets, 88 nets to route again
    Held check: 27 tiles, 68 markers touching routed nets, 99 nets to route again
    Held route: 5 rounds, 68 markers touching routed nets after the last

Each round released more held nets, 240 in all, among them eight clock nets. The sign-off run then found:

- routing: corner spacing on M2 (23), M3 (44) and M4 (1), all between x = 217 and 233 um and y = 55 and
  68 um, the area of the new hold buffers;
- drc: 8 of M2.S.6 and 19 of M3.S.6 (corner-to-corner spacing of 20 nm) in the same area;
- clocks: port-register skew of ``clk`` 52.4 ps at SS against 45.5 ps (``u_ctrl.gen_counter[1].count_q[4]``
  at 401.5 ps, mean 349.1 ps); 41.2 ps at TT and 34.8 ps at FF pass. R9 read 44.5 ps at SS on the same
  register with no held route;
- electrical: three pins over the slew limit at SS, worst ``_40830_/A1`` at 326.4 ps against 320 ps (TT
  248.1 ps, FF 249.0 ps).

The held route was proven only on change order 1's few cells (runs R7 and T7). Trial T8 had already seen
its rounds stall in a dense area. The ECO stage should not leave the route with markers: it must either
stop, or route the whole block incrementally once the rounds stop shrinking. The global-route hold margin
that R9 kept and R10 lost is the other half of the cause.

Figures of the base that passed: setup +11.3 ps at SS, hold +2.9 ps at FF (above F3's +2.8 ps), clock-pin
slew 38.3 ps, power 52.96 mW, IR drop 1.96%, LVS, equivalence, bench 1,000 rows per kcycle (658 over the
whole run), coverage 100% and 100%, mutants 29 of 30, 44,028 cells, 428,818 um of wire. Own checks of the
base: SLVT 1.14% (500 of 44,028 cells), utilization 43.07% placed and 45.71% final (open, listed),
channels 73.9%, four-state run 165 checks, scan shift through every chain: all pass but utilization. The
base's hand-off views were written.

Not run
-------

- The changed revision's sign-off did not finish. Its ECO stage and held route ran on R10's failed base
  database, and its grid, electrical and clocks checks had failed when it was stopped.
- The hand-off views and own checks of the changed revision.
- Release 1.0: not made.
