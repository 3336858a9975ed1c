R2: release run of both revisions
=================================

Run R2 is ``make signoff THREADS=12 SIGNOFF_THREADS=3`` from a clean clone of 02af629, started once at
06:52 UTC with an empty build folder, on the frozen RTL (44a6329) and the change order's patch. Nothing was
restarted and no stage stamp was written by hand. A first start at f6f1a46 was stopped after 26 minutes, in
global route, when the ECO stage's setup margin was raised (below), and its build folder was emptied.

The base revision went through every stage, its whole sign-off run, hand-off views and own checks. Its
sign-off ended in SIGNOFF FAIL, on two items that ``signoff/pending`` did not list (data slew and the record)
beside two that it listed (clock-pin slew and the die-area goal). The run exited with status 2 at 10:49.

The change order's branch did not finish inside the run. Its ECO stage ran beside the base's sign-off run,
and the kernel's out-of-memory handler stopped its detailed route at 09:31 (the sign-off run held 18.5 GB,
the router 24 GB, on a 47 GB machine). ``make signoff`` now runs the two branches one after the other.
The change order's ECO was started again by hand on R2's build at 09:55 and stopped by the same handler, and
a third time at 10:18 on 6 threads, while the base's sign-off run was in its lighter checks.
That ECO finished at 11:19 (60 minutes, 278, 154, 155, 3, 1, 1 and 0 router violations).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (R2, flow)
     - Change order 1 ECO (flow)
   * - Setup WNS at SS
     - +6.4 ps
     - +6.6 ps
   * - Hold WNS at FF
     - +2.1 ps
     - +2.1 ps
   * - Cells added, removed, moved or resized (``scripts/check_eco_cells.tcl``)
     -
     - 14 of 300 (12 added, 2 removed)
   * - Nets rerouted, router markers left
     -
     - 18, none
   * - Worst slack through the new cells at SS and FF
     -
     - +66.8 ps setup, +18.8 ps hold

The three new flops hang on the existing leaf ``clknet_leaf_46_clk_regs`` and enter the scan chain ahead of
``u_bank_select/reserve``.

The changed revision's branch was then run by hand (``make signoff-both THREADS=12 SIGNOFF_THREADS=8``,
11:22 to 12:08, on the release checkout, whose ``signoff/pending`` had no rows for the changed revision's
slew)::

    FAIL  electrical   7 of 13 items passed, 166 s
    PASS  slack        36 of 36 items passed, 168 s
    PASS  frozen       7 of 7 items passed, 170 s
    FAIL  clocks       14 of 16 items passed, 726 s
            fail slew/func/TT: 68.806 ps (at most 60), u_sched.gen_queue[19].entry[25]$_DFF_P_/CLK; 3 of 6027 pins over
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF FAIL ogu_change1 (not signed off): 26 passed; failed: clocks, electrical, record; open: goals; not applicable: antenna, rebuilt, levels, faults

