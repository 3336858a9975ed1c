# Cottonwood-OGU

Cottonwood-OGU is the sparse tensor-core operand gather unit of a data-center GPU quadrant. Shared memory
streams a dense B tile (256 rows of 512 bits) and block-sparse A-operand metadata in from the north. The unit
decodes each metadata word into segment requests, picks up to four of them a cycle from a four-entry window
(each staging bank at most once), places 16-bit lanes through a 32 x 32 crossbar and writes the gathered
512-bit row into operand register files that the tensor core reads from the south. It is one flat level,
`ogu`, in ASAP7 at 1.1 GHz, with 14 SRAM macros.

![Placed layout](runs/layout.png)

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the
integration notes in `doc/integration.rst` and the review table in `doc/design_review.rst`.

## Status

The design is **not signed off**. The RTL, reference model and bench are complete and the bench passes.
The flow reaches placement. Clock tree, routing, GDS and the full sign-off run are open.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Gathered rows per kcycle (steady state) | 1000 or more | 1000 | bench, see below |
| Placed cells | about 50,000 (estimate) | see runs/ | see runs/ |
| Setup at SS, placed, 909 ps | WNS -45 ps or better | see runs/ | see runs/ |

## Tools

The project needs the machine's `signoff` command (the sign-off tool; only its SIGNOFF PASS signs the design
off), OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), Verilator 5, Icarus Verilog, KLayout and
Python 3.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run signoff/ogu.toml --only lock,design,bench,mutants` |
| `make ci-flow` | synthesis through placement, then the flow checks |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make cases` | regenerates `tests/cases` from the reference model |
