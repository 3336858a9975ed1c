R12: release run with port registers kept on a near leaf, both revisions open only on the die area
==================================================================================================

``make signoff THREADS=12 SIGNOFF_THREADS=10`` from a clean clone of 92b7d2d with an empty build folder,
started at 04:46 (UTC) in one start. The RTL is that of 54b8ab8, as in R11. The one flow change from R11 is
in the clock-tree stage (``flow/cts.tcl``, section PORT REGISTERS FAR FROM THEIR LEAF): a port register of the
ungated tree more than 20 um from its leaf's driver moves to the nearest ungated leaf that drives registers
and whose output arrives no later than the mean, so that no port register is left for the series clock
buffer of the slew repair.

During the run the clone was fast-forwarded twice, to 46a8094 (the changed revision's record row in
``runs/signoff.csv``) during global route and to 2a79694 (the port-skew rows taken out of
``signoff/pending``) during detailed route. Neither file is an input of a flow stage, and ``make signoff`` at
2a79694 rebuilds the same stages.

The base revision ended in **SIGNOFF OPEN**: 28 checks passed, and the only item open is the die-area goal,
which ``signoff/pending`` lists (32,920 um2 against 27,900; the outline is fixed by the 84 um staging banks).
It is not signed off, since only SIGNOFF PASS is::

    PASS  clocks       16 of 16 items passed, 1125 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 32920 (at most 27900) [open: 32,920 um2 (362.88 x 90.72 um) against 27,900: ...]
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN ogu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Synthesis, floorplan, scan and placement came out the same as in R11 (33,504 and 34,730 cells, +0.5 ps
estimated at placement).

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
     - 33,504
     - 2 min
   * - floorplan, grid, scan, placement
     - +0.5 (estimated)
     -
     - 34,730
     - 18 min
   * - clock tree and repair (2 port registers moved, 5,899 hold buffers)
     - -79.6 (estimated)
     - +6.2 (estimated)
     - 41,936
     - 9 min
   * - global route and repair (1,610 and then 11 hold buffers)
     - +9.0 (estimated)
     - +15.0 (estimated)
     - 43,615
     - 27 min
   * - detailed route and fill (0 violations)
     - -6.2 (extracted)
     - +3.8
     - 43,615
     - 83 min
   * - ECO (4 threshold swaps on the routed wires, no route)
     - +10.2
     - +3.8
     - 43,615
     - 7 min
   * - GDS and whole sign-off run of the base
     - +10.2 (SS), +167.0 (TT), +234.8 (FF)
     - +2.7 (FF), +11.7 (TT), +26.5 (SS)
     -
     - 67 min
   * - hand-off views and own checks of the base
     -
     -
     -
     - 5 min

Clock tree
----------

The new section moved two port registers, and the slew repair then buffered no clock pin::

    CTS: port register u_stage.input_valid$_SDFF_PN0_ moved from clkbuf_leaf_20_clk_regs (86.9 um, 450.3 ps) to clkbuf_leaf_71_clk_regs (32.0 um)
    CTS: port register u_sched.issue_valid$_SDFF_PN0_ moved from clkbuf_leaf_70_clk_regs (34.1 um, 429.6 ps) to clkbuf_leaf_71_clk_regs (16.1 um)
    CTS: u_stage.input_valid$_SDFF_PN0_/CLK now at 415.9 ps with a 35.6 ps edge, mean 410.7 ps
    CTS: u_sched.issue_valid$_SDFF_PN0_/CLK now at 413.5 ps with a 34.1 ps edge, mean 410.7 ps
    CTS: 3 clock drivers upsized, 0 clock pins buffered; 0 still over 60 ps at slow

The sink clustering had put ``u_stage.input_valid`` on a leaf of the control counters 87 um west of it. The
same section was run once before the release on R11's placement, with the same moves and arrivals.

At sign-off the worst port register of ``clk`` is 23.8 ps from the mean at SS (``u_sched.gen_queue[28]``),
16.5 ps at TT and 14.6 ps at FF, against 45.5 ps; R11 read 68.4 ps at SS on ``u_stage.input_valid``.

