Cottonwood-OGU specification
============================

Cottonwood-OGU gathers the dense B operand of a block-sparse GEMM into the order in which the tensor core
reads it. Shared memory sends the B tile and the A-operand metadata from the north. We decode each metadata
word into segment requests, read the segments from four staging banks, place their 16-bit lanes through a
crossbar and write the gathered 512-bit row into operand banks, which the tensor core reads from the south.

The block is one flat level, ``ogu``, built in ASAP7 for 1.1 GHz. It holds 14 SRAM macros and about 50,000
placed cells. Ports, protocols and registers are defined in the interface specification, and this document
does not repeat them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Unit
     - Module
     - Holds
   * - Metadata unit
     - ``ogu_meta``
     - metadata input register, two metadata buffers (one filled while the other is read), the decoder into
       segment requests and its output register
   * - Staging banks
     - ``ogu_stage``
     - two-entry tile input buffer, expected row number, written-row count, row swizzle, four staging banks,
       one 128-bit read-data register per bank
   * - Bank select
     - ``ogu_bank_select``
     - bank reservation for tile writes against gather reads, registered one cycle ahead, and the address
       and enable selection of each staging bank
   * - Schedule builder
     - ``ogu_sched``
     - request queue, four-entry window, pick and update, credit count and ring pointer, issue registers,
       window-full register
   * - Element crossbar
     - ``ogu_xbar``
     - lane selects, ``LANES`` x ``LANES`` selection of 512/``LANES``-bit lanes, output register
   * - Operand banks
     - ``ogu_opnd``
     - transport registers (write data, lane mask, row address), eight operand banks, read-data register of
       the tensor-core port
   * - Control
     - ``ogu_ctrl``
     - AXI4-Lite slave on ``axi_clk``, configuration registers and counters on ``clk``

Kit cells stay behind wrappers. ``ogu_sram_128x64``, ``ogu_sram_256x128`` and ``ogu_rf_64x64`` hold the
macros, ``ogu_clock_gate`` the ICG cell and ``ogu_reset_sync`` the two-flop reset synchronizer.

``LANES`` is planned at 32 lanes of 16 bits. The requirements accept 16 lanes of 32 bits up to 32 lanes of
16 bits, and we set ``LANES`` after the first synthesis to the value whose placed cell count comes nearest
50,000. The ports do not depend on it.

Data flow and pipeline
----------------------

A segment is one 128-bit word of one staging bank. A gathered row takes at most four segments, and a pick
grants each staging bank at most once. Every grant of a pick belongs to the row of the oldest window entry,
so a row whose segments share a bank takes several picks.

- The first pick of a row takes an operand-row credit and writes every lane of the row, with zeros where
  none of its segments lands. Later picks write only their own lanes.
- A row is issued at the edge that registers its last grant.
- From any grant on, every stage advances without a stall.

Tile writes and gather reads share the staging banks. A tile write needs all four banks for one cycle, and
``ogu_bank_select`` registers one cycle ahead whether a write takes them, so a pick never meets a write on a
bank. Section Change order 1 gives the rule of each revision.

Edge 0 is the edge that registers a grant.

.. list-table::
   :header-rows: 1
   :widths: 8 16 48 28

   * - Edge
     - Stage
     - Registered or sampled at the edge
     - Place
   * - 0
     - Issue
     - grants, bank addresses, destination slot and lane selects
     - centre
   * - 1
     - Bank read
     - address and enable, sampled by the staging banks
     - staging pin edges
   * - 2
     - Read register
     - 4 x 128 bits of read data
     - staging channels
   * - 3
     - Crossbar
     - ``LANES`` output lanes, each selected from ``LANES`` input lanes or zero
     - centre
   * - 4
     - Transport
     - write data, lane mask and row address
     - above the operand banks
   * - 5
     - Operand write
     - write, sampled by the operand banks
     - operand macros

Issue to operand write takes five edges, and the latency is fixed. ``tc_issue_valid`` is high in the cycle
after the issue edge (cycle 0), and a read address presented in cycle *n* is sampled at edge *n* + 1. A read
presented in cycle 5 would therefore already return the new row. The tensor core's scoreboard assumes six
cycles and reads from cycle 6, so one edge is spare. It is kept for a crossbar split into two stages, which
would move the write to edge 6 and still serve a read from cycle 6.

The window pick and its update form a one-cycle loop. Each cycle the pick grants a set that uses each bank
at most once, and the update removes those grants and refills the window from the queue before the next
pick. The loop reads registers only (window entries, bank reservation, credit count), and its logic is
placed as one compact group.

