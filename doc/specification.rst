Cottonwood-OGU specification
============================

Cottonwood-OGU gathers the dense B operand of a block-sparse GEMM into the order in which the tensor core
reads it. Shared memory sends the B tile and the A-operand metadata from the north. We decode each metadata
word into segment requests, read the segments from four staging banks, place their 16-bit lanes through a
crossbar and write the gathered 512-bit row into operand banks, which the tensor core reads from the south.

The block is one flat level, ``ogu``, built in ASAP7 for 1.1 GHz. It holds 14 SRAM macros and about 35,000
placed standard cells before the clock tree. Ports, protocols and registers are defined in the interface
specification, and this document does not repeat them.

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

``LANES`` is 32 lanes of 16 bits, the largest value that the requirements allow (they accept 16 lanes of
32 bits up to 32 lanes of 16 bits). Section Size gives the cell count that follows from it. The ports do not
depend on ``LANES``.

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

A macro is enabled only for work whose result reaches a port.

- A staging bank is written only by a tile beat that the bank select has given the banks, and read only at
  edge 1 of a granted segment request, once for each grant. A request without a bank reads nothing.
- A metadata buffer is written once for each metadata word. It is read only to decode a word that was
  written into it after its last read, so no word is read twice. A word that the decoder takes straight
  from the link is written and never read.

A read that no port uses cannot be seen at the ports, and it costs macro power, so this rule is checked at
the macro pins (Cottonwood-OGU design review, section Mutants).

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
own, each behind a buffer of its own.

Each macro is clocked up to 60 ps (at SS) ahead of the mean register arrival, as far as the setup of its
inputs allows with 30 ps to spare. Every macro input needs about 55 ps of hold, and with the macros clocked
with the registers that took about five hold buffers per write-data pin (5,319 of the 10,584 hold buffers
of run F3). The offset takes as much from the hold of the macros' outputs, which had at least 130 ps at
every corner in run F3. The metadata buffers' address inputs have the least setup, so those two macros
move least.

Port registers, whose budgets count from the mean register arrival, are kept near it. The tree builder
overloads the nets that feed the leaves at the ends of the strip, so every ungated leaf with a port register
more than 15 ps after the mean is moved to a buffer of its own, fed one level higher.

Clock-pin slew is held to 60 ps at TT. The tree stage judges it on placement estimates, which cannot foresee
how the router lays a leaf net (in runs F5 and R1 one leaf of the scheduler queue came out with long M3
runs and read 63 to 69 ps at TT against about 27 ps estimated). The ECO stage lists such leaves on the
extracted routing. Routing that leaf again at double width and spacing did not converge in run R1, so the
miss is open.

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each goes through its own
``ogu_reset_sync``, two flops without asynchronous clear, so assertion and release are both registered on the
domain's clock. Every flop, clock-gate enable and signal to the other domain uses these timed resets. A reset
that entered the flops' data logic directly would reach them at different times within a cycle, and the
domain that keeps running could then act on a half-reset transfer (Cottonwood-OGU design review, finding S2).
Every other flop has a synchronous reset, because no ASAP7 scan flop has an asynchronous one.

Every ready and valid output toward a neighbour is ANDed with its domain's raw reset input as well, so it
falls when the reset is asserted, without waiting for an edge (design review, finding R7). It is also ANDed
with the timed reset, because after a reset of two edges the raw input rises before the edge that clears
the registers behind the output. Internal logic
reads the registered value, never the gated port. The AXI readies are also held low by the core's timed
reset, which crosses to the ``axi_clk`` flops as an ordinary path between the related clocks, and a write
accepted before a core reset waits in the AXI domain until the core leaves reset.

- A core reset alone clears all state on ``clk`` (staging and metadata state, queue, window, pipeline,
  configuration including ``CONTROL.ENABLE``, and counters) and refills the credit ring. The AXI slave
  accepts no request meanwhile. The north links stay stopped after the reset until software has programmed
  the configuration and set ``ENABLE``, so no beat or word is taken with reset values.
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
     - timed
     - 1
     - 10 ns each
     - every port 40% of the period each way

``func`` holds ``scan_en`` and ``test_mode`` at 0 by case analysis. ``shift`` holds ``test_mode`` at 1 and
leaves ``scan_en`` free, so its paths into every scan flop and every clock gate's test enable are timed, with
the capture paths, at the shift period. ``shift`` also holds ``rst_n`` and ``axi_rst_n`` high, since the reset
synchronizers are not on a chain.

- Synthesis maps every flop to ``DFFHQN``, and the flow swaps each one for the ``SDFH`` scan flop of the same
  drive and threshold. Both have only a ``QN`` output, so the data inverts at every stage of a chain.
