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

Release 1.1 is under way and **not signed off**. The flow now repeats
exactly: two builds of each level from one commit compare equal at every
stage (`runs/repeat-1.1.rst`). The repair ECO's route keeps the wires of
the nets that its markers do not reach, and the lane's views carry the
derates in their check arcs and an early file a corner, so the top's own
sign-off times the lane boundary as flat timing does
(`runs/closure-views.rst`). Its first pair, lane-18 with top-19, misses
lane setup by 0.3 ps at SS and has four misses at the top, each in
`signoff/pending`.

<img src="runs/xtc_top_congestion.png" width="600" alt="xtc_top global-route congestion">

## Release

Version 1.0: the release pair is lane-17 with top-18. `signoff run
--release` ends SIGNOFF PASS at both levels (xtc_lane on commit 592b1b1,
xtc_top on 144eab2, whose views differ from 592b1b1's in the order of their
arcs only); the release
notes (`doc/release-1.0.rst`) list the contents, figures, open items and
the checksums of the hand-off's GDS, netlists and SPEF. Commit 35d1970,
the last of release 1.0, still builds it (its clean `make signoff` is in
the notes); `views/` and `runs/signoff.csv` still hold its views and
figures.

Version 1.1 has no release pair yet. lane-18 (flow of commit 304a69f, views
of c3f26e4) and top-19 (flow of c3f26e4) are its first build:

| figure | limit | lane-18 with top-19 | state |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF OPEN (27 passed; slack and rebuilt open under their rows, commit 041a642) | open |
| lane setup, hold | slack at least 0 | -0.3 ps (SS, agg_delayed[69] into u_lms.delayed_c73[69]); hold +4.8 ps (FF) | open |
| lane power, IR drop | 0.5% | 13.63 mW, 0.29% | met |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL (27 passed; electrical, rebuilt and record open under their rows, levels failed before its row, commit ed29f41); levels alone is open with it | open |
| top setup, hold (own, on the derated lane views) | slack at least 0 | +12.4 ps (SS), +0.8 ps (FF, shift) | met |
| top capacitance | the lane view's 34 fF | u_lane3/align_running 41.4 fF | open |
| top power, IR drop | 2.5% | 106.39 mW as sign-off reads it (estimate, see Open), 1.48% | met |
| flat timing, func and shift | slack at least 0 | func +8.6 ps, +2.4 ps; shift +206.7 ps, +2.6 ps | met |
| core_clk insertion, skew | 595 ps, 100 ps | 469.3 ps, 114.8 ps (top registers 354.5 to 462.9 ps) | skew open |
| lane core_clk pins | within 30 ps | 5.4 ps | met |
| port registers | 30 ps | 42.5 ps (u_reset.u_core_sync.sync_rst_n) | open |
| capture insertion, spread, data | 150, 25, 40 ps | 140.2, 2.7, +27.4 ps | met |
| lane output loads | every net within | 1 of 516 over (align_running) | open |
| SLVT share, utilization | 35%; 58%, 52% | 9.6, 12.0, 9.8%; 58.1%, 51.9% | met |
| idle power | 15% | 14.42% | met |
| scan shift, four-state reset | pass | lane 4 of 4, top 8 of 8; pass | met |
| lane views against the lane's timing | within 5 ps | 0.0 ps, every arc at SS and FF | met |
| repeat | equal outputs | both levels: every stage equal, GDS, netlist, SPEF and DEF | met |

## Targets and results

This table is release 1.0's. Figures name their run in `runs/runs.rst` and the records it lists
(`runs/closure-lane17.rst` for lane-17, top-17 and top-18). lane-17 is
lane-16's routed database (flow of commit 9a6ae07 up to routing) with the
ECO of commit 5dd8122; top-17 is built from synthesis on lane-17's views and
GDS with the flow of commit 0274f9a, and top-18 is top-17's routed database
with the ECO of commit 116caac. The project's own checks ran on the sign-off
outputs of the pair they name (lane-17 with top-18 on commit 9f99fc7). Figures marked as
estimates rest on placed netlists or on the SRAM's typical-only view.

