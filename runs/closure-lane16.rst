==================================================
Closure: the lane's supply grid and its port paths
==================================================

This pass rebuilds the lane from synthesis (lane-16, 11 threads for the
detailed route, 8 for the other stages, flow of commit 9a6ae07) and the top
on its views (top-16). lane-15 had missed sign-off on setup at two port
paths and four outputs, hold at four port paths, slew at TT and FF and the
supply drop. lane-16 meets all of them except setup at SS, where its port
window is shut on 14 LMS port registers. Sign-off figures name their run,
and the flow's figures are marked as such.

Supply drop
===========

The lane's M6 pairs stood 5.4 um apart from 0.5 um above the core's bottom
edge, so the top pair lay 3.4 um below the core's top edge. lane-15's worst
drop (0.521%) sat in that top row, at the live_out drivers. The pairs now
stand at 5.188 um with the outer pairs 0.5 um from both edges (14 pairs
instead of 13), and the drop fell to 0.29% at the same full load.

::

   lane-15  drop/VDD 0.501%, drop/VSS 0.521% (fail, 0.5% allowed)
   lane-16  ir_drop_pct 0.290, 1.82 mV (pass)

Port hold buffers
=================

At SS a core_clk port path must arrive after the port register's late clock
less the 30 ps hold and before its early clock less the setup time, both
counted from the reference register's arrival. With the reference's and the
port register's clocks each spread by OCV (about 50 ps from early to late
at SS), the window for the data delay is about 20 ps wide. One BUFx2 takes
36 to 42 ps at SS, so the hold buffers of lane-15 overshot the window and
left setup short.

The last hold buffer before each port register now takes the flavour of
BUFx2 that puts the path in the middle of its window, scored as the smaller
of setup slack and hold slack above the margin, or is taken out where hold
stands without it. The choice is made after the tree, again after global
routing and its reroute, and once more by the ECO on extracted wires, where
only a cell's own flavours are offered. Setup repair before routing now
keeps a margin of 10 ps.

::

   lane-16 global route, the flow's figures on the same placement
   before the flavour choice   setup -26.7 ps, TNS -1,389 ps
   after                       setup  -6.8 ps, TNS    -26 ps

Larger candidates (BUFx3 and BUFx4) moved in legalization and lost up to
16 ps after the reroute, so only the BUFx2 flavours remain. The global
route's own repair still resized some hold buffers to BUFx3. The first ECO
took one of them back to BUFx2 on the routed database, which left an open
net (port_hold_59_net5548) at sign-off's routing, LVS and parasitics
checks; the ECO now offers only the cell's own flavours.

Setup at the port registers
===========================

lane-16's sign-off misses setup at SS by 16.6 ps on 14 of 6,509 endpoints,
all of them agg_delayed or dl_rdata into the LMS's c73 port registers:

::

   -16.6 ps  agg_delayed[75] to u_lms.delayed_c73[75]
   -14.8 ps  dl_rdata[27]    to u_lms.y_c73[27]
   -13.4 ps  agg_delayed[49] to u_lms.delayed_c73[49]
   port register clock 1.181 ns (early), reference register 0.297 ns (late)

Each path holds only its port buffer (BUFx2, SLVT) and an SLVT hold buffer.
The c73 branch reaches its registers about 30 ps ahead of the reference
register (two buffer levels after its clock gate against three), so the
setup side of the window is gone while hold at SS keeps only 1.4 ps. A
pass that swapped such a register's leaf clock buffers a flavour slower was
written for the ECO. Its first round ran past 12 minutes against 3 without
it, since each try retimes every register behind the buffer, and it was
stopped. The pass stays in the ECO behind ECO_CLOCK_SWAPS, unset. The cause
lies in the tree, where the gated branches are balanced at their gates'
outputs and not at the port registers.

Two outputs miss by up to 2.5 ps, the worst stat_corrected[0], which drives
41 fF of top net from an SLVT flop through a buffer, an inverter and a
BUFx24.

Slew and hold
=============

The ECO's new slew pass takes the driver of a pin over 300 ps (flow, SS or
FF) a flavour faster. It found 53 pins and mended 2, and sign-off's slew
check now passes at every corner (lane-15: 13 pins at FF, 3 at TT). Hold
passes at every corner, +1.4 ps at SS and +5.6 ps at FF.

Sign-off
========

``signoff run signoff/xtc_lane.toml`` on lane-16, 26 checks passed, failed
only slack (the output row had been dropped after the first run):

::

   fail output_setup/func/SS  -2.5 ps, u_decoder.stat_corrected[0] to stat_corrected[0]; 2 of 125
   fail setup/func/SS        -16.6 ps, agg_delayed[75] to u_lms.delayed_c73[75]; 14 of 6509
   figures: die_area_um2=6366.4 power_mw=13.601 leakage_power_mw=0.453 ir_drop_pct=0.29
            hold_slack_ns=+0.0014 clock_skew_ns=0.054 clock_slew_ps=43.6

The first lane-16 ECO (before the flavour-only rule) ended with the open net
above and setup -14.1 ps on 11 endpoints; its port hold buffers had been
tuned across footprints.

top-16
======

top-16 is built from synthesis on lane-16's views with the ECO's hold margin
at 8 ps (flat timing had read hold 1.3 ps short at FF on top-15) and port
registers moved from 32 ps off the mean (46 before). Its first build moved
9 output registers (u_output.fec_data[24] and on) to the clock net of a
nearby register under another clock gate, and sign-off's equiv and rtl
checks found their next states changed. The repair ECO now moves a register
only to a net under the same clock gate, with the same count of inverters,
and in the second build no register had such a neighbour within 30 um.

``signoff run signoff/xtc_top.toml`` on top-16 ends SIGNOFF OPEN, 28 checks
passed, open only levels (the lane) and record:

::

   figures: setup_slack_ns=+0.0542 hold_slack_ns=+0.0079 power_mw=106.0
            die_area_um2=54646 ir_drop_pct=1.48 synth_cells=3799 clock_slew_ps=35.7

The block's power rests on the SRAM's typical-only view (101.9 mW of it in
the SRAMs) and is an estimate.

Own checks on both sign-off outputs
===================================

::

   flat timing func   setup +15.2 ps (slow), hold +2.6 ps (fast); top-15: hold -1.3 ps
   flat timing shift  setup +206.9 ps, hold +9.9 ps
   core_clk           insertion 480.0 ps, skew 65.9 ps over 9,524 flip-flops, lane pins 2.8 ps
   port registers     39.6 ps from the top's mean (u_output.fec_data[25]), limit 30
   capture            insertion 140.5 ps, spread 2.4 ps, data against clock +27.1 ps
   lane loads         3 of 516 over (lane 3's stat_corrected 43.5 fF, stat_uncorrectable 41.3 fF, SDC 41)
   SLVT share         lane 9.9%, top 12.8%, block 10.0%
   scan shift         lane 4 of 4 chains, top 8 of 8
   four-state reset   pass
   idle power         14.27% of full load (lanes 13.89 to 14.01%, top own 18.87%),
                      on top-16's first build, whose ECO moved 9 output registers;
                      not rerun on the second build
