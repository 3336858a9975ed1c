Cottonwood-OGU interface
========================

The unit has one level, ``ogu``. Every port below is a top-level port. Widths follow ``LANES`` only inside
the crossbar, so the ports are the same for every lane count.

Conventions
-----------

- Cycle *n* is the interval after clock edge *n* of ``clk``. A signal "in cycle *n*" is sampled at edge *n + 1*.
- A valid/ready transfer happens at an edge where both are high. Valid never waits for ready, and data is
  held with valid until the transfer.
- Bit 0 is the least significant bit of every bus. Lane, slot and element numbers count from the low end.
- An operand row is 512 bits. A slot is one quarter of a row (128 bits), a segment is one 128-bit word of a
  staging bank, and an element position is one 16-bit field (32 per row). In FP8 an element position holds
  a pair of FP8 values.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 909 ps
   * - ``axi_clk``
     - in
     - 1
     -
     - south
     - AXI4-Lite clock, ``clk`` divided by two, rising edges on every other ``clk`` rising edge
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core domain reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - west
     - AXI domain reset, active low
   * - ``smem_tile_valid``
     - in
     - 1
     - clk
     - north
     - tile beat valid
   * - ``smem_tile_row``
     - in
     - 8
     - clk
     - north
     - tile row number of the beat
   * - ``smem_tile_data``
     - in
     - 512
     - clk
     - north
     - one tile row
   * - ``smem_tile_ready``
     - out
     - 1
     - clk
     - north
     - tile beat accepted
   * - ``smem_meta_valid``
     - in
     - 1
     - clk
     - north
     - metadata word valid
   * - ``smem_meta_data``
     - in
     - 64
     - clk
     - north
     - one metadata word
   * - ``smem_meta_ready``
     - out
     - 1
     - clk
     - north
     - metadata word accepted
   * - ``tc_issue_valid``
     - out
     - 1
     - clk
     - south
     - one operand row issued this cycle
   * - ``tc_issue_row``
     - out
     - 6
     - clk
     - south
     - operand row number of the issued row
   * - ``tc_release``
     - in
     - 1
     - clk
     - south
     - the tensor core frees one operand row
   * - ``tc_online``
     - out
     - 1
     - clk
     - south
     - high from the first cycle after a core reset until the next core reset; the credit ring is full when
       it rises
   * - ``tc_rd_en``
     - in
     - 1
     - clk
     - south
     - operand read enable
   * - ``tc_rd_addr``
     - in
     - 6
     - clk
     - south
     - operand row to read
   * - ``tc_rd_data``
     - out
     - 512
     - clk
     - south
     - operand row, two cycles after its address
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - axi_clk
     - west
     - write address handshake
   * - ``s_axil_awaddr``, ``s_axil_awprot``
     - in
     - 12, 3
     - axi_clk
     - west
     - write address, protection (ignored)
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - axi_clk
     - west
     - write data handshake
   * - ``s_axil_wdata``, ``s_axil_wstrb``
     - in
     - 32, 4
     - axi_clk
     - west
     - write data and byte strobes
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - axi_clk
     - west
     - write response handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - axi_clk
     - west
     - write response
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - axi_clk
     - west
     - read address handshake
   * - ``s_axil_araddr``, ``s_axil_arprot``
     - in
     - 12, 3
     - axi_clk
     - west
     - read address, protection (ignored)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - axi_clk
     - west
     - read data handshake
   * - ``s_axil_rdata``, ``s_axil_rresp``
     - out
     - 32, 2
     - axi_clk
     - west
     - read data and response
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - scan shift enable, 0 in function
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - test mode, 0 in function
   * - ``scan_in``
     - in
     - 16
     - clk, axi_clk
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk, axi_clk
     - west
     - scan chain outputs, tied low in the RTL and driven by the chains after scan insertion. Chain 0 holds
       the ``axi_clk`` flops and chains 1 to 15 the ``clk`` flops.

Every output toward a neighbour that completes a handshake (``smem_tile_ready``, ``smem_meta_ready``,
``tc_issue_valid``, ``tc_online`` and the AXI ready and valid outputs) is a register ANDed with its domain's
raw and timed resets, so it falls as soon as the reset is asserted.

