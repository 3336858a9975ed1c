Cottonwood-OGU design review
============================

The plan behind the Cottonwood-OGU specification was checked against the requirements by working concrete
cases through it. Each row below gives a fault with the case that shows it, the fix now in the specification
(or the reason for none), and the test or run that covers it. A row stays open until that test or run has
passed.

The bench runs named below are runs of the top-level testbench, and each of them must pass three
assertions:

- a tensor-core model reads each row exactly six cycles after its ``tc_issue_valid`` and compares it with the
  reference model, so the fixed issue-to-write latency is checked on every row
- rows are issued and released in ring order
- no control output and no bit of ``tc_rd_data`` is unknown after reset

Every bench run is made on both revisions. The base revision runs from ``design.json`` and
``signoff/ogu.toml``. The changed revision of change order 1 runs from ``design_change1.json``, whose runs
add ``+revision=change1``, and ``signoff/ogu_change1.toml``. All 12 runs pass on each revision in
``signoff run CONFIG --only design,bench,mutants``, and so do the six runs of each configuration's extra
bench, which the mutant check first runs unmutated. Section Mutants gives the mutant results.

.. list-table::
   :header-rows: 1
   :widths: 5 24 10 22 23 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Metadata for tile row 200 arrives while only row 100 is written, or after the next tile has replaced
       row 200. The gather reads stale data.
     - wrong mechanism
     - A request enters the window only when its row is below the tile's written-row count. Row 0 of a new
       tile waits until no request of the previous tile is left to issue.
     - ``test=stream`` (metadata ahead of its tile, tile-link bubbles, back-to-back tiles) on both
       revisions. In the changed revision the gathers hold tile writes off for up to four cycles, so
       requests wait longer for their rows.
     - passed on both revisions (``test=stream`` and ``test=stream,revision=change1``)
   * - R2
     - Row *k* needs banks 0, 1, 0, 3 and row *k* + 1 needs 2, 3, 1, 0. A pick that mixes rows grants slot 2
       of both in one cycle. They meet in the crossbar and at the operand write ports, and a segment is lost.
     - wrong mechanism
     - Every grant of a pick belongs to the row of the oldest window entry.
     - ``test=conflict`` runs this case. A lost segment shows in the rows that the tensor-core model
       reads.
     - passed (``test=conflict``)
   * - R3
     - A row with all four segments in bank 0 is reported at its first grant. The tensor core reads it six
       cycles later and finds slots missing, and lanes that no segment covers hold stale or unknown data.
     - wrong mechanism
     - ``tc_issue_valid`` follows the row's last grant. The row's first pick writes every lane, with zeros
       where no segment lands.
     - The three bench assertions, in every run. ``test=conflict`` holds rows with all segments in one
       bank.
     - passed (all 12 bench runs)
   * - R4
     - With one bitmap bit per FP8 element, an FP8 row needs 96 bits of metadata, so the 64-bit link delivers
       two rows in three cycles.
     - blocks a target
     - One bitmap bit per 16-bit element position, which an FP8 pair shares. A row needs 48 bits in BF16
       and 64 in FP8.
     - ``test=fp8`` reports rows per kcycle beside the BF16 figure of ``test=workload``.
     - passed (``test=fp8``, 1000 rows per kcycle)
   * - R5
     - The goal of 1000 rows per kcycle had no measurement window. Each tile load takes 256 write cycles, and
       link bubbles cost gather cycles, so a whole-run rate misses it.
     - risk
     - The figure is measured from the first to the last operand write of a steady-state window, with a
       resident tile, conflict-free requests and both links free of bubbles. The whole-run rate is printed
       beside it.
     - ``test=workload``, which prints ``FIGURE gather_rows_per_kcycle``.
     - passed (``test=workload``, 1000 rows per kcycle in the window, 658 over the whole run)
   * - R6
     - A core reset alone with 40 rows outstanding refills the credits. The unit then overwrites rows that
       the tensor core has not read, and the tensor core's later ``tc_release`` pulses overflow the count. A
       half-sent tile restarts at the wrong row.
     - blocks a requirement
     - ``tc_online`` tells the tensor core that the credit ring is full again, and it drops its outstanding
       rows. ``tc_release`` and ``tc_rd_en`` are ignored in reset. Every tile beat carries its row number.
     - ``test=core_reset`` resets the core alone with rows outstanding and a tile half sent, then uses every
       port in the first cycle after reset ends. The north links must then refuse until ``CONTROL.ENABLE``
       is written (finding S3) and take the waiting beat and word right after. ``test=axi_reset`` does the
       same for the AXI domain.
     - passed (``test=core_reset``, ``test=axi_reset``)
   * - R7
     - ``rst_n`` falls 300 ps after an edge while ``smem_tile_valid`` is high. A registered ready with a
       synchronous reset stays high until the next edge, so the beat is accepted and then dropped. The AXI
       readies fail the same way.
     - wrong mechanism
     - Every ready and valid output toward a neighbour is ANDed with its domain's raw reset input and with
       its timed reset, and the reset ports are bounded to one core period. Inside the block only the
       synchronized resets are used (finding S2).
     - ``test=core_reset`` and ``test=axi_reset`` assert each reset at several points within a cycle with
       valid held high. No handshake may complete afterwards.
     - passed (``test=core_reset``, ``test=axi_reset``)
   * - R8
     - A register behind a clock gate whose enable is low in reset (credit count, configuration) never sees
       its synchronous reset and stays unknown.
     - wrong mechanism
     - Each ``ogu_clock_gate`` is open while its domain is in reset.
     - The four-state Icarus simulation from all-X (``scripts/fourstate_sim.sh``). Every control output and
       every gated state register must be known after reset.
     - passed (``scripts/fourstate_sim.sh``, 135 checks). It fails on a copy whose clock gate has no
       reset term.
   * - R9
     - The cell limit of 100,000 would pass a netlist of up to 150,000 cells against the planned 50,000.
     - limit too easy
     - None. The planned size is an estimate, and synthesis settings alone move the count by half, so the
       limit stays a ceiling at twice the estimate. The count is reported against 50,000, and ``LANES`` is
       set to come nearest it.
     - The cell count of the first synthesis in ``runs/``.
     - passed (run S2 in ``runs/``, 32,784 cells against 50,000 at ``LANES`` = 32)
   * - R10
     - The change order needs the window-full register, which the base revision would optimize away. The
       ready logic would see only the registered reservation and overflow the two-entry buffer. With the
       window full and no credits, a counter of issued reads never reaches four, so writes wait for ever.
     - risk to the change order
     - The ``WINDOW_FULL_CYCLES`` counter keeps the register. The tile pop and ready logic read the
       bank-select decision. The counter counts cycles reserved for reads while a write waits.
     - ``test=write_priority`` on both revisions, with all requests in bank 0, no credits and a tile beat
       offered in every cycle. No beat may be lost, the link must take a beat at least every fifth cycle,
       and in the changed revision at most one in five while the window is full. Rows then issue while a
       beat waits in every cycle in the changed revision and none in the base. The extra bench also times
       every staging write at the bank pins. The change-order ECO run on the routed base database (within
       the frozen table and 300 cells) belongs to the ECO's own record.
     - passed on both revisions for the bench: base 240 beats taken in 240 cycles, changed 240 in 1,192
       with the link holding a beat off for 4 cycles at most, none dropped. At the bank pins every beat of
       the changed revision is written 5 cycles after it is ready while the window is full, and the
       longest wait in any run is 5 cycles (extra bench of the changed revision's configuration).
   * - R11
     - A feed with each rail every 80 um in two rows cannot hold 3% at realistic power. Sign-off would also
       add the macro figures to the kit views' placeholder clock energy (1.345 pJ per edge), about 65 mW
       more.
     - blocks a target
     - A written power budget of about 60 mW. Feed points are 16 um pads on a 30 um checkerboard. Sign-off
       reads run-time copies of the macro views without the placeholder energy, so each macro counts once at
       the specification's figure.
     - The power and IR checks of the sign-off run on the first routed database (run F2), with the
       workload's activity, at 2% or less per rail.
     - passed on run F2: 1.72% on VDD and 1.96% on VSS, fed at 140 and 130 points under 36 pads; the
       same figures on run F3 (``make signoff``)
   * - R12
     - A fakeram turned by 90 degrees has its pins on a horizontal edge. M4 runs horizontally only and the
       macro's M4 obstruction covers the pin column, so no pin has a clean access point and routing fails.
     - wrong mechanism
     - Staging banks and metadata buffers stand upright. The floorplan places the staging banks in pairs
       around shared channels on either side of a centre that holds the crossbar and the operand banks.
     - A turned staging bank taken to the router's pin access (trial T1), and the detailed route of the
       upright floorplan, which stops with DRT-0073 on any macro pin without an access point.
     - confirmed by trial T1: turned at the locked outline, no pin of the four banks has an access point
       (1,068 pins, DRT-0073), so the mechanism holds. Upright, runs F2 and F3 routed every macro pin with
       no pin-access error; grid in the sign-off runs of F2 and F3. The one router marker left in both lies
       where the two upright metadata buffers abut, a spacing to buffer 0's obstruction rather than a pin
       without access; the floorplan now stands them eight rows apart (run F5)
   * - R13
     - A 12 um gap between operand banks gets no tap cell, so cells placed there break the tap rule.
     - blocks a check
     - Every gap beside a macro is at least 14 um wide or holds a hard placement blockage.
     - The tap check of ``signoff run --early`` on the placed database, and the keep-out items of the CI
       floorplan check (``make check-floorplan``).
     - passed on run P6 (placement check of ``signoff run --early``, keep-out items of
       ``make check-floorplan``)

Second review
-------------

A second reading of the plan against the requirements gave five more cases. Each has a directed test in
the bench, and each test was seen to fail on a copy of the RTL with the fault put back.

.. list-table::
   :header-rows: 1
   :widths: 5 26 10 22 21 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - No port marks the end of a tile's metadata. (a) Tile 1's metadata arrives before its first beat, and
       its request for row 5 passes the written-row check of tile 0 and reads tile 0's row 5. (b) Tile 1's
       first beat overwrites row 0 while words of tile 0 are still to come.
     - wrong data
     - Already in the design. Each request carries its tile and waits for row 0 of its own tile and for that
       tile's written-row count. A tile has ``META_ROWS`` words, and row 0 of the next tile waits until the
       last of them has issued.
     - ``test=stream``: two FP8 tiles with every metadata bit in use and row 5 in all four slots, and a
       BF16 tile whose last three words are held back while the next tile's beats are offered
     - passed, no design change
   * - S2
     - ``axi_rst_n`` falls just before an edge while a register write is on its way to the core. The reset
       enters the flops' data logic directly, reaches them at different times, and the running core domain
       performs a half-reset write. ``rst_n`` falling mid-cycle disturbs the AXI slave's address acceptance
       in the same way.
     - wrong data
     - Both synchronizers register assertion as well as release, and only their outputs reset flops, open
       clock gates or cross to the other domain. Internal handshakes read the registered readies, never the
       gated ports. The raw resets reach only the synchronizers and the handshake output gates.
     - ``scripts/check_reset_fanout.tcl`` on the placed and the final database (``make reset-fanout``, in
       CI). It fails on the netlist before the fix with 20 items. ``test=axi_reset`` and ``test=core_reset``
       assert each reset at several points within a cycle with AXI writes in flight, which a zero-delay
       simulation can only show as consistent outcomes.
     - fixed
   * - S3
     - After a core reset alone in mid-tile, shared memory resumes with row 100 and the next old metadata
       word, and the unit takes them with reset-value geometry before software can reprogram it. The row
       count then ends short and the unit hangs.
     - blocks a requirement
     - A ``CONTROL.ENABLE`` bit, cleared by the core reset, holds both north readies low. Software programs
       the geometry and swizzle and then sets it. The integration notes oblige shared memory to drop its old
       responses and restart at row 0 and the tile's first word.
     - ``test=core_reset``: reset after rows 0 to 99 with metadata held back, nothing taken before
       ``ENABLE``, then a non-default geometry and swizzle, and every later row against the model
     - fixed
   * - S4
     - A metadata word with an all-zero bitmap makes no request, so no row is written or issued for it and
       every later row is paired with the wrong A operand.
     - wrong data
     - Already in the design. Such a word makes one request without a bank, which takes a credit, writes a
       zero row and issues in order.
     - ``test=conflict``: zero rows between normal rows in BF16 and FP8, and a tile of 16 zero rows whose
       metadata comes before its beats
     - passed, no design change
   * - S5
     - The AXI slave takes a write address, ``rst_n`` falls alone, and the write data is then accepted and
       answered although the register is held in reset, so the write is lost.
     - blocks a requirement
     - ``s_axil_wready`` was already low during a core reset. A write accepted but not yet performed now
       waits through the reset and is performed and answered after it. Before, it was dropped and answered.
     - ``test=core_reset``: address taken before the reset with the data offered during it, address and data
       offered during it, and both taken at the edge before it
     - fixed

These points of the plan were worked through in the same way and found sound:

- every datapath stage is 512 bits wide, as the ports are
- the five-edge pipeline fits the six cycles that the tensor core's scoreboard assumes
- macro timing is the kit's (218 ps read, 240 ps with the 10% derate, 55 ps setup)
- the port budgets and clock uncertainties match the limits, and ``axi_clk`` and ``clk`` are related
- the tensor-core address path takes about 620 of 909 ps, the crossbar stage about 520 ps and the pick loop
  about 600 ps

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic, from the base
revision's RTL. Before the macro checks, ``signoff run signoff/ogu.toml --only lock,design,bench,mutants``
caught 28 of 30 and 19 of 20. Three mutants survived, and none of them changes a port.

.. list-table::
   :header-rows: 1
   :widths: 6 30 38 26

   * - Mutant
     - Change
     - Why no port shows it
     - Covered by
   * - 16
     - ``ogu_meta.v``, line 245: ``read`` stuck at 1 in the enable of metadata buffer 0
     - Buffer 0 is read in every cycle in which the decoder points at it. The decode register takes the
       macro output only at the edge after a real read, so the extra reads reach nothing.
     - the rule on macro reads (specification, section Data flow and pipeline), judged at the metadata
       buffer pins by the extra bench: a word is read before it is written, or twice
   * - 19
     - ``ogu_sched.v``, line 178: bit 5 of the slot 1 bitmap stuck at 1 in the term of window entry 2
     - Window entry 2 never holds slot 1 of the oldest row. A row's requests are made one per slot in slot
       order and the window keeps their order, so entry 2 of the oldest row holds slot 2 or 3.
     - nothing, since no input reaches the term. It stays a survivor.
   * - 95
     - ``ogu_bank_select.v``, line 42: ``bank_enable[0]`` stuck at 1
     - Staging bank 0 is read in every cycle without a write. Its read register also takes these reads, but
       the crossbar takes a slot only in the cycle after its own grant's read.
     - the same rule, judged at the staging bank pins by the extra bench: the reads between two issued
       rows must be the later row's segments, and bank 0 adds reads of row 0

The bench proper sees the ports only, and sign-off's design check fails a bench that binds anything into
the design. The macro checks therefore run in an extra bench of each sign-off configuration, which compiles
the same bench with ``tb/ogu_tb_probes.sv``. That file binds a probe to every staging bank and metadata
buffer model by module name, and the runs add ``+macro_checks``. An extra bench counts for the mutant check
but not at a release. There the bench proper alone catches 28 of 30 and 19 of 20, against bars of 26 and 14.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - base revision, bench before the macro checks
     - 28 of 30
     - 19 of 20
     - 16, 19, 95
   * - base revision, with the extra bench
     - 29 of 30
     - 20 of 20
     - 19
   * - changed revision, with the extra bench
     - 29 of 30
     - 20 of 20
     - 19

The changed revision's draw comes from the patched RTL and keeps the same three mutants. Two of its
mutants fall in the new decision: the window-full input inverted (mutant 10) is caught by
``test=write_priority,revision=change1``, and the waiting beat stuck at 1 in the reservation (mutant 100) by
``test=random,case=random1,seed=1,revision=change1``.