The clock-tree stage still ends at -79.6 ps of setup after its hold repair, as in R11; global route took it
back (+9.0 ps), and released no held clock cell.

ECO stage
---------

The first start listed 4 swaps: 2 to SLVT by the setup repair and 2 drivers to SLVT by the data-slew swaps
(``_05429_``, a scan flop's output, 291.4 to 206.0 ps, and ``net8910``, a ``BUFx10`` with 95 loads, 289.3 to
286.7 ps). The second start made them by odb on the routed wires::

    ECO: 4 threshold swaps of the first start made on the routed database
    ECO: after the swaps, setup WNS 10.2 ps at slow, hold WNS 3.8 ps at fast

Figures of the base
-------------------

Setup +10.2 ps at SS (``u_sched.gen_queue[27].entry`` to ``u_sched.window``), +5.27 ns in shift (``scan_en``
into ``u_xbar.u_output_gate``'s test enable); hold +2.7 ps at FF (``scan_in[5]`` into a scan input of
``u_opnd.read_register``), the same in both modes; data slew 278.3 ps at SS, 286.7 ps at FF; clock-pin slew
37.0 ps at TT; port-register skew 23.8 ps at SS; routing 0 violations (425,985 um); DRC 0 beyond the stock
classes (74 of 370 windows); LVS; IR drop 1.95%; power 52.92 mW; equivalence; crossings; gate-level
simulation 24 of 24; bench 1,000 rows per kcycle (658 over the whole run); coverage 100% and 100%; mutants 29
of 30 and 20 of 20; record 23 of 23. Own checks: SLVT 0.94% (409 of 43,615 cells), utilization 43.00% placed
and 45.61% final (open, listed), channels 73.9%, scan shift through 16 chains in 525 cycles, four-state run
165 checks, reset fan-out: all pass but utilization. The hand-off views were written.

Hold at FF is 1.5 ps below R11's; the flow's own view of the same database read +3.8 ps.

Changed revision
----------------

The branch started at 08:25 on the base's final database. Change order 1's ECO added 12 cells and swept 2,
moved 4 loads of the reservation, put the three new flops on clock leaf ``clkbuf_leaf_35_clk_regs`` and
into the scan chain ahead of ``u_bank_select/reserve``, and routed 18 nets with every other net held. The
held route's rule check fell from 12 to 4, 2 and 0 markers over four rounds (08:29 to 09:10). The flow's
view of the changed revision read setup +10.8 ps at SS and hold -4.2 ps at FF; the same session read the
base at -4.3 ps of hold, where the base's sign-off read +2.7 ps, so that view is about 7 ps pessimistic on
hold at FF here.

Its sign-off run started at 09:11 and ended at 10:12 in **SIGNOFF OPEN**::

    PASS  frozen       7 of 7 items passed, 232 s
    PASS  clocks       16 of 16 items passed, 1140 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 32920 (at most 27900) [open: 32,920 um2 against 27,900: the ECO keeps the base revision's outline, ...]
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN ogu_change1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

Setup +10.8 ps at SS, +169.4 ps at TT, +234.7 ps at FF; hold +2.8 ps at FF, +14.3 ps at TT, +26.5 ps at SS.
Port-register skew 23.4 ps at SS; clock-pin slew 37.0 ps; data slew 309.8 ps at SS (``place9969``); power
52.83 mW; IR drop 1.95%; routing 0 violations (426,145 um); DRC, LVS, equivalence to the patched RTL, the
frozen check, gate-level simulation; bench 1,000 rows per kcycle (655 over the whole run); coverage 100% and
100%; mutants 29 of 30; record 23 of 23 (the row renewed from R11's database held). Own checks: 14 cells
added, removed, resized or moved against 300, scan shift through 16 chains in 528 cycles. 43,625 placed
cells (33,841 synthesized). The hand-off views were written, and ``make signoff`` ended with exit status 0
at 10:19, 5 h 33 min after its start.

Not run
-------

- The three bench runs of the extra bench (``core_reset_pulse``, ``axi_reset_pulse``, ``coordinate_range``)
  are not in the bench check, whose run list in ``design.json`` is full; mutants and coverage ran them.
- Release 1.0: not made, since neither revision reads SIGNOFF PASS.