Tile link
---------

A tile is the dense B operand: ``TILE_ROWS`` rows of 512 bits, sent as one beat per row in row order
0, 1, ..., ``TILE_ROWS`` - 1. Each beat carries its row number on ``smem_tile_row``.

- Quarter *q* of a beat (``smem_tile_data[128q+127:128q]``) is written into staging bank (*q* + *r*) mod 4 at
  address *r*, where *r* is the row number.
- The unit expects row 0 of a new tile after the last row of the previous tile, and row *r* + 1 after row *r*.
  A beat whose row number is not the expected one is accepted and dropped, and counts in ``BEATS_DROPPED``.
- ``smem_tile_ready`` is low while the two-entry input buffer is full. While a beat waits in the buffer for
  the staging banks, ``smem_tile_ready`` can also be low when the buffer is not full. The buffer empties as
  the bank select gives its beats the staging banks (section Bank select). A beat with row 0 stays in the
  buffer until no request of the previous tile is left to issue, so the link stalls at a tile boundary until
  the previous tile's gathers are done. Requests whose metadata has not arrived yet count as left to issue,
  so the previous tile's last metadata word must arrive before the next tile can start.
- A beat is written when the bank select gives it the staging banks. The written-row count of the tile is
  then *r* + 1, or 256 for the tile's last row (``TILE_ROWS`` - 1), so that once the tile is complete a
  request with a coordinate at or above ``TILE_ROWS`` also enters the window. The count starts again at 1
  when row 0 of the next tile is written, which cannot happen before the previous tile has been handed over.

Metadata link
-------------

One 64-bit metadata word describes one gathered operand row. A tile has ``META_ROWS`` words (1 to 128), sent
in order. The words of tile *k* are the *k*-th group of ``META_ROWS`` words after reset, and go into metadata
buffer *k* mod 2. A buffer is free again once every request of its tile has issued, so metadata can run up
to two tiles ahead of the gathers. ``smem_meta_ready`` is low while the buffer that the next word would fill
still holds a tile. It is also low in cycles in which the decoder reads the buffer that is being filled,
because each buffer is a single-port memory and the read wins.

Word layout
~~~~~~~~~~~

The word gives a 32-bit element bitmap (bit *p* for element position *p* of the row) and one tile-row
coordinate per slot. ``FORMAT`` selects the layout.

.. list-table::
   :header-rows: 1

   * - Field
     - BF16 (``FORMAT`` = 0)
     - FP8 (``FORMAT`` = 1)
   * - bitmap[7:0]
     - w[7:0]
     - w[7:0]
   * - bitmap[15:8]
     - w[15:8]
     - w[23:16]
   * - bitmap[23:16]
     - w[31:24]
     - w[39:32]
   * - bitmap[31:24]
     - w[39:32]
     - w[55:48]
   * - coordinate of slot 0
     - w[23:16]
     - w[15:8]
   * - coordinate of slot 1
     - w[23:16]
     - w[31:24]
   * - coordinate of slot 2
     - w[47:40]
     - w[47:40]
   * - coordinate of slot 3
     - w[47:40]
     - w[63:56]

In BF16 a word holds two K-blocks of 16 bitmap bits and one 8-bit coordinate each (bits 63:48 are ignored).
In FP8 it holds four K-blocks of 8 bitmap bits and one coordinate each.

Decode
~~~~~~

Slot *s* of a gathered row takes quarter *s* of tile row ``coord[s]``, which lies in staging bank
(*s* + ``coord[s]``) mod 4 at address ``coord[s]``. A segment request (bank, row, slot) is made for each slot
whose
eight bitmap bits are not all zero, in slot order. A row whose bitmap is all zero makes one request that
reads no bank and writes the whole row as zeros. The decoder marks each row's last request.

Element position *p* (slot *p* / 8, element *p* mod 8) of the row before the crossbar is
``tile[coord[s]][128s + 16e + 15 : 128s + 16e]`` if bitmap bit *p* is set, and zero otherwise.

