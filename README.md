# Cottonwood-OGU

Cottonwood-OGU is the sparse tensor-core operand gather unit of a data-center GPU quadrant. Shared memory
streams a dense B tile (256 rows of 512 bits) and block-sparse A-operand metadata in from the north. The unit
decodes each metadata word into segment requests, picks up to four of them a cycle from a four-entry window
(each staging bank at most once, one operand row per pick), places 16-bit lanes through a 32 x 32 crossbar
and writes the gathered 512-bit row into eight operand register files that the tensor core reads from the
south, five edges after issue. It is one flat level, `ogu`, in ASAP7 at 1.1 GHz, with 14 SRAM macros.

![Final layout of the base revision, run R5](runs/layout.png)

The specification is `doc/specification.rst`, the ports, protocols and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the plan reviews in
`doc/design_review.rst`. Runs are recorded in `runs/`.

## Status

The design is **not signed off**, in either revision. Release 1.0 has not been made.

The latest whole run is release run R6 (`make signoff THREADS=12 SIGNOFF_THREADS=10` from a clean clone of
4c9caf7, in one start, on a new machine, runs/r6_release.rst). It took 2 h 12 min for both revisions and ended
in **SIGNOFF FAIL** for both, so it is not release 1.0. On the same scripts the machine's route differs from
R5's, and one scheduler clock leaf was laid as a chain through its flops: clock-pin slew 83.06 ps at TT
against 60 (failed, not listed), data slew 323.8 ps at SS on another net of placement repair (listed), die
area (listed). Setup +9.0 ps at SS and hold +0.7 ps at FF were met; DRC, LVS, routing, IR drop, port-register
skew (34.9 ps), the bench and mutants passed. In the changed revision the held route ended with no violation,
14 cells changed and the scan shift ran 527 cycles. The chained leaf comes from the global-route stage's
incremental passes after repair. The stage now holds every cell on a clock net in place while repair
buffers are legalized (trial T13, runs/t13_clock_leaf.rst), which brought the leaf from 86.7 to 53.7 ps on
global-route estimates. That change is on main but has not yet been through detailed routing or sign-off.

The figures below, and the table, are still those of R5 unless a line names R6.

