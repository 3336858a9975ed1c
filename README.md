# Cottonwood-OGU

Cottonwood-OGU is the sparse tensor-core operand gather unit of a data-center GPU quadrant. Shared memory
streams a dense B tile (256 rows of 512 bits) and block-sparse A-operand metadata in from the north. The unit
decodes each metadata word into segment requests, picks up to four of them a cycle from a four-entry window
(each staging bank at most once, one operand row per pick), places 16-bit lanes through a 32 x 32 crossbar
and writes the gathered 512-bit row into eight operand register files that the tensor core reads from the
south, five edges after issue. It is one flat level, `ogu`, in ASAP7 at 1.1 GHz, with 14 SRAM macros.

![Final layout of the base revision, run R12](runs/layout.png)

The specification is `doc/specification.rst`, the ports, protocols and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the plan reviews in
`doc/design_review.rst`. Runs are recorded in `runs/`.

## Status

The design is **not signed off**, in either revision. Release 1.0 has not been made.

The latest whole run is release run R12 (`make signoff THREADS=12 SIGNOFF_THREADS=10` from a clean clone of
92b7d2d, fast-forwarded during the run to 2a79694, whose only other changes are the sign-off record and the
pending rows; runs/r12_release.rst). Its RTL is that of 54b8ab8, as in R11: the handshake outputs gated by
the timed resets as well as the raw ones, a coordinate at or above `TILE_ROWS` no longer stalling the unit,
and the shift mode timing `scan_en`. Its clock-tree stage keeps every port register on a near leaf: one more
than 20 um from its leaf's driver moves to the nearest ungated leaf, so the slew repair puts no clock buffer
in series with it.

The base revision ended in **SIGNOFF OPEN**: 28 checks passed, and the one open item is the
die-area goal (32,920 um2 against 27,900), listed in `signoff/pending` with its cause below. Only SIGNOFF
PASS is signed off, so the base is not. The port-register skew that failed R11 is now 23.8 ps at SS against
45.5 ps. Setup +10.2 ps at SS, hold +2.7 ps at FF, data slew 278.3 ps, no router markers and no route in the
ECO stage, DRC, LVS, IR drop, power, the bench, coverage, mutants and the record all passed, and the own
checks pass but utilization.