| target | limit | measured | from | state |
|---|---|---|---|---|
| throughput | at most 16 cycles a codeword | 15.989 | bench `test=workload` | met |
| FIFO read to output | at most 84 cycles | 74 | pipeline, held by the bench against the model | met |
| lane sign-off, func and shift | SIGNOFF PASS | SIGNOFF PASS, 29 checks (27 before the views were committed), figures recorded | lane-17 sign-off, commit 592b1b1 | met |
| lane setup, hold | slack at least 0 | setup +2.6 ps (SS; lane-16 -16.6 on 14 LMS port paths), outputs met; hold +3.8 ps (SS), +4.6 ps (FF) | lane-17 sign-off | met |
| lane slew | 320 ps | pass at every corner | lane-17 sign-off | met |
| lane routing, DRC, LVS | no violation | pass | lane-17 sign-off | met |
| lane static IR drop | 0.5% | 0.29% at full load (13.62 mW) | lane-17 sign-off | met |
| lane power, traffic window at SS | | 13.62 mW (0.45 mW leakage) | lane-17 sign-off | |
| lane die area | at most 6,500 um2 | 6,366 um2 | lane-17 sign-off | met |
| top sign-off, func and shift | SIGNOFF PASS | SIGNOFF PASS, 31 checks with rebuilt and levels, figures recorded | top-18 sign-off, commit 144eab2 (30 checks on 9f99fc7) | met |
| top setup, hold | slack at least 0 | +17.9 ps (SS), +7.6 ps | top-18 sign-off | met |
| top slew, clock slew, port buffers | 320 ps; 60 ps on clock pins; a buffer at each switching port | pass (clock slew 45.7 ps); top-17 had one pin at 326.6 ps | top-18 sign-off | met |
| top equivalence and RTL comparison | every register and macro pin | pass | top-18 sign-off | met |
| top routing, DRC, LVS | no violation | pass | top-18 sign-off | met |
| top global route | no overflow | 0 (6.7% of routing used) | top-17 (top-18 keeps its route) | met |
| top static IR drop | 2.5% | 1.48% | top-18 sign-off | met |
| top die area | at most 55,700 um2 | 54,646 um2 | top-18 sign-off | met |
| block power, traffic window at SS | | 106.2 mW as sign-off reads it, which counts each SRAM twice (view and macro power); about 82.8 mW with the specification's 6.0 mW an SRAM (estimates: the SRAM's typical-only view) | top-18 sign-off | |
| idle standard-cell power | at most 15% of full load | 14.38%, lanes 13.95% to 14.08%, top own 19.31% | `scripts/idle_power.sh`, lane-17 with top-18 | met |
| flat timing, both levels, both modes | slack at least 0 | func setup +16.6 ps, hold +0.3 ps (u_lane2 to SRAM 2, FF); shift setup +206.3 ps, hold +10.2 ps | own checks, lane-17 with top-18 | met |
| core_clk insertion, skew through the hierarchy | 595 ps, 100 ps | 469.2 ps, 52.7 ps over 9,524 registers | own checks, lane-17 with top-18 | met |
| lane core_clk pins | within 30 ps | 2.1 ps | own checks, lane-17 with top-18 | met |
| port registers against their level's mean | 30 ps | 32.2 ps (the top's u_output.fec_data[1]; 32.1 in top-17, 39.6 in top-16); lanes 23.2 ps | own checks, lane-17 with top-18 | missed after three attempts |
| capture insertion, spread, data against clock | 150, 25, 40 ps | 140.5, 2.4, +27.5 ps (both data edges) | own checks, lane-17 with top-18 | met |
| lane output loads against the lane's SDC | every net within | 0 of 516 over; the lane's views carry each load as max_capacitance | own checks, lane-17 with top-18 | met |
| SLVT share | at most 35% of cells | lane 9.5%, top 12.5%, block 9.7% | own checks, lane-17 with top-18 | met |
| utilization | 58% lane, 52% top | 58.1%, 51.9% at the floorplan | own checks, lane-17 with top-18 | met |
| scan shift | every chain passes | lane 4 of 4, top 8 of 8 | `scripts/scan_shift.py` on lane-17 and top-18 | met |
| four-state reset | no unknown control output | pass (RTL of this commit) | `make reset-four-state` | met |
| bench | every run passes | 12 of 12, with the idle-gap, APB protocol and clock-gate checks | `make bench`, sign-off bench | met |
| coverage | 90% of lines and branches | pass at both levels | sign-off coverage, lane-16 and top-16 | met |
| mutants | 26 of 30, 14 of 20 in control | lane 29 and 19, top 30 and 19 (survivor 108, equivalent at the ports) | sign-off mutants, lane-16 and top-16 | met |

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
  30 minutes a pass;
