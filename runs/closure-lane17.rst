==================================================
Closure: port windows on the routed lane
==================================================

lane-17 is lane-16's routed database (placement, tree and detailed route
unchanged, flow of commit 9a6ae07 up to routing) with the ECO stage of
commit 5dd8122, run on 8 threads. Sign-off figures name their run; the
flow's figures are marked as such.

The port window
===============

lane-16's sign-off missed setup at SS by up to 16.6 ps on 14 LMS port
registers. A session on lane-16's sign-off outputs (its final database and
SS and FF parasitics, the project's SDC in func) read each port register
behind a hold buffer three ways: setup with the buffer, hold at SS and FF
with the buffer, and both again less the buffer's own delay:

::

   endpoint                 setup   hold SS  hold FF | without the buffer: setup  hold SS  hold FF
   u_lms.delayed_c73[75]    -16.6    +30.7    +29.6  |                     +12.1    +5.4    +16.0
   u_lms.y_c73[27]          -14.8    +27.1    +24.8  |                     +14.0    +2.0    +11.3
   u_lms.y_c73[29]           -8.7    +22.3    +22.4  |                     +18.2    -1.0     +9.7
   u_lms.delayed_c73[0]      -1.0    +15.7    +17.6  |                     +23.5    -5.8     +5.7

The window between setup and hold is 16 to 19 ps wide on these paths, and
a BUFx2 hold buffer takes 20 to 29 ps at SS, so with it setup fails and
without it hold may. The flow's flavour tune (port_hold.tcl) may take a
buffer out only before routing, where the estimates put these paths within
their windows; on the routed database it could only change flavours.

The clock branch is not the cause: the reference register that the input
budget counts from (u_lms.delayed_c73[66]) lies on the same c73 branch, and
the spread comes from the budget's late reference against the port
register's early clock with no common-path credit, as the specification's
30 ps of clock OCV inside the two lanes intends.

The fix (eco_port_window.tcl, run by eco_repair.tcl on extracted wires)
tries, for each port register whose setup slack is under 10 ps, its hold
buffer and the cell that drives it in every flavour, and the hold buffer
taken out with its driver in every flavour. The score is port_hold.tcl's,
the smaller of setup slack and hold slack above 5 ps; a removal is judged
from the buffer's own delays less 1 ps of wire on each side and is taken
only if it gains 2 ps. Only the nets of removed buffers lose their wires.
(Corrected for release 1.1: the router then rerouted untouched nets too, all
64 iterations ran and 353 markers stood on clock nets that no change touched;
the cause and the fix are in ``repeat-1.1.rst``.)

::

   dry run on lane-16's database   93 tried, 22 hold buffers out, 37 flavours, worst score +0.8 ps (flow)
   lane-17                         37 tried, 12 hold buffers out, 16 flavours, worst score +1.1 ps (flow)

The ECO's first round in lane-17 also took the leaf and the next clock
buffer of late-launching output registers a flavour faster
(ECO_CLOCK_SWAPS = launch, 22 clock buffers), which moved stat_corrected[0]
off its -2.5 ps.

The ECO's detailed route
========================

The resizer's setup step resized 6 cells by the stat_corrected outputs
without mending them, and the detailed route after it stopped on a decoder
flop's scan pin (DRT-1231, a pin without an access point) that no change
had touched. Without the resizer's setup step, on lane-16's database, it
stopped on the same pin. The ECO now catches DRT-1231, takes the named
pin's net off as well and routes again. In lane-17 the second route ran
all 64 iterations and the ECO stage took 97 minutes (15 in lane-16); the
router ended with 353 markers of its own on untouched clock nets beside the
rails, where sign-off's routing and DRC checks read none.

Sign-off
========

``signoff run signoff/xtc_lane.toml`` on lane-17 passed every check but the
record comparison (power, within the pending row), and the two pending rows
for setup were then empty:

