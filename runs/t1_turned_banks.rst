T1: staging banks turned at the locked outline
==============================================

The locked outline (die area 27,900 um² or less, 4:1) gives a core 79.1 um tall, and an upright
``fakeram_256x128`` is 84.0 um tall. The plan keeps the staging banks upright because a turned bank would
have its pins on a horizontal edge, where M4 runs along the edge and the macro's M4 obstruction covers the
pin column (review finding R12). That reason had been taken from the LEF. This trial runs it.

What was run
------------

The frozen RTL was synthesized in a separate checkout of da277ea with ``make synth`` (4,290.1 um² of
standard cells, 8,212.9 um² of macros). Three trial scripts then took it as far as the question needs::

    export CORE_UTILIZATION=48 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 FLOW_BUILD=$PWD/build/flow PROJECT_ROOT=$PWD THREADS=3
    openroad -exit -no_init -threads 3 flow/trial_turned_banks.tcl
    flock /tmp/ogu-drt.lock openroad -exit -no_init -threads 3 flow/trial_turned_banks_route.tcl
    until openroad -exit -no_init -threads 1 flow/trial_turned_banks_access.tcl; [ $? -ne 3 ]; do :; done

- ``flow/trial_turned_banks.tcl`` builds the outline and floorplan below, the power grid, a plain timing-
  and routability-driven global placement at density 0.63, detailed placement, the detailed router's
  ``pin_access`` and a global route of the whole netlist. It writes ``build/flow/trial/t1_*.odb``.
- ``flow/trial_turned_banks_route.tcl`` keeps only the 1,064 nets on staging-bank pins (the clock left
  out), routes them globally and starts ``detailed_route`` on them.
- ``flow/trial_turned_banks_access.tcl`` counts the pins without an access point. ``pin_access`` stops at
  the first such pin of each unique macro (DRT-0073), so each pass disconnects the pins found so far and
  runs again, on a copy of the power-grid database with the standard cells removed. It took 268 passes.

The project's floorplan, power-grid and placement stages were not changed.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Main flow (F3)
     - T1
   * - Die (um)
     - 362.88 x 90.72
     - 333.888 x 83.472
   * - Die area (um²)
     - 32,920
     - 27,870
   * - Core (um)
     - 358.56 x 86.40
     - 329.238 x 79.110
   * - Utilization, synthesized netlist
     - 40.36%
     - 48.00%
   * - Staging banks
     - upright, R0 and MY
     - turned, R270 (pins north) and MXR90 (pins south)

The core is the floorplan stage's arithmetic for 48% without its raise to the upright banks' height. Its
south and west edges sit 2.16 um inside the die, and the die edges are rounded up to the 0.048 um track
grid on which the edge pins are placed.

Each staging pair is a column 84 um wide: one bank flush with the south core edge with its pins facing
north, and one near the north edge with its pins facing south, so both pin edges face the 43.8 um channel
between them. Pair A stands at the west core edge and pair B 14.25 um west of the metadata buffers. Every
pin lies on an M5 track and on an M4 track (the south banks sit 8 nm above the core edge for this).
The centre between the pairs is 130.3 um wide. The operand banks stand there in four back-to-back pairs
14 um apart, 17.28 um above the core edge, so they share no row with a staging bank. The metadata buffers
are placed as in the floorplan stage. The west pins face channel A. The turned banks' M4 supply stripes run
north to south, so they are tied by stacked vias to the core's M6 straps, and ``check_power_grid`` found
every shape of VDD and VSS connected.

.. image:: t1_turned_banks.png
   :alt: T1 placement, turned staging banks at the corners of the two pair columns

Pin access
----------

The router's pin access stopped at the first pin of both turned orientations::

    [ERROR DRT-0073] No access point for u_stage.gen_bank\[0\].u_bank.u_mem/rd_out[0] (fakeram_256x128).
    [ERROR DRT-0073] No access point for u_stage.gen_bank\[1\].u_bank.u_mem/rd_out[0] (fakeram_256x128).

Banks 2 and 3 have the orientations and track offsets of banks 0 and 1, and the router works them out as
the same unique macros. The pass-by-pass count over every connected pin gave this table.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Connected pins
     - With an access point
     - Without
   * - staging banks 0 and 2 (``fakeram_256x128``)
     - R270
     - 267 each
     - 0
     - 267 each
   * - staging banks 1 and 3 (``fakeram_256x128``)
     - MXR90
     - 267 each
     - 0
     - 267 each
   * - metadata buffers 0 and 1 (``fakeram7_128x64``)
     - R0
     - 138 each
     - 138 each
     - 0
   * - operand banks 0 to 7 (``fakeregfile_64x64``)
     - R0 and MY
     - 208 each
     - 208 each
     - 0

