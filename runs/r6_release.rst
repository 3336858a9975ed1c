R6: release run on a new machine
================================

``make signoff THREADS=12 SIGNOFF_THREADS=10`` from a clean clone of 4c9caf7 with an empty build folder,
started at 11:26 (UTC) in one start, with nothing restarted and no stage stamp written by hand. The scripts
are those of R5 plus the held route of change order 1 with its clean-up rounds (trial T7, third version).
Both revisions ended in **SIGNOFF FAIL**, so R6 is not release 1.0.

The machine was new, and its cores ran the flow about three times faster than those of R4 and R5 (detailed
route 35 min against 101). On the same scripts and thread count the route did not repeat R5's: synthesis and
placement gave the same counts, but global and detailed routing differ, so the figures below belong to
this machine.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Time
   * - synthesis, floorplan, grid, scan, placement
     -
     -
     - 6 min
   * - clock tree and repair
     -
     -
     - 6 min
   * - global route and repair
     - +7.6 (estimated)
     - +14.5 (estimated)
     - 13 min
   * - detailed route and fill
     - +9.0 (extracted)
     - +0.7
     - 35 min
   * - ECO (no repair needed)
     - +9.0
     - +0.7
     - 1 min
   * - GDS and whole sign-off run of the base
     - +9.0 (SS), +176.9 (TT), +247.6 (FF)
     - +0.7 (FF), +12.1 (TT), +18.2 (SS)
     - 25 min
   * - change order 1: synthesis, ECO with held route (four clean-up rounds, 0 violations), sign-off, checks
     - +9.0 (SS)
     - +0.7 (FF)
     - 45 min

The whole run took 2 h 12 min (11:26 to 13:38).

Sign-off of the base::

    OPEN  electrical   11 of 13 items passed, 73 s
            fail slew/func/SS: 2 pins over; worst _50671_/A 0.3238 ns (at most 0.32), _54849_/A 0.3227 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed, 746 s
            fail slew/func/TT: 83.06 ps (at most 60), u_sched.gen_queue[23].entry[19]$_DFF_P_/CLK; 8 of 6024 pins over
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF FAIL ogu (not signed off): 26 passed; failed: clocks; open: electrical, goals; ...

The changed revision ended the same way (``SIGNOFF FAIL ogu_change1``: 27 passed, clocks failed on the same
leaf at 83.07 ps, electrical and goals open). Its own checks passed: 14 cells changed (at most 300) and the
scan shift ran 527 cycles through 16 chains. Every other check of both revisions passed, among them DRC, LVS,
routing, IR drop (1.96%), power (52.9 mW), port-register skew (34.9 ps at SS), equivalence, the bench and
mutants (29 of 30). The own checks of the base passed except utilization (45.68% final).

Causes
------

- Clock-pin slew: the leaf net ``clknet_1_1__leaf_u_sched.gen_queue[23].gclk`` (a BUFx16f and 15 scan
  flops over 31 x 22 um) was laid as a chain through its sinks, so the far flop hangs off about 75 um of wire
  and eight flops see 69 to 86 ps at SS. The chain is already in the global-route guide, and the stage's
  own estimate shows 86.7 ps. A global route of the same placement in one pass lays the net as a tree
  at 53.7 ps at worst (trial T13, runs/t13_clock_leaf.rst), so the chain comes from the stage's incremental
  global routes after repair.
- Data slew: ``net9313`` (a BUFx6f of placement repair with 8 loads over 101.6 x 35.4 um) reaches 323.8 ps
  at SS with 60.3 ps at its driver, so the wire's resistance sets it. The stage's estimate already shows
  410.9 ps, and a one-pass global route of the same placement does not show the net among the six worst
  (278.0 ps at most), so it too comes from incremental routing after repair.
- Hold at FF is +0.7 ps (R5: +2.6). The ECO stage repairs hold only below 0 (``ECO_HOLD_MARGIN = 0``).
  The worst hold endpoint at the start of the global-route stage's repair is on the same scheduler
  leaf (``u_sched.gen_queue[23].entry[7]$_DFF_P_/SI``, -19.2 ps).
