F2: full pass on the frozen RTL
===============================

Run F2 built the RTL of 44a6329, which is the frozen RTL, from an empty build folder on a fresh clone with
``make grt THREADS=4``, then ``make route THREADS=14``, with the flow scripts of 5000a8c. For the sign-off
run, the routed database was copied as the final one, its DEF and netlist were written, and the GDS was
streamed by KLayout with the commands of ``make gds``. The whole ``signoff run signoff/ogu.toml`` was then
made on it from the checkout of 5000a8c. Its constraints differ from those that the flow used only in the
reset ports' input delay (0 against their clock, under the same bound) and in ``shift`` holding both resets.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Cells
     - Time
   * - synthesis
     -
     -
     -
     - 33,707 and 14 macros
     - 1 min
   * - placement (``func``, ideal clocks)
     - -84.9
     - -4,384
     -
     - 34,862
     - 10 min
   * - clock tree and repair
     - -14.6
     - -21.4
     - +6.9
     - 44,651 (8,462 hold buffers)
     - 14 min
   * - global route and repair
     - +2.0
     - 0
     - +5.0
     - 44,842
     - 14 min
   * - detailed route (extracted)
     - -1.8
     -
     - -8.2
     - 44,842
     - 64 min on 14 threads

Placement failed the pick loop of ``u_sched`` by 84.9 ps with ideal clocks (the bank reservation's inverter
was an ``INVx1`` driving the whole reservation fan-out). The tree's repair resized it, and the metadata
paths that decided run F1 were gone. After global route, only two address pins of metadata buffer 1 had
failed at the tree (-14.6 ps), and repair fixed them.

Mean clock latency at SS was 361.4 ps on ``clk`` and 361.9 ps on ``axi_clk`` (208.7 and 218.8 ps at FF),
and the macro clock pins arrived at 386.2 to 438.4 ps. Global route had no overflow (M2 20.5%, M3 17.0%, M4
14.0%, M5 3.4%, M6 20.7%, M7 0.2%, 12.8% of all resources).

Detailed route
--------------

The first attempt routed for 64 minutes and then stopped in fill (``No fillers found for RVTN``) with
nothing saved, because ``flow/drt.tcl`` placed only LVT fill and wrote the database after fill. The script
now writes the routed database at once and fills with all three thresholds. The second attempt, on 14
threads and 25 GB at peak, repeated the first exactly::

    iteration   0      1      2      3 to 64
    violations  20,681 3,491  2,499  1

The last marker is a metal spacing on M4 between metadata buffer 0 and the net
``u_meta.buffer_data[1][0]``, at (344.00, 23.76) um, just above the buffer's edge, which the router kept
through 60 iterations. Every one of the 3,008 macro signal pins has an access point and a routed net, and
the router reported no pin-access error (review finding R12). The script's own macro-pin check first
counted all 3,008 as blind, because it asked for preferred access points, which a macro pin does not have;
it now reads the access points that the router found, and the stage's report was corrected by hand for
this run.

Extracted, the routed database missed setup by 1.8 ps (two endpoints of the pick loop) and hold by 8.2 ps
at the fast corner. The ECO stage (``flow/eco.tcl``) resized one cell, added 25 hold buffers and rerouted
443 nets, the marker's net and those of the cells within 3 um of it among them. Its incremental routing
took 12.5 minutes for its first iteration and 11 minutes for its second (348 markers left), and had not
finished when the sign-off run had to start. The sign-off run below is therefore on the routed database
before the ECO, with its one marker and its small timing misses.

Sign-off
--------

