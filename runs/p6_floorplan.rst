P5 and P6: floorplan utilization and reset gating
=================================================

Both runs take the S3 netlist (the RTL with per-tile metadata settings written through fixed slices) from
synthesis through placement with ``make ci-flow``, which stops with the flow checks after global placement,
and ``make place``.

Utilization against the outline
-------------------------------

The floorplan stage computes the core from 48% of the synthesized netlist and the macros::

    Floorplan: standard cells 4224 um2, macros 8212.9 um2, target utilization 48%
    WARNING: a 48% core would be 78.8 um tall, below the staging banks' 86.16 um
    Floorplan: core 358.560 x 86.400 um (30979.6 um2), die 362.880 x 90.720 um, aspect 4.00:1

At the 4:1 outline a 48% core is 78.8 um tall, but an upright staging bank is 84 um and needs a row above
it (review finding R12 rules out turning it). The banks therefore set the core height, and the outline
sets the width. Utilization is 40.15% on the synthesized netlist and 43% placed. Meeting 48% at 4:1 would
only move the spare area out of the core into empty die margins, since the die height is fixed by the
banks and its width by the outline either way. The miss stays open in ``signoff/pending``, and the
floorplan check prints it as OPEN.

Reset gating of the south outputs
---------------------------------

P5 failed by 3.2 ps on ``tc_online`` and by up to 0.9 ps on ``tc_rd_data``::

    tc_online -3.2, tc_rd_data[509] -0.9: from u_core_reset_sync.stage2 at (7.3, 47.0) um,
    next to the west reset pin, through six buffers (360 ps) to the reset gating of the south outputs

The core reset synchronizer is now held at the middle of the south edge during global placement, beside
the outputs that it gates. ``rst_n`` keeps 761.6 ps of slack against its 909 ps bound to the synchronizer.

.. list-table::
   :header-rows: 1

   * - Figure
     - P5
     - P6
   * - WNS, flow SDC (ps)
     - -11.7
     - -6.7
   * - TNS, flow SDC (ps)
     - -26.8
     - -503.8
   * - WNS, func SDC (ps)
     - -11.7 (``u_sched.queue_count``)
     - +0.9
   * - Placed standard cells
     - 34,798
     - 34,871

In P6 every failing flow path ends on a scan-enable pin, which sign-off times only in shift at 10 ns. The
tightest functional paths have no margin: the 32-bit counters in ``u_ctrl`` (+0.9 ps), the request queue's
read select and occupancy in ``u_sched`` (+1.1 and +3.4 ps). P5 shows the occupancy update failing by
11.7 ps, from the bank reservation through the pick (17 levels). These are the RTL changes that the
clock-tree runs call for before RTL freeze. The spread of about 10 ps between P5 and P6 comes with the
placer's convergence on a changed netlist, not with a setting.

``signoff run --early`` on the P6 database passed lock, placement (taps), constrained, exceptions and sdc.
The floorplan check passed every item except utilization, which is listed open. It was seen to fail on a
copy of the database with one metadata buffer turned R90, on settings that route signals up to M8, on a
missing database and on a pending list that names an item the check does not have.
