# Cottonwood-OGU

Cottonwood-OGU is the sparse tensor-core operand gather unit of a data-center GPU quadrant. Shared memory
streams a dense B tile (256 rows of 512 bits) and block-sparse A-operand metadata in from the north. The unit
decodes each metadata word into segment requests, picks up to four of them a cycle from a four-entry window
(each staging bank at most once, one operand row per pick), places 16-bit lanes through a 32 x 32 crossbar
and writes the gathered 512-bit row into eight operand register files that the tensor core reads from the
south, five edges after issue. It is one flat level, `ogu`, in ASAP7 at 1.1 GHz, with 14 SRAM macros.

![Placed layout, run P6](runs/layout.png)

The specification is `doc/specification.rst`, the ports, protocols and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the plan review in
`doc/design_review.rst`. Runs are recorded in `runs/`.

## Status

The design is **not signed off**. No whole `signoff run` has been made yet.

- Closed: RTL at full size with `LANES` = 32, reference model, bench (12 runs, all passing), mutants,
  four-state reset check, sign-off constraints for `func` and `shift`, and the flow through placement with
  scan flops, 16 chains and clock gates. Placed timing meets the trial criterion (WNS of -45 ps or better).
- Trials, not yet on the current RTL: clock trees (run B2, setup -34.5 ps, hold +7.2 ps at FF), global
  route with no overflow and every macro channel below 85% (run B1), and the scan shift simulation through
  all 16 chains of B1's netlist.
- Open: floorplan utilization (40.15% against 48%, listed in `signoff/pending`, see runs/p6_floorplan.rst),
  detailed routing (22,473 violations after the first iteration of run B1, mostly on M2), GDS, power and
  IR, the whole sign-off run in both modes, RTL freeze and change order 1. The request queue occupancy in
  `u_sched` is the worst placed path (-15.4 ps) and needs its RTL fix before freeze.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Gathered rows per kcycle, steady state (BF16) | 1000 or more | 1000 (658 over the whole run) | bench `test=workload`, CI run at 6801d84 |
| Gathered rows per kcycle, FP8 | 1000 or more | 1000 | bench `test=fp8`, CI run at 6801d84 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 and 19 of 20 at 21cf27f; the bars pass at 0702044 (survivors 16, 19, 27, 90, 95) | `make test` |
| Issue to operand write | 6 cycles at most | 5 edges | bench, every run |
| Cells | about 50,000 (estimate) | 34,445 placed, about 45,900 after the clock tree | C2 at 0702044, B2 |
| Setup at SS, placed, 909 ps | WNS -45 ps or better | -15.4 ps (flow SDC and func) | C2 at 0702044 |
| Utilization | 48% | 40.36% (42.95% placed), open | C2 at 0702044 |
| Outline | 4:1 | 362.88 x 90.72 um | C2 at 0702044 |
| Signal layers | M1 to M7 | M2 to M7 | flow settings |
| SLVT share | 25% at most | 0.1% placed; 1.35% after global route (`scripts/check_slvt.tcl`) | C2 at 0702044, B1 |
| Scan chains | 16 | 16 stitched; shift simulation passes | C2 at 0702044, B1 |
| Hold at FF after the clock tree | 0 ps or better | +7.2 ps | B2 at ea17f87 |
| Global-route overflow, channel usage | none, 85% at most | none, 68.5% at most | B1 at ee69f49 |
| IR drop, DRC, LVS, whole sign-off | see the specification | not run | |

`LANES` is at 32, the largest value that the requirements allow, and the design stays well below the
planned 50,000 cells: its datapath is mostly registers and narrow selection, which ASAP7 maps into few cells
(runs/s2_first_synthesis.rst). Nothing was added to reach the estimate.

The block has one level, so flat timing across a hierarchy does not apply.

## Tools

The project needs the machine's `signoff` command, the sign-off tool: only its SIGNOFF PASS signs the
design off. It also needs OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), Verilator 5,
Icarus Verilog, KLayout and Python 3.

## Commands

| Command | What it does | Time |
|---|---|---|
| `make test` | the test command: `signoff run signoff/ogu.toml --only lock,design,bench,mutants` | about 7 min |
| `make ci-flow` | synthesis through global placement, then the flow checks | about 17 min on 8 threads |
| `make place` | repair and detailed placement | about 3 min more |
| `make check-floorplan` | floorplan and scan targets on the placed database | under 1 min |
| `make early` | `signoff run --early` on the placed database | a few minutes |
| `make picture` | the layout picture of the placed database | under 1 min |
| `make cases` | the reference model's self-check, then `tests/cases` from the model | seconds |
| `scripts/fourstate_sim.sh` | four-state Icarus run: no control output unknown after reset | seconds |
| `make cts`, `make grt`, `make route`, `make gds` | clock trees, global route, detailed route and GDS (`flow/backend.mk`) | tried in runs B1 and B2; route not yet through |
| `make checks` | SLVT share, utilization, macro-channel usage and the scan shift simulation on the routed database | not yet run on a routed database |
| `make signoff` | everything to GDS, then the whole `signoff run signoff/ogu.toml` and the own checks | not yet run |

`.ci/run` runs `make test` beside `make ci-flow`, `make check-floorplan` and `make early`. Stages rerun when
the content of their inputs changes. `THREADS` sets the thread count of every OpenROAD stage.
