T16 and T17: global-route margins after R9
==========================================

Release run R9 failed sign-off on the data slew of one net of two pins (344.9 ps at SS against 320 ps), and
its hold at FF fell from +14.2 ps estimated at global route to +0.7 ps on the routed block
(runs/r9_release.rst). Both trials start from R9's clock-tree database (``6_cts.odb``, with the stage stamps
of R9 copied, so that ``make`` reran only global route onward), on 12 threads.

T16: hold margin 20 ps and slew margin 30%
------------------------------------------

T16 raised the hold margin of the global-route stage's repair from 15 to 20 ps and the margin of its last
slew repair from 20% to 30% of the limit::

    [INFO RSZ-0032] Inserted 4219 hold buffers.
    [INFO RSZ-0038] Inserted 43 buffers in 30 nets.
    Setup at slow: WNS 8.0 ps, TNS 0.0 ps
    Hold: WNS 12.1 ps at fast, 34.2 ps at slow
    Cells: 46353, run time 3048 s

The 5 ps more of hold margin took 4,219 hold buffers against R9's 1,761, and 2,490 more cells in all, and
the stage still ended at +12.1 ps of hold at FF, below R9's +14.2 ps, since the later slew repair and its
legalization take some of it back. That cost is out of proportion to a few picoseconds at the estimate, and
it runs against the aim of fewer hold buffers, so T16 was stopped at the start of its detailed route and the
hold margin was left at 15 ps.

T17: slew margin 30% alone
--------------------------

T17 keeps the hold margin of 15 ps and sets the last slew repair's margin to 30%. Global route gave::

    [INFO RSZ-0032] Inserted 1761 hold buffers.
    [INFO RSZ-0038] Inserted 45 buffers in 31 nets.
    Setup at slow: WNS 8.0 ps, TNS 0.0 ps
    Hold: WNS 11.7 ps at fast, 29.5 ps at slow
    Cells: 43897, run time 1922 s

The repair upsized ``_51360_``, the driver of R9's slow net, from ``AO21x1`` to ``AO21x2`` in place. The 31
repaired nets cost 34 cells and 2.5 ps of estimated hold at FF against R9's stage.

Its detailed route then ran 79 min on 12 threads to 0 violations (17 after the third iteration, 24.1 GB at
peak), and the routing stage stopped in its fill check::

    [INFO DPL-0001] Placed 83543 filler instances.
    [WARNING DPL-0005] Overlap check failed (1).
     u_ctrl.gen_counter\[4\].count_q\[0\]$_SDFFE_PP0P_ (SDFHx2_ASAP7_75t_R) overlaps TAP_TAPCELL_ROW_190_1_4254 (TAPCELL_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

The overlap came from the global-route stage. Its legalization holds every cell on a clock net in place
(trial T13), and a scan flop that the slew repair had upsized, a clock sink, stayed where it was and grew
over a tap cell. The stage's own database already fails ``check_placement``. One ``detailed_placement``
without the hold moves that flop by 0.1 um and passes the check (run on T17's global-route database). The
stage now checks placement after each held legalization and legalizes again without the hold when the
check fails. The same could have happened with the 20% margin, where it did not by chance.

Since the routing stage stopped before it wrote its database, T17 has no extracted timing, slew or
sign-off figures, and the slew margin has not been shown on a routed block. There was no time left in the
session to route it again.

Not run
-------

- T16's and T17's detailed route to sign-off.
- The new check and second legalization in a whole run.
