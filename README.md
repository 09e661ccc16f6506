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

<img src="runs/xtc_top_routed.png" width="600" alt="xtc_top routed">

The design is **not signed off**. xtc_lane is: its full `signoff` run in
func and shift ends in SIGNOFF PASS (lane-13). xtc_top's last full run
(top-11, on lane-13's views and GDS) leaves three items open: hold on one
register-file scan path (-22.0 ps at FF), one pin over the slew limit and
the port buffers. Every miss is listed in `signoff/pending` with its figure and cause.

## Targets and results

Figures name their run in `runs/runs.rst`. lane-13 is the lane at commit
c2912d6 (the routed database of lane-10, commit 34a2f59, with the ECO of
that commit); top-11 the top at this commit, on lane-13's views. The
project's own checks ran on the sign-off outputs of lane-13 and top-11.
Figures marked as estimates rest on placed netlists or on the SRAM's
typical-only view.

| target | limit | measured | from | state |
|---|---|---|---|---|
| throughput | at most 16 cycles a codeword | 15.989 | bench `test=workload` | met |
| FIFO read to output | at most 84 cycles | 74 | pipeline, held by the bench against the model | met |
| cells, lane | about 24,000 | 24,880 synthesized, 28,643 routed | lane-13 | as planned (`runs/taps-choice.rst`) |
| lane sign-off, func and shift | SIGNOFF PASS | SIGNOFF PASS, 26 checks | lane-13 sign-off | met |
| lane setup, hold | slack at least 0 | +5.6 ps (SS), +0.8 ps (FF) | lane-13 sign-off | met |
| lane routing, DRC, LVS | no violation | 0 router markers, 0 judged DRC markers, LVS pass | lane-13 sign-off | met |
| lane static IR drop | 0.5% | 0.35% VDD, 0.37% VSS | lane-13 sign-off | met |
| lane power, workload at SS | | 9.79 mW (0.56 mW leakage) | lane-13 sign-off | |
| fwd_clk port registers (capture) against fwd_clk's mean | sign-off 47 ps | 40.9 ps (capture 130.0, mean 170.9 ps) | lane-13 sign-off | met |
| top sign-off, func and shift | SIGNOFF PASS | 27 checks pass; slack, electrical fail | top-11 sign-off | open, pending |
| top setup, SS, TT, FF | slack at least 0 | +60.7 ps (SS) | top-11 sign-off | met |
| top hold, SS, TT, FF | slack at least 0 | -22.0 ps at FF, -6.9 ps at SS on 1 of 2,985 endpoints | top-11 sign-off | open, pending |
| top slew, port buffers | 320 ps; a buffer at each switching port | 1 pin at 342.8 ps (scan_out[6]); 139 ports unbuffered | top-11 sign-off | open, pending |
| top routing, DRC, LVS, levels | no violation | 0 router markers, 0 judged DRC markers, LVS and levels pass | top-11 sign-off | met |
| top core_clk port registers | sign-off 47 ps | within the limit at every corner | top-11 sign-off | met |
| top static IR drop, bump feed points by the specification | 2.5% | 1.49% VDD, 1.30% VSS at an SRAM | top-9 sign-off; top-11 passes | met |
| block power, workload at SS | | 90.9 mW, four lanes at their own run's 9.79 mW and the SRAMs at 6 mW each (estimate: the SRAM's typical-only view) | top-11 sign-off | |
| flat timing, both levels, both modes | slack at least 0 | func setup +15.9 ps, shift +232.7 ps (SS); hold -22.0 ps (FF, the register-file path above) | own checks, lane-13 with top-11 | open (hold) |
| core_clk insertion, skew through the hierarchy | 595 ps, 100 ps | 486.9 ps, 103.0 ps over 9,444 registers | own checks, lane-13 with top-11 | open (skew) |
| lane core_clk pins | within 30 ps | 30.0 ps (182.9 to 212.9); the check fails at the limit | own checks, lane-13 with top-11 | open |
| port registers against their level's mean | 30 ps | 26.6 ps (core_clk); fwd_clk capture 40.9 ps at sign-off (limit 47) | own checks, lane-13 with top-11 | met |
| capture insertion, spread, data against clock | 150, 25, 40 ps | 147.0, 5.5, -45.5 ps | own checks, lane-13 with top-11 | open (data against clock) |
| SLVT share | at most 35% of cells | lane 19.1%, top 14.0%, block 18.7% | own checks, lane-13 with top-11 | met |
| lane utilization | 58% | 57.7% at the floorplan, 65.2% with tree and repair cells | lane-13 | met |
| top utilization, aspect, channels | 52%, 3:1, at most 12 um | 52.0%, 3.0, 7.6 to 8.0 um | top floorplan | met |
| idle standard-cell power | at most 15% of full load | 24.60%, lanes 22.6% to 22.8%, top own 45.5% | `scripts/idle_power.sh`, lane-13 with top-11 | open, pending |
| scan shift through every chain | every chain passes | lane 4 of 4 chains (723, 723, 724, 1,001 flops); top 8 of 8 (3,146, 3,146, 3,150, 4 x 1,001, 49) | `make scan-shift`, lane-13 with top-11 | met |
| four-state reset | no unknown control output | pass, 2,546 core_clk cycles | `make reset-four-state` | met |
| bench | every run passes | 12 of 12 | `make bench` | met |
| coverage | 90% of lines and branches | lane 100% and 100%; top at least 90% | sign-off coverage, CI | met |
| mutants | 26 of 30, 14 of 20 in control | lane 30 and 20, top 30 and 18 | sign-off mutants | met |

