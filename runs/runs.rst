====
Runs
====

Placed runs are timed at SS with 5% derates and 28 ps of setup uncertainty,
ideal clocks and placement parasitics, from the flow's SDC; overflow is that
of global placement. From lane-5 on, figures after the tree and at global
route are the flow's, and routed figures are the sign-off command's on the
extracted layout (worst of func and shift, all corners). DRC counts the kit
deck's judged markers. Top timing on a lane abstract is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - level
     - stage reached
     - WNS, ps
     - TNS, ps
     - hold
     - overflow
     - DRC
     - cells, area
   * - lane-1
     - TAPS 3, first flow
     - xtc_lane
     - placement
     - -8.4
     - -30.4
     - not run
     - not measured
     - not run
     - 32,955 at synthesis
   * - lane-2
     - TAPS 3, capture region, one repair after placement
     - xtc_lane
     - placement
     - -22.4
     - -87.8
     - not run
     - 0.39% of tiles
     - not run
     - 32,865, 4,542 um2
   * - top-1
     - TAPS 3 lanes (lane-2 abstract)
     - xtc_top
     - placement
     - -631.1
     - -54,424
     - not run
     - 5.8% of tiles
     - not run
     - 4,153 own, 616 um2
   * - taps
     - synthesis at TAPS 2 and 3
     - xtc_lane
     - synthesis
     -
     -
     -
     -
     -
     - 24,634 (TAPS 2), 32,012 (TAPS 3)
   * - lane-3
     - commit 9ba9793, TAPS 2
     - xtc_lane
     - placement
     - +0.6
     - 0.0
     - not run
     - 0.195 at the end of global placement
     - not run
     - 25,806, 3,597 um2
   * - top-2
     - commit 9ba9793 (lane-3 abstract)
     - xtc_top
     - placement
     - -1.9
     - -1.9
     - not run
     - 1.52% of tiles
     - not run
     - 4,049 own, 600 um2
   * - lane-5
     - gates at the clock entry, capture tap
     - xtc_lane
     - clock tree
     - -47
     -
     - -58
     -
     - not run
     -
   * - lane-6
     - SI cut in the flow, branches balanced, 798 ps input budget
     - xtc_lane
     - clock tree
     - -7.2
     -
     - -17.4
     -
     - not run
     -
   * - lane-7
     - port hold, 12 ps a buffer
     - xtc_lane
     - clock tree
     - -58.0
     -
     - +9.6
     -
     - not run
     -
   * - lane-8
     - input hold 30 ps, 28 ps a buffer
     - xtc_lane
     - global route
     - -22.8
     -
     - +0.2
     - 0
     - not run
     -
   * - lane-9
     - branches within 6 ps
     - xtc_lane
     - sign-off
     - -125.6 (scan_in[3] to SI)
     - -341
     - -7.8
     - 0
     - 0
     - 28,233, 3,912 um2
   * - top-3
     - lane views from lane-9's global route
     - xtc_top
     - clock tree
     - -104 (fwd scan outputs in the flow)
     -
     - +9.6
     -
     - not run
     -
   * - top-4
     - lane-9's views, trunk and delayed register tree
     - xtc_top
     - sign-off without DRC
     - ok at SS
     -
     - -11.0 (FF)
     - 0
     - not run
     - 2,481 hold buffers
   * - lane-10
     - delayed capture tap with matched data, chains off the capture register, VT-swap ECO
     - xtc_lane
     - sign-off
     - -11.0 (shift), -8.6 (func)
     - -35.6
     - +2.1
     - 0
     - 0
     - 28,643, 3,946 um2
   * - top-5
     - SRAM M5 and M6 straps, port buffers, 30% slew margin
     - xtc_top
     - global route (failed)
     -
     -
     -
     - 8,155 (M6)
     - not run
     -
   * - top-6
     - core pitch on M6 over the SRAMs, port buffers, slew margin
     - xtc_top
     - global route (failed)
     -
     -
     -
     - not converged after 30 iterations
     - not run
     -
   * - top-7
     - top-4's settings, SRAM clock copies, frozen RTL, lane-10's views
     - xtc_top
     - sign-off
     - met (worst flow path -121.8, fwd scan outputs cut in sign-off)
     -
     - -11.0 (FF)
     - 0
     - see record
     - 1,600 hold buffers
   * - top-8
     - top-7 rebuilt from synthesis on lane-10's views (commit e6ca830)
     - xtc_top
     - sign-off, full, recorded
     - +173.5 (SS)
     - 0.0
     - -3.2 (FF, 1 endpoint)
     - 0
     - 0
     - 3,559 at synthesis, 814 um2 own cells

   * - lane-11
     - lane-10's routed database, new ECO: swaps kept only if the other side holds, fwd_clk tree one flavour faster
     - xtc_lane
     - sign-off, full, recorded
     - -11.0 (shift), -1.4 (func, 3 endpoints)
     - -13.9 (shift)
     - +2.1
     - 0 (routing unchanged)
     - 0
     - 28,643, 3,946 um2

   * - lane-12
     - lane-11 with setup mended to 15 ps in the flow's figures
     - xtc_lane
     - sign-off, stopped
     - func met, -11.0 (shift, 2 endpoints)
     -
     -
     - 0 (routing unchanged)
     - not reached
     - 852 swaps
   * - lane-13
     - lane-12, shift budgets of the scan ports at half the 10 ns shift period
     - xtc_lane
     - sign-off, full, recorded: SIGNOFF PASS
     - +5.6
     - 0.0
     - +0.8 (FF)
     - 0 (routing unchanged)
     - 0
     - 28,643, 3,946 um2

   * - top-9
     - lane-11's views, SRAM and upper supply grid (v7), repair ECO on the routed top with a 30% slew margin; port buffers overflowed global route and were left out
     - xtc_top
     - sign-off, full, recorded
     - +86.7 (SS)
     - 0.0
     - +0.6 (FF)
     - 0 (7,668 on M6 with port buffers)
     - 0
     - 3,559 at synthesis, 821 um2 own cells

   * - top-10
     - top-9's layout, repair ECO moving late port registers to a nearer clock net
     - xtc_top
     - ECO (stopped)
     -
     -
     -
     -
     -
     - first try stopped on a command the timer lacks (all_fanin); stopped for top-11
   * - top-11
     - slew limit of 320 ps on every pin, the lanes' too; port-register clock move; port buffers inserted before placement (removed again by the flow)
     - xtc_top
     - sign-off, full, recorded
     - +60.7 (SS)
     - 0.0
     - -22.0 (FF, 1 endpoint)
     - 0 (53 on M6 in a run of the same netlist without the port-buffer hook)
     - 0
     - 3,559 at synthesis, 900 um2 own cells

   * - top-12
     - top-11 with the port buffers inserted after global placement (kept); then global routing with congestion allowed
     - xtc_top
     - global route (failed)
     -
     -
     -
     - 79 (M6, over the first SRAM)
     - not run
     - 38 input and 78 output buffers

   * - top-13
     - top-11's netlist on lane-13's views; register file in a region at the west end through legalization; port buffers kept through placement (all but the front end's)
     - xtc_top
     - sign-off, full
     - +12.5 (flow, SS)
     -
     - -7.8 (FF, 1 endpoint, an SRAM address pin)
     - 0 (6.4% of routing used)
     - 0
     - 120 front-end ports unbuffered, scan_out[6] slew 348.9 ps
   * - lane-14
     - gated RTL (root clock gates, ICGx4), lane SDC loads of the top's nets, leakage swaps, hold kept at 9 ps
     - xtc_lane
     - sign-off, full
     - -37.5 (SS, 47 port paths)
     - -156.5
     - -3.1 (SS, 49 endpoints)
     - 0
     - 0
     - die 6,366 um2, leakage 0.42 mW
   * - top-14
     - gated RTL on lane-14's views; lanes 12 rows up with the front-end buffers under them; every port buffer at its pin; repair hold margin 20 ps
     - xtc_top
     - sign-off, full
     - +36.1 (SS)
     -
     - -2.0 (FF, 1 endpoint, an SRAM address pin)
     - 0
     - 0
     - die 54,646 um2; equiv, rtl and clocks fail (SRAM clocks on gated leaves)
   * - lane-15
     - inputs count 30 ps of clock OCV (T - 158); the align_* load off align_go; port buffers at their pins; port hold margin 5 ps; M5 straps at 2.7 um; slew-held leakage swaps; capture data matched on both edges less the top's 46 ps; output loads of top-14's nets
     - xtc_lane
     - sign-off, full
     - -5.3 (SS, 2 port paths); output -7.5 (4)
     - -7.9
     - -0.5 (SS, 4 endpoints)
     - 0
     - 0
     - die 6,366 um2, leakage 0.43 mW; drop 0.501% and 0.521%
   * - top-15
     - lane-15's views; the SRAMs' clocks on the nearest ungated leaf; no FSM recoding; wide leaves split into copies of their driver
     - xtc_top
     - sign-off, full
     - +32.3 (SS)
     -
     - +1.7 (FF)
     - 0
     - 0
     - die 54,646 um2; every top check passes, levels fails with the lane
   * - lane-16
     - M6 pairs at 5.188 um reaching both core edges; port hold buffers by flavour between setup and hold; setup repair margin 10 ps; ECO slew pass
     - xtc_lane
     - sign-off, full
     - -16.6 (SS, 14 port paths); output -2.5 (2)
     - -112.4
     - +1.4 (SS)
     - 0
     - 0
     - die 6,366 um2, leakage 0.45 mW; drop 0.29%; slew passes
   * - top-16
     - lane-16's views; ECO hold margin 8 ps; port registers moved from 32 ps off the mean
     - xtc_top
     - sign-off, full
     - +54.2 (SS)
     -
     - +7.9 (FF)
     - 0 (6.8% of routing used)
     - 0
     - die 54,646 um2; every top check passes, levels open with the lane; a first build moved 9 output registers to gated leaves and failed equiv and rtl
   * - lane-17
     - lane-16's routed database; ECO: port windows (12 hold buffers out, 16 flavours), launch-side clock swaps for late outputs, reroute of the changed nets with a DRT-1231 retry
     - xtc_lane
     - sign-off, full
     - +2.6 (SS)
     - 0
     - +3.8 (SS), +4.6 (FF)
     - 0
     - 0
     - die 6,366 um2, leakage 0.45 mW; drop 0.29%; SIGNOFF PASS
   * - top-17
     - lane-17's views; split clock leaves fed by twins of their parent drivers (commit 0274f9a), 10 threads
     - xtc_top
     - sign-off, full
     - +4.8 (SS)
     - 0
     - +8.3 (FF)
     - 0 (6.7% of routing used)
     - 0
     - die 54,646 um2, 7,238 cells; electrical failed on one pin (326.6 ps of slew behind a repair buffer)
   * - top-18
     - top-17's routed database; ECO with a second repair on the rerouted nets' parasitics (commit 116caac)
     - xtc_top
     - sign-off, full
     - +17.9 (SS)
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - die 54,646 um2, 7,258 cells; SIGNOFF PASS, 30 checks (commit 9f99fc7), 31 with rebuilt (commit 592b1b1)
   * - lane-18
     - synthesis to GDS, flow of commit 304a69f (capture tap sorted by name, ECO route keeping untouched nets), views of c3f26e4 with derated check arcs, 8 threads (route 11)
     - xtc_lane
     - sign-off, full
     - -0.3 (SS)
     - -0.3
     - +4.8 (FF), +4.9 (SS)
     - 0
     - 0
     - die 6,366 um2, 28,672 cells, 13.63 mW; drop 0.29%; SIGNOFF FAIL on slack and rebuilt (listed)
   * - lane-18, repeat
     - lane-18's commit in a second flow folder, at a lower priority beside it
     - xtc_lane
     - GDS
     - equal
     - equal
     - equal
     - equal
     - not run
     - every stage output equal to lane-18's (6_1_merged.gds in its dates only)
   * - top-19
     - synthesis to GDS on lane-18's views and GDS, flow of commit c3f26e4, 10 threads
     - xtc_top
     - sign-off, full
     - +12.4 (SS)
     - 0
     - +0.8 (FF, shift)
     - 0
     - 0
     - die 54,646 um2, 7,552 cells, 106.39 mW; drop 1.48%; SIGNOFF FAIL on electrical (1 net), rebuilt, levels and record; flat func +8.6/+2.4 ps
   * - top-19, repeat
     - top-19's commit in a second flow folder, on lane-18's views
     - xtc_top
     - GDS
     - equal
     - equal
     - equal
     - equal
     - not run
     - every stage output equal to top-19's (6_1_merged.gds in its dates only)
   * - lane-19
     - synthesis to GDS on the RTL of commit db613cb, flow of commit ea01967 (ECO run three times: swaps only, slew repair at 10%, at 30%), 8 and 11 threads
     - xtc_lane
     - sign-off, full
     - +3.0 (SS)
     - 0
     - +4.5
     - 0
     - 0
     - die 6,414.7 um2, cell area 4,003.9 um2, 13.43 mW; drop 0.31%; SIGNOFF PASS (28 checks, figures recorded)
   * - top-20
     - synthesis to GDS on lane-19's views and GDS, flow of commit ea01967, 10 threads
     - xtc_top
     - sign-off, full
     - +20.5 (SS)
     - 0
     - +2.6 (FF)
     - 0
     - 0
     - die 55,040 um2, 6,966 cells, 105.39 mW; drop 1.54%; SIGNOFF PASS (30 checks, rebuilt and levels among them, figures recorded); flat func +15.6/+2.6 ps, shift +233.5/+10.9 ps; skew 69.0 ps
   * - lane-20
     - synthesis to GDS on the RTL of commit 0fb40eb, flow of commit ea01967, 8 and 11 threads
     - xtc_lane
     - sign-off, full
     - +8.4 (SS)
     - 0
     - +0.3 (SS), +2.6 (FF)
     - 0
     - 0
     - die 6,434.1 um2, cell area 3,979.7 um2, 13.16 mW; drop 0.30%; SIGNOFF OPEN (27 of 28 checks; routing: one Corner Spacing marker on M4, pending)
   * - top-21
     - synthesis to GDS on lane-20's views and GDS, flow of commit ea01967, 10 threads (eco and final keys stamped, see closure-align.rst)
     - xtc_top
     - sign-off, full
     - +60.7 (SS)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - die 55,377 um2, 7,442 cells, 104.39 mW; drop 1.58%; SIGNOFF OPEN (29 of 30 checks; levels pending with the lane); flat func +19.5/+5.3 ps, shift +208.5/+13.1 ps; skew 78.0 ps
   * - lane-21
     - lane-20's routed database with the ECO stage and all after it run again on the flow of commit 98f16ff (a trunk that the router moved keeps its new wire), 8 threads
     - xtc_lane
     - sign-off, full
     - +8.4 (SS)
     - 0
     - +0.3 (SS), +2.6 (FF)
     - 0
     - 0
     - die 6,434.1 um2, cell area 3,979.7 um2, 13.16 mW; drop 0.30%; SIGNOFF PASS (28 checks, rebuilt among them, figures recorded; 29 with record in a run without --record)
   * - top-22
     - synthesis to GDS on lane-21's views and GDS, flow of commit 98f16ff, 10 threads
     - xtc_top
     - sign-off, full
     - +60.7 (SS)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - die 55,377 um2, 7,442 cells, 104.39 mW; drop 1.58%; SIGNOFF PASS (30 checks, rebuilt and levels among them, figures recorded); flat func +19.5/+5.3 ps, shift +208.5/+13.1 ps; skew 78.0 ps

Records: ``first-placement.rst`` (lane-1, lane-2, top-1),
``taps-choice.rst`` (taps), ``two-tap-placement.rst`` (lane-3, top-2),
``lane-clock-tree.rst`` (lane-5 to lane-9) and ``first-routed-pass.rst``
(lane-9, top-4, lane-10, top-5 to top-8) ``closure-pass.rst`` (lane-11 to top-12) ``closure-idle.rst`` (top-13 to top-14) ``closure-ports.rst`` (lane-15, top-15) ``closure-lane16.rst`` (lane-16, top-16) ``closure-lane17.rst`` (lane-17, top-17, top-18), ``repeat-1.1.rst`` (the repeat of lane-18 and top-19) ``closure-views.rst`` (lane-18, top-19) ``closure-faults.rst`` (lane-19, top-20) ``closure-align.rst`` (lane-20, top-21) and ``closure-layout.rst`` (lane-21, top-22). ``signoff.csv`` holds the figures of the
last recorded sign-off run, which the command's record check compares.