The changed revision of R12 (change order 1 as an ECO on R12's base) also ended in **SIGNOFF OPEN**: 29
checks passed, the frozen check among them, and the one open item is the same die-area goal, since the ECO
keeps the base's outline. Setup +10.8 ps at SS, hold +2.8 ps at FF, port-register skew 23.4 ps, 14 cells
changed against 300, and the held route of its nets ended with no marker after four rounds. Neither revision
is signed off, and release 1.0 is not made.

The figures below and the table are R12's base revision (commit 92b7d2d) unless a line names another run;
the changed revision's figures are from R12's sign-off of change order 1 where a line says so.

- Closed in R12 (base): setup at SS, TT and FF in both modes, hold, port-register skew, clock-pin slew, data
  slew, load, router markers (none after detailed route, no route in the ECO stage), global route without
  overflow, DRC, LVS and routing, static IR drop, power, the bench, coverage, mutants, equivalence,
  crossings, gate-level simulation, the record, and the own checks (SLVT share, macro-channel usage, scan
  shift through 16 chains, four-state run, reset fan-out), with utilization and the die area open.
- Closed in R12 (changed revision): the same checks of sign-off, with the frozen check, the 300-cell check
  and the scan shift through 16 chains (528 cycles); its hand-off views were written. `make signoff` ended
  with exit status 0 at 10:19.
- Port-register skew: met in R12 (23.8 ps at SS) once no port register can take a series clock buffer;
  missed in R11 (68.4 ps, one register behind such a buffer) and R10 (52.4 ps, after a held ECO route).
- Data slew: met in R11 and R12 (278.3 ps at SS in R12); before R11, seven of eight whole runs since R2 had
  one net over the limit. The ECO stage swaps the driver of a net over 88% of the limit on the routed wires
  to SLVT in place.
- Hold margin: R12 met hold at +2.7 ps at FF (R11 +4.2 ps, R9 +0.7 ps). The global-route stage repairs hold
  again after its last slew repair, and the ECO stage mends a small miss by threshold swaps to RVT before it
  adds buffers.
- The tests of the reset gating and of coordinates beyond the tile (`core_reset_pulse`, `axi_reset_pulse`,
  `coordinate_range`) fail on the RTL before 54b8ab8 and pass after it. They stand in the extra bench, which
  mutants and coverage run, because the main run list in `design.json` is at sign-off's limit of twelve; the
  bench check of a release therefore does not run them.
- `core_reset_pulse` and `axi_reset_pulse` hold each reset low at exactly two edges of its own clock at
  power-up, so `rst_n` rises two or three core cycles before `axi_rst_n`, an order that the integration notes
  exclude. They pass from their random power-up states, but that power-up is not a legal one.
- Outline: the die-area goal of 27,900 um2 is missed (32,920 um2). A 4:1 die of 27,900 um2 is at most 83.5 um
  tall and an upright staging bank stands 84 um; turned, the banks have no access point on any of their 1,068
  pins (trial T1, runs/t1_turned_banks.rst). Upright banks across the full core height fit a 27,896 um2 die
  that places and routes globally without overflow, but only at 3.93:1 (trial T18,
  runs/t18_upright_margin.rst), so the area goal and the 4:1 outline exclude each other with this memory.
  T18 was not adopted. A third way, two 256x64 halves per bank, changes the memories that the requirements
  fix, and was not run.
- Utilization stays below 48% for the same reason (43.00% placed, 45.61% final in R12).
- Hold at its cause: the planned macro clock advance (run F5) took the hold buffers from 10,584 (F3) to
  7,810 (R1); R12's clock-tree stage added 7,206 cells (5,899 hold buffers) and its global-route stage 1,679
  (1,621 hold buffers). The clock-tree stage's hold repair leaves setup at -79.6 ps, which global route
  takes back with threshold swaps.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Gathered rows per kcycle, steady state (BF16) | 1000 or more | 1000 (658 over the whole run); changed revision 1000 (655) | bench `test=workload`, sign-off runs of R12 |
| Gathered rows per kcycle, FP8 | 1000 or more | 1000 | bench `test=fp8`, same runs |
| Write priority, changed revision | a waiting tile beat lands within 5 cycles | longest wait 4 cycles (240 beats with the window full) | `test=write_priority,revision=change1`, R7 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 20 of 20 (survivor 19, unreachable); the bench proper alone 28 of 30 and 19 of 20 | R12; the bench alone on 0553688 |
| Coverage | 90% of lines and branches | 100% and 100% | R12 |
| Issue to operand write | 6 cycles at most | 5 edges | bench, every run |
| Cells | about 50,000 (estimate) | 33,504 synthesized; 34,730 placed; the clock-tree stage adds 7,206 and global route 1,679, 43,615 in all, unchanged by detailed route and the ECO stage; the changed revision 43,625 (33,841 synthesized) | R12 |
| Setup at 909 ps | 0 ps or better | +10.2 ps at SS, +167.0 at TT, +234.8 at FF in `func`; shift +5.27 ns at SS, `scan_en` timed; changed revision +10.8 ps at SS | sign-off runs of R12 |
| Hold | 0 ps or better | +2.7 ps at FF, +11.7 at TT, +26.5 at SS, in both modes; changed revision +2.8 ps at FF | sign-off runs of R12 |
| Port-register skew | 45.5 ps (5% of the period) | 23.8 ps at SS, 16.5 at TT, 14.6 at FF; R11 68.4 ps at SS, failed (`u_stage.input_valid` behind a series clock buffer); changed revision 23.4 ps at SS | sign-off runs of R12 |
| Clock-pin slew at TT | 60 ps | 37.0 ps, both revisions | sign-off runs of R12 |
| Data slew | 320 ps (library) | 278.3 ps at SS, 273.5 at TT, 286.7 at FF; changed revision 309.8 ps at SS | sign-off runs of R12 |
| Utilization | 48% | 43.00% placed, 45.61% final, open | R12 |
| Outline | 4:1, die area 27,900 um2 at most | 362.88 x 90.72 um, 32,920 um2, area open | R12; trials T1 and T18 |
| Signal layers | M1 to M7 | M2 to M7 | flow settings |
| SLVT share | 25% at most | 0.94% (409 of 43,615 cells) | `make checks` in R12 |
| Scan chains | 16 | 16, shift simulation passes through all (525 cycles; changed revision 528) | `make checks` and `make signoff-change1` in R12 |
| Global-route overflow, channel usage | none, 85% at most | none; channel usage 73.9% at most | `make checks` in R12 |
| Power | about 60 mW (budget) | 52.9 mW with the workload's activity (35.1 mW of it the macros' estimate); changed revision 52.8 mW | sign-off runs of R12 |
| Static IR drop | 3% per rail | 1.95% at worst | sign-off run of R12 |
| DRC, LVS | no class of error beyond a stock block's | pass, pass, both revisions | sign-off runs of R12 |
| Router markers | none | none after detailed route, and no route in the ECO stage; none after the change order's held route (four rounds in R12) | R12 |
| Cells changed by change order 1 | 300 at most | 14 | `make signoff-change1` in R12 |
| Whole sign-off, base | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass; only the die-area goal open and listed; R11 SIGNOFF FAIL on port skew | R12 at 92b7d2d |
| Whole sign-off, change order 1 | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass, the frozen check among them; only the die-area goal open and listed | R12 at 92b7d2d |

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
