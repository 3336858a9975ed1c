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
- Open: floorplan utilization (40.15% against 48%, listed in `signoff/pending`, see runs/p6_floorplan.rst),
  clock trees, routing, GDS, power and IR, the whole sign-off run in both modes, the scan shift simulation,
  RTL freeze and change order 1. Clock-tree, routing and GDS stages are written (`flow/backend.mk`) but no
  run of them has been recorded yet.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Gathered rows per kcycle, steady state (BF16) | 1000 or more | 1000 (658 over the whole run) | bench `test=workload`, CI run at 6801d84 |
| Gathered rows per kcycle, FP8 | 1000 or more | 1000 | bench `test=fp8`, CI run at 6801d84 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `make test`, 21cf27f |
| Issue to operand write | 6 cycles at most | 5 edges | bench, every run |
| Cells | about 50,000 (estimate) | 32,994 synthesized, 34,871 placed | S3 and P6 (repeated by the CI run at 6801d84) |
| Setup at SS, placed, 909 ps | WNS -45 ps or better | -6.7 ps (flow SDC), +0.9 ps (func) | P6 (repeated by the CI run at 6801d84) |
| Utilization | 48% | 40.15% (43% placed), open | P6 (repeated by the CI run at 6801d84) |
| Outline | 4:1 | 362.88 x 90.72 um | P6 (repeated by the CI run at 6801d84) |
| Signal layers | M1 to M7 | M2 to M7 | flow settings |
| SLVT share | 25% at most | 0.5% placed (no own check run yet) | P6 (repeated by the CI run at 6801d84) |
| Scan chains | 16 | 16 stitched | P6 (repeated by the CI run at 6801d84) |
| Hold, IR drop, routing overflow, channel usage, DRC, LVS | see the specification | not run | |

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

`.ci/run` runs `make test` beside `make ci-flow`, `make check-floorplan` and `make early`. Stages rerun when
the content of their inputs changes. `THREADS` sets the thread count of every OpenROAD stage.
