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

The design is **not signed off**. Its RTL now gates each lane's branches and
the top's registers while the lanes are idle (commit f0d0de4), which brings
idle power to 14.54% of full load against 15%, and the rebuilt levels on
that RTL do not pass sign-off yet: lane-14 misses setup (-37.5 ps), hold,
slew and supply drop; top-14, on lane-14's views, misses hold by 2.0 ps and
the SRAMs' clocks are hung on gated leaves, which the equivalence checks
catch. The last signed-off lane is lane-13 (commit c2912d6, before the
gating). Every miss is listed in `signoff/pending` with its figure and cause.

<img src="runs/xtc_top_congestion.png" width="600" alt="xtc_top global-route congestion">

## Targets and results

Figures name their run in `runs/runs.rst` and `runs/closure-idle.rst`.
lane-14 and top-14 are both levels built from synthesis at commit f0d0de4,
the top on lane-14's views and GDS; the project's own checks ran on their
sign-off outputs. lane-13 (commit c2912d6) and top-13 (commit 6cea7ec,
lane-13's views) are the last runs before the gating. Figures marked as
estimates rest on placed netlists or on the SRAM's typical-only view.

| target | limit | measured | from | state |
|---|---|---|---|---|
| throughput | at most 16 cycles a codeword | 15.989 | bench `test=workload` | met |
| FIFO read to output | at most 84 cycles | 74 | pipeline, held by the bench against the model | met |
| lane sign-off, func and shift | SIGNOFF PASS | FAIL: slack, electrical, ir (lane-14); SIGNOFF PASS for lane-13 | lane-14, lane-13 sign-off | open, pending |
| lane setup, hold | slack at least 0 | -37.5 ps (SS, 47 port paths), -3.1 ps (SS, 49 port paths) | lane-14 sign-off | open, pending |
| lane slew | 320 ps | 29 pins, worst 357.9 ps (group buffer data pins) | lane-14 sign-off | open, pending |
| lane routing, DRC, LVS | no violation | pass | lane-14 sign-off | met |
| lane static IR drop | 0.5% | 0.65% VDD, 0.72% VSS at full load (13.28 mW) | lane-14 sign-off | open, pending |
| lane power, traffic window at SS | | 13.28 mW (0.42 mW leakage; lane-13 13.33 mW, 0.55 mW) | lane-14 sign-off | |
| lane die area | at most 6,500 um2 | 6,366 um2 | lane-14 sign-off | met |
| top sign-off, func and shift | SIGNOFF PASS | FAIL: equiv, rtl, clocks, electrical, levels, slack | top-14 sign-off | open, pending |
| top setup, hold | slack at least 0 | +36.1 ps (SS); -2.0 ps at FF on 1 of 3,059 endpoints (an SRAM address pin) | top-14 sign-off | open (hold), pending |
| top slew, clock slew | 320 ps; 60 ps on clock pins | 1 pin at 323.3 ps; 26 clock pins over 60 ps at TT (fec output registers) | top-14 sign-off | open, pending |
| top port buffers | a buffer at each switching port | every port buffered, at its pin | top-14 sign-off | met |
| top routing, DRC, LVS | no violation | pass | top-14 sign-off | met |
| top global route | no overflow | 0 (6.4% of routing used in top-13, was 8.5% and 79 of overflow in top-12) | top-13, top-14 | met |
| top static IR drop | 2.5% | 1.45% | top-14 sign-off | met |
| top die area | at most 55,700 um2 | 54,646 um2 | top-14 sign-off | met |
| block power, traffic window at SS | | 103.7 mW, the SRAMs at 6 mW each (estimate: the SRAM's typical-only view) | top-14 sign-off | |
| idle standard-cell power | at most 15% of full load | 14.54%, lanes 14.30% to 14.42%, top own 17.01% (was 24.60%) | `scripts/idle_power.sh`, lane-14 with top-14 | met |
| flat timing, both levels, both modes | slack at least 0 | func setup +16.3 ps, hold -3.3 ps; shift setup +178.1 ps, hold +10.1 ps | own checks, lane-14 with top-14 | open (func hold) |
| core_clk insertion, skew through the hierarchy | 595 ps, 100 ps | 470.1 ps, 51.2 ps over 9,525 registers (was 486.9, 103.0) | own checks, lane-14 with top-14 | met |
| lane core_clk pins | within 30 ps | 3.8 ps (was 30.0) | own checks, lane-14 with top-14 | met |
| port registers against their level's mean | 30 ps | 28.1 ps | own checks, lane-14 with top-14 | met |
| capture insertion, spread, data against clock | 150, 25, 40 ps | 142.0, 1.9, +55.1 ps (both data edges now; fe_data0[11] falling) | own checks, lane-14 with top-14 | open (data against clock) |
| lane output loads against the lane's SDC | every net within | 240 of 516 over (live_out up to 63.5 fF against 44) | own checks, lane-14 with top-14 | open |
| SLVT share | at most 35% of cells | lane 9.8%, top 7.5%, block 9.7% | own checks, lane-14 with top-14 | met |
| utilization | 58% lane, 52% top | 58.1%, 52.0% at the floorplan | own checks, lane-14 with top-14 | met |
| scan shift, four-state reset | every chain passes; no unknown control output | not run on lane-14 and top-14; passed on lane-13 with top-11 | `make scan-shift`, `make reset-four-state` | not run |
| bench | every run passes | 12 of 12, with the idle-gap, APB protocol and clock-gate checks | `make bench` | met |
| coverage | 90% of lines and branches | lane 100% and 98.99%; top 99.6% and 99.5% | sign-off coverage | met |
| mutants | 26 of 30, 14 of 20 in control | lane 29 and 19, top 30 and 18 | sign-off mutants | met |

## Status

Closed:

- the specification, interface, design review, reference model and cases;
- the full-size RTL with idle gating, the self-checking bench (12 runs,
  idle gaps at the old and a new group phase, APB3 protocol monitor and
  register model, clock-gate checks), coverage and mutants at both levels;
- constraints for both levels in func and shift, the flow from synthesis to
  GDS at both levels, the lane's views per corner, the ECO stages on the
  routed database (timing and leakage swaps, the top's repair and a last
  swap round), layout pictures with legends and the top's congestion map;
- idle power (14.54%), the top's port buffers, its register file at the west
  end, core_clk skew and insertion through the hierarchy and the lane clock
  pins (records in `runs/closure-idle.rst`);
- one full-load figure: sign-off's power and the idle report both use the
  workload's traffic window (13.33 mW against 13.24 mW for lane-13).

Open (each with its row in `signoff/pending` where the command judges it):

- lane-14's port paths: the root gates deepen the tree (271 to 296 ps mean
  insertion) and the input budget of 100 ps, which assumes 15 ps of clock
  variation, loses about 30 there, so 47 port paths miss setup by up to
  37.5 ps and 49 miss hold by up to 3.1 ps; slew on the group buffer's data
  fan-out; the lane's supply drop at full load (0.65% and 0.72% against 0.5%,
  the grid having been sized at the whole-run figure);
