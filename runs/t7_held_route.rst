T7: change order 1 routed with the other nets held
==================================================

Run R4's change order branch added its 12 cells to R4's final database, took the wires off the 18 nets
that gained or lost a pin, and ran the detailed router on the whole block. The router's first iteration
took 24 minutes and 25 GB on 12 threads and left 413 violations, and the route stood at 329 after three
iterations when R4 was stopped. Most of that work was on regions that the change did not touch: the
router works every region of the block in each iteration, whatever the number of open nets.

The change's nets are now routed in a session of their own (``flow/route_held.tcl``). It reads the
patched design as DEF and turns every other routed net into a special net whose special wiring is exactly
its segments, vias and patches. Global and detailed routing then see only the changed nets, and the
held nets are fixed shapes that the router can neither move nor rip up. The routed nets' wiring is
spliced into the patched DEF (``scripts/splice_def_nets.py``), so the held nets keep their own wires
there, and ``flow/eco_change1_final.tcl`` writes the database, netlist, parasitics and reports from the
spliced DEF.

What was run
------------

All on R4's final database and the changed revision's netlist from R4, 3 and 4 threads, beside release
run R5's first stages.

1. First version: ``flow/eco_change1.tcl`` (cells, placement, fill, DEF), the route session, the
   splice and the final session. GDS by the ``gds-change1`` recipe's KLayout command, then
   ``signoff run signoff/ogu_change1.toml --only ...`` on it.
2. Second version, after the findings below, the same steps.

Result of the first version
---------------------------

::

    Route: 45564 nets held as special wiring (353814 segments, 451971 vias), 18 nets to route, 45 s
    [INFO GRT-0019] Found 876 clock nets.
    [INFO DRT-0199]   Number of violations = 54.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    Route: 0 router violations, 403 s

The route session took 7 minutes and 4.8 GB at peak on 4 threads. The timing of the changed revision
in the flow's view was unchanged from the base's (setup +3.9 ps at slow, hold +2.6 ps at fast), and the
new flops' clock leaf read 22.7 ps of slew at slow.

Sign-off's LVS failed on it::

    FAIL  lvs          6 of 7 items passed, 330 s
            fail shorts: 3 shorts: net10263 to u_stage.first_row[2], the inside of
            u_bank_select/read_cycles[1]$_SDFF_PP0_ to u_bank_select/_020_,
            u_bank_select/_028_ to u_bank_select/change1__009_

The router's own check on the changed region (``drt::check_drc``) found two shorts and seven spacing
markers between changed and held nets. Two causes:

- The new flops were placed under wires laid before them. ``SDFHx1`` has its D pin and obstructions on
  M2, and ``read_cycles[2]``'s D pin lay on ``u_bank_select/_028_``'s M2 segment. Held, that wire could
  not move, and the router does not count a short between two fixed shapes.
