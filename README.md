# Microburst-XTC

Microburst-XTC is a FEC-assisted crosstalk canceller for the four 200G PAM4
lanes of an 800G module DSP, in ASAP7 at 1.0625 GHz (941 ps). Each lane takes
four 7-bit samples per cycle from its forwarded-clock front end, subtracts the
other lanes' crosstalk with a cross-lane FIR, slices the PAM4 symbols, corrects
them with an extended Hamming (128,120) decoder over four interleaved codewords
and adapts its taps by sign-error LMS against samples held in an SRAM delay
line. The block has two levels: xtc_lane, hardened once and placed four times,
and xtc_top with four 128x64 two-port SRAMs, the sample broadcast, lane
alignment, an APB3 register file and the output to the outer RS(544,514)
decoder.

<img src="runs/xtc_top_placed.png" width="600" alt="xtc_top placed">

The design is **not signed off**. It is placed at both levels; clock trees,
routing, GDS and the full `signoff` runs are still open.

## Targets and results

Figures are from commit FIGURES_COMMIT and the runs named in `runs/runs.rst`.
Placed figures use ideal clocks and estimated wires, and the top's rest on the
lane's placed abstract, so they are estimates.

RESULTS_TABLE

## Status

CLOSED_OPEN

## Tools

The project needs the `signoff` command (the sign-off; only its SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout
and Python 3 with NumPy and pytest. `.ci/run` installs the Python packages.

The test command is `make ci`. It runs the model tests, `signoff run --only
lock,design,bench,mutants` at both levels, the lane through placement, the
floorplan target check, the top's synthesis and `signoff run --early` on both
levels, and ends with a line `N passed, M failed`.

| command | what it does |
|---|---|
| `make test-model` | reference model tests (pytest) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | builds the bench with Verilator and runs its twelve runs |
| `make lane-place`, `make top-place` | flow through placement, rebuilt when inputs change |
| `make check-floorplan` | floorplan and scan targets of the placed lane |
| `make ci` | everything that CI runs |

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, constraints, floorplan |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` has the SRAM's simulation model |
| `model/` | bit-exact reference model, stimulus channel, case generator and tests |
| `tb/`, `tests/` | self-checking top-level bench, generated cases, CI scripts |
| `constraints/` | SDC for both levels, func and shift modes, and scan ports |
| `flow/` | ORFS configuration and the project's Tcl hooks by stage |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records, layout pictures |
