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

Figures are from commit 9ba9793 and the runs named in `runs/runs.rst`.
Placed figures use ideal clocks and estimated wires, and the top's rest on the
lane's placed abstract, so they are estimates.

| target | limit | measured | from | state |
|---|---|---|---|---|
| throughput | at most 16 cycles a codeword | 15.989 | bench `test=workload` | met |
| FIFO read to output | at most 84 cycles | 74 | pipeline, held by the bench against the model | met |
| cells, lane | about 24,000 | 24,880 synthesized, 25,806 placed (TAPS 2) | lane-3 | chosen by `runs/taps-choice.rst` |
| cells, in all | about 107,000 | 103,083 synthesized, 107,273 placed | lane-3, top-2 | |
| lane setup at SS, 941 ps | slack at least 0 | +0.6 ps placed (estimate) | lane-3 | open until routed |
| top setup at SS, 941 ps | slack at least 0 | -1.9 ps placed (estimate; a scan input at the func period) | top-2 | open until routed |
| hold at FF and SS | slack at least 0 | not run | | open |
| lane utilization | 58% | 57.7% | lane-3 | met |
| top utilization, aspect | 52%, 3:1 | 51.9%, 3.0 | top-2 | met |
| top channels | at most 12 um | 7.6 to 8.0 um | top-2 | met |
| SLVT share | at most 35% of cells | lane 18.4%, top 9.3% placed (estimate) | lane-3, top-2 | open until routed |
| fwd_clk insertion, spread, pin matching | 150 ps, 25 ps, 40 ps | no clock tree yet | | open |
| core_clk skew and insertion | 100 ps, 595 ps | no clock tree yet | | open |
| idle standard-cell power | at most 15% of full load | not measured | | open |
| static IR drop | 0.5% lane, 2.5% top | not measured | | open |
| bench | every run passes | 12 of 12 | `make bench` | met |
| coverage | 90% of lines and branches | lane 100% and 100%, top 99.6% and 99.4% | signoff coverage | met |
| mutants | 26 of 30, 14 of 20 in control | lane 30 and 19, top 28 and 18 | signoff mutants | met |
| early constraint checks | sdc, constrained, exceptions | pass: lane on its placed database, top on its synthesized netlist | signoff --early | met |

## Status

Closed:

- the specification, the port and register reference and the design review
  table in `doc/`, including the cases of a second reading of the plan;
- the bit-exact reference model, the generated cases and the model tests;
- the full-size RTL with two taps per aggressor, the self-checking bench (12
  runs, about 28 s of simulation), coverage and mutants at both levels;
- constraints for both levels and modes, the sign-off configuration, and the
  flow through placement at both levels with the floorplan target check.

Open:

- clock trees, routing, GDS, the lane's views for each corner (the placed
  abstract gives live_out an impossible clock-to-output of -1,759 ps, so bus
  timing through the top waits for flat timing), and the full `signoff` runs in
  both modes; `make signoff` stops with a message until they exist;
- the project's own scripts for skew and insertion through the hierarchy,
  capture skew, idle power, flat timing, scan shift simulation and the
  four-state reset simulation;
- the register file is placed near the first SRAM rather than at the west end,
  since the placement regions are dropped before legalization;
- the model test of DR6 at step 4 is a listed miss (`signoff/pending`): the
  74-word loop delay makes steps below 6 unstable, and the reset step is 7;
- a lane whose start reaches its pins 11 or more cycles after the first lane's
  never joins (it abandons every hold); the allowed lane skew is 4 cycles;
- mutants that survive and still need better tests: four of the top's (the
  first stage of a capture reset synchronizer stuck at 1, the pointer load on
  leaving DISABLED, two group-buffer clock-gate enables) and one of the lane's
  (a group-buffer start flag that loses its reset).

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