``signoff run signoff/ogu.toml -j 12 --record`` ran every check in both modes at SS, TT and FF:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  grid         7 of 7 items passed, 77 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  crossings    3 of 3 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  parasitics   3 of 3 items passed, 167 s
    FAIL  electrical   10 of 13 items passed, 168 s
    PASS  corners      11 of 11 items passed, 171 s
    FAIL  slack        29 of 36 items passed, 172 s
    PASS  coverage     3 of 3 items passed, 227 s
    PASS  lvs          7 of 7 items passed, 234 s
    PASS  bench        16 of 16 items passed, 593 s
    PASS  power        4 of 4 items passed, 599 s
    PASS  exceptions   3 of 3 items passed, 630 s
    PASS  constrained  19 of 19 items passed, 630 s
    FAIL  clocks       13 of 16 items passed, 630 s
    PASS  sdc          21 of 21 items passed, 636 s
    PASS  macros       15 of 15 items passed, 705 s
    PASS  gatesim      24 of 24 items passed, 833 s
    PASS  ir           2 of 2 items passed, 840 s
    PASS  drc          3 of 3 items passed, 931 s
    FAIL  routing      5 of 6 items passed, 949 s
    PASS  mutants      2 of 2 items passed, 1036 s
    PASS  rtl          6 of 6 items passed, 1259 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF FAIL ogu (not signed off): 24 passed; failed: routing, slack, clocks, electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

The pending list was written while this run went on, so it ended in FAIL rather than OPEN. A second whole
run on the same database, with the list in place, gave the same items and figures and ended in::

    SIGNOFF OPEN ogu (not signed off): 24 passed; open: routing, slack, clocks, electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

The worst paths:

.. list-table::
   :header-rows: 1

   * - Check
     - Path
     - Arrival (ns)
     - Required (ns)
     - Slack (ps)
   * - setup, ``func``, SS
     - ``u_sched.read_select[2]`` to ``u_sched.queue_count[5]``
     - 1.2268
     - 1.2250
     - -1.75
   * - hold, ``func``, FF
     - ``u_stage.first_data[389]`` to ``wd_in[5]`` of staging bank 3
     - 0.2807
     - 0.2889
     - -8.2

Setup at TT and FF has +195 and +261 ps, and ``shift`` has 5.5 ns. Power is 53.1 mW with the workload's
activity (35.1 mW in the memories at the specification's figures, 5.1 mW in the clock trees, 0.03 mW of
leakage at TT), mean clock latency 342.8 ps and skew 76.5 ps.

The failing items are small and stand in ``signoff/pending`` with their figures:

- Setup misses by 1.75 ps on two endpoints of the pick loop (``u_sched.read_select`` to ``queue_count``),
  and hold by 8.2 ps at FF on seven write-data pins of staging bank 3 and by 0.4 ps on ``scan_in[4]``.
  The ECO stage had repaired both on its own extraction (one resize, 25 hold buffers) and was rerouting.
- One router marker remains (above). DRC passes, with the markers of the 18 rules that stock blocks also
  break left unjudged, and LVS passes with the memories as black boxes.
- Skew at the port registers is 48.5 ps against 45.5 ps on 16 of 1,227 of them, the worst on
  ``u_meta.write_word``, whose clock gate adds latency. One clock pin (``u_opnd.read_valid``) has a slew
  of 75.5 ps against 60 ps at TT, and one data pin is 0.1 ps over the 320 ps slew limit.
- Seven scan ports meet a scan flop without a port buffer, because the chains are stitched after the ports
  are buffered. The stitching stage should put a buffer on each scan port it connects.

Power and IR drop rest on the typical-only memory views and the specification's memory figures, so they
are estimates. Static drop is 1.72% on VDD and 1.96% on VSS, below the design goal of 2% and the
specification's 3% (review finding R11).

Own checks
----------

All run by hand on the F2 databases, since their ``make`` targets would first rebuild stages whose settings
changed after the run:

.. code-block:: text

    FOURSTATE PASS 165 checks
    SLVT PASS: 418 of 44842 cells (0.93%), limit 25.00%
    UTILIZATION OPEN: 43.01% (13323.1 of 30979.6 um2), target 48.0% +/- 1.0   (placed)
    UTILIZATION OPEN: 45.85% (14203.8 of 30979.6 um2), target 48.0% +/- 1.0   (routed, fill left out)
    CHANNELS PASS: 31 channels, worst layer 69.2%, limit 85.0%, 0 layers over
    SCAN PASS: 16 chains shifted 524 cycles
    RESET FANOUT PASS

Each of these was seen to fail on a bad input: the four-state check on a copy without the enable's reset,
the SLVT check with its limit lowered to 0.5% on the F2 database (SLVT FAIL: 0.93%), the channel check
with its limit lowered to 60% (run B1), utilization without its pending row,
the scan shift on a netlist with one chain cut, and the reset fan-out on the netlist before the reset
change (20 items).
