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

The design is **not signed off**. On the gated RTL (commit f0d0de4 on),
lane-15 misses sign-off by a few ps and a few hundredths of a percent: setup
-5.3 ps on 2 port paths and -7.5 ps on 4 outputs, hold -0.5 ps on 4 port
paths, slew at TT and FF on 13 pins, and a supply drop of 0.501% and 0.521%
against 0.5%. top-15, built on lane-15's views, passes every check of its
own: its sign-off ends SIGNOFF OPEN, with only the lane's verdict (levels)
and the record comparison open. Both runs use the flow and
constraints of this commit (lane files as at dc6e58f, top files as at
f471e5a). The last signed-off lane is lane-13 (commit c2912d6, before the
gating). Every miss is listed in `signoff/pending` with its figure and cause.

<img src="runs/xtc_top_congestion.png" width="600" alt="xtc_top global-route congestion">

## Targets and results

Figures name their run in `runs/runs.rst` and the records it lists
(`runs/closure-ports.rst` for lane-15 and top-15). lane-15 and top-15 are
both levels built from synthesis, the top on lane-15's views and GDS; the
project's own checks ran on their sign-off outputs. Figures marked as
estimates rest on placed netlists or on the SRAM's typical-only view.

| target | limit | measured | from | state |
|---|---|---|---|---|
| throughput | at most 16 cycles a codeword | 15.989 | bench `test=workload` | met |
| FIFO read to output | at most 84 cycles | 74 | pipeline, held by the bench against the model | met |
| lane sign-off, func and shift | SIGNOFF PASS | SIGNOFF OPEN: 24 checks passed, open slack, electrical, ir and record (lane-15); SIGNOFF PASS for lane-13 | lane-15, lane-13 sign-off | open, pending |
| lane setup, hold | slack at least 0 | -5.3 ps (SS, 2 port paths), outputs -7.5 ps (SS, 4, dl_wdata), hold -0.5 ps (SS, 4 port paths); TT and FF met | lane-15 sign-off | open, pending |
| lane slew | 320 ps | SS met; 3 pins at TT, 13 at FF, worst 338.5 ps | lane-15 sign-off | open, pending |
| lane routing, DRC, LVS | no violation | pass | lane-15 sign-off | met |
| lane static IR drop | 0.5% | 0.501% VDD, 0.521% VSS at full load (13.30 mW), was 0.65% and 0.72% | lane-15 sign-off | open, pending |
| lane power, traffic window at SS | | 13.30 mW (0.43 mW leakage) | lane-15 sign-off | |
| lane die area | at most 6,500 um2 | 6,366 um2 | lane-15 sign-off | met |
| top sign-off, func and shift | SIGNOFF PASS | SIGNOFF OPEN: 28 checks passed, open only levels (the lane) and record | top-15 sign-off | open, pending |
| top setup, hold | slack at least 0 | +32.3 ps (SS), +1.7 ps (FF) | top-15 sign-off | met |
| top slew, clock slew, port buffers | 320 ps; 60 ps on clock pins; a buffer at each switching port | pass | top-15 sign-off | met |
| top equivalence and RTL comparison | every register and macro pin | pass (SRAM clocks on an ungated leaf, no FSM recoding) | top-15 sign-off | met |
| top routing, DRC, LVS | no violation | pass | top-15 sign-off | met |
| top global route | no overflow | 0 (6.8% of routing used) | top-15 | met |
| top static IR drop | 2.5% | 1.48% | top-15 sign-off | met |
| top die area | at most 55,700 um2 | 54,646 um2 | top-15 sign-off | met |
| block power, traffic window at SS | | 104.7 mW, 100.7 mW of it in the SRAMs (estimate: the SRAM's typical-only view) | top-15 sign-off | |
| idle standard-cell power | at most 15% of full load | 14.45%, lanes 14.06% to 14.20%, top own 18.96% (24.60% before the gating) | `scripts/idle_power.sh`, lane-15 with top-15 | met |
| flat timing, both levels, both modes | slack at least 0 | func setup +14.9 ps, hold -1.3 ps (FF, register file tap_write[0] into lane 0's pin register); shift setup +209.7 ps, hold +11.6 ps | own checks, lane-15 with top-15 | open (func hold) |
| core_clk insertion, skew through the hierarchy | 595 ps, 100 ps | 479.3 ps, 56.9 ps over 9,524 registers | own checks, lane-15 with top-15 | met |
| lane core_clk pins | within 30 ps | 1.6 ps | own checks, lane-15 with top-15 | met |
| port registers against their level's mean | 30 ps | 41.6 ps (the top's core reset synchronizer, on the ungated leaves) | own checks, lane-15 with top-15 | open |
| capture insertion, spread, data against clock | 150, 25, 40 ps | 148.4, 3.4, -29.4 ps (both data edges) | own checks, lane-15 with top-15 | met |
| lane output loads against the lane's SDC | every net within | 0 of 516 over | own checks, lane-15 with top-15 | met |
| SLVT share | at most 35% of cells | lane 11.0%, top 12.8%, block 11.1% | own checks, lane-15 with top-15 | met |
| utilization | 58% lane, 52% top | 58.1%, 51.9% at the floorplan | own checks, lane-15 with top-15 | met |
| scan shift | every chain passes | lane 4 of 4, top 8 of 8 | `scripts/scan_shift.py` on lane-15 and top-15 | met |
| four-state reset | no unknown control output | pass (RTL of this commit) | `make reset-four-state` | met |
| bench | every run passes | 12 of 12, with the idle-gap, APB protocol and clock-gate checks | `make bench`, sign-off bench | met |
| coverage | 90% of lines and branches | pass at both levels | sign-off coverage, lane-15 and top-15 | met |
| mutants | 26 of 30, 14 of 20 in control | lane 29 and 19, top 30 and 17 | sign-off mutants, lane-15 and top-15 | met |

## Status

Closed:

- the specification, interface, design review, reference model and cases;
- the full-size RTL with idle gating, the self-checking bench (12 runs,
  idle gaps at the old and a new group phase, APB3 protocol monitor and
  register model, clock-gate checks), coverage and mutants at both levels;
- constraints for both levels in func and shift, the flow from synthesis to
  GDS at both levels, the lane's views per corner, the ECO stages on the
  routed database (timing and slew-held leakage swaps, the top's repair and
  a last swap round), layout pictures with legends and the top's congestion
  map;
- idle power, the top's port buffers, its register file at the west end,
  core_clk skew and insertion through the hierarchy and the lane clock pins
  (`runs/closure-idle.rst`);
- the top's SRAM clocks, its RTL comparison, hold, slew and clock slew
  (top-15), the capture data match and the lane output loads, scan shift
  through every chain and the four-state reset (`runs/closure-ports.rst`);
- hand-off scripts: `make handoff` with the top's own views per corner, a
  chain listing, integration notes (`doc/integration.rst`, figures of
  lane-14 and top-14) and a closure summary (`doc/closure.rst`).

Open (each with its row in `signoff/pending` where the command judges it):

- lane-15's last misses: setup -5.3 ps on 2 agg_live port paths behind a
  port hold buffer that the fast corner no longer needs, -7.5 ps on 4
  dl_wdata outputs (load raised to 10 fF), hold -0.5 ps on 4 agg_delayed
  port paths, 13 slew pins at FF (3 at TT), and the drop at 0.501% and
  0.521% at the live_out drivers. A repair on the routed lane read -2.2 ps by
  the flow, but its reroute ran the router over the whole lane and the run
  was stopped; the flow keeps the swaps-only ECO that built lane-15;
- the top passes all of its own checks but not levels, and is recorded
  against the lane's report;
- flat func hold -1.3 ps at FF (register file into lane 0's tap_write pin
  register); the top's core reset synchronizer sits 41.6 ps from the top's
  mean arrival (30 allowed);
- the top's Liberty views against flat timing: input constraints up to
  22 ps and output early arrivals up to 32 ps optimistic, since
  write_timing_model leaves the derates out (top-14, `make handoff`);
- surviving mutants: top 105 and 109 are caught only by the bench's inside
  checks, which sign-off's bench does not run; lane 9 and 104 keep a gate
  open (power only); top 90 and 101 (a count bit, an SRAM zero flag),
  survivors of sign-off's run on top-15, are caught by the realign run's
  stray starts and by case lone_words (30 of 30 and 19 of 20 in a mutants
  run on this bench); top 108 (a group-buffer entry's reset) changes nothing
  at the ports, because any rst_n pulse holds the lanes in reset for at least
  two core_clk cycles, and the first clears the c6 valid that the entry loads
  in the second;
- a lane whose start reaches its pins 11 or more cycles after the first
  lane's never joins; the allowed lane skew is 4 cycles;
- the model test of DR6 at step 4 is a listed miss: the 74-word loop delay
  makes steps below 6 unstable, and the reset step is 7;
- release 1.0 is not made.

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
`N passed, M failed`. `.ci/run` on a clean clone of commit 9cecbac with an
empty HOME: 8 passed, 0 failed (about 21 minutes). The later commits change
the README and a run record only.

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
| `make handoff` | GDS, LEF, Liberty per corner for both levels, netlists, SPEF per corner, SDC, checksums, the views against flat timing and the chain listing in `build/handoff` |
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