The tensor-core read port has no register at its input. ``tc_rd_en`` and ``tc_rd_addr`` go straight to the
read pins of all eight operand banks, and the read data is registered before ``tc_rd_data``. Operand bank
*b* holds bits [64\ *b* + 63 : 64\ *b*] of every operand row, at the row number as address.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 7 20 16 14 25

   * - Use
     - Count
     - Kit macro
     - Wrapper
     - Size (um)
     - Ports
   * - Metadata buffers
     - 2
     - ``fakeram7_128x64``
     - ``ogu_sram_128x64``
     - 16.72 x 21.6
     - one read/write port, ``clk``
   * - Staging banks
     - 4
     - ``fakeram_256x128``
     - ``ogu_sram_256x128``
     - 16.72 x 84.0
     - one read/write port, ``clk``
   * - Operand banks
     - 8
     - ``fakeregfile_64x64``
     - ``ogu_rf_64x64``
     - 8.36 x 28.0
     - one read and one write port with bit mask, ``rclk`` and ``wclk`` both on ``clk``

Every signal pin of these macros lies on the left edge in M4, and the macros block M1 to M4. M4 runs
horizontally only, and the M4 obstruction of both fakeram macros covers their pin column, so their pins can
be reached only by an M4 wire from outside. Staging banks and metadata buffers therefore stand upright
(R0, MY, MX or R180) with their pin edge vertical. We keep the register files upright too.

The kit gives these macros a typical view only, so timing derates them by 10% at every corner. Read data
then comes 240 ps after the clock (218 ps in the view), and setup and hold are 55 ps each (50 ps in the
view). Every macro output is registered a short wire from its pin edge. The kit ships no model for
``fakeram7_128x64`` and one with the wrong ports for ``fakeregfile_64x64``, so the project has its own
models of all three.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Clock
     - ``func``
     - ``shift``
     - Source
   * - ``clk``
     - 909 ps
     - 10 ns
     - core clock, clocks every macro
   * - ``axi_clk``
     - 1818 ps
     - 10 ns
     - ``clk`` divided by two outside the block, synchronous with it

Both clocks are defined on their ports and timed together as related clocks. Every rising edge of
``axi_clk`` coincides with a rising edge of ``clk``, so a path between the domains is an ordinary
single-cycle path of 909 ps with no synchronizer and no exception. The ``axi_clk`` tree is balanced to the
mean latency of the ``clk`` tree. Macro clock pins hang on the register tree rather than a tree of their
own, so read and write paths see the same latency as the flops.

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each is asserted asynchronously and
released through its own ``ogu_reset_sync``. Every other flop has a synchronous reset, because no ASAP7 scan
flop has an asynchronous one. Every ready and valid output toward a neighbour is ANDed with its domain's
reset, so it falls when the reset is asserted, without waiting for an edge.

- A core reset alone clears all state on ``clk`` (staging and metadata state, queue, window, pipeline,
  configuration and counters) and refills the credit ring. The AXI slave accepts no request meanwhile,
  because the registers behind it are in reset.
- An AXI reset alone clears only the slave's protocol state. Configuration, counters and core traffic go on.

The interface specification, section Resets, gives the behaviour at each port.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 20 44

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Port budgets
   * - ``func``
     - 0
     - 0
     - 909 and 1818 ps
     - Cottonwood-OGU integration notes, section Port timing
   * - ``shift``
     - 1
     - 1
     - 10 ns each
     - every port 40% of the period each way

Each mode holds ``scan_en`` and ``test_mode`` by case analysis.

- Full scan uses 16 chains. A chain holds flops of one clock only, and no chain ends on a synchronizer's first
  stage. Only the reset synchronizer flops stay out of the chains.
- Every clock gate is an ``ogu_clock_gate`` around an ICG cell whose test enable is ``scan_en``, so every
  gated register shifts.
- Each ``ogu_clock_gate`` is open while its domain is in reset, so that gated registers take their
  synchronous reset (Cottonwood-OGU design review, finding R8).

Floorplan
---------

Utilization is standard-cell area plus macro area over core area, as the placement report counts it. The
figures that rest on the first synthesis are estimates and stand in the table of section Estimates.

- Macro area follows from the kit's sizes, 2 x 16.72 x 21.6 + 4 x 16.72 x 84.0 + 8 x 8.36 x 28.0 = 722 +
  5,618 + 1,873 = 8,213 um².
