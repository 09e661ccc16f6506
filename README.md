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

Release 1.0 is **signed off**, with the committed hand-off views compared
with their rebuild: lane-17 ends SIGNOFF PASS (29 checks, func and shift,
commit 592b1b1), with setup +2.6 ps and hold +3.8 ps at SS, and top-18 ends
SIGNOFF PASS (31 checks, levels among them, commit 144eab2), with setup
+17.9 ps at SS and hold +7.6 ps at FF. Every miss is listed in
`signoff/pending` or under Open below.

Release 1.1 adds lane alignment after a restart of the front end's groups
(RTL of commit 0fb40eb): a holding lane takes a start only in a fill window
tied to the running grid, a stray start makes the lane seek again, the
common start is timed from a new hold, and the top probes a grid that no
lane started inside the window carries, so that every lane runs again on
the new grid by its fourth group. Its build is **signed off**: lane-21 with top-22 (flow of
commit 98f16ff) ends SIGNOFF PASS at both levels: lane-21 with 28 checks
in func and shift, setup +8.4 ps and hold +0.3 ps at SS, and top-22 with 30
checks, levels and rebuilt among them, setup +60.7 ps at SS and hold
+5.1 ps at FF. Release 1.1 has no release notes yet.

<img src="runs/xtc_top_congestion.png" width="600" alt="xtc_top global-route congestion">

## Release

Version 1.0: the release pair is lane-17 with top-18. `signoff run
--release` ends SIGNOFF PASS at both levels (xtc_lane on commit 592b1b1,
xtc_top on 144eab2, whose views differ from 592b1b1's in the order of their
arcs only); the release
notes (`doc/release-1.0.rst`) list the contents, figures, open items and
the checksums of the hand-off's GDS, netlists and SPEF. Commit 35d1970,
the last of release 1.0, still builds it (its clean `make signoff` is in
the notes).

Version 1.1: lane-21 (RTL of commit 0fb40eb, flow of commit 98f16ff) with
top-22 is its build; `views/` and `runs/signoff.csv` hold their views and
figures and the table below gives them. Release notes, `signoff run
--release` and a second build for checksums are not done for 1.1.

## Targets and results

Figures name their run in `runs/runs.rst` and the records it lists
(`runs/closure-layout.rst` for lane-21 and top-22). The project's own
checks ran on the sign-off outputs of lane-21 with top-22. Figures marked as
estimates rest on the SRAM's typical-only view.

