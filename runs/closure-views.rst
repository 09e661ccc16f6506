==================================================
The top on the lane's derated views
==================================================

lane-18 is the lane built from synthesis with the flow of commit 304a69f
(the repeat fixes and the ECO route) and the views stage of commit c3f26e4,
and top-19 the top built from synthesis on lane-18's views and GDS with the
flow of commit c3f26e4, both at the pinned thread counts. Figures are sign-off's on their outputs and
the project's own checks on the pair, unless marked as the flow's.

The lane's views
================

Release 1.0's lane views were write_timing_model's output: check arcs
without the derates inside the lane, and one clock-to-output arc a pin.
The top's own sign-off then timed the lane boundary about 15 ps
optimistically, and only flat timing covered those paths. The views stage
now writes them as the top's are written (``flow/scripts/view_arcs.tcl``,
shared by both levels): each check arc carries the derate share that the
timer finds on its worst path, ``xtc_lane_CORNER.lib`` holds the latest
clock-to-output and ``xtc_lane_CORNER_early.lib`` the earliest. The
output tables are set to the measured arrivals at each output's SDC load,
because write_timing_model takes the parasitics off the port nets and so
left out the wire from the output buffer to the pin (11.4 ps at SS on
live_out at 70 fF). On lane-18's views:

::

   views: xtc_lane_slow.lib, 1048 check values with their derate share, 258 early and 258 late delay tables moved
   views: 1 check arcs without a timed path, left as written: scan_en/fwd_clk/hold

.. list-table::
   :header-rows: 1

   * - arc (SS)
     - lane-17's view
     - lane-18's view
   * - lane_rst_n setup, rise
     - -193.1 ps
     - -180.3 ps
   * - agg_live[0] setup, rise
     - -184.1 ps
     - -169.8 ps
   * - fe_data[3] setup, rise
     - +25.0 ps
     - +33.7 ps
   * - live_out[0] clock-to-output, first load
     - 356.5 ps
     - 363.0 ps

``make handoff`` now compares the lane's views with the lane's own timing
(sign-off's netlist and parasitics, the lane's SDC in func, no driving
cell, zero source latency), pin by pin at SS and FF. On lane-18 with
top-19 it ended HANDOFF PASS (36 files, 847 s): every arc of the lane's
front-end, core_clk and scan_out pins is within 0.0 ps of the lane's own
timing, with no timed pin left without an arc, and the top's views are
within 4.8 ps of flat timing (apb_wdata[4] setup at SS, as in release
1.0). Sign-off's and the flow's extractions of the lane gave the same
figures, so the 0.0 ps also holds the views' source against sign-off's. The compare was seen to fail on a view
with one setup arc raised by 8 ps, one with a hold arc removed, and a
port left out of its interfaces (probe copies, not committed). The top's
flow and sign-off read the late files only, since both take one Liberty
file a corner for a macro.

The top
=======

top-19's own sign-off, on lane-18's views, times the lane boundary as
flat timing does:

.. list-table::
   :header-rows: 1

   * - figure
     - top-18 (lane-17's views)
     - top-19 (lane-18's views)
   * - own setup, worst (SS)
     - +17.9 ps
     - +12.4 ps (u_lane3 into the delay line's clock gate)
   * - own hold, worst
     - +7.6 ps (FF)
     - +0.8 ps (FF, shift: scan_in[0] into u_lane0), +5.1 ps in func
   * - flat func setup, hold
     - +16.6 ps, +0.3 ps
     - +8.6 ps, +2.4 ps
   * - flat shift setup, hold
     - +206.3 ps, +10.2 ps
     - +206.7 ps, +2.6 ps
   * - power, IR drop
     - 106.25 mW, 1.48%
     - 106.39 mW, 1.48%
   * - cells, cell area
     - 7,258, 899.6 um2
     - 7,552, 921.2 um2

Its sign-off fails electrical on one net and the record check on the cell
area, and three of the project's own checks fail on the pair:

- capacitance: u_lane3/align_running carries 41.4 fF where the lane's view
  allows 34 (every corner and mode); the lane-loads check reads the same
  net;
- core_clk skew through the hierarchy: 114.8 ps against 100. The top's own
  796 registers arrive from 354.5 to 462.9 ps (mean 417.7) and the lanes'
  from 430 to 469 ps. The top's register tree was aimed at 452.7 ps on
  placement parasitics (the tree stage's log: "register tree: mean arrival
  347.8 to 450.1 ps against 452.7, 5 delay cells"). A session on top-19's
  sign-off outputs (SS, func) lists the earliest registers: the delay
  line's gated branches arrive first, lane 1's at 354.8 to 357.5 ps on its
  eight leaves, lane 0's at 370 to 374 and lane 2's at 383 to 386, against
  425 to 463 ps for the rest. Those branches behind the delay line's clock
  gates are not delayed to the mean as the ungated register tree is, and
  balancing them is the next fix;
- port registers: u_reset.u_core_sync.sync_rst_n is clocked 42.5 ps from
  the mean of the top's port registers against 30 (32.2 ps in top-18);
- record: cell area 921.2 um2 against the recorded 899.6.

The flow's own setup figure for the top stays negative through the ECO
(-31.5 ps in the last swap round) on scan_out[6], which the flow's SDC
times at the functional period while sign-off cuts it in func and times it
at the shift period. Sign-off passes that path.

The top's repair ECO ran two rounds with the new route: the first added
139 buffers for slew and capacitance and 38 for hold and routed 322 nets
again (116 markers at iteration 0, then 80, 3 and 0, 8.5 minutes, 45 clock
nets kept), the second 30 cells and 57 nets (768, 10, 0 markers). The
whole ECO stage took 1,357 s.

Repeat
======

A second top build from the same commit, in a second flow folder, read the
first build's lane views and GDS (the top's configuration names
``build/flow``), which equal the second lane build's. Every stage output
compares equal, with the same single difference as the lane (the dates in
``6_1_merged.gds``): 6_final.gds 03d659a8af454a55..., 6_final.v
e38b5322c89777c4... in both.

Not done
========

The lane's -0.3 ps setup at SS and the top's four misses above are open
(``signoff/pending``), so no release pair of 1.1 exists. ``views/`` keeps
release 1.0's views, which lane-18's and top-19's rebuild differs from.
The lane's sign-off on commit 041a642 ends SIGNOFF OPEN (27 passed, slack
and rebuilt open). The top's on commit ed29f41 ends SIGNOFF FAIL (27
passed, electrical, rebuilt and record open, levels failed, since the
lane's run says OPEN); with the levels row added, a run of that check
alone reads it open.