- the lane's views with derated check arcs and early files, the lane's
  views compared with the lane's own timing in `make handoff` (0.0 ps on
  lane-18) and the top's own sign-off timing the lane boundary on them
  (`runs/closure-views.rst`); `make signoff` writes the hand-off before the
  sign-off verdicts, which compare the committed views with it.

Open (each with its row in `signoff/pending` where the command judges it):

- a second stray start without a SEEK between reaches the FIFO's abandon
  fill, since a hold keeps its extra fill while the lane runs; the bench
  empties the FIFOs between its rounds, and the specification's FIFO depth
  table covers only an alignment from an empty FIFO;
- port registers: the top's u_output.fec_data[1] is clocked 32.2 ps later
  than the mean of the top's 38 port registers in top-18 (30 allowed), and
  top-19's u_reset.u_core_sync.sync_rst_n 42.5 ps. Three attempts have
  missed it: the repair ECO's move of port registers to another leaf under
  the same gate (39.6 ps in top-16), a lower threshold for that move, and
  split clock leaves with their own feeders (32.1 ps in top-17); it stands
  in `signoff/pending` as the project's own row port_registers_top;
- release 1.1's first pair (lane-18 with top-19) is not signed off: lane
  setup -0.3 ps at SS on one port path, where the port buffer's faster
  flavour would leave 4.6 ps of hold at SS against the ECO's 9 ps margin;
  at the top, core_clk skew 114.8 ps through the hierarchy (the top's own
  registers 354.5 to 462.9 ps, the earliest on the delay line's gated
  branches, which the top's tree does not delay to the mean), the port registers above, one
  lane output net (u_lane3/align_running) at 41.4 fF against 34, and the
  record check's cell area (+2.4%). `views/` keeps release 1.0's views, so
  both levels' rebuilt checks differ until a pair is signed off;
- the ECO's route also reroutes untouched nets next to its markers (lane-18:
  101 besides the 26 that the ECO changed); no router setting tried on the
  kit's example design kept them, and the comment in
  `flow/xtc_lane/route.mk` still says that only the changed nets are routed
  again (an input of four stages, left as it is so that lane-18's stages
  stay valid);
- the top's flow and sign-off read the lanes' late views only, since each
  takes one Liberty file a corner for a macro; the early files serve a
  parent's min library;
- block power: sign-off's 106.25 mW for top-18 counts each SRAM twice,
  5.87 mW from its Liberty view and the specification's 6.0 mW macro power
  (four lanes at 13.62 mW, 23.5 mW of SRAM views and 24.0 mW of macro
  power make its 101.94 mW of macro power), so the block draws about
  82.8 mW with the specification's SRAM figure (estimate);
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
- release 1.0's `make signoff` from a clean checkout (a clone of 9f99fc7)
  ended 9 passed, 1 failed in 5 h 23 min, on other layouts than lane-17's
  and top-18's, since that flow did not repeat (table in
  `doc/release-1.0.rst`); a clean `make signoff` of release 1.1's flow has
  not been run, and its two builds were made in this checkout's build
  folders, not in clean clones;

CI (`.ci/run` on clean clones of commits 8a6dc16 and ed29f41 with an empty HOME) passed 8 of 8 each in about 22 minutes; the later commits change the README, records and pending rows only.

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
`N passed, M failed`. `.ci/run` on a clean clone of commit ed29f41 with an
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