- top-14: the SRAMs' clock pins hang on gated delay-line leaves (the clock
  script takes the nearest register leaf), 17 register-file registers that
  the RTL check cannot match, hold -2.0 ps at an SRAM address pin, one slew
  pin and 26 clock pins over 60 ps at TT;
- flat hold -3.3 ps in func; capture data against clock at +55.1 ps (the new
  front-end port buffers and the lane's data delay buffers, matched on the
  earlier edge, now overshoot); 240 lane output nets over the lane's new
  SDC loads, since the register file moved west;
- scan shift and four-state reset were not run on lane-14 and top-14;
- surviving mutants: top 105 and 109 are caught only by the bench's inside
  checks, which sign-off's bench does not run; lane 9 and 104 keep a gate
  open (power only); top 91, 94 and 106 as reported by sign-off's run;
- a lane whose start reaches its pins 11 or more cycles after the first
  lane's never joins; the allowed lane skew is 4 cycles;
- the model test of DR6 at step 4 is a listed miss: the 74-word loop delay
  makes steps below 6 unstable, and the reset step is 7.

## RTL freeze

The RTL is frozen at commit 9152cd5. The last change before it held the
core side's err for 32 cycles after rst_n, because a new bench case found a
write that was performed after rst_n and still answered with apb_slverr. Later
RTL changes need a reason from a report, a review or a failing test. The
idle gating of the lane and the top (merged at commit 24017f2) is such a
change, with the idle-power report of lane-13 with top-11 (24.60%) as its
reason.

## Tools

The project needs the `signoff` command (the sign-off; only its SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout
and Python 3 with NumPy and pytest. `.ci/run` installs the Python packages.

The test command is `make ci`. It runs the model tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the lane through
placement, the floorplan target check, the top's synthesis on the placed
lane's abstract and `signoff run --early` on both levels, and ends with a line
`N passed, M failed`. `.ci/run` on a clean clone of commit f0d0de4 with an
empty HOME: 8 passed, 0 failed. The later commits change the records, the
pending list, the README and the generated bump list only.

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