The last whole sign-off run of the base revision is release run R5's (`make signoff THREADS=12
SIGNOFF_THREADS=10` from a clean clone of 03c7743, in one start, runs/r5_release.rst): **SIGNOFF OPEN**, with
27 checks passed and only two items open, both listed in `signoff/pending`: data slew (366.3 ps at SS against
320 on the loads of one net of placement repair) and the die-area goal. Setup is +12.5 ps at SS, above the
+7.9 ps of run F3 that closure aims to keep, and hold +2.6 ps at FF, still below F3's +2.8. The base's branch
took 3 h 44 min. R5 repeated R4 exactly up to detailed route, and its ECO stage made three threshold swaps on
the routed wires (trial T6).

Change order 1's branch inside R5 was stopped at its start, since it carried the second version of the
change's new route, which fails sign-off's routing and DRC checks. The change's ECO no longer runs a detailed
route of the whole block: its nets are routed in a session of their own with every other net held as special
wiring, their wiring is spliced into the patched DEF, and the rules are checked around them with clean-up
rounds (`flow/route_held.sh`, trial T7, runs/t7_held_route.rst). On R4's final database the third version
passed sign-off's routing, DRC, LVS, frozen, slack, clock and placement checks, with the data slew open as the
base's. A whole sign-off run of it, from a clone outside the project's folder (so the lock check had nothing
to compare), ended in **SIGNOFF OPEN** with 27 checks passed and only the base's data slew and die area open
and listed; 14 cells changed (at most 300) and the scan shift ran 527 cycles. The changed revision's record row
is in `runs/signoff.csv`. The base's ECO stage uses
the same route when its repair adds or moves cells (trial T8, runs/t8_eco_held_route.rst, unfinished).

- Closed in R5: setup at SS, TT and FF in both modes, hold, port-register skew (39.9 ps at SS, 30.7 at TT,
  25.5 at FF against 45.5), clock-pin slew (57.4 ps at TT; failed again in R6 at 83.06 ps, see above), router markers (none after detailed route),
  global route without overflow, DRC, LVS and routing, static IR drop, power, the bench, coverage, mutants,
  equivalence, gate-level simulation, the record, and the own checks (SLVT share, macro-channel usage, scan
  shift through 16 chains, four-state run, reset fan-out), with utilization open.
- Data slew: open. The failing net moves with each route (R2: a BUFx10 with 100 loads at 334.9 ps at FF; R4
  and R5: a BUFx5 driving 32 buffers over 33 x 33 um at 366.3 ps at SS; R6: a BUFx6f with 8 loads over 102 x 35
  um at 323.8 ps). R6's net shows at 410.9 ps on the global-route stage's own estimate, after its
  incremental passes. Attempts: upsizing (R2), a fanout bound at placement (T2), a split of slow nets on
  the routed database (T3 with the whole-block route and T8 with the held route, both unfinished;
  `ECO_SPLIT = 0`).
- Outline: the die-area goal of 27,900 um2 is missed (32,920 um2). A 4:1 die of 27,900 um2 is at most 83.5 um
  tall and an upright staging bank stands 84 um; turned, the banks have no access point on any of their 1,068
  pins (trial T1, runs/t1_turned_banks.rst). That is one attempt of the three that a miss needs; the other
  ways we know of change the memories that the requirements fix, and were not run.
- Utilization stays below 48% for the same reason (43.07% placed, 45.74% final in R5).
- Hold at its cause: the 7,920 hold buffers (577 um2) counted on R4's databases, which R5 repeated, were not yet reduced.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Gathered rows per kcycle, steady state (BF16) | 1000 or more | 1000 (658 over the whole run); changed revision 1000 (655) | bench `test=workload`, sign-off run of R5 at 03c7743; changed revision: T7 |
| Gathered rows per kcycle, FP8 | 1000 or more | 1000 | bench `test=fp8`, same run |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 20 of 20 (survivor 19, unreachable) | sign-off run of R5 |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off run of R5 |
| Issue to operand write | 6 cycles at most | 5 edges | bench, every run |
| Cells | about 50,000 (estimate) | 33,707 synthesized; 35,012 placed; the clock-tree stage adds 7,073 (5,756 hold buffers, 1,317 clock-tree and repair cells) and global route 2,172 (2,164 hold buffers), 44,257 in all, unchanged by detailed route and the ECO stage; 7,920 hold buffers (577 um2) in the final database; the changed revision 44,267 | R5 at 03c7743 (R4 for the hold buffers); T7 |
| Setup at 909 ps | 0 ps or better | +12.5 ps at SS, +175.5 at TT, +247.2 at FF in `func`; shift over 5.4 ns; changed revision +3.9 ps at SS on R4's base | sign-off run of R5; T7 |
| Hold | 0 ps or better | +2.6 ps at FF, +14.9 at TT, +18.7 at SS; changed revision +2.6 ps at FF | sign-off run of R5; T7 |
| Port-register skew | 45.5 ps (5% of the period) | 39.9 ps at SS, 30.7 at TT, 25.5 at FF | sign-off run of R5 |
| Clock-pin slew at TT | 60 ps | 57.4 ps (R2: 68.8 ps on one scheduler leaf); the changed revision's new flops' leaf 22.7 ps at SS in the flow's view | sign-off run of R5; T7 |
| Data slew | 320 ps (library) | 366.3 ps at SS, 352.0 at TT, 355.7 at FF on loads of one net, open (both revisions) | sign-off run of R5; T7 |
| Utilization | 48% | 40.36% synthesized, 43.07% placed, 45.74% final, open | R5 |
| Outline | 4:1, die area 27,900 um2 at most | 362.88 x 90.72 um, 32,920 um2, area open | R5; trial T1 |
| Signal layers | M1 to M7 | M2 to M7 | flow settings |
| SLVT share | 25% at most | 1.17% (517 of 44,257 cells) | `make checks` in R5 |
| Scan chains | 16 | 16, shift simulation passes through all (524 cycles) | `make checks` in R5 |
| Global-route overflow, channel usage | none, 85% at most | none; channel usage 75.8% of the whole tracks at most | `make checks` in R5 |
| Power | about 60 mW (budget) | 52.9 mW with the workload's activity (35.1 mW of it the macros' estimate); changed revision 52.8 mW | sign-off run of R5; T7 |
| Static IR drop | 3% per rail | 1.96% at worst | sign-off run of R5 |
| DRC, LVS | no class of error beyond a stock block's | pass, pass; changed revision pass, pass | sign-off run of R5; T7 |
| Router markers | none | none after detailed route; the ECO stage did not route; the changed revision's route 0, with no rule-check marker after its third round | R5; T7 |
| Whole sign-off, base | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass; data slew and die area open and listed | R5 |
| Whole sign-off, change order 1 | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass (lock not compared); data slew and die area open and listed, as the base; 14 cells changed | T7's third version on R4's base, by hand after R5 |

`LANES` is at 32, the largest value that the requirements allow, and the design stays below the planned
50,000 cells: its datapath is mostly registers and narrow selection, which ASAP7 maps into few cells
(runs/s2_first_synthesis.rst). Nothing was added to reach the estimate.

The block has one level, so flat timing across a hierarchy does not apply.

## Tools

The project needs the machine's `signoff` command, the sign-off tool: only its SIGNOFF PASS signs the
design off. It also needs OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), Verilator 5,
Icarus Verilog, KLayout and Python 3.

## Commands

| Command | What it does | Time |
|---|---|---|
| `make test` | the test command: `signoff run signoff/ogu.toml --only lock,design,bench,mutants,coverage` | about 27 min on 6 threads beside the CI flow |
| `make ci-flow` | synthesis through global placement, then the flow checks | about 15 min on 3 to 8 threads |
| `make place` | repair and detailed placement | about 4 min more |
| `make check-floorplan` | floorplan and scan targets on the placed database | under 1 min |
| `make reset-fanout` | the raw resets reach only their synchronizers and the handshake output gates | under 1 min |
| `make early` | `signoff run --early` on the placed database | about 3 min |
| `make picture` | the layout picture of the placed database | under 1 min |
| `make cases` | the reference model's self-check, then `tests/cases` from the model | seconds |
| `make cts`, `make grt` | clock trees with repair, then global route with repair and the layer adjustments of `flow/layer_adjustments.tcl` (`flow/backend.mk`) | 15 and 41 min on 12 threads (run R4) |
| `make route` | detailed route and fill | 100 and 101 min on 12 threads in runs R4 and R5 (R3, without layer adjustments: 124), about 25 GB |
| `make eco` | timing and router-marker ECO on the routed database: threshold swaps first, made on the routed wires with no route when they suffice (to an 8 ps setup margin); otherwise sizing, hold buffers (to `ECO_HOLD_MARGIN`, 0) and, with `ECO_SPLIT = 1`, a split of each slow data net and clock leaf, whose nets are routed with every other net held (`flow/route_held.sh`); final database, netlist and SPEF | about 6 min for swaps alone (trials T5 and T6); a held route took 37 min on 3 threads for 133 nets (trial T8, unfinished) |
| `make gds`, `make handoff` | GDS by KLayout, then abstract LEF, Liberty and SPEF for SS, TT and FF (each corner in its own session, from the constraints without driving cells), netlist and SDC by mode in `build/flow/views` | a few minutes |
| `make checks` | four-state run, SLVT share, utilization, macro-channel usage, scan shift simulation and reset fan-out on the final database | about 4 min |
| `make hold-buffers` | hold buffers by the endpoints they serve, after the clock tree, global route and the ECO (`scripts/report_hold_buffers.tcl`) | about 3 min |
| `make change1-rtl`, `make change1-synth` | change order 1: the patch of `eco/` applied to a copy of the RTL in `build/change1/rtl`, and its synthesis | about 3 min |
| `make eco-change1`, `make gds-change1`, `make handoff-change1` | change order 1 as an ECO on the base's final database (`flow/eco_change1.tcl`): its nets routed with every other net held, with rule-check rounds (`flow/route_held.sh`), then its GDS and its views in `build/change1/views` | about 45 min on 3 threads beside other runs (trial T7: three route rounds of 11, 11 and 5 min), against 59 min for three unfinished iterations of the whole-block route on 12 threads in run R4 |
| `make signoff-change1` | `signoff run signoff/ogu_change1.toml`, the 300-cell check and the scan shift simulation of the changed revision | |
| `make signoff` | everything to GDS and the hand-off views for both revisions, the whole `signoff run` of each and the own checks; the base's branch runs first, then the changed revision's, since together they need more memory than the machine has (a sign-off run reached 40 GB in run R4); it fails when either fails | 3 h 44 min for the base from a clean checkout on 12 threads with `SIGNOFF_THREADS=10` (run R5, 37 min of it the sign-off run); the changed revision's branch was not timed whole |

`.ci/run` runs `make test` beside `make ci-flow`, `make check-floorplan`, `make reset-fanout` and
`make early`. Stages rerun when the content of their inputs changes. `THREADS` sets the thread count of every
OpenROAD stage, and `SIGNOFF_THREADS` (6 unless given) the jobs of each `signoff run` within `make signoff`.
