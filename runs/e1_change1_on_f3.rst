E1: change order 1 as an ECO on run F3's database
=================================================

Run E1 developed the change-order ECO (``make eco-change1``) on a copy of run F3's routed database, with
``CHANGE1_BASE`` left empty so that the base stages were not rebuilt. The closure database of the base
(run F5) was not ready, so E1 shows the method and its figures, not the database that ships.

The patch
---------

``eco/change1.patch`` touches only ``rtl/ogu_bank_select.v``. It adds a 3-bit count of consecutive cycles
in which a tile beat waits and the window is full, and reserves the banks for reads while the count is
below four: ``reserve_next = beat_waiting & ~(window_full & ~read_cycles[2])``. The window-full input is
the base's ``window_valid[3]`` register, which the base already wires to the ``WINDOW_FULL_CYCLES`` counter
and to the bank select. Synthesis with the flow's settings gives 9 gates and 3 flops against the
specification's estimate of about 80 gates. Two runs of ``make change1-synth`` gave the same netlist.

The ECO
-------

``scripts/eco_cones.py`` compares the fan-in cones of the bank select's registers and outputs between the
base and the patched netlists, and writes the cells to add and remove. ``flow/eco_change1.tcl`` then:

- adds the 12 new cells (the three ``read_cycles`` flops as SDFHx1) and removes the two cells of the old
  reservation cone (``_105_``, ``_106_``);
- hangs the flops on the existing leaf ``clknet_leaf_44_clk_regs`` (a BUFx8 about 4 um away) and puts them
  into scan chain 6 ahead of ``u_bank_select/reserve`` (399 flops);
- places eight gates and the flops in the bank select's fence, and the AND that drives ``reserve_next``
  beside its loads in the tile buffer logic, since in the fence the placement estimate put the
  ``smem_tile_ready`` path at -63.5 ps and beside its loads at +5.5 ps; a new gate under 20 ps of slack
  takes its SLVT version (+46.2 ps);
- removes the wires of 18 nets and routes them again. The router's count went 253, 199, 198 and down to 1,
  the base's M4 marker between the metadata buffers. It took 76 minutes on 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (F3)
     - ECO
   * - Setup at SS, sign-off
     - +7.9 ps
     - +7.8 ps
   * - Hold at FF, sign-off
     - +2.8 ps
     - +2.8 ps
   * - Cells added, removed, moved or resized (``make check-eco-cells``)
     -
     - 14 of 300
   * - Worst hold through the new cells (flow)
     -
     - +13.9 ps

``scripts/check_eco_cells.tcl`` was seen to fail with a limit of 10 (14 cells, exit 1) and on a missing
database. The scan shift simulation passed through all 16 chains of the ECO netlist.

Sign-off of the changed revision
--------------------------------

Three partial runs of ``signoff run signoff/ogu_change1.toml`` on the E1 database:

- lock, design, bench (16 of 16 on the patched RTL), gatesim (24 of 24), power (53.2 mW) and IR drop
  (1.96%) passed once the bench of both revisions was in;
- equivalence to the patched RTL, structure, crossings, frozen, placement, macros, grid, parasitics,
  corners, slack, electrical, constrained, exceptions, sdc, DRC and LVS passed;
- size, coverage (100% of lines and branches) and rtl passed;
- clocks failed on the base's port skew (46.9 ps against 45.5 ps) and routing on the base's M4 marker,
  both of which the ECO keeps from F3.

Mutants of the changed revision were run with the bench's configuration (29 of 30, 20 of 20). The goals
check and one whole ``make signoff-change1`` were not run. The three new flops were first named in a form
that sign-off's extraction could not match; the script now names them as the synthesized netlist does, and
the E1 database had them renamed by a one-off session, with no change of geometry. The corrected script
has only been run through placement.
