R5: release run with the setup-margin swaps
===========================================

``make signoff THREADS=12 SIGNOFF_THREADS=10`` from a clean clone of 03c7743 with an empty build folder,
started at 01:51 (UTC) in one start, with nothing restarted and no stage stamp written by hand. Two
earlier starts, at 05e005d (01:34) and 7bd174a (01:44), were stopped in global placement and synthesis
when trial T7 found faults in the change order's new route (below); their build folder was emptied each
time. The scripts of the base revision are the same in all three.

Against R4, the run carried the ECO stage's threshold swaps to an 8 ps setup margin (trial T6), the
macro-channel check that scales the stored capacity back by the layer adjustments, and change order 1's
route with the other nets held (trial T7, second version).

Base revision
-------------

Placement, the clock tree, global and detailed routing repeated R4 exactly on the same thread count (the
same cell counts and slacks, and 11,035, 1,170, 806, 21, 12, 5 and 0 router violations).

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
     - 33,707 and 14 macros
     - 2 min
   * - floorplan, grid, scan, global placement, placement
     - +2.0 (ideal clocks)
     -
     - 35,012
     - 15 min
   * - clock tree and repair
     - +1.1
     - +3.6
     - 42,085
     - 18 min
   * - global route and repair
     - +9.0
     - +12.7
     - 44,257
     - 40 min
   * - detailed route and fill
     - +3.9 (extracted)
     - +2.6
     - 44,257
     - 101 min
   * - ECO (two starts: 3 threshold swaps, no route)
     - +12.5
     - +2.6
     - 44,257
     - 5 min
   * - GDS, whole sign-off run
     - +12.5 (SS), +175.5 (TT), +247.2 (FF)
     - +2.6 (FF), +14.9 (TT), +18.7 (SS)
     -
     - 37 min
   * - hand-off views, own checks
     -
     -
     -
     - 4 min

The base revision's branch took 3 h 44 min (01:51 to 05:35).

Sign-off::

    OPEN  electrical   7 of 13 items passed, 155 s
            fail slew/func/SS: 31 pins over; worst place10337/A 0.3663 ns (at most 0.32), ...
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 32920 (at most 27900) [open: ...]
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN ogu (not signed off): 27 passed; open: electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed but the two listed in ``signoff/pending``: the data slew on ``net10341`` (366.3 ps at SS,
352.0 at TT and 355.7 at FF against 320, the same net and figures as R4) and the die-area goal (32,920 um2
against 27,900). DRC, LVS, routing, IR drop (1.96%), power (52.9 mW), equivalence, the bench on RTL and
netlists, gate-level simulation, coverage (100% and 100%) and mutants (29 of 30, 20 of 20) passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
     - R5
   * - Setup at SS, ``func``
     - +3.9 ps
     - +12.5 ps
   * - Hold at FF
     - +2.6 ps
     - +2.6 ps
   * - Port-register skew at SS, TT and FF
     - 39.9, 30.7, 25.5 ps
     - 39.9, 30.7, 25.5 ps
   * - Clock-pin slew at TT
     - 57.4 ps
     - 57.4 ps
   * - Verdict
     - SIGNOFF FAIL (two stale pending rows)
     - SIGNOFF OPEN (data slew, die area)

Own checks (``make checks``): four-state run (165 checks), SLVT share (1.17%, 517 of 44,257 cells), the
macro-channel check (75.8% at worst against 85%), the scan shift through 16 chains (524 cycles) and reset
fan-out passed; utilization stayed open (43.07% placed, 45.74% final). The hand-off views of SS, TT and FF
were written.

Setup at SS now has 12.5 ps of margin, above run F3's 7.9 ps. Hold at FF is 2.6 ps, still below F3's 2.8.

Change order 1
--------------

The changed revision's branch started at 05:35 (synthesis of the patched module, then its ECO from 05:37)
with the scripts of 03c7743, which route the change with the other nets held but without the clean-up
rounds. That version left seven corner-spacing markers on R4's database (trial T7, second version), which
fail sign-off's routing and DRC checks, so the branch was stopped at 05:38, and the cores went to a whole
sign-off run of T7's third version instead. R5 is therefore not release 1.0.

Hold buffers by the endpoints they serve
----------------------------------------

``make hold-buffers`` on R5's final database after the run (``scripts/report_hold_buffers.tcl``; a buffer
that serves several classes is counted under their combination)::

    Class                                                       Buffers   Area um2   Leakage nW  Endpoints
    flop D                                                         2801     204.19       2655.7       1185
    scan input (SI)                                                2476     180.50       2334.2       1929
    staging bank write data                                         927      67.58        877.5        267
    operand bank write data                                         856      62.40        809.8        495
    flop D + scan input (SI)                                        311      22.67        291.6          -
    operand bank write data + scan input (SI)                       268      19.54        250.9          -
    metadata buffer write data                                       99       7.22         94.0        124
    ...
    Total                                                          7920     577.37       7491.2      10182

Functional flops and scan inputs take about 70% of the buffers, and the macros' write data about 28%.
No change to the hold repair's cause was made in R5.