- The four flops of the two reset synchronizers are the only flops without scan. They stay out of the
  chains, and no chain ends on a first stage.
- Full scan uses 16 chains, and a chain holds flops of one clock only. Chain 0 holds the 80 ``axi_clk``
  flops. Chains 1 to 15 hold the 5,942 ``clk`` flops, 397 each in chains 1 to 14 and 384 in chain 15.
- The chains are stitched after global placement. Each clock's flops are cut into slices across the block,
  and each slice is walked in a serpentine of 10.8 um bands.
- Every clock gate is an ``ogu_clock_gate`` around an ICG cell whose test enable is ``scan_en``, so every
  gated register shifts.
- Each ``ogu_clock_gate`` is open while its domain is in reset, so that gated registers take their
  synchronous reset (Cottonwood-OGU design review, finding R8).

Floorplan
---------

Utilization is standard-cell area plus macro area over core area, as the placement report counts it. The
core edges sit 2.16 um inside the die on every side, which keeps the core on both the row grid (0.27 um) and
the M4 track grid (0.048 um), so macro pins land on tracks.

- Macro area follows from the kit's sizes, 2 x 16.72 x 21.6 + 4 x 16.72 x 84.0 + 8 x 8.36 x 28.0 = 722 +
  5,618 + 1,873 = 8,213 um².
- At 48%, the frozen netlist (4,290 um² of standard cells) needs a core of (4,290 + 8,213) / 0.48 =
  26,048 um². With a 4:1 die, that core is 79.1 um tall (die 333.65 x 83.41 um).
- An upright staging bank is 84.0 um tall and needs a row above it, so the core must be at least 86.16 um
  tall. The staging banks therefore set the core height at 320 rows (86.40 um).
- The 4:1 outline then gives a die of 362.88 x 90.72 um and a core of 358.56 x 86.40 um (30,980 um²).
- Utilization is 40.36% on the frozen netlist and 43.0% on the placed design (scan flops, port and repair
  buffers, taps and end caps included).

The specification's 48% is not met, and the miss stands open in ``signoff/pending`` with this reason. At
this core size, 48% would need about 6,660 um² of standard cells against the netlist's 4,290 um². A narrower core with wider west and east
margins would reach 48% on paper, but the die area is the same whichever way the spare area is placed,
because the banks fix the die height and the 4:1 outline its width.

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
     - 30.00
     - AXI slave and its registers, west pins
   * - Staging pair A
     - 55.04
     - bank 0 (MY, pins east), channel A of 21.6 um, bank 1 (R0, pins west)
   * - Centre
     - 173.48
     - tile input buffer and swizzle under the tile pins, schedule builder and bank select, configuration
       registers and counters, crossbar, transport registers, operand banks, read-port registers above the
       south pins
   * - Staging pair B
     - 55.04
     - bank 2 (MY, pins east), channel B of 21.6 um, bank 3 (R0, pins west)
   * - East end
     - 45.00
     - both metadata buffers stacked upright (R0, pins west) against the east core edge, decoder in the
       28.3 um west of them, metadata pins above them

The centre takes whatever the other regions leave of the core width.

- Staging banks and metadata buffers sit on the south core edge. Each staging bank leaves a strip of 2.4 um
  under the north core edge.
- The operand banks stand in four back-to-back pairs (bank 2\ *p* in R0 with pins west, bank 2\ *p* + 1 in MY
  with pins east), 15.12 um above the south core edge. The strip below them is left for the read-port
  registers over the south pins. The five gaps (at both ends of the centre and between pairs) are (173.48 - 8 x
  8.36) / 5 = 21.32 um each, to the nearest site, so the row runs from x = 108.54 to 239.36 um.
- A gap under 14 um between a macro and the core edge holds a hard placement blockage, and its rows are
  removed, because the tap insertion leaves rows under 14 um without a tap cell. Only the four 2.4 um strips
  above the staging banks need one. Every gap between two macros is about 21.3 um wide or more.
- Taps stand every 25 um along the rows, and rows stop 2 um short of every macro edge.
- The 512 staging read registers are held 2.5 um outside their bank's pin edge, on the row of the pin that
  feeds them, through global placement, and are then freed for legalization and repair. Otherwise the placer
  pulls them into the centre beside the crossbar, and the 240 ps macro read shares its cycle with 100 to
  170 um of wire.
