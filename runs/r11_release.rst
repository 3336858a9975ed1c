R11: release run of the mended RTL, failed on one port register's clock
=========================================================================

``make signoff THREADS=12 SIGNOFF_THREADS=10`` from a clean clone of 15064bd with an empty build folder,
started at 22:37 (UTC) in one start. The RTL is that of 54b8ab8: the handshake outputs gated by the timed
resets as well as the raw ones, and the tile-end count for coordinates at or above ``TILE_ROWS``. The shift
mode times ``scan_en``. The global-route stage releases only the held clock cells that overlap a neighbour,
and repairs hold once more after its last slew repair.

At 23:43, during detailed route, the clone was fast-forwarded to 4b1d42a. Between the two commits only
``doc/`` and ``flow/eco.tcl`` changed, and neither is an input of a stage that had run by then: the ECO stage
that ran is 4b1d42a's, with its hold and data-slew threshold swaps. ``make signoff`` at 4b1d42a rebuilds the
same stages. The new bench runs were committed during the run (0553688), so sign-off used the testbench of
15064bd.

The base revision ended in **SIGNOFF FAIL**. Its one real miss is the port-register skew of ``clk`` at SS
and TT. Electrical, routing and drc failed only on the rows of ``signoff/pending`` that R10 had left and that
R11 made stale, and record on two figures that the shift mode's new timing moved::

    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row ogu:electrical:slew/*: remove the row
    FAIL  clocks       14 of 16 items passed
            fail port_skew/func/TT/clk: 0.053764 ns (at most 0.04545), u_stage.input_valid$_SDFF_PN0_/CLK at 0.3254, mean 0.2716
            fail port_skew/func/SS/clk: 0.068447 ns (at most 0.04545), u_stage.input_valid$_SDFF_PN0_/CLK at 0.4373, mean 0.3689
    FAIL  routing      6 of 7 items passed
            fail pending/rules/*: nothing fails under the pending row ogu:routing:rules/*: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/rule/*: nothing fails under the pending row ogu:drc:rule/*: remove the row
    FAIL  record       21 of 23 items passed
            fail exceptions: 11, recorded as 12 (within 0.02)
            fail timed_endpoints: 35083, recorded as 29002 (within 580)
    SIGNOFF FAIL ogu (not signed off): 23 passed; failed: routing, drc, clocks, electrical, record; open: goals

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
     - 3 min
   * - floorplan, grid, scan, placement
     - +0.5 (estimated)
     -
     - 34,730
     - 22 min
   * - clock tree and repair (5,906 hold buffers)
     - -79.6 (estimated)
     - +6.2 (estimated)
     - 41,944
     - 8 min
   * - global route and repair (1,714 and then 18 hold buffers)
     - +8.2 (estimated)
     - +15.0 (estimated)
     - 43,727
     - 29 min
   * - detailed route and fill (0 violations)
     - -5.8 (extracted)
     - -0.2
     - 43,727
     - 94 min
   * - ECO (8 threshold swaps on the routed wires, no route)
     - +8.3
     - +4.2
     - 43,727
     - 7 min
   * - GDS and whole sign-off run of the base
     - +8.3 (SS), +164.4 (TT), +230.9 (FF)
     - +4.2 (FF), +15.4 (TT), +32.2 (SS)
     -
     - 54 min
   * - hand-off views and own checks of the base
     -
     -
     -
     - 6 min

Global route
------------

The stage ended at +15.0 ps of hold at FF, against R10's -2.4 ps. Its legalization released two held
clock cells that repair had upsized over a neighbour, and no others::

    GRT: held clock cell u_xbar.read_control\[34\]$_DFF_P_ (SDFHx1_ASAP7_75t_R) overlaps a neighbour; legalized again without its hold
    GRT: held clock cell u_xbar.register_control\[143\]$_DFF_P_ (SDFHx3_ASAP7_75t_R) overlaps a neighbour; legalized again without its hold

The hold repair after the last slew repair found 19 endpoints and added 18 buffers. The routed block then
read -0.2 ps of hold and -5.8 ps of setup, a loss of 15 ps of hold against the estimate, as in R7 and R9.

The clock-tree stage ended at -79.6 ps of setup, where R9 and R10 read +1.1 ps: its hold repair, which may
break setup, put four hold buffers at the head of the metadata decode paths (``u_meta.gen_fifo[0].entry``
to ``u_meta.write_word``). The setup repair of global route took that back with 141 threshold swaps.

ECO stage
---------

The first start listed 8 swaps and no other change: 4 to SLVT by the setup repair, 1 hold buffer
(``place9506``) to RVT by the hold swaps, and 3 drivers to SLVT by the data-slew swaps, those of ``_05429_``
(a scan flop, 289.6 to 204.7 ps at its worst load), ``net8827`` (a ``BUFx10`` with 95 loads, 293.0 to
290.4 ps) and the tie net ``_29252_`` (no change). The second start made them by odb on the routed wires, so
no net was routed again::

    ECO: 8 threshold swaps of the first start made on the routed database
    ECO: after the swaps, setup WNS 8.3 ps at slow, hold WNS 4.2 ps at fast

What failed
-----------

One of 1,226 port registers, ``u_stage.input_valid``, is clocked 68.4 ps after the mean at SS (53.8 ps at
TT, 45.0 ps at FF, against 45.5 ps). The clock-tree stage's slew repair had found its clock pin at 64.9 ps
at slow, upsized its leaf driver, and then gave the pin a ``BUFx4`` of its own in series::

    CTS: u_stage.input_valid$_SDFF_PN0_/CLK at 64.9 ps, driver clkbuf_leaf_20_clk_regs upsized
    CTS: u_stage.input_valid$_SDFF_PN0_/CLK at 65.1 ps gets a clock buffer

A buffer in series delays the register by its own delay, which the stage's balance does not see. The
same register also had the stage's worst hold path before repair (-62.3 ps at FF). The next run must keep
port registers out of the series buffering: such a pin should move to a nearer leaf, or the leaf be split,
so that the register stays on the tree's level. This is not yet written.

Figures of the base that passed
-------------------------------

Setup +8.3 ps at SS (+5.27 ns in shift, where ``scan_en`` is now timed: its worst path, into
``u_ctrl.rdata_q[13]``, has 5.40 ns to spare), hold +4.2 ps at FF (above F3's +2.8 ps), data slew 304.2 ps
at SS (``u_meta.requests[102]``), clock-pin slew 30.9 ps, LVS, IR drop 1.95%, power 52.95 mW, routing 0
violations (426,069 um), DRC 0 beyond the stock classes, equivalence, crossings, bench 1,000 rows per kcycle
(658 over the whole run), coverage 100% and 100%, mutants 29 of 30. Own checks: SLVT 0.93% (405 of 43,727
cells), utilization 43.00% placed and 45.63% final (open, listed), channels 74.1%, scan shift through 16
chains in 525 cycles, four-state run 165 checks, reset fan-out: all pass but utilization. The hand-off views
were written.

Changed revision
----------------

The branch started at 02:19 on the base's final database. Change order 1's ECO added 12 cells and swept 2,
moved 4 loads, and routed 18 changed nets and 26 nets that crossed a placed cell with every other net held.
The held route's rule check fell from 9 to 8, 3 and 0 markers over four rounds (39 min in all). The flow's
view of the changed revision read setup +8.3 ps at SS and hold +0.7 ps at FF.

Its sign-off run started at 03:01. By 03:46, when the session had to land, these had finished::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 48 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 133 s
    PASS  design       14 of 14 items passed, 139 s
    PASS  parasitics   3 of 3 items passed, 143 s
    PASS  electrical   13 of 13 items passed, 145 s
    PASS  slack        36 of 36 items passed, 155 s
    PASS  corners      11 of 11 items passed, 170 s
    PASS  crossings    5 of 5 items passed, 180 s
    PASS  frozen       7 of 7 items passed, 206 s
    PASS  lvs          7 of 7 items passed, 332 s
    PASS  constrained  19 of 19 items passed, 1168 s
    FAIL  clocks       13 of 16 items passed, 1168 s
    PASS  exceptions   3 of 3 items passed, 1168 s
    PASS  sdc          21 of 21 items passed, 1175 s
    PASS  power        4 of 4 items passed, 2106 s
    PASS  routing      6 of 6 items passed, 2235 s
    PASS  ir           2 of 2 items passed, 2319 s
    PASS  macros       15 of 15 items passed, 2324 s
    PASS  bench        16 of 16 items passed, 2561 s
    PASS  rtl          6 of 6 items passed, 2599 s
    PASS  coverage     3 of 3 items passed, 2610 s

The changed revision misses the port-register skew on the same register as the base (70.8 ps at SS,
55.6 ps at TT, 46.6 ps at FF), since the ECO keeps the base's clock tree. Its routing, power, IR drop, LVS, bench and coverage
passed; drc, gate-level simulation, mutants and the record had not finished. Every finished check but
clocks passed.

Not run
-------

- The rest of the changed revision's sign-off run, its hand-off views and its own checks (the 300-cell check
  and the scan shift simulation), stopped when the session landed.
- The three new bench runs (``core_reset_pulse``, ``axi_reset_pulse``, ``coordinate_range``) were not in the
  run's sign-off, which used the testbench of 15064bd; they ran in separate ``signoff run`` calls on the
  mended RTL (lock, design, bench, mutants and coverage all pass).
- The record of the changed revision (``runs/signoff.csv``) is not renewed; its timed endpoints will have
  moved with the shift mode as the base's did.
- Release 1.0: not made.
