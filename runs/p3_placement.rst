P2 to P4: first placements
==========================

All three runs place the S2 netlist on the first floorplan (die 362.88 x 90.72 um, core 358.56 x 86.40 um),
with 5,947 flops swapped to ``SDFH`` scan flops and 16 chains stitched by placement (15 chains of 392 or
379 ``clk`` flops and one of 80 ``axi_clk`` flops). Timing is from the flow SDC, in which ``scan_en`` is free.

P2: scan enable chained
-----------------------

Timing-driven global placement strung ``scan_en`` (5,947 SE loads) through about 70 buffers in series::

    WNS -2,845 ps, 5,956 violating endpoints (u_meta.gen_fifo\[0\].entry\[63\]$_DFF_P_/SE)

The run was stopped during ``repair_timing``. The fix was to buffer the ports and run
``repair_design -pre_placement`` before global placement, which builds fanout trees by gain (3,214 buffers
on 12,065 nets, 4.9% of cell area).

P3: gain buffering first
------------------------

::

    Global placement: 919 iterations, final overflow 0.099
    repair_timing: WNS -247.0 -> +0.2 ps (151 resized, 142 of them Vt swaps, 5 buffers)
    Setup at slow: WNS -7.4 ps, TNS -1108.2 ps
    Design area 13281 um^2 43% utilization.

Every failing path ran from ``scan_en`` to an ``SE`` pin, which only the shift mode times (at 10 ns). With
the ``func`` SDC the same database had WNS +0.3 ps. ``signoff run --early`` passed lock, placement (taps),
exceptions, constrained and sdc. The layout picture showed the 512 staging read registers pulled into the
centre next to the crossbar, so the macro read shared its cycle with 100 to 170 um of wire.

P4: read registers held at the banks
------------------------------------

The staging read registers were held beside their banks' pin edges during global placement, as the plan
asks (each macro read output registered within a short wire of its pin edge).

.. list-table::
   :header-rows: 1

   * - Figure
     - P3
     - P4
   * - WNS, flow SDC (ps)
     - -7.4
     - -2.4
   * - TNS, flow SDC (ps)
     - -1,108
     - -33
   * - WNS, func SDC (ps)
     - +0.3
     - +0.4
   * - Placed standard cells
     - 34,462
     - 34,450

The placed timing meets the milestone's criterion (WNS of -45 ps or better at 909 ps) with margin to
spare on setup only at ideal clocks: hold at FF is -32 ps before the clock tree, by design. The tightest
functional paths are the 32-bit counters in ``u_ctrl`` (+0.4 ps), the request queue count in ``u_sched``
(+0.5 ps) and the ``tc_rd_data`` outputs.

Open after these runs
---------------------

- Utilization is 43% placed, not 48%: the first floorplan kept the 4:1 outline and raised the core to the
  staging banks' height (see the floorplan record that follows).