- At 48%, the core is (6,000 + 8,213) / 0.48 = 29,610 um².
- The outline is 4:1. A core margin of about 1.2 um on every side adds about 1,050 um², so the die is
  sqrt(30,660 / 4) = 87.5 um tall and 350 um wide. The core is then about 347.6 x 85.05 um (315 rows of
  0.27 um), at 48.1%.
- An upright staging bank needs a core at least 84.24 um tall (312 rows), which is a die of 86.6 x 346.6 um
  and a core of about 28,990 um². At 48% that needs 0.48 x 28,990 - 8,213 = 5,700 um² of standard cells.
  With less, the staging banks set the core height and the utilization falls below 48%.

Macro placement follows the data flow. The staging banks stand in two pairs, each pair facing one shared
channel, on either side of a centre that holds the crossbar and the operand banks. So no 512-bit bus runs
along the strip, and only staging traffic and a little control cross a staging bank.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - From west
     - Width (um)
     - Contents
   * - West end
     - 30
     - AXI slave and its registers, west pins
   * - Staging pair A
     - 55
     - bank 0 (MY, pins east), channel A of 21.6 um, bank 1 (R0, pins west)
   * - Centre
     - about 160
     - tile input buffer and swizzle under the tile pins, schedule builder and bank select, configuration
       registers and counters, crossbar, transport registers, operand banks along the south edge,
       tensor-core port registers above the south pins
   * - Staging pair B
     - 55
     - bank 2 (MY, pins east), channel B of 21.6 um, bank 3 (R0, pins west)
   * - East end
     - about 48
     - both metadata buffers stacked upright (R0, pins west) in the south-east corner of the core, decoder
       beside them, metadata input register and pins above them

The centre takes whatever the other regions leave of the core width.

- Staging banks sit flush with the south core edge. The 1 um left above each of them holds a hard placement
  blockage.
- The operand banks stand in four back-to-back mirrored pairs (R0 with pins west, then MY with pins east),
  flush with the south core edge. The three channels between pairs are 16 um wide, so the row is
  4 x 16.72 + 3 x 16 = 114.9 um long. Centred in the centre region, it leaves about 22 um at either end.
- Every gap beside a macro is at least 14 um wide or holds a hard placement blockage, because the tap
  insertion leaves rows under 14 um without a tap cell.
- Every pin edge keeps room for about five hold buffers on each macro input, because every macro input needs
  55 ps of hold.
- ``ogu_bank_select`` is placed as one group beside the schedule builder. A partial placement blockage of
  40% over about 150 um² around it keeps 90 um² free, room for the change order's 80 gates and three flops
  and for moving up to 300 cells (about 36 um²).

Each staging bank is a wall 84 um tall that only M5 to M7 cross, and M6 is the only horizontal layer over it.
At a pitch of 0.064 um, M6 has 1,312 tracks over 84 um. The M6 straps take 12 of every 135 tracks, which
leaves about 1,195 for signals.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Wall
     - Signals crossing on M6
     - Count
     - Tracks used
   * - bank 1
     - write and read data of banks 0 and 1, their controls, AXI requests and responses, resets and scan
     - about 640
     - about 54%
   * - bank 2
     - write and read data of banks 2 and 3, their controls, segment requests and metadata control
     - about 640
     - about 54%
   * - bank 0, bank 3
     - AXI traffic (bank 0) or metadata traffic (bank 3), resets and scan
     - about 110
     - about 9%

Staging traffic alone (256 bits of write data, 256 of read data and about 30 controls) takes 45% of a wall.
Every wall stays below the global-route limit of 85%.

Each staging channel holds 256 read-data flops and the hold buffers of 276 macro inputs, about 200 um² in
1,810 um². The rest is routing room for the 534 macro pins that face it.

Pins lie over the logic that they feed. The tile link sits on the north edge over the centre and the
metadata link at its east end. ``tc_rd_data`` and the scoreboard pins sit on the south edge under the
operand banks, with both clock ports at the middle of that edge. AXI4-Lite, resets and test ports sit on
the west edge. The Cottonwood-OGU integration notes, section Pin order, give the order.

Signals route on M1 to M7. M8 and M9 carry power only.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16

   * - Consumer
     - Count
     - Each (mW)
     - Total (mW)
   * - Staging bank (``fakeram_256x128``)
     - 4
     - 4.0
     - 16.0
   * - Metadata buffer (``fakeram7_128x64``)
     - 2
     - 1.5
     - 3.0
   * - Operand bank (``fakeregfile_64x64``)
     - 8
     - 2.0
     - 16.0
   * - Standard cells (estimate)
     -
     -
     - 25
   * - Block
     -
     -
     - 60

