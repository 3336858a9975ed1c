B2: clock tree on the run P6 placement
======================================

This run takes the placed database of run C1 (the same as P6, RTL of ea17f87) through ``flow/cts.tcl`` on
8 threads, with the macro clock pins fed by their own buffers at the registers' mean arrival as in run B1,
attempt 4. Its global route was stopped when the RTL changed, so only the tree is recorded.

::

    [INFO RSZ-0046] Found 3171 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9714 hold buffers.
    Mean latency at slow: clk 357.7 ps, axi_clk 338.0 ps
    Mean latency at fast: clk 207.2 ps, axi_clk 204.5 ps
    Macro clock pins, late arrival at slow: 365.9 to 439.9 ps
    Setup at slow: WNS -34.5 ps, TNS -334.0 ps
    Hold: WNS 7.2 ps at fast, 30.8 ps at slow
    Cells: 45933, run time 410 s

Against run B1 on the older placement, setup improved from -89.6 to -34.5 ps: the scan-enable paths no
longer fail, and the held staging read registers and reset synchronizer of P4 to P6 carry over. The worst
``clk`` endpoints are macro address pins that carry hold buffers::

    u_meta.gen_buffer[0].u_buffer.u_mem/addr_in[6] (fakeram7_128x64)   -34.45 (VIOLATED)
    u_opnd.gen_bank[1].u_bank.u_mem/raddr_in[4] (fakeregfile_64x64)     -30.43 (VIOLATED)
    u_meta.gen_fifo[0].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)            -24.74 (VIOLATED)

The metadata buffer address is a select between the fill and decode indices in front of the macro, and
``tc_rd_addr`` runs from its port (320 ps budget) straight to the operand banks' read address, as the plan
puts it. Both need the clock tree's hold buffers at the macro, which eat the setup margin. The reset
synchronizer bounds hold with 767 ps of slack against 909 ps.

Open after this run: a registered metadata buffer address at the macro edge, the ``tc_rd_addr`` path with
its hold buffers, and the gate enable of ``u_meta.gen_fifo[0]``. The RTL of 0702044 changed the metadata
write data and stage-1 gate (run B1's worst paths) but not these.