| target | limit | measured | from | state |
|---|---|---|---|---|
| throughput | at most 16 cycles a codeword | 15.989 | bench `test=workload` | met |
| FIFO read to output | at most 84 cycles | 74 | pipeline, held by the bench against the model | met |
| lane sign-off, func and shift | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass in func and shift, rebuilt among them, figures recorded by this run (a run without --record also passes record: 29) | lane-21 sign-off | met |
| lane setup, hold | slack at least 0 | setup +8.4 ps (SS, agg_delayed[53] into the LMS), outputs +9.6 ps; hold +0.3 ps (SS), +2.6 ps (FF) | lane-21 sign-off | met |
| lane slew | 320 ps | 224.6 ps worst (SS) | lane-21 sign-off | met |
| lane routing, DRC, LVS, crossings | no violation | pass | lane-21 sign-off | met |
| lane static IR drop | 0.5% | 0.30% at full load | lane-21 sign-off | met |
| lane power, traffic window at SS | | 13.16 mW | lane-21 sign-off | |
| lane die area | at most 6,500 um2 | 6,434.1 um2 | lane-21 sign-off | met |
| top sign-off, func and shift | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass in func and shift, levels and rebuilt among them, figures recorded by this run | top-22 sign-off | met |
| top setup, hold | slack at least 0 | +60.7 ps (SS, u_lane3/dl_wdata[54] to the delay line's gate), +5.1 ps (FF, SRAM read data into u_lane2/dl_rdata[29]) | top-22 sign-off | met |
| top slew, capacitance, clock slew | 320 ps; the lane view's loads; 60 ps | pass (worst slew 257 ps, u_lane3/tap_rdata[0] at 31.4 fF against 34) | top-22 sign-off | met |
| top routing, DRC, LVS, equivalence | no violation | pass | top-22 sign-off | met |
| top static IR drop | 2.5% | 1.58% | top-22 sign-off | met |
| top die area | at most 55,700 um2 | 55,377 um2 | top-22 sign-off | met |
| block power, traffic window at SS | | 104.39 mW as sign-off reads it, which counts each SRAM twice (view and macro power); estimate | top-22 sign-off | |
| idle standard-cell power | at most 15% of full load | 14.21%, lanes 13.89% to 14.02%, top own 17.51% | `scripts/idle_power.sh` on lane-21 with top-22, loads from the SDC | met |
| flat timing, both levels, both modes | slack at least 0 | func setup +19.5 ps, hold +5.3 ps (FF); shift setup +208.5 ps, hold +13.1 ps | own checks | met |
| core_clk insertion, skew through the hierarchy | 595 ps, 100 ps | 457.0 ps, 78.0 ps over 9,596 registers | own checks | met |
| lane core_clk pins | within 30 ps | 5.1 ps | own checks | met |
| port registers against their level's mean | 30 ps | 29.1 ps (the top's u_output.fec_data[3]) | own checks | met |
| capture insertion, spread, data against clock | 150, 25, 40 ps | 143.0, 3.2, 25.3 ps | own checks | met |
| lane output loads against the lane's SDC | every net within | 0 of 516 over | own checks | met |
| SLVT share | at most 35% of cells | lane 8.7%, top 6.2%, block 8.5% | own checks | met |
| utilization | 58% lane, 52% top | 57.8%, 51.8% at the floorplan | own checks | met |
| scan shift | every chain passes | lane 4 of 4, top 8 of 8 | `scripts/scan_shift.py` | met |
| four-state reset | no unknown control output | pass | `make reset-four-state` | met |
| hand-off | HANDOFF PASS, views within 5 ps in func and shift | HANDOFF PASS: lane views against the lane's timing and top views against flat timing, each in func and shift, every arc within 5 ps; `views/` written by this run, which the sign-off runs compared | `make handoff` | met |
| bench | every run passes | 12 of 12 | `make bench`, sign-off bench | met |
| coverage | 90% of lines and branches | lane 100% and 99.05% | lane-21 sign-off | met |
| mutants | 85% of all, 70% in control | lane 29 of 30, 19 of 20 | lane-21 sign-off | met |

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
- the lane's supply drop (0.29%), slew at every corner, hold and output
  setup of lane-15's misses but two status outputs, flat hold through the
  hierarchy, and the top's repair ECO kept to clock nets under the same gate
  (`runs/closure-lane16.rst`);
- the hand-off: `make handoff` on lane-17 with top-18 ends HANDOFF PASS
  (the top's views within 5 ps of flat timing at every port, 790 s); the
  LEF, Liberty (with the top's early files) and SDC views are committed in
  `views/` and compared with a rebuild by both sign-off configurations;
  integration notes (`doc/integration.rst`), constraints notes
  (`doc/constraints.rst`), a closure summary (`doc/closure.rst`), report
  excerpts (`runs/reports-1.0.rst`) and release notes
  (`doc/release-1.0.rst`) on the release pair;
- a flow that repeats: two builds of each level from one commit, in two
  flow folders at the pinned thread counts, compare equal at every stage
  (`scripts/repeat_compare.py`, `runs/repeat-1.1.rst`). The clock tree
  stage had differed because a hook sorted database handles by their
  memory address; the GDS's dates are zeroed and the hand-off's SPEF has no
  extraction date;
- the repair ECO's detailed route: the clock nets' non-default rules come
  off the untouched nets for the route and their wires are kept, so the
  lane's ECO route converged in 4 iterations (254 markers, then 0) in under
  5 minutes, where release 1.0's clean build started at 775 and took 20 to
  30 minutes a pass; a trunk whose wire the router moved keeps the router's
  wire and stays without its rule (commit 98f16ff);
- the lane's views with derated check arcs and early files, the lane's
  views compared with the lane's own timing in `make handoff` (0.0 ps on
  lane-18) and the top's own sign-off timing the lane boundary on them
  (`runs/closure-views.rst`); `make signoff` writes the hand-off before the
  sign-off verdicts, which compare the committed views with it.
- the four RTL faults of release 1.0 (a join racing the exit of the last
  running lanes, joins with no FIFO lead after a grid restart, the decode of
  a group that a lane left part way, presetn on the APB side), each with a
  bench test that fails on the previous RTL; the hand-off views' shift-mode
  scan arcs and their compares; the idle-power loads from the constraints
  (`runs/closure-faults.rst`);
- on lane-19 with top-20: core_clk skew through the hierarchy (69.0 ps, the
  top's gated branches delayed to its ungated registers at the tree), the
  top's port registers (24.2 ps), the lane output loads and the top's
  capacitance, and the lane's slew (a slew repair in its ECO);
- lane alignment after a restart of the front end's groups (commits
  baecbf5 and 0fb40eb): a start is taken in a fill window tied to the grid,
  a stray start re-seeks, the common start is timed from a new hold, and the
  top probes a grid that no lane started inside the window carries; five
  bench tasks in the realign run check it (`runs/closure-align.rst`);
- the layout of that RTL: lane-21 with top-22 end SIGNOFF PASS in func and
  shift (`runs/closure-layout.rst`).

Open (each with its row in `signoff/pending` where the command judges it):

- release 1.1 has no release notes, `signoff run --release` has not been
  run on lane-21 with top-22, and the version is not raised;
- the ECO's route also reroutes untouched nets next to its markers (lane-18:
  101 besides the 26 that the ECO changed); no router setting tried on the
  kit's example design kept them;
