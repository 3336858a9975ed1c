# Cottonwood-OGU

Cottonwood-OGU is the sparse tensor-core operand gather unit of a data-center GPU quadrant. Shared memory
streams a dense B tile (256 rows of 512 bits) and block-sparse A-operand metadata in from the north. The unit
decodes each metadata word into segment requests, picks up to four of them a cycle from a four-entry window
(each staging bank at most once, one operand row per pick), places 16-bit lanes through a 32 x 32 crossbar
and writes the gathered 512-bit row into eight operand register files that the tensor core reads from the
south, five edges after issue. It is one flat level, `ogu`, in ASAP7 at 1.1 GHz, with 14 SRAM macros.

![Final layout of the base revision, run R11](runs/layout.png)

The specification is `doc/specification.rst`, the ports, protocols and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the plan reviews in
`doc/design_review.rst`. Runs are recorded in `runs/`.

## Status

The design is **not signed off**, in either revision. Release 1.0 has not been made.

The latest whole run is release run R11 (`make signoff THREADS=12 SIGNOFF_THREADS=10` from a clean clone of
15064bd, fast-forwarded during detailed route to 4b1d42a, whose only other changes are documents and the ECO
stage's script; runs/r11_release.rst). It is the first run of the RTL of 54b8ab8, in which the handshake
outputs are gated by the timed resets as well as the raw ones and a coordinate at or above `TILE_ROWS` no
longer stalls the unit, and of the shift mode that times `scan_en` (+5.27 ns of setup at SS in shift). Its
base revision ended in **SIGNOFF FAIL** on one real miss, the port-register skew of `clk`: the clock-tree
stage gave the clock pin of `u_stage.input_valid` a buffer of its own in series for slew, which clocks that
one register 68.4 ps after the mean at SS (53.8 ps at TT) against 45.5 ps. Electrical, routing and DRC
failed only on pending rows that R10 had left and R11 made stale, and the record on two figures that the
shift mode's timing of `scan_en` moved; the rows and the record are renewed from R11. Everything else passed:
setup +8.3 ps at SS, hold +4.2 ps at FF, data slew 304.2 ps (the first run since R7 under 320 ps), no router
markers, DRC, LVS, IR drop, power, the bench, coverage and mutants, and the own checks but utilization.

The global-route stage kept its hold margin this time (+15.0 ps at FF against R10's -2.4 ps), and the ECO
stage mended the routed block's -5.8 ps of setup and -0.2 ps of hold with 8 threshold swaps on the routed
wires and no route. The changed revision's held route of change order 1 ended with no marker after four
rounds, and its sign-off run failed clocks on the same register (70.8 ps at SS) and passed every other check
that finished before the session landed (slack, electrical, routing, LVS, power, IR drop, bench, coverage,
the frozen check and more); drc, gate-level simulation, mutants and the record had not finished.

The next step is the clock-tree stage: a port register must not get a clock buffer in series for slew. It
should move to a nearer leaf, or its leaf be split, so that it stays on the tree's level.

The figures below and the table are R11's base revision (commit 4b1d42a) unless a line names another run;
R7 (d284b14) is still the latest changed revision with a finished sign-off run, and its figures are
named as R7's.

- Closed in R11 (base): setup at SS, TT and FF in both modes, hold, clock-pin slew, data slew, load, router
  markers (none after detailed route, no route in the ECO stage), global route without overflow, DRC, LVS and
  routing, static IR drop, power, the bench, coverage, mutants, equivalence, crossings, gate-level
  simulation, and the own checks (SLVT share, macro-channel usage, scan shift through 16 chains, four-state
  run, reset fan-out), with utilization open. Closed in R7 (changed revision): the same, with the frozen
  check and the 300-cell check.
- Port-register skew: missed in R11 (68.4 ps at SS, one register behind a series clock buffer) and R10
  (52.4 ps, after a held ECO route); met in R9 (44.5 ps). Listed in `signoff/pending` with R11's figures.
- Data slew: met in R11 (304.2 ps at SS); before it, seven of eight whole runs since R2 had one net over the
  limit. The ECO stage now swaps the driver of a net over 88% of the limit on the routed wires to SLVT in
  place (runs/r11_release.rst).
- Hold margin: R11 met hold at +4.2 ps at FF, above run F3's +2.8 ps (R9: +0.7 ps). The global-route stage
  now repairs hold again after its last slew repair, and the ECO stage mends a small miss by threshold swaps
  to RVT before it adds buffers.
- The tests of the reset gating and of coordinates beyond the tile (`core_reset_pulse`, `axi_reset_pulse`,
  `coordinate_range`) fail on the RTL before 54b8ab8 and pass after it. They stand in the extra bench, which
  mutants and coverage run, because the main run list in `design.json` is at sign-off's limit of twelve; the
  bench check of a release therefore does not run them. R11's sign-off used the testbench of 15064bd,
  without them.
- Known weakness, not mended: if both resets are released together after the least length at power-up, the
  core domain can leave reset before the AXI domain's timed reset has cleared a random `write_pending`, and a
  spurious register write is performed (seen on 1 of 16 random starts in a scratch bench). No document sets
  an order for the two resets at power-up.
- Outline: the die-area goal of 27,900 um2 is missed (32,920 um2). A 4:1 die of 27,900 um2 is at most 83.5 um
  tall and an upright staging bank stands 84 um; turned, the banks have no access point on any of their 1,068
  pins (trial T1, runs/t1_turned_banks.rst). Upright banks across the full core height fit a 27,896 um2 die
  that places and routes globally without overflow, but only at 3.93:1 (trial T18,
  runs/t18_upright_margin.rst), so the area goal and the 4:1 outline exclude each other with this memory.
  T18 was not adopted. A third way, two 256x64 halves per bank, changes the memories that the requirements
  fix, and was not run.
- Utilization stays below 48% for the same reason (43.00% placed, 45.63% final in R11).
- Hold at its cause: the planned macro clock advance (run F5) took the hold buffers from 10,584 (F3) to
  7,810 (R1); R11's clock-tree stage added 7,214 cells (5,906 hold buffers) and its global-route stage 1,783
  (1,732 hold buffers).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Gathered rows per kcycle, steady state (BF16) | 1000 or more | 1000 (658 over the whole run); changed revision 1000 (655) | bench `test=workload`, sign-off run of R11; changed revision R7 at d284b14 |
| Gathered rows per kcycle, FP8 | 1000 or more | 1000 | bench `test=fp8`, same runs |
| Write priority, changed revision | a waiting tile beat lands within 5 cycles | longest wait 4 cycles (240 beats with the window full) | `test=write_priority,revision=change1`, R7 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 20 of 20 (survivor 19, unreachable); the bench proper alone 28 of 30 and 19 of 20 | R11; the bench alone on 0553688 |
| Coverage | 90% of lines and branches | 100% and 100% | R11 |
| Issue to operand write | 6 cycles at most | 5 edges | bench, every run |
| Cells | about 50,000 (estimate) | 33,504 synthesized; 34,730 placed; the clock-tree stage adds 7,214 and global route 1,783, 43,727 in all, unchanged by detailed route and the ECO stage; the changed revision 43,887 in R7 (33,861 synthesized) | R11; R7 |
| Setup at 909 ps | 0 ps or better | +8.3 ps at SS, +164.4 at TT, +230.9 at FF in `func`; shift +5.27 ns at SS, `scan_en` timed; changed revision +9.7 ps at SS (R7) | sign-off run of R11 |
| Hold | 0 ps or better | +4.2 ps at FF, +15.4 at TT, +32.2 at SS, in both modes; changed revision +3.2 ps at FF (R7) | sign-off run of R11 |
| Port-register skew | 45.5 ps (5% of the period) | **68.4 ps at SS and 53.8 at TT, failed** (one register, `u_stage.input_valid`), 45.0 at FF; R9 44.5 ps; changed revision 44.1 ps at SS (R7) | sign-off run of R11 |
| Clock-pin slew at TT | 60 ps | 30.9 ps; changed revision 52.1 ps (R7) | sign-off run of R11 |
| Data slew | 320 ps (library) | 304.2 ps at SS, 305.1 at TT, 306.8 at FF; R7: 315.8 ps, both revisions | sign-off run of R11 |
| Utilization | 48% | 43.00% placed, 45.63% final, open | R11 |
| Outline | 4:1, die area 27,900 um2 at most | 362.88 x 90.72 um, 32,920 um2, area open | R11; trials T1 and T18 |
| Signal layers | M1 to M7 | M2 to M7 | flow settings |
| SLVT share | 25% at most | 0.93% (405 of 43,727 cells) | `make checks` in R11 |
| Scan chains | 16 | 16, shift simulation passes through all (525 cycles; changed revision 527 in R7) | `make checks` in R11 |
| Global-route overflow, channel usage | none, 85% at most | none; channel usage 74.1% at most | `make checks` in R11 |
| Power | about 60 mW (budget) | 52.9 mW with the workload's activity (35.1 mW of it the macros' estimate); changed revision 52.8 mW (R7) | sign-off run of R11 |
| Static IR drop | 3% per rail | 1.95% at worst | sign-off run of R11 |
| DRC, LVS | no class of error beyond a stock block's | pass, pass | sign-off runs of R11 and R7 |
| Router markers | none | none after detailed route, and no route in the ECO stage; none after the change order's held route (four rounds in R11, three in R7) | R11; R7 |
| Cells changed by change order 1 | 300 at most | 14 | `make signoff-change1` in R7 |
| Whole sign-off, base | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; clocks fails on port skew; electrical, routing and DRC only on stale pending rows and the record on two moved figures, both renewed since; die area open and listed | R11 at 4b1d42a |
| Whole sign-off, change order 1 | SIGNOFF PASS | R11: stopped in its sign-off run when the session landed; clocks failed on port skew (70.8 ps at SS), every other finished check passed (drc, gate-level simulation, mutants and the record unfinished); R7: SIGNOFF FAIL only on a stale pending row | R11 at 4b1d42a; R7 at d284b14 |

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
