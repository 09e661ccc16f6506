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

The design is **not signed off**. Both levels are routed to GDS. The lane's
full `signoff` run in both modes leaves two checks open; the top's last
run (top-8, partial) leaves electrical, hold at FF and IR open. Every
miss is listed in `signoff/pending` with its figure and cause.

## Targets and results

Figures are from the runs named in `runs/runs.rst`: lane-10 is the lane at
commit 34a2f59 with the ECO of commit 4c2f696, top-7 the top at this commit's
flow, lane-9 and top-4 the first routed pair (commit 379c9a8, top RTL before
the freeze). Figures marked as
estimates rest on that pair, on placed netlists or on the SRAM's
typical-only view.

| target | limit | measured | from | state |
|---|---|---|---|---|
| throughput | at most 16 cycles a codeword | 15.989 | bench `test=workload` | met |
| FIFO read to output | at most 84 cycles | 74 | pipeline, held by the bench against the model | met |
| cells, lane | about 24,000 | 24,880 synthesized, 28,643 routed | lane-10 | as planned (`runs/taps-choice.rst`) |
| lane setup, SS | slack at least 0 | -8.6 ps func (6 endpoints), -11.0 ps shift (8 endpoints) | lane-10 sign-off | open, pending |
| lane hold, SS, TT, FF | slack at least 0 | +2.1 ps | lane-10 sign-off | met |
| lane routing, DRC, LVS | no violation | 0 router markers, 0 judged DRC markers, LVS pass | lane-10 sign-off | met |
| lane static IR drop | 0.5% | 0.35% | lane-10 sign-off | met |
| lane power, workload at SS | | 9.66 mW (0.54 mW leakage) | lane-10 sign-off | |
| flat timing, both levels | slack at least 0 | setup +9.1 ps (SS), hold -11.0 ps (FF, 5 scan paths in the top) | lane-9 with top-4, estimate | open |
| core_clk insertion, skew through the hierarchy | 595 ps, 100 ps | 501.4 ps, 90.8 ps over 9,444 registers | lane-9 with top-4, estimate | met on that pair |
| lane core_clk pins | within 30 ps | within 4.5 ps | lane-9 with top-4 | met |
| port registers against their level's mean | 30 ps; sign-off 47 ps | 29.9 ps (core_clk); fwd_clk capture 55.4 ps at SS | own check on lane-9 with top-4; lane-10 sign-off | open (fwd_clk) |
| capture insertion, spread, data against clock | 150, 25, 40 ps | 59.7, 4.2, -34.5 ps on lane-9; lane-10's tap is delayed to 139 ps with matched data (flow estimate) | own check, `build/checks/capture_skew.rpt` | met on lane-9 |
| SLVT share | at most 35% of cells | lane 18.8%, top 14.2%, block 18.5% | lane-9 with top-4 | met |
| lane utilization | 58% | 57.7% at the floorplan, 65.2% with tree and repair cells | lane-10 | met |
| top utilization, aspect, channels | 52%, 3:1, at most 12 um | 52.0%, 3.0, 7.6 to 8.0 um | top floorplan | met |
| top setup, SS, TT, FF | slack at least 0 | met in func and shift | top-7 sign-off | met |
| top hold, FF | slack at least 0 | -3.2 ps on 1 endpoint | top-8 sign-off (partial) | open, pending |
| top routing, LVS | no violation | 0 router markers (top-7); LVS passes on top-8 | top-7, top-8 sign-off | met |
| top static IR drop | 2.5% | 6.7% VDD, 6.0% VSS at the SRAMs, bump feed points by the specification | top-7 sign-off | open, pending |
| idle standard-cell power | at most 15% of full load | 20.1% (placed, ideal clocks), 25.2% (stock trial tree) | `scripts/idle_power.sh`, estimate | open, pending |
| scan shift through every chain | every chain passes | lane 4 of 4 chains (723, 723, 724, 1,001 flops) on lane-10's final netlist | `make scan-shift` | met for the lane |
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
  GDS at both levels, the lane's views per corner, the timing ECO stage;
- the project's own checks: floorplan targets, scan shift through every chain,
  four-state reset, flat timing, clocks through the hierarchy, capture skew,
  cell share and utilization, idle power.

Open (each with its row in `signoff/pending` where the command judges it):

- lane setup: 6 func paths from agg_live into the FIR's first sample
  registers (-8.6 ps) and 8 shift paths from scan_in[0] (-11.0 ps); their
  registers' gated branches end ahead of the reference register that the
  input budget counts from;
- lane fwd_clk port skew: the capture register is 55 ps from fwd_clk's mean
  arrival against sign-off's 47 ps, because it is held under the 150 ps of
  capture insertion while the FIFO's write side arrives at 185 ps; shortening
  the FIFO's tree is the fix;
- the top: top-8, rebuilt from synthesis on lane-10's views after top-7 was
  found holding lane-9's abstract (a synthesis stage marked up to date by
  hand), now matches the lane LEF and has no open at lane pins (sign-off run
  of macros, lvs, slack, electrical, clocks and ir only, before the stop);
  it leaves hold -3.2 ps at FF on one scan path, 83 bus-driver pins over the
  slew limit and 139 unbuffered ports, all listed. DRC, mutants and the full
  run of top-8 were not reached;
- top IR drop 6.7% at the SRAMs (top-4): denser SRAM straps cut the drop but
  overflowed M6 where the sample buses cross the SRAM band (top-5), so the
  plan's SRAM supply needs another layout;
- idle power 20% to 25% of full load against 15%: counters and the FIFO read
  side keep toggling in idle, and leakage is 28% of a lane's idle power;
- scan shift at the top, the per-lane idle-power report and flat timing on the
  final pair wait for the top's routed netlist;
- surviving mutants top 105 and 109 (group-buffer clock-gate enables) change
  no output that we could find; the bench leaves both resets together in each
  cycle of a crossing, and rst_n in each cycle of the front-end crossing,
  untested;
- a lane whose start reaches its pins 11 or more cycles after the first
  lane's never joins; the allowed lane skew is 4 cycles;
- the register file is placed near the first SRAM rather than at the west end;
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
`N passed, M failed`.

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