The macro figures are fixed assumptions of the specification. At 0.7 V, 60 mW is 60 / 0.7 = 86 mA on each rail.
The operand banks put 16 mW into the south of the centre, the densest load in the block.

The kit's macro views also carry a placeholder clock energy of 1.345 pJ per edge on every clock pin. With 22
clock pins (one on each fakeram, two on each register file) and two edges per cycle, that is 22 x 2 x 1.345
pJ x 1.1 GHz = 65 mW on top of the figures above. The build writes run-time copies of the three Liberty views
without the macros' internal energy, and sign-off reads those copies and adds the figures above, so each
macro counts once.

The IR-drop limit is 3% per rail, 21 mV at 0.7 V. The block is one level and takes all of it, and we design
for 2% (14 mV).

Sign-off feeds each rail where the chip's upper grid lands on the block's M9 straps. We take 16 um pads on a
30 um checkerboard, VDD and VSS alternating along both axes, centred on the die. On 350 x 87.5 um that is 12
columns at x = 10 + 30\ *i* and three rows at y = 13.75 + 30\ *j* um, VDD where *i* + *j* is even. Each rail
then has 18 pads, about 4.8 mA each. The feed points lie on the straps of the pad's rail under each pad.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 38

   * - Layer
     - Direction
     - Width (um)
     - Pitch per rail (um)
     - Connects
   * - M1, M2
     - along the rows
     - 0.018
     - 0.54
     - rails on every row edge, M1 to M2 along the rail
   * - M5
     - vertical
     - 0.12
     - 4.32
     - down to the M2 rails, up to M6
   * - M6
     - horizontal
     - 0.288
     - 8.64
     - up to M9 at every crossing of the same rail
   * - M8
     - horizontal
     - 1.6
     - 7.5
     - M9 at every crossing of the same rail
   * - M9
     - vertical
     - 1.6
     - 7.5
     - feed points, two straps of each rail under every pad
   * - Macro grids
     - vertical (M5)
     - 0.12
     - 2.16
     - M5 straps over each macro, tied to its M4 supply stripes and to the M6 straps

The M5 and M6 pitches are twice the kit's stock grid, to leave M5 free for the north-south buses and M6 for
the walls. Each takes about 9% of its layer's tracks. A hand estimate at the mean load (2.8 uA/um² per rail)
puts these pitches well inside the target.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Part of the path
     - Drop (mV, estimate)
   * - M8 and M9 mesh from the pads (about 1.7 ohm per square, 1,800 um² per pad)
     - 1.0
   * - M6 to M9 via stacks (about 180 uA through about 6 ohm each)
     - 1.1
   * - M6 straps
     - 0.2
   * - M5 straps
     - 0.4
   * - M2 to M5 via stacks
     - 0.3
   * - M1 and M2 rails
     - 0.1
   * - Total at the mean load
     - 3.1

Under the operand banks the load is about four times the mean. The local parts of the path (2.1 mV) then grow
to about 8.5 mV, and the total to about 10 mV, still inside the 14 mV target. The sign-off IR run on the
routed database replaces these figures.

Timing
------

Sign-off times the slow corner (SS, 0.63 V, 100 C) for setup and hold, and the fast corner for hold.

- Uncertainty is 27 ps for setup and 10 ps for hold, on both clocks.
- OCV derates are 5% early and late on cells and nets, and 10% on the macros.
- Minimum port delays are zero. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs carry 5 fF.
- Port budgets count from the mean clock arrival at the registers. We hold every register on a port path
  within 30 ps of that mean.
- Vt mix is LVT first, with SLVT only where repair needs it and below 25% of cells.
- Every port and every macro output is registered at its own edge. The long wires (staging channels to the
  centre and back) each have a cycle of their own.

A ``clk`` path has 909 - 27 = 882 ps. The planned delays below include
the late derate and the capturing setup (30 ps for a scan flop, 55 ps for a macro), with 70 ps of clock to Q
for a flop. The clock tree's own derate below its common point costs about 20 ps more on every path, taken
from the margin.