- the top's flow and sign-off read the lanes' late views only, since each
  takes one Liberty file a corner for a macro; the early files serve a
  parent's min library;
- block power: sign-off's 104.39 mW for top-22 counts each SRAM twice,
  from its Liberty view and as the specification's 6.0 mW macro power
  (four lanes at 13.16 mW, about 23.5 mW of SRAM views and 24.0 mW of
  macro power make its 100.11 mW of macro power), so the block draws about
  80.9 mW with the specification's SRAM figure (estimate);
- surviving mutants of the sign-off runs on the current RTL: lane 9 and
  107 keep a clock gate open (power only) and are caught by the bench's
  inside root-gate checks, which sign-off's bench does not define; top 24
  (a lane leaving DISABLED without loading its read pointer keeps one more
  word) survives because the specification does not fix to the word which
  words a newly enabled lane drops, and the bench saw the extra word in 58
  of 100 enables, never a start word; top 102 (the APB WAIT state not waiting
  for the acknowledge to fall) and 111 (a group-buffer entry's reset) change
  nothing at the ports under the specified clocks and reset lengths. Each
  was applied by hand and run through the bench;
- the top counts a running lane as an anchor at hold ages of 3 to 11
  cycles, a cycle inside the lanes' window on each side, so a grid carried
  by lanes at fills of 6 or 16 costs a probe and its joins a group; over 480
  random grids of the bench every lane ran again from the new grid's fourth
  group at the latest (a -O0 build of the bench, seeds 1 to 60);
- the model test of DR6 at step 4 is a listed miss: the 74-word loop delay
  makes steps below 6 unstable, and the reset step is 7;
- release 1.0's `make signoff` from a clean checkout (a clone of 9f99fc7)
  ended 9 passed, 1 failed in 5 h 23 min, on other layouts than lane-17's
  and top-18's, since that flow did not repeat (table in
  `doc/release-1.0.rst`); a clean `make signoff` of release 1.1's flow has
  not been run, and its two builds were made in this checkout's build
  folders, not in clean clones.

CI (`.ci/run` on a clean clone of commit 3132dd9 with an empty HOME) passed 8 of 8 in about 22 minutes; the later commits change the README only.

## RTL freeze

The RTL is frozen at commit 9152cd5. The last change before it held the
core side's err for 32 cycles after rst_n, because a new bench case found a
write that was performed after rst_n and still answered with apb_slverr. Later
RTL changes need a reason from a report, a review or a failing test. The
idle gating of the lane and the top (merged at commit 24017f2) is such a
change, with the idle-power report of lane-13 with top-11 (24.60%) as its
reason. The four mends of commit db613cb and the alignment mend of commits
baecbf5 and 0fb40eb are such changes too, each with a bench test that failed
before it as its reason.

## Tools

The project needs the `signoff` command (the sign-off; only its SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout
and Python 3 with NumPy and pytest. `.ci/run` installs the Python packages.

The test command is `make ci`. It runs the model tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the lane through
placement, the floorplan target check, the top's synthesis on the placed
lane's abstract and `signoff run --early` on both levels, and ends with a line
`N passed, M failed`. `.ci/run` on a clean clone of commit 3132dd9 with an
empty HOME: 8 passed, 0 failed (about 22 minutes).

`flow/scripts/stage.sh` builds in `build/flow`, or under `XTC_FLOW_DIR`
for a second build of a level beside the first, at the thread counts of the
recorded runs (the lane's routing on 11 threads, the rest of the lane on 8,
the top on 10); `XTC_THREADS` overrides them for probes. Two builds of
each level from one commit at these counts compare equal at every stage
(`python3 scripts/repeat_compare.py build/flow OTHER_FLOW_DIR LEVEL`).
The top's configuration reads the lane's views and GDS from `build/flow`.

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
| `make signoff` | every level from this checkout to GDS, sign-off's netlists and parasitics, the checks above, the hand-off, then `signoff run` on each level |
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