- ``ogu_bank_select`` is kept as its own module in synthesis (83 cells). After global placement an EXCLUSIVE
  region of 10.8 x 5.4 um is drawn around the place where the placer put its cells, and detailed placement
  keeps them inside it. In run P6 the region lies 26.9 um from the centre of the schedule builder, whose
  pick loop reads the reservation. About four fifths of the region stays free for the change order's 80
  gates and three flops. A region given to global placement itself made the placer diverge.

Each staging bank is a wall 84 um tall that only M5 to M7 cross, and M6 is the only horizontal signal layer
over it. At a pitch of 0.064 um, M6 has 1,312 tracks over 84 um. The M6 straps take 12 of every 135 tracks,
which leaves about 1,195 for signals. The crossing counts below are estimates, since routing has not
finished.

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

Each staging channel (21.6 x 84 um, 1,814 um²) holds the 256 read registers of its pair and the hold buffers
of 276 macro inputs, about 200 um². The rest is routing room for the 534 macro pins that face it.

Pins sit on the die edge over the logic that they feed, on their layer's track grid. North and south pins
are on M5, west pins on M4. The tile link spreads over the centre and the metadata link over the east end.
``tc_rd_data`` spreads under the operand banks, with both clock ports, the read address and the scoreboard
pins in 12 um at the middle of the south edge. All 148 west pins spread evenly over the core height, scan
inputs and resets to the south, the AXI4-Lite ports in the middle and the scan outputs to the north. The
Cottonwood-OGU integration notes, section Pin order, give the order and spans.

Signals route on M2 to M7, since M1 holds the cells' own pins. M8 and M9 carry power only.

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
30 um checkerboard centred on the die, VDD and VSS alternating along both axes. On 362.88 x 90.72 um that is
12 columns at x = 16.44 + 30\ *i* and three rows at y = 15.36 + 30\ *j* um, VDD where *i* + *j* is even.
Each rail then has 18 pads, about 4.8 mA each. ``scripts/power_sources.py`` writes the feed points from the
routed database, five along each strap of the pad's rail under each pad.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 16 34

   * - Layer
     - Direction
     - Width and spacing (um)
     - Pitch per rail (um)
     - Connects
   * - M1, M2
     - along the rows
     - 0.018
     - 0.54
     - rails on every row edge, M1 to M2 along the rail
   * - M5
     - vertical
     - 0.12, 0.072
     - 4.32
     - down to the M2 rails, up to M6
   * - M6
     - horizontal
     - 0.288, 0.096
     - 8.64
     - up to M7
   * - M7
     - vertical
     - 0.544, 0.096
     - 21.6
     - up to M8
   * - M8
     - horizontal
     - 1.6, 0.4
     - 10.8
     - up to M9
   * - M9
     - vertical
     - 1.6, 0.4
     - 10.8
     - block supply pins and feed points
   * - Macro grid
     - vertical (M5)
     - 0.12, 0.072
     - 2.16
     - M5 straps over each macro, tied to its M4 supply stripes and to the M6 straps above

- The M7 straps only join M6 to M8. Signals may still use M7 between them.
- The default via arrays from M6 to M7 and from M8 to M9 break the cut spacing rules, so those vias use a cut
  pitch of 0.078 um and 0.114 um.
- Every macro has its supplies as M4 stripes across its width. The macro grid has M5 only and ties into the
  core's M6 straps, which pass over the macros, because a macro grid with M6 of its own left pieces of M6
  unconnected.
- The M8 and M9 pitch keeps at least one strap of each rail under every 16 um pad.
- The kit's stock grid has M5 and M6 at 5.4 um. Our M6 pitch is wider to leave tracks for the walls, and
  the straps take about 9% of the tracks of M5 and of M6.

The grid check after the power grid stage finds every VDD and VSS shape connected. The platform gives M8
and M9 no resistance, so the flow sets one for the IR analysis. No IR analysis has been run on this grid
yet, and the sign-off IR run on the routed database will give the drop.

Timing
------

Sign-off times the slow corner (SS, 0.63 V, 100 C) for setup and hold, and the fast corner for hold.

- Uncertainty is 27 ps for setup and 10 ps for hold, on both clocks.
- OCV derates are 5% early and late on cells and nets, and 10% on the macros.
- Minimum port delays are zero. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs carry 5 fF.
- Port budgets count from the mean clock arrival at the registers. We hold every register on a port path
  within 30 ps of that mean.
- Vt mix is LVT first, with RVT and SLVT allowed and SLVT below 25% of cells.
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

The port reference (the register nearest the mean arrival) is picked when the constraints are read, so the
flow reads them again whenever new parasitics are in, as sign-off picks it on extracted wires.

Hold needs the most care at the macros (55 ps) and at the ports, whose minimum delay is zero. Hold repair
puts its buffers beside the capturing pins, at both corners.