A coordinate must be below ``TILE_ROWS``. A larger one does not stall the unit, but its lanes are
unspecified.

Swizzle patterns
~~~~~~~~~~~~~~~~

The crossbar places ``LANES`` lanes of 512 / ``LANES`` bits. With *S* = ``LANES`` / 4 lanes per slot, input lane
*i* = *s* *S* + *j* is lane *j* of slot *s*. Output lane *o* takes input lane src(*o*):

.. list-table::
   :header-rows: 1

   * - ``SWIZZLE``
     - Name
     - src(*o*)
   * - 0
     - linear
     - *o*
   * - 1
     - XOR
     - *s* *S* + (*j* XOR *s*), with *o* = *s* *S* + *j*
   * - 2
     - rotate
     - ((*s* + *R*) mod 4) *S* + *j*, with *o* = *s* *S* + *j* and *R* = operand row number mod 4
   * - 3
     - interleave
     - *s* *S* + *j*, with *o* = 4 *j* + *s*

Schedule and issue
------------------

Requests wait in a queue and move in order into a four-entry window. A request enters the window only when
its tile row has been written (row below the written-row count of the tile it belongs to). A request without
a bank waits for row 0 of its tile, so that no tile retires before its data has started to arrive.

Each cycle the pick grants window entries, oldest first. An entry is granted when it belongs to the same
operand row as the oldest entry and its bank is neither reserved by a tile write nor granted to an older
entry in this cycle. A request without a bank is granted whenever it is the oldest. Grants are removed from
the window at once, and the next pick sees the refilled window.

- A row's first pick takes an operand-row credit and is made only when one is free. It writes every lane of
  the row, with zeros in lanes whose slot is not granted in that pick. Later picks of the row write only the
  lanes of their granted slots (masked write).
- Operand rows are used in ring order 0, 1, ..., 63, 0. The credit count is 64 after reset.
- A row is issued at the edge that registers its last grant. ``tc_issue_valid`` is high for one cycle per row,
  in the cycle after that edge, with ``tc_issue_row``. Rows issue in metadata order.
- The row is written into the operand banks at the fifth edge after its issue edge. The tensor core may read
  it from the sixth cycle after ``tc_issue_valid`` (the address presented in cycle 6 counting from the cycle
  of ``tc_issue_valid`` as 0).

Throughput is one row per cycle when each row's requests fall in distinct banks, the request queue is fed,
no tile write takes the banks and credits are free.

Bank select
~~~~~~~~~~~

A tile write needs all four staging banks for one cycle. The reservation is registered one cycle ahead, and
the pick grants nothing that needs a bank in a reserved cycle. The two revisions differ only here.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Revision
     - Bank select
   * - base
     - A waiting tile beat always takes the banks in the next cycle. With beats offered in every cycle the
       tile link takes one in every cycle, apart from a row 0 that waits for the previous tile.
   * - changed (change order 1)
     - While the request window is full (all four entries hold requests), the reads keep the banks for up to
       four cycles in a row while a beat waits, and the beat takes them in the fifth. Every waiting beat is
       therefore written within five cycles. While the window stays full, the tile link takes one beat in
       five cycles, so a beat offered in every cycle sees ``smem_tile_ready`` low for four cycles and is
       taken in the fifth. When the window is not full, a waiting beat takes the banks in the next cycle,
       as in the base revision.

The gathered rows, their order and content, the issue-to-write latency, the registers and every other port
are the same in both revisions. Only the cycles in which beats are taken and rows issue differ.

Read port
---------

``tc_rd_en`` and ``tc_rd_addr`` presented in cycle *n* are sampled by all eight operand banks at edge *n* + 1.
The data is registered at edge *n* + 2 and appears on ``tc_rd_data`` in cycle *n* + 2. ``tc_rd_data`` holds
its value while no read is made. A read sampled at the same edge as a write of that row returns the old
content.

``tc_release`` returns one credit for each cycle in which it is high. Rows are released in ring order, and
only after they were issued. A release while all 64 credits are free is ignored.

Registers
---------