- The odb wire iterator gives segments and vias but not the router's patches (DEF ``RECT``, 76,056 in
  the block). The router did not see them and laid new wires beside them (corner spacing to
  ``net9793``'s patch, for example).

Fix
---

- The patches are read from the DEF and added to each held net's special wiring. A patch line that the
  reader cannot parse stops the session, and so does a patch of a net that the design does not have; the
  first stop, on a tapered patch of ``axi_clk``, showed the reader its ``TAPER`` form.
- A net with an M1 or M2 shape, or a via to those layers, within 0.2 um of a cell that the change placed
  is routed again instead of held, and the splice replaces its wiring too.

Result of the second version
----------------------------

The route session held 45,535 nets (353,382 segments, 451,429 vias and 75,951 patches) and routed 47: the
18 changed nets and 29 whose M1 or M2 shapes lay within 0.2 um of the 12 placed cells. The router went 95,
8, 1 and 0 violations in 15 minutes on 3 threads beside R5's global route. The router's own check of the
changed region found no short; sign-off's checks on its GDS (``--only`` with ``--record``, 4 jobs)::

    PASS  frozen       7 of 7 items passed, 270 s
    PASS  lvs          7 of 7 items passed, 379 s
    PASS  slack        36 of 36 items passed, 399 s
    PASS  clocks       16 of 16 items passed, 1924 s
    FAIL  routing      5 of 7 items passed, 2112 s
            fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _19060_ and net10199 at 158.645 70.605 um
            fail rules/Corner_Spacing/M3: 6 in .../routing/violations.txt: _00025_ and u_bank_select/net10205 at 208.611 79.661 um, ...
    FAIL  drc          3 of 5 items passed, 2899 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (158.65, 70.61) in ogu; stock blocks have none
            fail rule/M3.S.6: 4 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (207.21, 74.96) in ogu, ...

Power, bench, size, placement, exceptions and constrained passed, and the data slew stayed open on the
base's ``net10341``. This run gave the changed revision's record row in ``runs/signoff.csv``; its figures
(setup +3.9 ps, hold +2.6 ps, 52.83 mW, 429,181 um of wire) are those of R4's base with the change.

Each of the seven markers pairs a routed net with a held one, and the router counted none of them: it does
not count corner spacing to the held nets' special wiring.

Third version: clean-up rounds
------------------------------

``flow/route_held.sh`` now checks the rules on the spliced design (``flow/check_held.tcl``: the router's
rule check on 20 um tiles around the routed nets) and routes the nets of each marker that touches a routed
net again, with all else held, for at most two more rounds. On the second version's patched design::

    Held check: 14 tiles, 7 markers touching routed nets, 13 nets to route again
    Held check: 17 tiles, 1 markers touching routed nets, 2 nets to route again
    Held check: 17 tiles, 0 markers touching routed nets, 0 nets to route again
    Held route: 3 rounds, 0 markers touching routed nets after the last

The three route sessions took 11, 11 and 5 minutes on 3 threads, most of each in the router's passes over the
whole block. Setup +3.9 ps at slow and hold +2.6 ps at fast in the flow's view, as the base.

Sign-off's checks on the third version's GDS (``--only``, 4 jobs, beside R5's detailed route)::

    PASS  placement    4 of 4 items passed, 49 s
    PASS  frozen       7 of 7 items passed, 291 s
    PASS  lvs          7 of 7 items passed, 355 s
    OPEN  electrical   7 of 13 items passed, 425 s
    PASS  slack        36 of 36 items passed, 426 s
    PASS  routing      6 of 6 items passed, 924 s
    PASS  clocks       16 of 16 items passed, 1196 s
    PASS  drc          3 of 3 items passed, 1930 s

The electrical item is the base's ``net10341`` (listed). Taken into the flow (d09af93). Release run R5
started before the clean-up rounds were committed, so its change order branch runs the second version.

Whole sign-off run of the third version
---------------------------------------

After R5's base branch, with R5's change order branch stopped, ``signoff run signoff/ogu_change1.toml -j
10`` ran on the third version from a clone of 70b5313 outside the project's folder, 39 minutes::

    PASS  equiv        6 of 6 items passed, 204 s
    PASS  frozen       7 of 7 items passed, 267 s
    PASS  lvs          7 of 7 items passed, 409 s
    PASS  routing      6 of 6 items passed, 1966 s
    PASS  drc          3 of 3 items passed, 2368 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN ogu_change1 (not signed off): 27 passed; open: electrical, goals; not applicable: lock, antenna, rebuilt, levels, faults

The two open items are the base's data slew and die area, both listed. The lock check had nothing to
compare, since the clone stood outside the project's folder, so this run is no release run. The project's
own checks on it: ``ECO CELLS PASS: 14 cells added, removed, resized or moved, at most 300`` and ``SCAN
PASS: 16 chains shifted 527 cycles``.

Not run
-------

The changed revision's hand-off views of the third version. The splice script was seen to fail on a net list naming a net that the design lacks, on a source without
wiring for a listed net, and on a target that already has wiring for one.