Placed timing
~~~~~~~~~~~~~

Run F2 placed the frozen RTL (slow corner, the derates above, ideal clocks, before the clock tree and hold
repair): WNS -84.9 ps, all in the pick loop of ``u_sched``, from the bank reservation through the grants and
the window refill into ``read_select``, ``window`` and ``queue_count`` (about 18 levels). The clock tree's
repair brought setup to -14.6 ps, and repair on global-route parasitics to +2.0 ps with hold +5.0 ps at the
fast corner (run F2). Placement alone is a noisy judge of this loop: run F1, on the RTL one change earlier,
placed at -25.8 ps on the same paths.

The flow's constraints leave ``scan_en`` free, so that shift paths get hold repair. Repair after the clock
tree leaves out setup from ``scan_en``, because no sign-off mode times it at 909 ps: ``func`` holds it at 0
and ``shift`` gives it 4,000 ps of the 10 ns period.

Paths through a macro rest on its typical-only view and are estimates.

Size
----

``LANES`` is 32, the largest value that the requirements allow, so the design cannot come nearer the first
estimate of 50,000 placed cells. The datapath is mostly registers and 2:1 or 4:1 selection, which ASAP7 maps
into few cells. The 32 x 32 crossbar of 16-bit lanes takes about 14,000 cells rather than the 25,000 or so
that the estimate implied, so the design stays near 35,000 cells before the clock tree and near 45,000 after
it. Nothing is added to reach the estimate.

The figures below are from run F2 on the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Figure
     - Value
     - Source
   * - ``LANES``
     - 32
     - RTL
   * - Standard cells
     - 33,707, and 14 macros
     - synthesis
   * - Flops
     - 6,024, four of them in reset synchronizers
     - synthesis
   * - Clock gates
     - 51
     - synthesis
   * - Standard-cell area
     - 4,290 um²
     - synthesis
   * - Macro area
     - 8,213 um²
     - kit sizes
   * - Placed standard cells
     - 34,862
     - placement
   * - Taps and end caps
     - 5,010
     - placement
   * - Standard cells after the clock tree and hold repair
     - 44,651 (8,462 hold buffers)
     - clock tree
   * - Standard cells after repair on global route
     - 44,842
     - global route
   * - Core
     - 358.56 x 86.40 um
     - floorplan
   * - Die
     - 362.88 x 90.72 um
     - floorplan

RTL freeze
----------

The RTL is frozen at the commit that run F2 synthesized. After freeze an RTL change needs a reason from a
report, a review finding or a failing test.

- Frozen netlist: 33,707 standard cells (4,290 um²) and 14 macros (8,213 um²), ``LANES`` = 32.
- The outline that 48% utilization gives on it, with the 4:1 die and the 2.16 um core margins of the
  floorplan above: core area (4,290 + 8,213) / 0.48 = 26,048 um², die 333.65 x 83.41 um, die area
  27,831 um².
- That die cannot hold the staging banks upright (84.0 um tall, with a row above), which need a core at
  least 86.16 um tall. The implemented outline stays at 362.88 x 90.72 um (die area 32,920 um², core
  358.56 x 86.40 um), at 43.0% utilization after placement. The miss of 48% stands in ``signoff/pending``.

Change order 1
--------------

Both revisions ship. In the base revision, tile writes win every staging bank. A waiting tile beat always
takes all four banks in the next cycle, because a tile row spans them.

The change gives gather reads the banks while the request window is full (all four entries hold requests). A
3-bit counter counts the consecutive cycles reserved for reads while a tile beat waits, whether or not a read
issues in them. After four such cycles the write wins the next cycle and the counter clears, so a waiting
write lands within five cycles. This differs from counting read grants only while no read can be granted for
want of a credit, where a count of grants would hold the beat until a credit returns.

- The decision is taken in each cycle from the registered window-full bit and the waiting beat, and is
  registered one cycle ahead, as in the base revision. A cycle in which no beat waits, the window is not
  full or the write wins clears the counter.
- A beat is ready for the banks in the cycle after it is taken from the link, or in the cycle after the
  previous beat was given the banks if that is later. A row 0 that waits for the previous tile is ready
  once that tile has retired.
- The base revision gives a ready beat the banks in the cycle in which it is ready. The changed revision
  gives them in that cycle or one of the next four, and in exactly the fifth while the window stays full.
  The staging banks sample the write at the third edge after the decision.
- Rows, their order and content and the issue-to-write latency are the same in both revisions. With a
  resident tile no write takes the banks, so the throughput of 1000 rows per kcycle holds in both.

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
