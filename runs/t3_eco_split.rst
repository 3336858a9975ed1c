T3: slow nets split in the ECO stage, and a restart on DRT-1231
================================================================

Two slew misses are open in sign-off: data slew on the loads of one net of placement repair (R2: up to
334.9 ps at FF against 320) and clock-pin slew on one scheduler leaf (R2: 68.8 ps at TT against 60). Both
come out of the routed wires: the data net read 159 ps on placement and global-route estimates (trial T2),
the clock leaf 27 to 31 ps at the clock-tree stage. Earlier attempts: upsizing the data net's driver (R2:
334.9 to 330.9 ps, so the slew is the wire's), routing the leaf at double width and spacing (R1: the ECO
route did not converge), and a fanout bound on placement repair (T2: slower nets at global route).

The mechanism
-------------

``flow/eco.tcl`` now lists, on the routed database's extracted wires:

- data nets with 8 loads or more whose worst load reads over 85% of the library's 320 ps (272 ps). The
  stage's view of ``net8597`` on R3's routed database read 308.5 ps, where R2's sign-off read 323.7 ps at SS
  and 334.9 ps at FF on R2's wires (R2 and R3 were routed alike but not identically), so sign-off reads
  about 9% more than this view;
- clock leaves with a pin over 55 ps at SS, as before.

Each listed net is split: its driver (a buffer, inverter or clock gate) is copied, the copy reads the same
inputs and takes the loads beyond the median across the longer side of the net's box, and each driver moves
to the middle of its loads. Both halves of a clock leaf stay at the same tree level. The split comes after
the stage's setup and hold repair, which therefore judges every path on extracted wires; the split nets are
timed after the final extraction. Driver and copy are legalized with the other changed cells, and their
nets and their neighbours' nets are routed again.

The stage also no longer retries the router in the same session. In R3 the first ECO route stopped with
DRT-1231 on ``u_stage.input_data[71]$_DFF_P_/SE`` and the in-session retry started from 21,269 violations,
a route of every net. The stage now writes the pin to ``reports/8_eco_blind.txt`` and stops with status 3;
the ``eco`` recipe starts it again (three starts at most), and the nets of the listed pin's cell lose their
wires with the others before the first detailed route.

What was run
------------

The ECO stage of 95b90b8 on R3's routed database (``8_route.odb`` and ``8_route.spef``), on 14
threads, started by the same loop as the ``eco`` recipe.

- Start 1 (9 minutes): routed -11.4 ps at SS and +2.4 ps at FF, 4 VT swaps; three data nets listed and
  split (``net10375`` at 320.8 ps, 70 loads; ``net8597`` at 308.5 ps, 100 loads; ``net8866`` at 277.4 ps,
  73 loads) and the scheduler leaf ``clknet_1_1__leaf_u_sched.gen_queue[19].gclk`` (up to 63.0 ps, 14
  sinks, split 7 and 7); 1,373 nets rerouted. Its router stopped with DRT-1231 on the same pin as in R3,
  and the stage exited with status 3.
- Start 2: the same repair and splits, with the nets of ``u_stage.input_data[71]$_DFF_P_`` rerouted too
  (1,378 nets). The router passed the point where start 1 had stopped; its first iteration left 6,132
  violations (R2's ECO route: 2,731).

Result
------

Unfinished. After three iterations the ECO route stood at 6,132, 682 and 544 violations (R2's ECO route,
with no split: 2,731, 442, 357, 2 and 0), and the fourth iteration was running when the trial was
stopped, about 85 minutes into start 2. The split nets' final slews, the setup and hold after the split, the
router's end state and a sign-off run of the database are therefore not known.

What the trial shows so far:

- The restart works: start 2 routed incrementally past the pin that stopped start 1, where R3's in-session
  retry had routed every net again. This part is in the flow.
- The split's ECO route has more to clear than R2's (1,378 nets rerouted against 604, among them the four
  split nets of 70 to 100 loads and their neighbours), and it had not converged when stopped.

So the split is in ``flow/eco.tcl`` but off (``ECO_SPLIT = 0`` in ``flow/config.mk``); the stage lists
the nets that it would split either way. Before it goes into a release run it needs: the route converged
with no marker, and ``signoff run --only clocks,electrical,slack`` on the database showing the slews met
and setup and hold kept, in a run of its own.

Not run: the split's effect on hold at the scheduler leaf's flops, which the repair before it did not see
(the split nets have no parasitics until the final extraction).