The AXI4-Lite slave decodes ``awaddr[11:2]`` and ``araddr[11:2]``. It handles one write and one read at a
time, independently. A write takes AW and W in either order or together. A mapped address answers OKAY
(``2'b00``) and an unmapped one SLVERR (``2'b10``, reads return zero). Writes honour ``wstrb``. A write to a
read-only register is ignored and answers OKAY. Configuration registers and counters are clocked by ``clk``.
``bvalid`` rises only after the register holds the new value, so a read issued after the response returns
it.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4F475501
     - constant
   * - 0x004
     - ``CONFIG``
     - RW
     - 0
     - [0] ``FORMAT`` (0 BF16, 1 FP8), [5:4] ``SWIZZLE``
   * - 0x008
     - ``GEOMETRY``
     - RW
     - 0x007F00FF
     - [7:0] ``TILE_ROWS`` - 1, [22:16] ``META_ROWS`` - 1
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x00004003
     - [0] online, [1] idle (no tile open, no metadata held, queue and window empty, where a tile is open
       from the acceptance of its row 0 until its last row is written and its last request has issued),
       [14:8] free credits
   * - 0x010
     - ``COUNTER_CLEAR``
     - WO
     - 0
     - writing 1 to bit 0 clears every counter
   * - 0x014
     - ``CONTROL``
     - RW
     - 0
     - [0] ``ENABLE``: the north links are taken only while it is 1
   * - 0x020
     - ``ROWS_ISSUED``
     - RO
     - 0
     - operand rows issued
   * - 0x024
     - ``BEATS_WRITTEN``
     - RO
     - 0
     - tile beats written into the staging banks
   * - 0x028
     - ``BEATS_DROPPED``
     - RO
     - 0
     - tile beats dropped for an unexpected row number
   * - 0x02C
     - ``CONFLICT_CYCLES``
     - RO
     - 0
     - cycles in which an entry of the oldest row was not granted because its bank was taken by an older
       grant or by a tile write, not counted while the row waits for a credit
   * - 0x030
     - ``WINDOW_FULL_CYCLES``
     - RO
     - 0
     - cycles in which all four window entries hold requests
   * - 0x034
     - ``CREDIT_STALL_CYCLES``
     - RO
     - 0
     - cycles in which the oldest row waits for a credit
   * - 0x038
     - ``META_WORDS``
     - RO
     - 0
     - metadata words accepted

Reserved bits and ``COUNTER_CLEAR`` read as zero. Counters are 32 bits and wrap. A clear in the same cycle as
an increment leaves the counter at zero.

``FORMAT``, ``SWIZZLE`` and ``META_ROWS`` are taken when a tile's first metadata word is accepted and stay with
that tile. ``TILE_ROWS`` is taken when a tile's row 0 is accepted. A write to ``CONFIG`` or ``GEOMETRY``
therefore
takes effect from the next tile, and software changes them only while ``STATUS.idle`` is 1.

``smem_tile_ready`` and ``smem_meta_ready`` are low while ``CONTROL.ENABLE`` is 0. A core reset clears it, so
after reset software programs ``CONFIG`` and ``GEOMETRY`` first and then sets ``ENABLE``. Clearing ``ENABLE``
stops the links from the cycle after the write is performed. Requests already taken are gathered and
issued as usual.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Tile write and gather read of the same bank in one cycle
     - Cannot happen. The reservation made one cycle ahead gives the cycle to the write. In the changed
       revision, while the window is full, it gives up to four cycles in a row to the reads first.
   * - Gather of a row that is still being written
     - The request waits outside the window until the row's beat is written, then reads the new data.
   * - New tile against requests of the old tile
     - Row 0 of the new tile waits in the input buffer until every request of the old tile has issued,
       so every gather of a tile reads that tile's data.
   * - Metadata word for a buffer still in use
     - ``smem_meta_ready`` stays low until the buffer's tile has issued its last request.
   * - AXI write against the core's use of a configuration register
     - The tile in progress keeps the values it took at its start.
   * - AXI write to ``COUNTER_CLEAR`` against a counter increment
     - The counter reads zero afterwards.
   * - AXI read and write of the same register in flight together
     - The read returns the old or the new value. The order is free.
   * - ``tc_release`` in the cycle of a row's first pick
     - Both take effect, so the credit count is unchanged.
   * - Metadata of the next tile before its first beat
     - Every request carries its tile. It enters the window only after row 0 of its own tile is written and
       only for rows below that tile's written-row count, so it never reads the previous tile.
   * - First beat of the next tile before the last metadata word of the current tile
     - The beat waits in the input buffer. The current tile has ``META_ROWS`` words, and until the last of
       them has been decoded and its requests have issued, the tile is not handed over.
   * - AXI write accepted, then a core reset before the register is written
     - The write stays pending while the core domain is in reset and is performed at the first ``clk`` edge
       after the reset ends. ``bvalid`` follows as usual.
   * - Tensor-core read of a row in the cycle of its write
     - Returns the old content. A read from the sixth cycle after ``tc_issue_valid`` returns the new row.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each goes through a two-stage synchronizer