So 1,068 of 1,068 staging-bank pins have no access point, and all 1,940 pins of the ten upright macros
have one. Since no access point exists, there is none to sort into edge stubs and vias inside the
obstruction. Two more passes on the same copy stopped on the same first pins:

- the other two turned orientations (R90 pins south, MYR90 pins north, moved 24 nm to keep the pins on the
  M5 tracks),
- via-in-pin allowed on M4 (``pin_access -via_in_pin_bottom_layer M4 -via_in_pin_top_layer M4``), which
  also lost metadata buffer 1's first pin.

The cause lies in the kit's rules, not in the placement:

- A stub out of the edge would be an M4 wire running north to south. M4 carries ``RECTONLY`` and
  ``RIGHTWAYONGRIDONLY``, and the router treats such a layer as one-directional, so it never makes a
  wrong-way M4 wire.
- A via from M5 onto the pin is ``VIA45``, the kit's one fixed V4 via, whose M4 enclosure is 46 x 24 nm.
  On a 24 nm pin it puts M4 on the obstruction on both sides of the pin.

The detailed route of the 1,064 bank nets stopped in the same place, a few seconds after it started::

    Trial: 1064 bank nets kept for detailed routing
    [ERROR DRT-0073] No access point for u_stage.gen_bank\[0\].u_bank.u_mem/rd_out[0] (fakeram_256x128).
    Trial: detailed route of the bank nets failed: DRT-0073

Global route
------------

Global route of the whole netlist ended without overflow. It takes a macro pin from its shape, so its
routes end on pins that the detailed router cannot reach::

    Layer  Resource  Demand  Usage (%)  Overflow
    M2       750466  223404     29.77%  0
    M3       895782  182737     20.40%  0
    M4       695335  134994     19.41%  0
    M5       800545   28226      3.53%  0
    M6       707570   51587      7.29%  0
    M7       717084     489      0.07%  0

``scripts/check_channels.tcl`` on ``t1_grt.odb`` gave these figures beside the banks (worst layer first).

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Usage
   * - channel A, banks 0 and 1
     - 84.0 x 43.75
     - M2 33.8%, M3 17.4%, M4 14.1%
   * - channel B, banks 2 and 3
     - 84.0 x 43.75
     - M2 46.8%, M3 26.6%, M4 17.3%
   * - between the north banks 1 and 3
     - 130.3 x 16.72
     - M2 72.6%, M4 52.4%, M3 32.4%
   * - between the south banks 0 and 2
     - 130.3 x 16.72
     - M2 26.6%, M3 19.8%, M5 10.3%

The busiest channel was above operand bank 5, under the tile pins (M2 84.4%). The check failed on two
regions only, the 8 nm strips under banks 0 and 2 (M3 100%). They are the gcells of the banks' own bottom
row, which the check takes for a region narrower than a gcell, not a channel.

Verdict
-------

No pin of a turned staging bank has an access point: 1,068 pins without one, none with one. R12's reason
holds, now shown by a run. The staging banks therefore stay upright, the core stays at least 86.16 um tall,
and the 4:1 die at least 362.88 x 90.72 um (32,920 um²), against the goal of 27,900 um². This is the first
attempt at the outline goal, and it fails. Any further attempt needs a staging macro that fits a 79 um core
upright. The kit's ``fakeram_256x64`` is 16.72 x 42.0 um with its pins on one long edge, so two of them
could serve one bank. That changes the SRAM wrapper after RTL freeze, and it was not tried.

Not checked
-----------

- The placement left out the port buffers, scan swap, the read registers held at the pin edges and the
  bank select's fence, and no timing was measured.
- The access count ran without standard cells. Cells can only take access points away, and the full
  database stopped on the same two pins.
- No stub was drawn by hand, and the kit's DRC deck was not run on one.
- The power grid of the turned banks was checked for connection only, not for IR drop.
- Metadata buffer 1 stands 1.08 um above buffer 0, which is not a multiple of the 0.048 um track pitch, so
  all its pins are off the M4 tracks (``DRT-0418 ... has no pins on routing grid``, 138 lines). The router
  still found access for every one of them. The floorplan stage places it at the same height.
