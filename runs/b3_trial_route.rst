B3: clock tree and global route on the C2 placement
===================================================

This run took the RTL of 0702044 (run C2) through ``make grt`` with the flow scripts of d32399f, as a trial
of the back-end stages before the second review's RTL changes. Detailed routing was started and stopped
after its first iteration, to free memory for run F1.

Clock tree
----------

The macro clock pins hung on the register tree at 322 to 348 ps, and eight buffers delayed the ``axi_clk``
root by 182.9 ps, which brought its mean latency to that of ``clk``::

    Mean latency at slow: clk 362.3 ps, axi_clk 362.0 ps
    Mean latency at fast: clk 209.5 ps, axi_clk 218.4 ps
    [INFO RSZ-0032] Inserted 9085 hold buffers.
    Setup at slow: WNS -55.2 ps, TNS -17362.4 ps
    Hold: WNS 4.4 ps at fast, 18.7 ps at slow

Of the 1,348 setup violators, 1,345 were ``SE`` pins of scan flops and clock gates. The flow SDC leaves
``scan_en`` free, so that shift paths get hold repair, and so times it against the 909 ps core clock. No
sign-off mode times it at that period: ``func`` holds it at 0 and ``shift`` runs at 10 ns. The three
functional violators were ``u_meta.meta_ready`` (-22.1 ps, from ``smem_meta_valid`` through six levels) and
two address pins of metadata buffer 1 (-3.2 ps).

Global route
------------

Global route had no overflow on M2 to M7::

    M2 20.78%  M3 17.03%  M4 15.19%  M5 3.68%  M6 19.85%  M7 0.27%   Total 12.94%, 0 / 0 / 0
    Setup at slow: WNS -26.4 ps, TNS -3268.7 ps
    Hold: WNS 3.7 ps at fast, 17.8 ps at slow
    Cells: 45047, run time 727 s

Apart from the ``SE`` pins, four endpoints failed, all ``raddr_in`` pins of operand banks 2 and 3 from
``tc_rd_addr`` (-2.5 ps at worst). Repair had fixed ``meta_ready``.

Detailed route
--------------

The first iteration took 24 minutes on 6 threads and 18.4 GB, and left 23,089 violations, most on M2 and
M3 (6,219 end-of-line keep-out and 3,061 shorts on M2). That is the usual count for a first iteration at
this size, and run F1 carried on from there.

What followed
-------------

- ``flow/cts.tcl``, ``flow/grt.tcl`` and the later stages take setup from ``scan_en`` out of repair
  (``shift_enable_setup_free`` in ``flow/common.tcl``), with the reason written there. Sign-off still times
  it in ``shift``, and hold repair still covers it.
- Detailed routing needs about 19 GB, so two routing runs do not fit beside each other on this machine.
