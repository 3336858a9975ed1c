# Cottonwood-OGU

Cottonwood-OGU is the sparse tensor-core operand gather unit of a data-center GPU quadrant. Shared memory
streams a dense B tile (256 rows of 512 bits) and block-sparse A-operand metadata in from the north. The unit
decodes each metadata word into segment requests, picks up to four of them a cycle from a four-entry window
(each staging bank at most once, one operand row per pick), places 16-bit lanes through a 32 x 32 crossbar
and writes the gathered 512-bit row into eight operand register files that the tensor core reads from the
south, five edges after issue. It is one flat level, `ogu`, in ASAP7 at 1.1 GHz, with 14 SRAM macros.

![Routed layout, run F2](runs/layout.png)

The specification is `doc/specification.rst`, the ports, protocols and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the plan reviews in
`doc/design_review.rst`. Runs are recorded in `runs/`.

## Status

The design is **not signed off**. Run F2 took the frozen RTL (44a6329) through placement, clock trees,
global and detailed routing and GDS, and the whole `signoff run signoff/ogu.toml` was made on its routed
database (runs/f2_full_pass.rst). It ends in SIGNOFF OPEN: every failing item stands in `signoff/pending`
with its figure.

- Closed: RTL at full size with `LANES` = 32 and RTL freeze (doc/specification.rst, section RTL freeze);
  the reference model; the bench (12 runs, with the second review's directed cases), coverage (100% of
  lines and branches) and mutants; gate-level simulation, equivalence and RTL comparison of the final
  netlist; crossings and structure; both clock trees; global route without overflow and every macro channel
  below 85%; clean access to every macro pin; power, static IR drop (1.72% on VDD and 1.96% on VSS against
  the 2% design goal and the specification's 3%), DRC and LVS; and the own checks (four-state, SLVT share,
  macro channels, scan shift through all 16 chains, reset fan-out).
- Open, each in `signoff/pending`: setup at SS misses by 1.75 ps on two pick-loop endpoints and hold at FF
  by 8.2 ps on seven macro inputs, a hold miss of 0.4 ps on `scan_in[4]`, one router marker on M4 beside
  metadata buffer 0, skew of 48.5 ps against 45.5 ps on 16 of 1,227 port registers, one clock pin with a
  75.5 ps slew against 60 ps, one data pin 0.1 ps over its slew limit, seven scan ports without a port
  buffer, and utilization (43% placed against 48%, which the 4:1 outline and the upright staging banks
  exclude). The ECO stage (`flow/eco.tcl`) repaired the timing misses on this database (one resize and 25
  hold buffers), but its rerouting of the touched nets and of the marker's neighbourhood had not finished,
  so the sign-off run is on the routed database before it.
- The hand-off views (`make handoff`) and `make signoff` as one command have not been run yet.
- Not started: change order 1.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Gathered rows per kcycle, steady state (BF16) | 1000 or more | 1000 (658 over the whole run) | bench `test=workload`, sign-off run of F2 at 5000a8c |
| Gathered rows per kcycle, FP8 | 1000 or more | 1000 | bench `test=fp8`, same run |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 and 19 of 20 (survivors 16, 19, 95, none visible at a port) | `make test` at af6a6c9 |
| Coverage | 90% of lines and branches | 100% and 100% | `make test` at af6a6c9 |
| Issue to operand write | 6 cycles at most | 5 edges | bench, every run |
| Cells | about 50,000 (estimate) | 33,707 synthesized, 34,862 placed, 44,842 routed | F2 at 44a6329 |
| Setup at SS, 909 ps | 0 ps or better | -1.75 ps (2 endpoints), open | sign-off run of F2 |
| Hold | 0 ps or better | -8.2 ps at FF (7 endpoints), -0.4 ps at SS and TT (1), open | sign-off run of F2 |
| Utilization | 48% | 40.36% synthesized, 43.0% placed, open | F2 at 44a6329 |
| Outline | 4:1 | 362.88 x 90.72 um | F2 |
| Signal layers | M1 to M7 | M2 to M7 | flow settings |
| SLVT share | 25% at most | 0.93% (418 of 44,842 cells) | `scripts/check_slvt.tcl` on F2 |
| Scan chains | 16 | 16, shift simulation passes through all | `scripts/scan_shift_sim.sh` on F2 |
| Global-route overflow, channel usage | none, 85% at most | none, 69.2% at most | F2 |
| Static IR drop | 3% per rail | 1.72% VDD, 1.96% VSS | sign-off run of F2 |
| DRC, LVS | no class of error beyond a stock block's | pass, pass | sign-off run of F2 |
| Router markers | none | 1 (M4 spacing beside metadata buffer 0), open | sign-off run of F2 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN | sign-off run of F2 |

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
| `make test` | the test command: `signoff run signoff/ogu.toml --only lock,design,bench,mutants,coverage` | about 10 min on 3 threads |
| `make ci-flow` | synthesis through global placement, then the flow checks | about 15 min on 3 to 8 threads |
| `make place` | repair and detailed placement | about 4 min more |
| `make check-floorplan` | floorplan and scan targets on the placed database | under 1 min |
| `make reset-fanout` | the raw resets reach only their synchronizers and the handshake output gates | under 1 min |
| `make early` | `signoff run --early` on the placed database | about 3 min |
| `make picture` | the layout picture of the placed database | under 1 min |
| `make cases` | the reference model's self-check, then `tests/cases` from the model | seconds |
| `make cts`, `make grt` | clock trees with repair, then global route with repair (`flow/backend.mk`) | 14 min each on 4 threads (run F2) |
| `make route` | detailed route and fill | 64 min on 14 threads, about 25 GB (run F2) |
| `make eco` | timing and router-marker ECO on the routed database, final database and SPEF | not finished on F2: its incremental routing had run for over 50 min by the end of the run |
| `make gds`, `make handoff` | GDS by KLayout, then abstract LEF, Liberty per corner, netlist, SPEF and SDC in `build/flow/views` | a few minutes |
| `make checks` | four-state run, SLVT share, utilization, macro-channel usage, scan shift simulation and reset fan-out on the final database | a few minutes |
| `make signoff` | everything to GDS, then the whole `signoff run signoff/ogu.toml` and `make checks` | over 3 hours: synthesis to global route 35 min, detailed route 64 min, ECO over 50 min, GDS under 1 min, sign-off 21 min on 12 threads (stage times of run F2; not yet run as one command from a clean checkout) |

`.ci/run` runs `make test` beside `make ci-flow`, `make check-floorplan`, `make reset-fanout` and
`make early`. Stages rerun when the content of their inputs changes. `THREADS` sets the thread count of every
OpenROAD stage.
