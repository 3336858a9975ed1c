# Cottonwood-OGU

Cottonwood-OGU is the sparse tensor-core operand gather unit of a data-center GPU quadrant. Shared memory
streams a dense B tile (256 rows of 512 bits) and block-sparse A-operand metadata in from the north. The unit
decodes each metadata word into segment requests, picks up to four of them a cycle from a four-entry window
(each staging bank at most once, one operand row per pick), places 16-bit lanes through a 32 x 32 crossbar
and writes the gathered 512-bit row into eight operand register files that the tensor core reads from the
south, five edges after issue. It is one flat level, `ogu`, in ASAP7 at 1.1 GHz, with 14 SRAM macros.

![Final layout of the base revision, run R9](runs/layout.png)

The specification is `doc/specification.rst`, the ports, protocols and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the plan reviews in
`doc/design_review.rst`. Runs are recorded in `runs/`.

## Status

The design is **not signed off**, in either revision. Release 1.0 has not been made.

The latest whole run is release run R10 (`make signoff THREADS=12 SIGNOFF_THREADS=10` from a clean clone of
79eff3e, in one start, runs/r10_release.rst). Its base revision ended in **SIGNOFF FAIL** on routing, DRC,
port-register skew and data slew. Global route left hold at -2.4 ps at FF (R9: +14.2 ps from the same
clock-tree database), the routed block read -4.7 ps, and the ECO stage added 9 hold buffers and routed them
with the other nets held. That route's clean-up rounds did not converge (26 markers after the first, 68
after the fifth, 240 nets released, among them eight clock nets), and sign-off found 68 corner-spacing
markers and 27 DRC errors (M2.S.6, M3.S.6) in that area, port-register skew of 52.4 ps at SS against 45.5,
and three pins at 326.4 ps against the 320 ps slew limit. Setup (+11.3 ps at SS), hold (+2.9 ps at FF),
LVS, IR drop, power, the bench, coverage and mutants passed. The changed revision's branch was stopped in
its sign-off run to leave time to record the run. The global-route change of 946ff41 did what it was for
(the held-flop overlap was legalized and the routing stage's fill check passed), but it has not cured the
data slew.

The next step is the ECO stage's route: a held route that does not converge must stop the stage or give way
to an incremental route of the whole block, and global route must keep its hold margin to the end of the
stage, so that the routed block needs no hold repair.

The best base run is still R9 (bc4fb38, runs/r9_release.rst), which failed only on the slew of one net.
The figures below and the table are R9's base revision (commit bc4fb38) and R7's changed revision (commit
d284b14) unless a line names another run.

- Closed in R9 (base) and R7 (changed revision): setup at SS, TT and FF in both modes, hold, port-register
  skew, clock-pin slew, load, router markers (none after detailed route, none after the change order's held
  route), global route without overflow, DRC, LVS and routing, static IR drop, power, the bench, coverage,
  mutants, equivalence, gate-level simulation, the record, the frozen check of the change order, and the own
  checks (SLVT share, macro-channel usage, scan shift through 16 chains, four-state run, reset fan-out, the
  300-cell check), with utilization open.
- Data slew: missed in R10 (326.4 ps) and R9 (344.9 ps), met in R7 (315.8 ps). Of the eight whole runs
  since R2, seven have had one net over the limit, each time a different one; global-route estimates miss
  the routed load of about one long net in ten by 20 to 28%, and of a few by more. The miss, and R10's
  routing, DRC and port-skew misses, are listed in `signoff/pending` with R10's figures.
- Hold margin: R9 met hold at +0.7 ps at FF, below run F3's +2.8 ps. A global-route hold margin of 20 ps
  instead of 15 (trial T16) took 2,458 more hold buffers and still ended lower at the estimate, so it was
  not kept.
- Outline: the die-area goal of 27,900 um2 is missed (32,920 um2). A 4:1 die of 27,900 um2 is at most 83.5 um
  tall and an upright staging bank stands 84 um; turned, the banks have no access point on any of their 1,068
  pins (trial T1, runs/t1_turned_banks.rst). Upright banks across the full core height fit a 27,896 um2 die
  that places and routes globally without overflow, but only at 3.93:1 (trial T18,
  runs/t18_upright_margin.rst), so the area goal and the 4:1 outline exclude each other with this memory.
  T18 was not adopted. A third way, two 256x64 halves per bank, changes the memories that the requirements
  fix, and was not run.
- Utilization stays below 48% for the same reason (43.07% placed, 45.66% final in R9).
- Hold at its cause: the planned macro clock advance (run F5) took the hold buffers from 10,584 (F3) to
  7,810 (R1); R9's clock-tree stage added 7,073 cells and its global-route stage 1,778, most of them hold
  buffers. The worst hold path in R9 is a staging-bank write whose launch register sits on a gated subtree
  47 ps ahead of the bank's clock at FF.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Gathered rows per kcycle, steady state (BF16) | 1000 or more | 1000 (658 over the whole run); changed revision 1000 (655) | bench `test=workload`, sign-off run of R9 at bc4fb38; changed revision R7 at d284b14 |
| Gathered rows per kcycle, FP8 | 1000 or more | 1000 | bench `test=fp8`, same runs |
| Write priority, changed revision | a waiting tile beat lands within 5 cycles | longest wait 4 cycles (240 beats with the window full) | `test=write_priority,revision=change1`, R7 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 20 of 20 (survivor 19, unreachable); the bench proper alone 28 of 30 and 19 of 20 | R9; the bench alone in R7 |
| Coverage | 90% of lines and branches | 100% and 100% | R9 |
| Issue to operand write | 6 cycles at most | 5 edges | bench, every run |
| Cells | about 50,000 (estimate) | 33,707 synthesized; 35,012 placed; the clock-tree stage adds 7,073 and global route 1,778 (1,761 hold buffers), 43,863 in all, unchanged by detailed route and the ECO stage; the changed revision 43,887 in R7 (33,861 synthesized) | R9 at bc4fb38; R7 |
| Setup at 909 ps | 0 ps or better | +14.1 ps at SS, +183.0 at TT, +253.7 at FF in `func`; shift +5.46 ns at SS; changed revision +9.7 ps at SS (R7) | sign-off run of R9 |
| Hold | 0 ps or better | +0.7 ps at FF, +9.1 at TT, +12.8 at SS (R7: +3.2 at FF); changed revision +3.2 ps at FF (R7) | sign-off run of R9 |
| Port-register skew | 45.5 ps (5% of the period) | 44.5 ps at SS, 33.9 at TT, 28.1 at FF; changed revision 44.1 ps at SS (R7) | sign-off run of R9 |
| Clock-pin slew at TT | 60 ps | 50.3 ps; changed revision 52.1 ps (R7) | sign-off run of R9 |
| Data slew | 320 ps (library) | **344.9 ps at SS, failed** (one net of two pins, `_25059_`), 258.6 at TT, 269.6 at FF; R7: 315.8 ps at SS, passed, both revisions | sign-off run of R9 |
| Utilization | 48% | 40.36% synthesized, 43.07% placed, 45.66% final, open | R9 |
| Outline | 4:1, die area 27,900 um2 at most | 362.88 x 90.72 um, 32,920 um2, area open | R9; trial T1 |
| Signal layers | M1 to M7 | M2 to M7 | flow settings |
| SLVT share | 25% at most | 1.01% (444 of 43,863 cells) | `make checks` in R9 |
| Scan chains | 16 | 16, shift simulation passes through all (524 cycles; changed revision 527 in R7) | `make checks` in R9 |
| Global-route overflow, channel usage | none, 85% at most | none; channel usage 73.8% at most | `make checks` in R9 |
| Power | about 60 mW (budget) | 52.9 mW with the workload's activity (35.1 mW of it the macros' estimate); changed revision 52.8 mW (R7) | sign-off run of R9 |
| Static IR drop | 3% per rail | 1.96% at worst | sign-off run of R9 |
| DRC, LVS | no class of error beyond a stock block's | pass, pass | sign-off runs of R9 and R7 |
| Router markers | none | none after detailed route; none after the change order's held route (three rounds, R7) | R9; R7 |
| Cells changed by change order 1 | 300 at most | 14 | `make signoff-change1` in R7 |
| Whole sign-off, base | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass; electrical fails on the data slew of one net; die area open and listed | R9 at bc4fb38 |
| Whole sign-off, base, latest run | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; routing, DRC, port skew (52.4 ps) and data slew (326.4 ps) fail after a held ECO route that did not converge | R10 at 79eff3e |
| Whole sign-off, change order 1 | SIGNOFF PASS | stopped in its sign-off run in R10; not run in R9 (stopped in its ECO stage); R7: SIGNOFF FAIL only on a stale pending row, die area open and listed | R7 at d284b14 |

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
| `make signoff` | everything to GDS and the hand-off views for both revisions, the whole `signoff run` of each and the own checks; the base's branch runs first, then the changed revision's, since together they need more memory than the machine has (a sign-off run reached 40 GB in run R4); it fails when either fails | 4 h 28 min for both revisions from a clean checkout on 12 threads with `SIGNOFF_THREADS=10` (run R7, on a machine shared with trials: the base 2 h 52 min, 51 min of it the sign-off run; change order 1 1 h 36 min, 60 min of it the sign-off run). Run R9's base took 2 h 52 min alone on the machine, 42 min of it the sign-off run. A detailed route beside a sign-off run exceeded the machine's 47 GB (run R8) |

`.ci/run` runs `make test` beside `make ci-flow`, `make check-floorplan`, `make reset-fanout` and
`make early`. Stages rerun when the content of their inputs changes. `THREADS` sets the thread count of every
OpenROAD stage, and `SIGNOFF_THREADS` (6 unless given) the jobs of each `signoff run` within `make signoff`.
