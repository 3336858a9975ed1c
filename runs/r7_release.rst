R7: release run with the clock cells held in global-route legalization
=======================================================================

``make signoff THREADS=12 SIGNOFF_THREADS=10`` from a clean clone of d284b14 with an empty build folder,
started at 17:54 (UTC) in one start, with nothing restarted and no stage stamp written by hand, on a new
machine about half as fast as R6's. The scripts are those of R6 plus the global-route stage's hold on
clock cells during legalization (trial T13). Trials T14 and T15 (3 threads) ran beside it from 18:27 to
19:30, during its global and detailed routes.

The base revision ended in **SIGNOFF FAIL** on one item only: the pending row for data slew, which R7 no
longer needed. Sign-off fails a pending row under which nothing fails (``nothing fails under the pending
row ogu:electrical:slew/*: remove the row``). Every check of the design passed except the die-area goal,
which is open and listed. R7 is therefore not release 1.0. The row was removed on main (ab55845), together
with the stage change of trials T14 and T15.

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
     - 1 min
   * - floorplan, grid, scan, placement
     - +2.0 (estimated)
     -
     - 35,012
     - 11 min
   * - clock tree and repair
     - +1.1 (estimated)
     - +3.6 (estimated)
     - 42,085
     - 12 min
   * - global route and repair (1,785 hold buffers)
     - -32.1 (estimated)
     - +14.2 (estimated)
     - 43,877
     - 24 min
   * - detailed route and fill
     - +10.0 (extracted)
     - +3.2
     - 43,877
     - 64 min
   * - ECO (no repair needed, no router marker)
     - +10.0
     - +3.2
     - 43,877
     - 3 min
   * - GDS and whole sign-off run of the base
     - +10.0 (SS), +182.0 (TT), +254.1 (FF)
     - +3.2 (FF), +9.9 (TT), +14.2 (SS)
     -
     - 51 min
   * - hand-off views and own checks of the base
     -
     -
     -
     - 6 min
   * - change order 1: synthesis, ECO with held route (three rounds, 0 markers after the last)
     - -8.1 (placement estimate of the patch)
     -
     - 43,887
     - 31 min
   * - change order 1: whole sign-off run, own checks, hand-off views
     - +9.7 (SS), +181.4 (TT), +253.8 (FF)
     - +3.2 (FF), +9.3 (TT), +12.9 (SS)
     -
     - 65 min

Sign-off of the base::

    FAIL  electrical   13 of 14 items passed, 143 s
            fail pending/slew/*: nothing fails under the pending row ogu:electrical:slew/*: remove the row
    PASS  clocks       16 of 16 items passed, 751 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 32920 (at most 27900) [open: ...]
    SIGNOFF FAIL ogu (not signed off): 27 passed; failed: electrical; open: goals; not applicable: frozen,
    antenna, rebuilt, levels, faults

Figures of the base (sign-off run):

- Data slew 315.8 ps at SS (limit 320), 282.9 at TT, 295.7 at FF; no pin over. Load capacitance 13.3 fF at
  most (limit 23.04).
- Clock-pin slew 52.1 ps at TT on the scheduler leaf that failed in R6 (83.06 ps there), so T13's hold on
  clock cells fixed it through detailed routing.
- Port-register skew of ``clk`` 44.5 ps at SS, 34.0 at TT, 28.2 at FF against 45.5 ps (the far register is
  ``u_ctrl.gen_counter[1].count_q[4]``); ``axi_clk`` 1.9 ps.
- Setup and hold as in the table; shift mode setup +5.46 ns at SS.
- Power 52.84 mW on the workload at TT (35.14 mW of it the macros' estimate); IR drop 1.96% (VSS) and 1.72%
  (VDD) at worst.
- DRC 0, LVS, routing (0 router violations, 425,725 um of wire), equivalence, the bench (1,000 rows per
  kcycle, 658 over the whole run), coverage 100% and 100%, mutants 29 of 30 and 20 of 20 (survivor 19),
  gate-level simulation: pass.

Own checks of the base: SLVT 1.00% (pass), utilization 43.07% placed and 45.65% final (open, listed),
channels 73.0% at worst (pass), scan shift through 16 chains in 524 cycles (pass), four-state run 165 checks
(pass), reset fan-out (pass).

The whole run took 4 h 28 min (17:54 to 22:22), on a machine shared with the trials and, from 19:53, with
run R8 (see below).

Change order 1
--------------

The changed revision ended the same way: ``SIGNOFF FAIL ogu_change1 (not signed off): 28 passed; failed:
electrical; open: goals``, where electrical failed only on its own data-slew pending row
(``ogu_change1:electrical:slew/*``), under which nothing failed (worst data slew 315.8 ps at SS, the new
flops' scan enable 283.4 ps). The frozen check passed with 0 changes to ports, pins, pin order, outline,
placement and clock tree outside the listed exceptions. The held route took three rounds (11 nets, then
3, then none). Own checks: 14 cells added, removed, resized or moved (at most 300, pass); scan shift through
16 chains in 527 cycles (pass). Figures: setup +9.7 ps at SS, hold +3.2 ps at FF, port-register skew
44.1 ps at SS, clock-pin slew 52.1 ps at TT, power 52.75 mW, IR drop 1.96%, 43,887 cells, DRC 0, LVS pass,
the bench on every test of the changed revision (1,000 rows per kcycle, 655 over the whole run), and the
write-priority test's longest wait of a tile beat with the window full: 4 cycles (at most 5). Mutants 29 of
30 and 20 of 20.

Run R8, stopped
---------------

R8 is ``make signoff`` at the same settings from a clean clone of ab55845, started at 19:53 beside R7's
sign-off runs. Its detailed route was stopped by the kernel's out-of-memory handler at 21:30, while R7's
changed revision was in sign-off (R8 ran with the higher kill priority). Its global-route stage had ended
at +8.2 ps of setup at SS and +13.8 ps of hold at FF, estimated, with 44,011 cells (R7: -32.1 and +14.2 ps).
It was started again at 22:01 from its own saved stages (the route onward), so it is not a release run. The
restart's detailed route took 81 min with 0 router violations (44,011 cells). Its ECO stage's first start
read -11.4 ps of setup at SS and +2.6 ps of hold at FF on the routed wires, and 3 threshold swaps made on the
routed wires brought setup to +16.1 ps; the flow's view of the worst load slew on nets of 8 loads or more
was 282.9 ps (R7: 295.7 ps) and of the worst clock pin 57.1 ps at SS. The session ended during its GDS
stage, so R8 has no sign-off figures.

Causes and what changed after R7
--------------------------------

- The global-route stage ended at -32.1 ps estimated, on a 90 um net of placement repair that the
  incremental route after hold repair laid slower (trial T14/T15, runs/t14_grt_final_repair.rst). Detailed
  routing recovered it (+10.0 ps), so it did not reach sign-off here. The stage now repairs slew once more
  and swaps thresholds for setup after its last incremental route (ab55845).
- Data slew passed at 315.8 ps, 4.2 ps under the limit; the failing nets of R2, R4, R5 and R6 did not
  recur. The margin is small, which is why the stage's extra slew repair was added.
- Hold at FF is +3.2 ps, above run F3's +2.8 ps, with no ECO repair.
