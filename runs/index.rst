Runs
====

Each row is a run that decided something. Timing is at the slow corner (SS) with 5% OCV, 10% on the
macros and 27 ps setup uncertainty, from the flow SDC (scan enable free) unless a record says otherwise.
Area is the design area (cells, taps and macros) from the placement report.
The commit column names the RTL that a run synthesized. The flow scripts were first committed in 6801d84,
as they stood for run P6; earlier runs used earlier versions of them.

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
   * - B1 clock tree and global route on P3
     - ee69f49
     - detailed route, stopped in iteration 2
     - -15.2
     - -20.4
     - +5.0
     - 0
     - 22,473 after iteration 1
     - 45.7% utilization
     - :doc:`b1_clock_tree`
   * - B2 clock tree on P6
     - ea17f87
     - clock tree
     - -34.5
     - -334
     - +7.2
     -
     -
     - 45,933 cells
     - :doc:`b2_clock_tree`
   * - C1 CI run from a clean checkout
     - 6801d84
     - detailed placement, early sign-off
     - -6.7
     - -504
     -
     -
     -
     - 13,321
     - this page
   * - C2 CI run after the timing changes to the RTL
     - 0702044
     - detailed placement, early sign-off
     - -15.4
     - -113
     -
     -
     -
     - 34,445 cells
     - this page
   * - B3 clock tree and global route on C2
     - 0702044
     - detailed route, stopped after iteration 1
     - -26.4 (-2.5 without ``SE`` pins)
     - -3,269
     - +3.7
     - 0
     - 23,089 after iteration 1
     - 45,047 cells
     - :doc:`b3_trial_route`
   * - F1 first pass, synchronized reset assertion
     - 7de067b
     - detailed route, stopped in iteration 3
     - -23.6
     - -361
     - +3.7
     - 0
     - 3,991 after iteration 2
     - 43,786 cells
     - :doc:`f1_first_pass`
   * - F2 full pass on the frozen RTL, whole sign-off run
     - 44a6329
     - routed and streamed, sign-off run; ECO stage unfinished
     - -1.75 (sign-off, SS)
     - -2.6
     - -8.2 (sign-off, FF)
     - 0
     - 1 router marker; DRC and LVS pass
     - 44,842 cells
     - :doc:`f2_full_pass`
   * - F3 ``make signoff`` from a clean checkout
     - 44a6329
     - routed, ECO, streamed, hand-off views, whole sign-off run (OPEN), own checks
     - +7.9 (sign-off, SS)
     - 0
     - +2.8 (sign-off, FF)
     - 0
     - 1 router marker; DRC and LVS pass
     - 46,813 cells
     - :doc:`f3_make_signoff`
   * - F4 metadata buffers four rows apart
     - 44a6329
     - global route; detailed route stopped in its first iteration
     - -15.8
     - -167
     - +12.3
     - 0
     -
     - 47,818 cells
     - this page
   * - P7 fence legalized before placement repair
     - 44a6329
     - detailed placement (F3's global placement)
     - +3.6
     - 0
     -
     -
     -
     - 34,894 cells
     - this page
   * - T1 staging banks turned at the locked outline
     - da277ea
     - global route; pin access failed on every staging-bank pin
     -
     -
     -
     - 0
     -
     - 27,870 die
     - :doc:`t1_turned_banks`
   * - F5 closure run (port-register leaves, macro clock offset, metadata gap of 2.16 um)
     - 44a6329
     - ECO and partial sign-off (port skew and routing pass)
     - -17.0
     - -121
     - +3.9
     - 0
     - 0
     - 44,389 cells
     - :doc:`f5_closure`
   * - E1 change order 1 as an ECO on F3's database
     - 44a6329 and eco/change1.patch
     - ECO route (1 marker, the base's)
     - +7.8
     - 0
     - +2.8
     -
     - 1
     - 14 cells changed
     - :doc:`e1_change1_on_f3`
   * - R1 release run, ``make signoff`` in one start (not finished)
     - 44a6329, flow of 77db023
     - detailed route; ECO stage's route not finished
     - -19.5 routed (+2.1 after the ECO's repair, flow view)
     - -40.1 routed
     - +1.8
     - 0
     - 0 after detailed route
     - 44,147 cells
     - :doc:`r1_release`
   * - R2 release run, ``make signoff`` in one start
     - 44a6329, flow of 02af629
     - base: ECO, GDS, whole sign-off run (FAIL on data slew and the record), views, own checks; change order's ECO stopped for memory, then its branch by hand (SIGNOFF FAIL on the base's slew and its missing record)
     - +6.4 (sign-off, SS)
     - 0
     - +2.1 (sign-off, FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - 44,147 cells
     - :doc:`r2_release`
   * - T2 placement repair under a fanout bound of 50
     - 44a6329, flow of 4bd8b17
     - global route (R3's global placement)
     - +5.4
     - 0
     - +12.8
     - 0
     -
     - 44,311 cells
     - :doc:`t2_fanout_bound`
   * - R3 release run, ``make signoff`` in one start (stopped)
     - 44a6329, flow of 4bd8b17
     - detailed route (0 markers); stopped in the ECO stage's second full route after DRT-1231
     - -11.4 routed
     -
     - +2.4 routed
     - 0
     - 0 after detailed route
     - 44,139 cells
     - :doc:`r3_release`
   * - T3 ECO stage with net splits and a restart on DRT-1231, on R3's routed database
     - 44a6329, flow of 95b90b8
     - ECO stage's detailed route, unfinished at this record
     - -11.4 routed
     -
     - +2.4 routed
     -
     - 544 after three iterations
     - 4 nets split
     - :doc:`t3_eco_split`
   * - T4 global route with layer adjustments, on R3's clock-tree database
     - 44a6329, flow of 6f4cb5e
     - global route
     - +9.0
     - 0
     - +13.6
     - 0
     -
     - 44,206 cells
     - :doc:`t4_layer_adjustments`
   * - T5 ECO stage with threshold swaps and no route, on R3's routed database
     - 44a6329, flow of a89b4a5
     - ECO stage; sign-off's lvs and routing checks
     - +6.9
     - 0
     - +2.4
     -
     - lvs and routing pass (first version: 14 opens)
     - 44,139 cells
     - :doc:`t5_threshold_swaps`
   * - R4 release run, ``make signoff`` in one start
     - 44a6329, flow of a89b4a5
     - base: ECO (no repair needed), GDS, whole sign-off run (FAIL on two stale pending rows), views, own checks (channel check failed, see the record); change order's ECO route stopped unfinished
     - +3.9 (sign-off, SS)
     - 0
     - +2.6 (sign-off, FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - 44,257 cells
     - :doc:`r4_release`
   * - T6 ECO threshold swaps to an 8 ps setup margin, on R4's routed database
     - 44a6329, flow after 6cc40bb
     - ECO stage; sign-off's lvs, routing and slack checks
     - +12.5 (sign-off, SS)
     - 0
     - +2.6 (sign-off, FF)
     -
     - lvs and routing pass
     - 44,257 cells
     - :doc:`t6_setup_margin`
   * - T7 change order 1 routed with the other nets held, on R4's final database
     - 44a6329, flow of d09af93
     - change order ECO in three versions; a whole sign-off run of the third (SIGNOFF OPEN: data slew and die area listed, as the base)
     - +3.9 (sign-off, SS)
     - 0
     - +2.6 (sign-off, FF)
     -
     - 0 router markers; routing, DRC and LVS pass (second version: seven corner-spacing markers)
     - 44,267 cells
     - :doc:`t7_held_route`
   * - T8 ECO stage with the held route, a net split and a 4 ps hold margin, on R4's routed database
     - 44a6329, flow of f100181
     - ECO stage: 3 swaps, 4 hold buffers, 3 nets split; second route round stopped at 4 violations
     -
     -
     -
     -
     - 133 nets routed to 0 violations in the first round; 53 rule-check markers after it
     -
     - :doc:`t8_eco_held_route`
   * - R5 release run, ``make signoff`` in one start
     - 44a6329, flow of 03c7743
     - base: ECO (3 threshold swaps, no route), GDS, whole sign-off run (SIGNOFF OPEN: data slew and die area listed), views, own checks; change order's branch stopped at its start
     - +12.5 (sign-off, SS)
     - 0
     - +2.6 (sign-off, FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - 44,257 cells
     - :doc:`r5_release`
   * - R6 release run, ``make signoff`` in one start, new machine
     - 44a6329, flow of 4c9caf7
     - both revisions: SIGNOFF FAIL (clock-pin slew 83.06 ps at TT on one scheduler leaf laid as a chain; data slew 323.8 ps on net9313; die area listed); change order 1's held route 0 violations, 14 cells, scan 527 cycles
     - +9.0 (sign-off, SS)
     - 0
     - +0.7 (sign-off, FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - 43,989 cells
     - :doc:`r6_release`
   * - T12 and T13 global route of R6's databases: routing alpha, one-pass route, clock cells held in legalization
     - 44a6329, flow of 4c9caf7
     - global-route stage only (T13 with ``hold_clock_cells``)
     - +5.4 (estimated, T13)
     -
     - +6.0 (estimated, T13)
     -
     - worst clock pin 86.7 to 53.7 ps estimated; worst data load 341.8 ps estimated
     - 43,976 cells
     - :doc:`t13_clock_leaf`
   * - R7 release run, ``make signoff`` in one start, new machine
     - 44a6329, flow of d284b14
     - both revisions: SIGNOFF FAIL on one item each, a pending data-slew row under which nothing failed (removed in ab55845); every design check passed but the die area (listed); change order 1: held route in three rounds, 0 markers, 14 cells, scan 527 cycles, frozen check 0 changes
     - +10.0 (sign-off, SS)
     - 0
     - +3.2 (sign-off, FF)
     - 0
     - 0 router markers; DRC and LVS pass; clock slew 52.1 ps, data slew 315.8 ps
     - 43,877 cells
     - :doc:`r7_release`
   * - T14 and T15 repair after the global-route stage's last incremental route, on R7's databases
     - 44a6329, flow of d284b14
     - global-route stage only
     - -32.1 to +8.3 (estimated)
     -
     - +14.2 (estimated, unchanged)
     -
     - worst data load 293.9 to 253.7 ps estimated
     - 43,886 cells (T14)
     - :doc:`t14_grt_final_repair`
   * - R8 ``make signoff`` of ab55845, killed by memory in detailed route, restarted from its saved stages
     - 44a6329, flow of ab55845
     - ECO stage (3 threshold swaps on the routed wires); no sign-off
     - +8.2 (estimated, global route); +16.1 (flow, routed, after swaps)
     - 0
     - +2.6 (flow, routed, FF)
     - 0
     - 0 router violations
     - 44,011 cells
     - :doc:`r7_release`
   * - R9 release run, ``make signoff`` of bc4fb38 in one start, alone on the machine
     - 44a6329, flow of bc4fb38
     - base: SIGNOFF FAIL on the data slew of one net of two pins (344.9 ps at SS); every other check passed, die area open and listed; the changed revision's branch stopped in its ECO stage
     - +14.1 (sign-off, SS)
     - 0
     - +0.7 (sign-off, FF)
     - 0
     - 0 router markers; DRC and LVS pass; clock slew 50.3 ps, port skew 44.5 ps
     - 43,863 cells
     - :doc:`r9_release`
   * - T16 global route of R9's clock-tree database, hold margin 20 ps and slew margin 30%
     - 44a6329, flow of bc4fb38 with the two margins
     - global-route stage (stopped at the start of detailed route)
     - +8.0 (estimated)
     - 0
     - +12.1 (estimated, FF)
     - 0
     - 4,219 hold buffers against R9's 1,761
     - 46,353 cells
     - :doc:`t16_grt_margins`
   * - T17 R9's clock-tree database through global and detailed route, slew margin 30% alone
     - 44a6329, flow of bc4fb38 with the slew margin
     - detailed route (0 violations); stopped in the fill check on one flop over a tap cell, left by the global-route stage
     - +8.0 (estimated)
     - 0
     - +11.7 (estimated, FF)
     - 0
     - 0 router violations; R9's slow net upsized at global route
     - 43,897 cells
     - :doc:`t16_grt_margins`
   * - T18 upright staging banks across the full core height, die 331.152 x 84.240 um (3.93:1)
     - 44a6329, flow of 79eff3e with the trial's floorplan
     - global route of the placed database (no clock tree)
     - -23.0 (global route, scan enable at 0)
     - -887
     -
     - 0
     -
     - 27,896 um2 die; 48.4% placed utilization
     - :doc:`t18_upright_margin`
   * - R10 release run, ``make signoff`` of 79eff3e in one start (changed revision stopped in its sign-off)
     - 44a6329, flow of 79eff3e
     - whole sign-off of the base: FAIL on routing, drc, clocks and electrical after a held ECO route that did not converge
     - +11.3
     - 0
     - +2.9 (FF)
     - 0
     - 27 (corner spacing, held-route area)
     - 44,028 cells
     - :doc:`r10_release`
   * - R11 release run, ``make signoff`` of 15064bd (4b1d42a from detailed route on), mended RTL and ``scan_en`` timed in shift
     - 54b8ab8, flow of 4b1d42a
     - whole sign-off of the base: FAIL on the port-register skew of one register behind a series clock buffer (68.4 ps at SS), and on stale pending rows and record figures; changed revision failed clocks on the same register, its sign-off stopped unfinished when the session landed
     - +8.3
     - 0
     - +4.2 (FF)
     - 0
     - 0 router markers, no ECO route; data slew 304.2 ps
     - 43,727 cells
     - :doc:`r11_release`
   * - R12 release run, ``make signoff`` of 92b7d2d (2a79694 from detailed route on), port registers kept on a near clock leaf
     - 54b8ab8, flow of 92b7d2d
     - whole sign-off of both revisions: OPEN, only the die-area goal open (listed); base 28 checks pass, port-register skew 23.8 ps at SS; changed revision 29 pass
     - +10.2
     - 0
     - +2.7 (FF)
     - 0
     - 0 router markers, no ECO route; data slew 278.3 ps
     - 43,615 cells
     - :doc:`r12_release`

C1 repeated P6 exactly (34,871 placed cells, WNS -6.7 ps with the flow SDC and +0.9 ps in func) in 18 minutes
on a clean checkout with an empty HOME: ``make test`` passed lock, design, bench and mutants (28 of 30 and 18
of 20 caught), ``make ci-flow`` printed "CI PASS: constraints, endpoints, macros, supplies and 51 clock
gates", the floorplan check passed with utilization open, and ``signoff run --early`` passed lock, placement,
constrained, exceptions and sdc.

C2 ran the same CI on the RTL of 0702044, whose occupancy, read-select, counter and metadata write paths were
restructured after runs P5, P6 and B1. It passed in 24 minutes (on a loaded machine). The bench and the
mutant bars passed, with survivors 16, 19 and 95 as before and two new ones in the split counters (27 and
90), which only a run of 65,536 events would reach. The counter and metadata paths left the worst list, but
placed setup came out at -15.4 ps in func, again on ``u_sched.queue_count``: the path now runs from the
queue's read select through the head entries and the take decision (18 levels), which the RTL change did not
shorten. It stays within the -45 ps criterion and is the first RTL item for the next run.

F4 took the floorplan of ad80dbe, in which the two metadata buffers stand four rows apart with a blocked gap,
from the F3 netlist through placement (``make check-floorplan``, ``make reset-fanout`` and ``make early``
pass; placed WNS -74.2 ps with ideal clocks), the clock tree and global route on 3 threads. Global route had
no overflow, but repair left setup 15.8 ps short on ``u_meta.write_word``, the metadata paths beside the
moved buffer, where F3 met its 8 ps margin. Its detailed route on 10 threads was killed by the kernel's
out-of-memory handler in its first iteration, while a whole sign-off run of F3 shared the machine, and the
second attempt, on 8 threads, was stopped in its first iteration to leave the memory to the sign-off run. So whether the gap clears the router marker is not shown yet, and the floorplan change costs
metadata timing at global route that F3 did not have.

P7 ran the placement stage as it now stands (``flow/place.tcl``) on the global placement of run F3. In F2 and F3,
placement repair had brought setup to +0.3 ps, and the detailed placement after it, which legalizes the bank
select's cells into their fence, then lost 85 ps on the pick loop (``u_bank_select/reserve`` through an
``INVx1`` to ``u_sched.read_select``). The stage now legalizes first and repairs after: repair ended at
+0.1 ps, and the placed design reads +3.6 ps at SS with ideal clocks (TNS 0) in both the flow and ``func``
views. The floorplan check passes on it. Later stages were not run on it.

``layout.png`` is run R12's final GDS of the base revision, drawn by ``flow/layout_png.py`` (``make
layout-png``) with the kit's KLayout layer colours at 800 pixels across. The memories have no layout in the
kit, so they show as their pin and grid shapes only. ``make picture`` draws
the placed database by unit instead (``flow/picture.tcl`` and ``flow/picture.py``).