## Status

Closed:

- the specification, interface, design review, reference model and cases;
- the full-size RTL, the self-checking bench (12 runs), coverage and mutants
  at both levels; RTL freeze is declared below;
- constraints for both levels in func and shift, the flow from synthesis to
  GDS at both levels, the lane's views per corner, the timing ECO stage and
  the top's repair ECO on the routed database;
- xtc_lane signed off (lane-13);
- the top's supply drop at the SRAMs (6.49% in top-8, 1.49% in top-9), its slew
  and hold misses, and the lane's fwd_clk port skew and setup misses of the
  first pass; `runs/closure-pass.rst` has each cause and fix;
- the project's own checks: floorplan targets, scan shift through every chain,
  four-state reset, flat timing, clocks through the hierarchy, capture skew,
  cell share and utilization, idle power.

Open (each with its row in `signoff/pending` where the command judges it):

- the top (top-11): hold -22.0 ps at FF on one scan path in the register
  file, whose capture leaf buffer stands behind 36 fF of wire and which the
  repair ECO's second routing moved after its timing (a hold margin in that
  repair is the next step); scan_out[6] at 342.8 ps of slew; 139 ports
  without a buffer. Global routing over the first SRAM stands at M6's
  capacity, M6 being the only east-west layer over the macro, with the
  register file's cells in a column at its west side: buffers on every port
  overflowed it by 7,668 (top-9's first try), the project's port buffers by
  79 (top-12), and a build of top-11's netlist without the port-buffer hook
  by 53. top-11's own placement routed clean; a rebuild at another thread
  count may not. Placing the register file at the west end, as planned, is
  the fix;
- through the hierarchy: core_clk skew 103.0 ps against 100 and the lane
  clock pins at 30.0 ps against 30 (the top's tree after the repair ECO's
  routing), flat hold -22.0 ps (the path above);
- idle power 24.60% of full load against 15% (lane-13 with top-11): with
  every lane invalid, the decoder's pointer and counters and the FIFO's read
  side keep running, a lane's clock tree still takes about 930 uW and its
  leakage 820 uW at 100 C; the top's register file and clock trunk are
  ungated (its own idle power is 45.5% of its full load). Closing it needs
  RTL changes (gating the counters and the read side in idle), which the
  freeze admits with this report as their reason, and a leakage-minded VT
  mix;
- capture data against clock: in each lane 12 of the 30 capture flops see
  their rising data 40.3 to 45.5 ps ahead of the clock, from the top's pins,
  against 40 (falling data is about 10 ps later). The tap's data buffers
  were matched at the tree stage on placement estimates and the later edge,
  and the lane ECO's own measure, which also takes the later edge, read
  24.2 ps and changed nothing; a delay buffer more on those flops, a
  placement ECO in the lane, is the fix;
- surviving mutants top 105 and 109 (group-buffer clock-gate enables) change
  no output that the bench observes; the bench leaves both resets together
  in each cycle of a crossing, and rst_n in each cycle of the front-end
  crossing, untested;
- a lane whose start reaches its pins 11 or more cycles after the first
  lane's never joins; the allowed lane skew is 4 cycles;
- the model test of DR6 at step 4 is a listed miss: the 74-word loop delay
  makes steps below 6 unstable, and the reset step is 7.

## RTL freeze

The RTL is frozen at commit 9152cd5. The last change before it held the
core side's err for 32 cycles after rst_n, because a new bench case found a
write that was performed after rst_n and still answered with apb_slverr. Later
RTL changes need a reason from a report, a review or a failing test.

## Tools

The project needs the `signoff` command (the sign-off; only its SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout
and Python 3 with NumPy and pytest. `.ci/run` installs the Python packages.

The test command is `make ci`. It runs the model tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the lane through
placement, the floorplan target check, the top's synthesis on the placed
lane's abstract and `signoff run --early` on both levels, and ends with a line
`N passed, M failed`. `.ci/run` on a clean clone of commit b2d07c9 with an
empty HOME: 8 passed, 0 failed in 15 minutes; the later commit changes the
top's placement hooks and the records only, which CI does not run.

`flow/scripts/stage.sh` builds in `build/flow`, or under `XTC_FLOW_DIR`
for a second build of a level beside the first.

| command | what it does |
|---|---|
| `make test-model` | reference model tests (pytest) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | builds the bench with Verilator and runs its twelve runs |
| `make lane-views`, `make top-final` | flow to GDS (and the lane's views), rebuilt by stage when inputs change |
| `make check-floorplan`, `make check-floorplan-top` | floorplan and scan targets of the placed levels |
| `make scan-shift`, `make reset-four-state` | shift through every chain of the final netlists; no unknown control output after reset |
| `make flat-checks` | flat timing, core_clk through the hierarchy, capture skew, SLVT share, utilization |
| `make idle-power` | per-lane idle power against full load |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and the per-lane reports in `build/handoff` |
| `make signoff` | every level from this checkout to GDS, `signoff run` on each and all the checks above |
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