::

   setup_slack_ns   +0.0026 (SS; TT +0.0265, FF +0.0409)
   hold_slack_ns    +0.0038 (SS; TT +0.0084, FF +0.0046)
   power_mw 13.617, leakage_power_mw 0.453, ir_drop_pct 0.289
   clock_skew_ns 0.053, clock_slew_ps 44.4, die_area_um2 6366.4
   slack, electrical, routing, drc, lvs, equiv, gatesim: pass

Hold at SS fell from +30.7 to about +5 ps on the paths whose buffers went;
the lane keeps 3.8 ps at SS, within the 4 to 6 ps by which flat timing has
read hold inside a lane worse than the lane alone, so flat timing is the
check that decides it.

The top on lane-17
==================

top-17 is built from synthesis on lane-17's views and GDS with the flow of
commit 0274f9a on 10 threads: each split clock leaf copy is fed by a twin
of its parent driver placed beside it, and an SRAM clock copy beside a split
copy takes the split leaf's input net. Its sign-off
(``signoff run signoff/xtc_top.toml``) passed 28 checks and failed
electrical on one pin:

::

   electrical   place3082/A  slew 326.6 ps against 320 (SS), driver wire5401
   setup_slack_ns +0.0048 (SS), hold_slack_ns +0.0083 (FF)

wire5401 is a buffer that the repair ECO inserted on the routed database
from the estimate of the changed nets, before those nets were routed again;
the reroute made the wire longer than the repair had seen. top-18 is
top-17's routed database with the ECO of commit 116caac: a second repair
round (5_9) reads the parasitics extracted from the first round's detailed
route (5_7) and mends what that route left, and the swap round and its
application follow it again.

::

   second repair, flow's figures   14 slew violations, 20 buffers in 17 nets, 35 nets routed again
                                   worst setup -35.0 ps before, +4.8 ps after (the flow's SS view)

top-18's sign-off on commit edcc7d4 passed 29 checks and failed only
``rebuilt``, whose entries then named hand-off views that were not
committed. With those entries taken out, a run on commit 9f99fc7 failed
only ``levels``, which read the lane's last report, a ``--release`` run
that had failed on the same entries. With that stale report moved out of
the build folder, the lane's last report is lane-17's full run, and the
next top run on commit 9f99fc7 ended SIGNOFF PASS (30 checks). The figures
of the three runs are equal:

::

   setup_slack_ns +0.0179 (SS; TT +0.2440, FF +0.2565), shift +0.2149
   hold_slack_ns  +0.0076 (FF; SS +0.0322, TT +0.0171)
   clock_slew_ps 45.7, clock_skew_ns 0.052, power_mw 106.25 (estimate: the SRAM's typical-only view)
   ir_drop_pct 1.48, die_area_um2 54,646, placed cells 7,258 (7,238 in top-17)
   electrical, routing, drc, lvs, equiv, rtl, gatesim: pass

The project's own checks on lane-17 with top-18 (``build/checks18``):

::

   flat timing func    setup +16.6 ps (slow)   hold +0.3 ps (fast)
   flat timing shift   setup +206.3 ps (slow)  hold +10.2 ps (fast)
   core_clk            insertion 469.2 ps, skew 52.7 ps, lane pins within 2.1 ps
   port registers      32.2 ps from the top's mean (u_output.fec_data[1]), limit 30: missed
   capture             insertion 140.5 ps, spread 2.4 ps, data against clock +27.5 ps
   lane loads          0 of 516 over
   SLVT share          lane 9.5%, top 12.5%, block 9.7%
   idle power          14.38% of full load (lanes 13.95 to 14.08%, top own 19.31%)
   scan shift          top 8 of 8 chains

Flat hold fell from +0.7 ps (top-17) to +0.3 ps at FF. The worst hold
paths run from a lane's output register to the top: u_lane2's
u_fir.dl_wdata[22] to SRAM 2's wen_in pin (+0.3 ps) and the delay line's
read data to the lanes' LMS inputs (+1.0 and +1.8 ps).
