T8: the base revision's ECO stage with the held route
=====================================================

Up to run R5, the ECO stage routed its changes with a detailed route of the whole routed block in its own
session. That is what kept the net split of trial T3 (``ECO_SPLIT = 1``) from finishing, and what a hold
margin repair on the routed database would cost. Trial T7 showed that change order 1 routes in minutes
when every other net is held, so the ECO stage was given the same route.

When the repair adds or moves cells, ``flow/eco.tcl`` now writes the patched design as DEF with its
changed nets and cells and stops with status 5; ``flow/route_held.sh`` routes the changed nets with the
others held, and ``flow/eco_final.tcl`` writes the final views from the spliced DEF. A threshold swap in
place is no longer counted as a changed cell. ``ECO_HOLD_MARGIN`` (0 in ``flow/config.mk``) sets a hold
margin for the repair to work to.

What was run
------------

On R4's routed database (``8_route.odb``, ``8_route.spef``), the eco recipe's steps by hand, 3 threads,
beside release run R5, with ``ECO_SPLIT = 1`` and a 4 ps hold margin. The repair made 3 threshold swaps and
4 hold buffers (``Inserted 4 hold buffers``), and split ``net10341`` (366.3 ps in the stage's view, 16
loads each), ``net8860`` (294.1 ps, 50 each) and the scheduler leaf at 61.4 ps (7 and 8 sinks).

- First variant: the nets of every cell within 1.5 um of a changed cell were routed too, as the
  stage's own route did. That made 1,306 nets to route; the router went 2,747, 419 and 205 violations in
  its first three iterations, and was stopped.
- Second variant: only the changed cells' nets (30), and the 103 nets whose M1 or M2 shapes lay within
  0.2 um of the 10 placed cells. The router went 515, 27, 11, 4, 4 and 0 in 37 minutes. The rule check on
  the spliced design then found 53 markers touching routed nets, and the second round (76 nets) went 651,
  51, 28, 14, 14 and then 4 from its 6th iteration to its 25th, when the trial was stopped to leave the
  cores to R5's detailed route.

With ``ECO_SPLIT = 0`` and no hold margin, the committed stage on the same database made R4's 3 swaps in
two starts and no route (setup +12.5 ps at slow, hold +2.6 ps at fast, 136 s for the second start), as
trial T6 did.

Findings
--------

- Routing the neighbours' nets again is not needed with the other nets held, and it costs most of the
  route.
- Violations against held wiring that the router cannot clear stay through every later iteration. The route
  session now stops after 16 iterations, and the clean-up rounds, now at most four, release the held nets of
  what is left.

Not run
-------

The second variant's route did not finish, so neither the split's slews nor the 4 ps hold margin were
measured on extracted wires, and no sign-off check ran on it. The data slew stays open, and
``ECO_SPLIT`` and ``ECO_HOLD_MARGIN`` stay 0 in release runs. The route changes after the stop (16
iterations, four clean-up rounds) were not run.