.. list-table::
   :header-rows: 1
   :widths: 36 34 10 10 10

   * - Path
     - Planned delay (ps)
     - Total
     - Available
     - Margin
   * - north inputs to first register
     - buffer and wire 80, setup 30
     - 110
     - 472
     - 362
   * - north ready outputs
     - clock to Q 70, reset gate and wire 80
     - 150
     - 472
     - 322
   * - issue registers to staging pins (edge 0 to 1)
     - 70, wire of 110 um 150, hold buffers 30, setup 55
     - 305
     - 882
     - 577
   * - tile buffer to staging pins
     - 70, swizzle 50, wire of 190 um 250, hold buffers 30, setup 55
     - 455
     - 882
     - 427
   * - staging read (edge 1 to 2)
     - macro read 240, wire 30, setup 30
     - 300
     - 882
     - 582
   * - crossbar (edge 2 to 3)
     - 70, channel to centre 150, select decode 90, 32-input AND-OR 180, setup 30
     - 520
     - 882
     - 362
   * - transport (edge 3 to 4)
     - 70, wire 90, setup 30
     - 190
     - 882
     - 692
   * - operand write (edge 4 to 5)
     - 70, wire 30, hold buffers 30, setup 55
     - 185
     - 882
     - 697
   * - pick loop
     - 70, pick 250, update and refill 200, wire 50, setup 30
     - 600
     - 882
     - 282
   * - ``tc_rd_en``, ``tc_rd_addr`` to operand read pins
     - buffer and fanout to eight banks 215, hold buffers 30, setup 55
     - 300
     - 562
     - 262
   * - operand read to port register
     - macro read 240, wire 30, setup 30
     - 300
     - 882
     - 582
   * - south outputs
     - 70, wire and output buffer 100
     - 170
     - 427
     - 257
   * - south inputs to first register
     - buffer and wire 80, setup 30
     - 110
     - 562
     - 452
   * - crossings between ``axi_clk`` and ``clk``
     - 70, wire of 150 um 200, decode 100, setup 30
     - 400
     - 882
     - 482
   * - AXI4-Lite ports, worse of input and output
     - 70, logic and wire 80
     - 150
     - 891
     - 741

A port path has 882 ps less its outside budget, and an AXI4-Lite port on ``axi_clk`` has 1818 - 27 - 900 =
891 ps. With its 320 ps outside, the tensor-core address path takes 620 of 909 ps.

Apart from each mode's case analysis, the reset ports carry the only timing exceptions (Cottonwood-OGU
integration notes, section Port timing).

Hold needs the most care at the macros (55 ps) and at the ports, whose minimum delay is zero. Hold repair
puts its buffers beside the capturing pins, at both corners.

Estimates
---------

These figures rest on the plan, not on a netlist. The trial netlist's figures replace them, and the outline
is fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Figure
     - Value
     - Basis
   * - ``LANES``
     - 32
     - planned
   * - Placed standard cells
     - 50,000
     - estimate
   * - Mean cell area
     - 0.12 um²
     - estimate
   * - Standard-cell area
     - 6,000 um²
     - estimate
   * - Macro area
     - 8,213 um²
     - kit sizes, fixed
   * - Core area at 48%
     - about 29,600 um²
     - estimate
   * - Core
     - about 347.6 x 85.05 um
     - estimate
   * - Die
     - about 350 x 87.5 um
     - estimate
   * - Standard-cell power
     - about 25 mW
     - estimate

RTL freeze
----------

RTL freeze is not yet declared.

Change order 1
--------------

Both revisions ship. In the base revision, tile writes win every staging bank. A waiting tile beat always
takes all four banks in the next cycle, because a tile row spans them.

The change gives gather reads the banks while the request window is full (all four entries hold requests).
A 3-bit counter counts the consecutive cycles reserved for reads while a tile beat waits, whether or not a
read issues in them. After four such cycles the write wins the next cycle and the counter clears, so a
waiting write lands within five cycles.

The base revision is built so that the change touches only ``ogu_bank_select``.

- The window-full register is kept in the base by the ``WINDOW_FULL_CYCLES`` performance counter, and the
  change taps it.
- The tile buffer's pop and its ``smem_tile_ready`` logic read the bank-select decision, not the window, so
  the change alters only the decision and adds its counter.

The change is about 80 gates and three flops. It is an RTL patch applied to a copy of the sources, and a
scripted ECO on the routed base database, with its own sign-off configuration that keeps the same limits and
adds a table of what is frozen. The clock tree, macros, pins and base placement stay as they are. At most 300
standard cells are added or moved, new flops join the nearest existing clock leaf and scan chain, and every
target of the base revision holds.
