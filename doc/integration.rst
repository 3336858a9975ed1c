Cottonwood-OGU integration notes
================================

The unit sits in a strip of 362.88 x 90.72 um between shared memory on the north and the tensor core on the
south. The staging banks fix its height, and the outline was fixed at RTL freeze (Cottonwood-OGU
specification, sections Floorplan and RTL freeze). Ports, protocols and registers are defined in the
interface specification.

Revisions
---------

Two revisions ship, the base revision and the changed revision of change order 1. They have the same ports,
pins, port timing, registers and ``ID`` value, and they gather the same rows in the same order. They differ
only in how long a tile beat can wait for the staging banks while gathers run, which shared memory sees at
``smem_tile_ready`` (interface specification, section Bank select).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Revision
     - Tile link
   * - base
     - A waiting beat takes the staging banks in the next cycle, so the input buffer fills only behind a row
       0 that waits for the previous tile. With beats offered in every cycle, the link takes one in every
       cycle.
   * - changed
     - While the request window is full, gathers keep the staging banks for up to four cycles in a row and
       a waiting beat is written in the fifth. With beats offered in every cycle, ``smem_tile_ready`` is then
       low for four cycles between beats, and the link carries one beat in five cycles.

Shared memory must accept this back-pressure on its return link before the changed revision is placed.
The ``ID`` register reads the same in both revisions, so software cannot tell them apart.

Clocks
------

``clk`` (909 ps) and ``axi_clk`` (1818 ps) both enter at the middle of the south edge. ``axi_clk`` is ``clk``
divided by two outside the block. Its rising edges must coincide with every other rising edge of ``clk`` at
the ports.

- The block times the two as related clocks, with a path between them as a single-cycle path of 909 ps.
- We take no offset between the two rising edges at the ports. The clock uncertainty (27 ps for setup, 10 ps
  for hold) is the only allowance, and it also covers jitter.
- Inside the block the ``axi_clk`` tree is balanced to the mean latency of the ``clk`` tree.
- In scan shift both ports run at 10 ns.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain, both active low. The chip may assert
either at any time and release it at any time. The block samples each through its own synchronizer on its own
clock, for assertion and release, so the domain that keeps running never sees the other's reset change
between edges. The outputs that complete a handshake are also gated by the raw reset and fall within one core
period (909 ps) of the reset port falling. A transfer that completes in that time belongs to the traffic that
the reset discards, so the obligations below cover it. The timed reset gates them as well, so they stay low
until the domain's first cycle after the reset. A reset must stay low for at least two edges of its
domain's clock. At power-up both resets must be asserted, and ``rst_n`` must rise no earlier than
``axi_rst_n``.

After a core reset (``rst_n``):

- Shared memory drops every beat and metadata word of the traffic before the reset that it has not
  delivered, and restarts both links at a tile boundary, with row 0 of a tile on the tile link and the first
  word of that tile on the metadata link.
- Software programs ``CONFIG`` and ``GEOMETRY`` for that tile and then sets ``CONTROL.ENABLE``. Until then both
  north readies stay low, so nothing is taken with the reset values of the configuration.
- The tensor core drops every row that it holds as outstanding and waits for ``tc_online``. From then on it
  releases only rows issued after the reset, in ring order from row 0, and reads each of them no earlier
  than six cycles after its ``tc_issue_valid``.

After an AXI reset alone (``axi_rst_n``), the AXI4-Lite master drops its transactions in flight. A write in
flight at the reset was either applied or lost, so software writes it again or reads it back.

The interface specification, section Resets, gives the value of every port during and after each reset.

Obligations of the neighbours
-----------------------------

Shared memory:

- Valid never waits for ready, and data is held with valid until the transfer.
- Tile beats arrive in row order, each with its row number on ``smem_tile_row``.
- Metadata words arrive in tile order, ``META_ROWS`` words per tile.
- Neither link waits on the other. Row 0 of a tile can wait at ``smem_tile_ready`` until every request of the
  previous tile has issued, and those requests need the previous tile's metadata, so metadata must keep
  flowing while a tile beat waits.

Tensor core:

- It releases only rows that were issued, in ring order.
- It reads each row from the sixth cycle after its ``tc_issue_valid``. An earlier read can return the
  previous content.
- It reads and releases rows without waiting for more than 64 to be issued, because the unit issues no row
  without a free credit.

Port timing
-----------

Every budget is the time outside the block, counted from the mean clock arrival at the block's registers.
The chip's registers on the other side must be clocked at that mean arrival. Minimum delays are zero. Every
input is timed with a ``BUFx2_ASAP7_75t_R`` driving it, and every output with 5 fF of load.

