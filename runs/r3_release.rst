R3: release run, stopped in the ECO stage
=========================================

``make signoff THREADS=12 SIGNOFF_THREADS=8`` from a clean clone of 4bd8b17 with an empty build folder,
started at 12:40 (UTC) in one start. It was stopped at 16:41, in the ECO stage, since at the rate it then
ran neither revision's sign-off run could finish in the time left.

What it gave
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
     - Time
   * - synthesis
     -
     -
     - 33,707 and 14 macros
     - 2 min
   * - floorplan, grid, scan, global placement, placement
     - +2.0 (ideal clocks)
     -
     - 35,012
     - 16 min
   * - clock tree and repair
     - +1.1
     - +3.6
     - 42,085
     - 13 min
   * - global route and repair
     - +8.3
     - +12.6
     - 44,139
     - 35 min, no overflow
   * - detailed route, extracted
     - -11.4
     - +2.4
     - 44,139
     - 124 min, no marker left
   * - ECO stage
     - +6.9 in its repair's view (4 VT swaps)
     -
     -
     - stopped after 52 min, in a second detailed route of every net

Through global route R3 gave R2's setup and hold figures and cell counts up to the clock tree; its
global-route and routing reports count 44,139 cells where R2's record gives 44,147 (the difference was not
traced). Its detailed route did not repeat R2's (21,278, 3,650, 2,653, 90, 11, 11 and 0
violations, against R2's 20,721, 3,605, 2,663, 76, 10, 6, 6, 3 and 0) and took 124 minutes
against R2's 63, on a machine whose cores ran this route at about 8 threads' worth of load for the 12
threads asked.

The ECO stage's first detailed route stopped 4 minutes in with DRT-1231 on
``u_stage.input_data[71]$_DFF_P_/SE``, the pin that stopped run F5's ECO route. The stage's retry, in the
same session, then started from 21,269 violations, as many as a first full route: the failed call had
taken the wires out of the database, so every net was being routed again. That retry would have taken
about two hours.

On R3's routed database the flow's view read:

- data slew: ``net10375`` (a BUFx10 of placement repair on the scan enable, 70 loads) at 320.8 ps, over the
  library's 320 ps on 8 ``SE`` pins, and ``net8597`` (R2's failing net) at 308.5 ps. R2's sign-off read
  ``net8597`` at up to 334.9 ps.
- clock-pin slew: the same scheduler leaf as in R2, up to 63.0 ps at SS on 4 pins.

What changed after it
---------------------

- The ECO stage now stops with status 3 on DRT-1231 and its make recipe starts it again from the routed
  database, with the listed pin's cell's nets rerouted too (trial T3).
- The ECO stage splits data nets whose loads read over 85% of the slew limit, and clock leaves with a pin
  over 55 ps at SS, on the extracted wires (trial T3).

Not run: the GDS, the hand-off views, both sign-off runs, the own checks and the change order's branch.
