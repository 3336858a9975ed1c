T18: upright staging banks across the full core height
======================================================

A 4:1 die under the die-area goal of 27,900 um² is at most 83.52 um tall, and an upright
``fakeram_256x128`` stands 84.0 um. Trial T1 turned the banks, and none of their pins had an access point.
T18 is the second attempt at the goal, with a different mechanism: the banks stay upright, the die is made
exactly as tall as the core needs to hold them, and its width is cut to keep the area under the goal. The
price is the aspect ratio, which can no longer be 4:1.

What was run
------------

The trial ran in a separate clone of 79eff3e, with ``flow/trial_upright_margin.patch`` applied to the
floorplan and global-placement stages, on 3 threads beside release run R10. It took R10's synthesized
netlist (the synthesis stamp and results copied, so ``make`` skipped synthesis) through the project's own
floorplan, power grid, scan swap, global placement and placement stages, then
``flow/trial_upright_margin_route.tcl`` ran the detailed router's pin access and a global route of the
placed database::

    git apply flow/trial_upright_margin.patch
    make place THREADS=3
    openroad -exit -no_init -threads 3 flow/trial_upright_margin_route.tcl

For a comparison on equal terms, the same route script ran on R10's own placed database.

Floorplan
---------

The global placer takes no instance taller than the core::

    [ERROR GPL-0119] instance u_stage.gen_bank\[0\].u_bank.u_mem height is larger than core.

so a bank cannot stand in the core margins, and the core spans the die from its south edge to its north
edge, 312 rows (84.24 um) tall. With rows at the die edges, the edge pins cut the M5 straps there and the
outer rails lost their vias::

    [WARNING PSM-0038] Unconnected shape on net VDD at (89.262um, 83.961um) - (226.854um, 83.979um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VDD.

The trial therefore removes the two rows nearest each of the north and south edges, and the standard cells
keep 0.54 um from those edges while the banks reach them. The macro columns, channels and pin order are the
floorplan stage's own.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10 (main flow)
     - T18
   * - Die (um)
     - 362.88 x 90.72
     - 331.152 x 84.240
   * - Die area (um²)
     - 32,920
     - 27,896
   * - Aspect
     - 4.00:1
     - 3.93:1
   * - Core (um)
     - 358.56 x 86.40
     - 326.808 x 84.240
   * - Utilization, synthesized netlist
     - 40.36%
     - 45.42%
   * - Utilization, placed (cells, taps and macros)
     - 43.1%
     - 48.4%
   * - Operand bank gaps
     - 21.32 um
     - 14.97 um

The power grid connected every shape of both nets (``PSM-0040``). The bank select's fence holds none of its
cells in this trial: with them inside it, both the flow's 5.4 um fence and an 8.1 um one ended in
``[WARNING DPL-0008] Region placement check failed (26)`` on 26 of its cells after placement repair, and the
cause was not found.

.. image:: t18_upright_margin.png
   :alt: T18 placement, upright staging banks from the south to the north edge

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R10 placed database
     - T18
   * - Placed setup, ideal clocks, SS
     - +2.0 ps
     - -0.7 ps (+2.2 with scan enable at 0)
   * - Pin access
     - every connected pin
     - every connected pin
   * - Global-route overflow
     - none (1 extra iteration)
     - none (9 extra iterations)
   * - Wire length
     - 476,013 um
     - 497,395 um
   * - Busiest layer
     - M6 33.3%
     - M6 39.2%
   * - Worst macro channel (``check_channels.tcl``)
     - 73.6%, pass
     - 78.6%, pass (M6 south of operand bank 5)
   * - Setup at global route, SS, scan enable at 0
     - -21.4 ps, TNS -1,011 ps
     - -23.0 ps, TNS -887 ps
   * - Setup at global route, SS, scan enable free
     - -21.4 ps
     - -51.2 ps (scan enable into ``u_ctrl``)

Both global-route figures are before the clock tree and any repair at that stage, with ideal clocks. The
functional paths are no worse than the main floorplan's: the worst stays on ``u_sched.read_select``. The
scan-enable paths into the AXI end lose 30 ps, because staging pair A now closes the west end off on M1 to M4
over the whole height, and those nets must climb to M5 or above to reach it. The clock-tree stage's
scan-enable buffering would take that up, but this was not run.

Verdict
-------

The upright banks fit a die of 27,896 um², under the goal, and the trial places, finds access on every pin,
and routes globally without overflow, with functional timing equal to the main flow's. The outline is
3.93:1, though, and the requirements ask for a 4:1 rectangle (the project's floorplan check allows 4.00 ±
0.02). No 4:1 rectangle under 27,900 um² holds an 84 um bank, so the die-area goal and the 4:1 outline cannot
both be met with this memory. T18 is therefore the second attempt that misses: it meets the area at the cost
of the aspect ratio. It was not adopted, since the choice between the two is a change to the outline that
the requirements fix, and the release run R10 keeps the 4:1 floorplan.

Not checked
-----------

- The clock tree, repair at global route, detailed route and sign-off were not run on T18.
- The bank select ran without its fence, which the change order's free area relies on.
- No IR drop was measured on the trial's grid, and the removed edge rows were not weighed against the pin
  buffers that the placement stage puts beside the edge pins.