.. list-table::
   :header-rows: 1
   :widths: 10 40 14 18 18

   * - Edge
     - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - North
     - ``smem_tile_*``, ``smem_meta_*``
     - ``clk``
     - 410 ps
     - 410 ps
   * - South
     - ``tc_rd_en``, ``tc_rd_addr``, ``tc_release``
     - ``clk``
     - 320 ps
     -
   * - South
     - ``tc_rd_data``, ``tc_issue_valid``, ``tc_issue_row``, ``tc_online``
     - ``clk``
     -
     - 455 ps
   * - West
     - ``s_axil_*``
     - ``axi_clk``
     - 900 ps
     - 900 ps
   * - West
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 40% of the period (364 ps)
     - 40% of the period (364 ps)
   * - West
     - ``rst_n``, ``axi_rst_n``
     - none
     - 909 ps, no hold check
     -

In ``shift`` every port is held to 40% of the 10 ns period each way, and ``scan_en`` and ``test_mode`` are 1.
In ``func`` both are 0.

Scan chain 0 (``scan_in[0]`` to ``scan_out[0]``) holds the 80 ``axi_clk`` flops, and chains 1 to 15 hold
the ``clk`` flops, so the tester clocks both clock ports in shift. The chains invert from stage to stage.

The reset ports have no cycle budget, because a reset is asserted at any time and released through the
synchronizers. Their paths to the synchronizers and through the reset gates to the handshake outputs are
bounded to one core period by a maximum delay instead, and they have no hold check.

Pin order
---------

Each interface sits over the logic that it feeds. The floorplan script finds the ports by name and spreads
each group evenly over its span, every pin on its layer's track grid (0.048 um) at the die edge. Bit 0 of
each bus is at the west end of its group on the north and south edges and at the south end on the west edge.
Positions are in um from the die's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 8 8 22 62

   * - Edge
     - Layer
     - Span
     - Ports, west to east or south to north
   * - North
     - M5
     - 87.2 to 260.7, over the centre
     - ``smem_tile_valid``, ``smem_tile_row[7:0]``, ``smem_tile_ready``, ``smem_tile_data[511:0]``
   * - North
     - M5
     - 315.7 to 360.7, over the metadata buffers
     - ``smem_meta_valid``, ``smem_meta_ready``, ``smem_meta_data[63:0]``
   * - South
     - M5
     - 108.5 to 175.4, under operand banks 0 to 3 and the gap east of them
     - ``tc_rd_data[255:0]``
   * - South
     - M5
     - 175.4 to 187.4, middle of the edge
     - ``tc_rd_en``, ``tc_rd_addr``, ``clk``, ``axi_clk``, ``tc_issue_valid``, ``tc_issue_row``,
       ``tc_release``, ``tc_online``
   * - South
     - M5
     - 187.4 to 239.4, under operand banks 4 to 7
     - ``tc_rd_data[511:256]``
   * - West
     - M4
     - 3.2 to 87.6, from the south
     - ``scan_in``, ``scan_en``, ``test_mode``, ``rst_n``, ``axi_rst_n``, then the ``s_axil_aw*``,
       ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*`` and ``s_axil_r*`` ports in name order, then ``scan_out``

The north edge holds 588 pins, 522 of them over the centre of 173.5 um (one every 0.33 um). The south edge
holds 530 and the west edge 148 (one every 0.57 um). The clock ports are at x = 180.9 (``clk``) and 181.9 um
(``axi_clk``). The supply pins are the block's M9 straps.

Power
-----

The block runs at 0.7 V on one supply, ``VDD`` and ``VSS``, and draws about 60 mW (86 mA on each rail). The sign-off
power run of run F3 read 53.3 mW with the workload's activity, an estimate, since the macros' views are
typical-only. The chip's upper grid must land on the block's M9 straps, which
run north to south with each rail every 10.8 um. The block's IR budget assumes 16 um pads on a 30 um
checkerboard centred on the die, 12 columns by three rows, VDD and VSS alternating along both axes. The
block takes the whole 3% IR-drop limit by itself, so any drop in the chip's grid comes on top of it.

Hand-off views
--------------

``make handoff`` writes the base revision's views to ``build/flow/views`` and ``make handoff-change1`` the
changed revision's to ``build/change1/views``. Both come from the revision's final routed database.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Source
   * - ``ogu.gds``
     - layout, standard cells merged, memories as their abstract shapes
     - final DEF, streamed by KLayout with the kit's cell GDS
   * - ``ogu.lef``
     - abstract with pins and blockages of the used layers
     - final database
   * - ``ogu_slow.lib``, ``ogu_typical.lib``, ``ogu_fast.lib``
     - timing model at SS, TT and FF
     - final database with the extracted parasitics and the ``func`` constraints, one corner per session,
       without the constraints' driving cells
   * - ``ogu_slow.spef``, ``ogu_typical.spef``, ``ogu_fast.spef``
     - parasitics
     - one extraction of the final database: ASAP7 has one set of extraction rules, so the three files hold
       the same values
   * - ``ogu.v``
     - netlist without taps, fill and decaps
     - final database
   * - ``ogu_func.sdc``, ``ogu_shift.sdc``, ``ogu_flow.sdc``
     - constraints of each mode, and the flow's own
     - ``constraints/``

The memories have typical views only, which every corner reads with a 10% derate. Every figure that goes
through a memory (its paths in the timing models, power, IR drop) is therefore an estimate.