Setup +6.6 ps at SS and hold +2.1 ps at FF, port skew 38.3 ps, power 52.9 mW, IR drop 1.96%, DRC and LVS,
equivalence to the patched RTL, the bench (16 runs), coverage and mutants (29 of 30, 20 of 20) passed. The
electrical and clocks failures are the base's (``net8597`` and the scheduler leaf). The record failed since
``runs/signoff.csv`` has no row for the changed revision (``--record`` on a whole run of it was not run).
The 300-cell check passed again in the branch (14 cells), the scan shift simulation shifted all 16 chains
(527 cycles, three flops more than the base's 524), and the changed revision's hand-off views were written.

Changes against run R1
----------------------

- The ECO stage's setup repair works to a 5 ps margin (02af629). With none, R1's repair stopped at +2.1 ps
  before the changed cells' new wires were extracted.
- The ECO stage no longer widens slow clock leaves (d7c57cd). It lists them only.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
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
     - 9 min
   * - clock tree and repair
     - +1.1
     - +3.6
     - 42,085 (5,756 hold buffers)
     - 8 min
   * - global route and repair
     - +8.3 (-34.3 before repair)
     - +12.6
     - 44,147 (7,810 hold buffers)
     - 23 min, no overflow
   * - detailed route, extracted
     - -19.5 on 7 endpoints
     - +1.8
     - 44,147
     - 63 min, no marker left
   * - ECO stage, extracted
     - +6.4 (5 VT swaps)
     - +2.1
     - 44,147
     - 38 min, 604 nets rerouted, no marker left
   * - GDS, views, base sign-off run, hand-off views, own checks
     - +6.4 (sign-off)
     - +2.1 (sign-off)
     -
     - 96 min (92 of them the sign-off run on 3 jobs)

The stages up to global route repeated R1 exactly (the same figures and cell counts), although R2 ran on 12
threads and R1 on 11. Detailed route on 12 threads went 20,721, 3,605, 2,663, 76, 10, 6, 6, 3 and 0
violations.

The ECO stage's repair swapped five cells to a faster threshold voltage (-19.5 to +6.1 ps in its view). Its
detailed route kept the existing wires and converged in five iterations (2,731, 442, 357, 2 and 0
violations), against R1's twelve iterations without converging while it widened the slow scheduler leaf. The
final database read +6.4 ps of setup at slow and +2.1 ps of hold at fast in the flow's view.

Hold buffers by the endpoints they serve (``scripts/report_hold_buffers.tcl`` on R2's final database):

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Area (um2)
     - Endpoints
   * - flop D (nearly all from input ports with a minimum delay of 0)
     - 2,576
     - 187.8
     - 1,133
   * - scan input
     - 2,506
     - 182.7
     - 1,936
   * - staging bank write data
     - 943
     - 68.7
     - 288
   * - operand bank write data
     - 931
     - 67.9
     - 509
   * - shared and other classes
     - 854
     - 62.3
     -
   * - total
     - 7,810
     - 569.4
     - 10,214

The ECO added none. F3's routed block had 10,584 (5,319 of them on macro inputs).

Sign-off of the base revision
-----------------------------

``signoff run signoff/ogu.toml -j 3`` inside the run, on the final database::

    FAIL  electrical   7 of 13 items passed, 2770 s
            fail slew/func/SS: 10 pins over; worst _37002_/A1 0.3237 ns (at most 0.32), _37001_/A 0.3237 ns (at most 0.32)
            fail slew/func/FF: 23 pins over; worst _37002_/A1 0.3349 ns (at most 0.32), _37001_/A 0.3349 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 2771 s
    OPEN  clocks       14 of 16 items passed, 4726 s
            fail slew/func/TT: 68.81 ps (at most 60), u_sched.gen_queue[19].entry[25]$_DFF_P_/CLK; 3 of 6024 pins over
    FAIL  record       22 of 23 items passed, 0 s
            fail cell_area_um2: 5804.9, recorded as 5991.8 (within 120)
    SIGNOFF FAIL ogu (not signed off): 25 passed; failed: electrical, record; open: clocks, goals; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - F3 (sign-off)
     - R2 (sign-off)
   * - Setup at SS, ``func``
     - +7.9 ps
     - +6.4 ps (``u_xbar.register_control[95]`` to ``u_xbar.out_data[208]``)
   * - Hold at FF
     - +2.8 ps
     - +2.1 ps (an operand read register to a crossbar scan input)
   * - Port-register skew at SS, TT, FF
     - 47.0 ps at SS
     - 38.4, 28.1, 22.7 ps
   * - Clock-pin slew at TT
     - 51.6 ps
     - 68.8 ps on 3 pins
   * - Cell area
     - 5,991.8 um2
     - 5,804.9 um2
   * - Power (workload activity)
     - 53.3 mW
     - 53.0 mW
   * - Static IR drop, VDD and VSS
     - 1.72%, 1.96%
     - 1.72%, 1.96%
   * - DRC, LVS
     - pass, pass
     - pass, pass
   * - Mutants, coverage
     - 29 of 30 and 20 of 20; 100% and 100%
     - the same

Setup and hold are met at every corner in both modes, but below F3's margins. The record failed because
``runs/signoff.csv`` still held F3's cell area. R2 has 2,774 fewer hold buffers than F3's
routed block (about 202 um2 at R2's mean buffer area), more than the 187 um2 by which the cell area fell. After the run, the placement and size
figures were renewed from R2's database with ``signoff run signoff/ogu.toml --only placement,size
--record``; the other figures were within their bounds and were left as F3 recorded them.

Hand-off views (GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC by mode) were written,
and the own checks passed: SLVT 0.99%, macro channels at most 73.0%, scan shift through 16 chains (524
cycles), four-state run, reset fan-out. Utilization stayed open (43.07% placed, 45.72% final).

Data slew
---------

Sign-off's electrical check found 10 pins over the library's 320 ps at SS (up to 323.7 ps), 4 at TT and 23
at FF (up to 334.9 ps), in both modes. They are loads of one net, ``net8597``: a BUFx10 that placement
repair inserted (``place8597``) drives 100 loads. The flow's repair stages judge slew on placement and
global-route estimates with a 10% margin, and the routed wire came out longer. R1's partial sign-off did not
run the electrical check, and F3's whole sign-off passed it.

Two fixes were tried on R2's routed database outside the run, timed on its own extracted wires, and neither
was taken into the ECO stage:

- Upsizing the driver two steps (BUFx10 to BUFx12f) brought the worst load from 334.9 to 330.9 ps at FF, so
  the slew is the wire's, not the driver's.
- ``repair_design -slew_margin 5`` inserted one buffer. The old extraction cannot time the split net, so
  the result is not known without a detailed route and extraction, which there was no time left to run.

The fix belongs in the placement repair (a fanout or wire-length bound on its buffer trees), judged on a
routed block. It is listed in ``signoff/pending``.

What did not run
----------------

- The change order's branch inside the run. It ran by hand afterwards, so release 1.0, which needs both
  revisions from one start, was not made.
- ``signoff run signoff/ogu_change1.toml --record``, which the changed revision's record needs.
- The leaf split for the clock-pin slew (a second buffer for half of the slow scheduler leaf's sinks, on
  the routed database) was started as a trial on R1's routed database before R2 reached detailed routing,
  and stopped unfinished to leave R2's router the memory.
- The flow's own reports of ``flow/eco_change1.tcl`` still read the SDC's port reference before the SPEF
  (the fix of 77db023 went into the base's stages only). Its report lines and its choice of SLVT gates, made
  on placement-estimate slack, can differ from sign-off's view; the sign-off run is not affected.
