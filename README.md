# Cottonwood-OGU

Cottonwood-OGU is the sparse tensor-core operand gather unit of a data-center GPU quadrant. Shared memory
streams a dense B tile (256 rows of 512 bits) and block-sparse A-operand metadata in from the north. The unit
decodes each metadata word into segment requests, picks up to four of them a cycle from a four-entry window
(each staging bank at most once, one operand row per pick), places 16-bit lanes through a 32 x 32 crossbar
and writes the gathered 512-bit row into eight operand register files that the tensor core reads from the
south, five edges after issue. It is one flat level, `ogu`, in ASAP7 at 1.1 GHz, with 14 SRAM macros.

![Final layout of the base revision, run R2](runs/layout.png)

The specification is `doc/specification.rst`, the ports, protocols and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the plan reviews in
`doc/design_review.rst`. Runs are recorded in `runs/`.

## Status

The design is **not signed off**, in either revision. Release 1.0 has not been made.

The last whole sign-off run of the base revision is release run R2's (`make signoff THREADS=12
SIGNOFF_THREADS=3` from a clean clone of 02af629, in one start, runs/r2_release.rst): **SIGNOFF FAIL**, on
data slew and a stale record, with clock-pin slew and the die-area goal open and listed. Setup, hold,
port-register skew, DRC, LVS, IR drop, power, equivalence, the bench on RTL and netlist, coverage and mutants
passed. The cell area record was renewed from R2's database afterwards, and the data slew is listed in
`signoff/pending` with R2's figures.

Release run R3 (`make signoff THREADS=12 SIGNOFF_THREADS=8` from a clean clone of 4bd8b17, one start,
runs/r3_release.rst) gave R2's figures through global route, routed with no marker in 124 minutes (R2: 63),
and read -11.4 ps of setup and +2.4 ps of hold on the routed database. Its ECO stage's router stopped on a
pin without an access point (DRT-1231), and the stage's retry then routed every net again; R3 was stopped
there, since neither revision's sign-off could have finished in the time left. It made no sign-off run.

Two changes to the ECO stage followed (trial T3, runs/t3_eco_split.rst), which no release run has used yet:

- slow nets can be split on the extracted wires of the routed database: a data net with 8 loads or more
  whose worst load reads over 85% of the library's 320 ps, and a clock leaf with a pin over 55 ps at SS, get
  a copy of their driver that takes half of the loads. This is off (`ECO_SPLIT = 0` in `flow/config.mk`)
  until trial T3 shows its route converged and the slews met at sign-off: T3's ECO route had come down to
  544 violations after three iterations (6,132, 682, 544) when the trial was stopped, and its database was not
  signed off.
  The stage lists the nets either way. Placement and global-route estimates cannot find them: R2's
  failing net read 159 ps there, below nets that routed within the limit, and a fanout bound on placement
  repair made slower nets (trial T2, runs/t2_fanout_bound.rst).
- on DRT-1231 the stage stops with status 3, and its make recipe starts it again from the routed database with
  the pin's cell's nets rerouted, so that the router no longer routes every net again.

The change order's branch has still not run inside a `make signoff` run. In R2 its ECO was killed for memory;
run by hand on R2's final database afterwards it changed 14 of the 300 cells allowed, left no router marker
and read +6.6 ps of setup at SS and +2.1 ps of hold at FF; its whole sign-off run, by hand, ended in
**SIGNOFF FAIL** on the base's data and clock-pin slew (the release checkout had no rows for the changed
revision, now added) and on the record, since `runs/signoff.csv` has no row for the changed revision.

- Closed in R2: setup at SS, TT and FF in both modes (+6.4 ps at SS, which is below F3's +7.9), hold (+2.1
  ps at FF, below F3's +2.8), port-register skew (38.4 ps at SS, 28.1 at TT, 22.7 at FF against 45.5), router
  markers (none after detailed route and after the ECO stage), global route without overflow, DRC and LVS,
  static IR drop, power, the bench, coverage, mutants, equivalence, gate-level simulation, and the own checks
  (SLVT share, macro channels, scan shift through 16 chains, four-state run, reset fan-out), with utilization
  open.
- Hold buffers: 7,810 after global route and in the final database (569 um2), against 10,584 in F3's routed
  block. Cell area fell from 5,991.8 to 5,804.9 um2 and power from 53.3 to 53.0 mW (sign-off runs of F3 and
  R2).
- Outline: the die-area goal of 27,900 um2 is missed (32,920 um2). Turned at the locked outline, the
  staging banks have no access point on any of their 1,068 pins (trial T1, runs/t1_turned_banks.rst), so
  the banks stay upright and the core stays 86.4 um tall. That is one attempt of the three that a miss
  needs; the other ways we know of change the memories that the requirements fix, and were not run.
- Utilization stays below 48% for the same reason (43.07% placed, 45.72% final in R2).
- Change order 1: the patch, its synthesis, the ECO script, the 300-cell check and its own sign-off
  configuration are in (`make eco-change1`, `make signoff-change1`). Run E1 took the change onto F3's
  routed database: 14 cells changed, setup +7.8 ps and hold +2.8 ps at sign-off, in partial sign-off runs
  (runs/e1_change1_on_f3.rst). No whole sign-off of the changed revision has run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Gathered rows per kcycle, steady state (BF16) | 1000 or more | 1000 (658 over the whole run) | bench `test=workload`, sign-off run of R2 at 02af629 |
| Gathered rows per kcycle, FP8 | 1000 or more | 1000 | bench `test=fp8`, same run |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 20 of 20 (survivor 19, unreachable) | sign-off run of R2 |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off run of R2 |
| Issue to operand write | 6 cycles at most | 5 edges | bench, every run |
| Cells | about 50,000 (estimate) | 33,707 synthesized; 35,012 placed; the clock-tree stage adds 7,073 (5,756 hold buffers, 1,317 clock-tree and repair cells) and global route 2,062 (2,054 hold buffers), 44,147 in all, unchanged by detailed route and the ECO stage | R2 at 02af629 |
| Setup at 909 ps | 0 ps or better | +6.4 ps at SS, +178.8 at TT, +248.2 at FF in `func`; shift over 5.4 ns | sign-off run of R2 |
| Hold | 0 ps or better | +2.1 ps at FF, +12.4 at TT, +24.9 at SS | sign-off run of R2 |
| Port-register skew | 45.5 ps (5% of the period) | 38.4 ps at SS, 28.1 at TT, 22.7 at FF | sign-off run of R2 |
| Clock-pin slew at TT | 60 ps | 68.8 ps on 3 of 6,024 pins of one scheduler leaf, open | sign-off run of R2 |
| Data slew | 320 ps (library) | 323.7 ps at SS, 320.6 at TT, 334.9 at FF on loads of one net, open | sign-off run of R2 |
| Utilization | 48% | 40.36% synthesized, 43.07% placed, 45.72% final, open | R2 |
| Outline | 4:1, die area 27,900 um2 at most | 362.88 x 90.72 um, 32,920 um2, area open | R2; trial T1 |
| Signal layers | M1 to M7 | M2 to M7 | flow settings |
| SLVT share | 25% at most | 0.99% (439 of 44,147 cells) | `make checks` in R2 |
| Scan chains | 16 | 16, shift simulation passes through all (524 cycles) | `make checks` in R2 |
| Global-route overflow, channel usage | none, 85% at most | none; channel usage 73.0% at most | R2 |
| Power | about 60 mW (budget) | 53.0 mW with the workload's activity (35.1 mW of it the macros' estimate) | sign-off run of R2 |
| Static IR drop | 3% per rail | 1.72% VDD, 1.96% VSS | sign-off run of R2 |
| DRC, LVS | no class of error beyond a stock block's | pass, pass | sign-off run of R2 |
| Router markers | none | none after detailed route and after the ECO stage | R2 |
| Whole sign-off, base | SIGNOFF PASS | SIGNOFF FAIL (data slew and the record not listed; clock slew and die area open) | R2 |
| Whole sign-off, change order 1 | SIGNOFF PASS | SIGNOFF FAIL by hand after R2 (data and clock-pin slew as the base, the record without a row; 26 checks passed, setup +6.6 ps, hold +2.1 ps, 14 cells changed) | R2's database, change order branch by hand |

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
| `make cts`, `make grt` | clock trees with repair, then global route with repair (`flow/backend.mk`) | 8 and 23 min on 12 threads (run R2) |
| `make route` | detailed route and fill | 63 min on 12 threads in run R2 and 124 min in R3, about 25 GB |
| `make eco` | timing and router-marker ECO on the routed database (VT swaps and sizing for setup, hold buffers; with `ECO_SPLIT = 1`, a split of each data net over 85% of the slew limit and of each clock leaf with a pin over 55 ps at SS), final database, netlist and SPEF; on DRT-1231 it starts again from the routed database | 38 min on 12 threads (run R2, before the splits); see runs/t3_eco_split.rst |
| `make gds`, `make handoff` | GDS by KLayout, then abstract LEF, Liberty and SPEF for SS, TT and FF (each corner in its own session, from the constraints without driving cells), netlist and SDC by mode in `build/flow/views` | a few minutes |
| `make checks` | four-state run, SLVT share, utilization, macro-channel usage, scan shift simulation and reset fan-out on the final database | about 4 min |
| `make hold-buffers` | hold buffers by the endpoints they serve, after the clock tree, global route and the ECO (`scripts/report_hold_buffers.tcl`) | about 3 min |
| `make change1-rtl`, `make change1-synth` | change order 1: the patch of `eco/` applied to a copy of the RTL in `build/change1/rtl`, and its synthesis | about 3 min |
| `make eco-change1`, `make gds-change1`, `make handoff-change1` | change order 1 as an ECO on the base's final database (`flow/eco_change1.tcl`), its GDS, and its views in `build/change1/views` | 60 min on 6 threads for the ECO on R2's database (76 min on 4 threads in run E1) |
| `make signoff-change1` | `signoff run signoff/ogu_change1.toml`, the 300-cell check and the scan shift simulation of the changed revision | |
| `make signoff` | everything to GDS and the hand-off views for both revisions, the whole `signoff run` of each and the own checks; the base's branch runs first, then the changed revision's, since together they need more memory than the machine has; it fails when either fails | about 4 h for the base from a clean checkout on 12 threads with `SIGNOFF_THREADS=3` (run R2, 92 min of it the sign-off run); R3 needed 3 h 10 min to reach the ECO stage on a slower machine; the changed revision has not yet run within it |

`.ci/run` runs `make test` beside `make ci-flow`, `make check-floorplan`, `make reset-fanout` and
`make early`. Stages rerun when the content of their inputs changes. `THREADS` sets the thread count of every
OpenROAD stage, and `SIGNOFF_THREADS` (6 unless given) the jobs of each `signoff run` within `make signoff`.