on its own clock, for assertion as well as release, so a domain enters and leaves reset at an edge of its own
clock, two edges after its reset input changes. Inside the block only these timed resets are used.

Each handshake output toward a neighbour is also ANDed with the raw reset input of its domain and with the
domain's timed reset. The raw input makes it fall within one core period of the reset port falling, without
waiting for an edge. The timed reset keeps it low until the registers behind it have taken their reset,
because after a reset of two edges the input rises before the edge that clears them. These are
``smem_tile_ready``, ``smem_meta_ready``, ``tc_issue_valid`` and ``tc_online`` for the core reset, and
``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` for the AXI
reset. In the two edges between the reset input falling and the timed reset, the domain can take a transfer
that the neighbour saw refused. That transfer belongs to the traffic that the reset discards. In the AXI
domain it is a write or read that the master was offering, so it is either performed or lost.

While the core domain is in reset, ``smem_tile_ready``, ``smem_meta_ready``, ``tc_issue_valid`` and
``tc_online`` are low and ``tc_release`` and ``tc_rd_en`` are ignored. ``tc_rd_data`` is zero from the third
``clk`` edge after ``rst_n`` falls. The AXI slave sees the core's timed reset at its own edges, so
``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low from the fourth ``clk`` edge after
``rst_n``
falls at the latest, until at most one ``clk`` cycle after ``tc_online`` rises. An AXI transfer that completes
before they fall is one that the core has not yet been reset for. A core reset clears
the staging and metadata state, the queue and window, the pipeline, the counters and the configuration
registers including ``CONTROL.ENABLE``, and refills the credit ring. A half-sent tile is lost, and its
remaining beats are dropped until a beat with row 0 arrives. The staging banks, metadata buffers and operand
banks keep their contents through a reset, but no row is presented to the tensor core again until it is
issued anew.

A write is performed at the first ``clk`` edge after both its address and its data have been taken. An AXI
access that was accepted before a core reset and not yet
performed when the timed reset begins waits for the reset to end. A write is then performed and answered,
and a read returns the register's value at that time. A ``STATUS`` read that waited through a core reset can
return online 0. A write performed before the timed reset begins is cleared by the reset like any other
configuration. A write performed at the edge at which the timed reset begins is cleared too.

While the AXI domain is in reset, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``
and ``s_axil_rvalid`` are low. An AXI reset alone clears only the slave's protocol state. Configuration,
``CONTROL.ENABLE``, counters and core traffic are not affected. A write in flight when it is asserted is
either applied whole or lost.

The first cycle after a core reset ends is the cycle in which ``tc_online`` is first seen high again. The
south ports take a transfer from that cycle on, the AXI slave from that cycle or the next, and the north
links from the cycle after ``CONTROL.ENABLE`` is written to 1. The first cycle after an AXI reset ends is the
cycle in which
``s_axil_awready`` is first seen high again, and every AXI channel takes a transfer from then on. Both rise
within four edges of their own clock after the reset input rises. Until then the readies stay low, so no
transfer completes between the rise of the reset input and that cycle.
