R9: release run of bc4fb38, failed on one data-slew net
========================================================

``make signoff THREADS=12 SIGNOFF_THREADS=10`` from a clean clone of bc4fb38 with an empty build folder,
started at 00:04 (UTC) in one start, alone on the machine. The scripts are those of R8 (ab55845): the
global-route stage repairs slew and swaps thresholds after its last incremental route, and no data-slew
row is pending.

The base revision ended in **SIGNOFF FAIL** on one check, electrical, with two pins of one net over the
library's slew limit at SS. Every other check passed, and the die-area goal is open and listed as before.
The changed revision's branch was stopped at 02:58, in its ECO stage, so that trial T16 could route on the
machine alone. It would have failed on the same net, which the change order keeps frozen. R9 is therefore not
release 1.0.

::

    FAIL  electrical   11 of 13 items passed, 132 s
            fail slew/func/SS: 2 pins over; worst _51368_/A2 0.3449 ns (at most 0.32), _51360_/Y 0.3408 ns (at most 0.32)
            fail slew/shift/SS: 2 pins over; worst _51368_/A2 0.3449 ns (at most 0.32), _51360_/Y 0.3408 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 135 s
    PASS  clocks       16 of 16 items passed, 973 s
    SIGNOFF FAIL ogu (not signed off): 27 passed; failed: electrical; open: goals; not applicable: frozen,
    antenna, rebuilt, levels, faults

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
     - 12 min
   * - clock tree and repair
     - +1.1 (estimated)
     - +3.6 (estimated)
     - 42,085
     - 11 min
   * - global route and repair (1,761 hold buffers)
     - +8.0 (estimated)
     - +14.2 (estimated)
     - 43,863
     - 28 min
   * - detailed route and fill (0 violations, 24.6 GB at peak)
     - +0.1 (extracted)
     - +0.7
     - 43,863
     - 67 min
   * - ECO (1 threshold swap on the routed wires)
     - +14.1
     - +0.7
     - 43,863
     - 5 min
   * - GDS and whole sign-off run of the base
     - +14.1 (SS), +183.0 (TT), +253.7 (FF)
     - +0.7 (FF), +9.1 (TT), +12.8 (SS)
     -
     - 42 min
   * - hand-off views and own checks of the base
     -
     -
     -
     - 6 min

The base took 2 h 52 min (00:04 to 02:56). The first four stages gave the same figures as in R7, and global
route differed from R8's on the same scripts and thread count (R8: +8.2 ps, +13.8 ps, 44,011 cells). The
cause of that difference was not looked into.

Figures of the base (sign-off run):

- Port-register skew of ``clk`` 44.5 ps at SS, 33.9 at TT, 28.1 at FF against 45.5 ps (the far register is
  ``u_ctrl.gen_counter[1].count_q[4]`` again); ``axi_clk`` 1.9 ps.
- Clock-pin slew 50.3 ps at TT. Data slew at TT and FF 258.6 and 269.6 ps.
- Hold +0.7 ps at FF on staging-bank write data (``u_stage.first_data[94]`` to ``wd_in[94]`` of bank 0),
  below run F3's +2.8 ps. The path carries three hold buffers, the launch register sits on the gated
  ``u_stage.first_gclk`` subtree at 173.8 ps, and the bank's clock arrives at 220.4 ps, against the
  memory's 50 ps hold time.
- Power 52.86 mW, IR drop 1.96%, DRC 0, LVS pass, routing 0 violations (426,688 um), bench 1,000 rows per
  kcycle (658 over the whole run), coverage 100% and 100%, mutants 29 of 30 (survivor 19).

Own checks of the base: SLVT 1.01% (444 of 43,863 cells), utilization 43.07% placed and 45.66% final (open,
listed), channels 73.8% at worst, scan shift through 16 chains in 524 cycles, four-state run 165 checks, reset
fan-out: all pass but utilization.

The slow net
------------

Both pins are on ``_25059_``, a net of two pins from synthesis: ``_51360_`` (``AO21x1``) at x = 198.5 um
drives one input of ``_51368_`` (``OA211x2``) at x = 129.5 um, in the crossbar's gather logic above the
operand banks. The router laid it on M6 for 69 um. Its wire load at each stage, read on R9's databases with
the flow's corners and SDC::

    stage                      wire load   slew at _51368_/A2 (SS, rise)
    placement estimate         12.0 fF     199.4 ps
    global route (estimated)   15.3 fF     247.3 ps
    extracted, routed          21.1 fF     344.9 ps

The global-route stage's last slew repair works to 80% of the limit (256 ps), so it left the net alone. The
extracted wire load was 38% above the global-route estimate. Over the 4,700 signal nets longer than 20 um
(half perimeter), the ratio of extracted to estimated wire load has a median of 0.96 to 1.03 and a 90th
percentile of 1.20 to 1.28, depending on length, so the estimate is right on average and the margin
missed the tail. The stage's ECO view lists data slew only on nets of 8 loads or more, so it did not see
this net either.

The hold margin fell the same way: global route left +14.2 ps at FF from its 15 ps margin, and the routed
block read +0.7 ps (R7: +14.2 to +3.2 ps).

What followed
-------------

Trial T16 (runs/t16_grt_margins.rst) runs the global-route stage with a slew margin of 30% for its last
repair and a hold margin of 20 ps, from R9's clock-tree database, through detailed route and a sign-off run
of the base.

Not run
-------

- The changed revision (stopped in its ECO stage). R7's run of it is the latest.
- Release 1.0: not made.
