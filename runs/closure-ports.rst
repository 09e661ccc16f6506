=====================================================
Closure: port budgets, the lane's drop and top clocks
=====================================================

This pass rebuilds the lane once (lane-15, flow files of commit dc6e58f) and
the top once on its views (top-15, commit f471e5a), after the misses that
lane-14 and top-14 left. Sign-off figures name their run; the flow's figures
are marked as such.

Lane port paths
===============

lane-14 missed setup by 37.5 ps on 47 port paths. Two causes were found in
its sign-off paths:

- The SDC put the align_* output load (30 fF) on align_go as well, which is
  an input, so its port net read 31.8 fF and took 58.6 ps. The load is now
  named for align_holding and align_running only.
- The input budget counted 15 ps of clock OCV. A lane's own check charges
  both sides of it, the reference register's late arrival and the port
  register's early one, which lane-14 read 40 to 50 ps apart at the port
  registers (mean insertion 268 ps at SS). The specification's timing budget
  gives 30 ps to the clock OCV inside the two lanes, so the external delay is
  now T - 158 (783 ps) instead of T - 143; the 100 ps from pin to register
  stand.

Every port buffer now moves to its pin after legalization (393 in lane-15),
and the port hold margin at the tree and after global routing is 5 ps (147
and 58 buffers).

::

   lane-14 sign-off  setup -37.5 ps (47 endpoints), hold -3.1 ps (49)
   lane-15 sign-off  setup  -5.3 ps (2 endpoints),  hold -0.5 ps (4)
                     output setup -7.5 ps (4 endpoints, dl_wdata, 10 fF)

The two setup misses are agg_live paths into FIR sample registers behind a
port hold buffer (29 ps at SS) that the fast corner no longer needs (27.7 ps
of hold left at FF); the output misses come with dl_wdata's load, raised
from 4 to 10 fF.

Supply drop
===========

lane-14 dropped 0.65% (VDD) and 0.72% (VSS) at full load (13.28 mW), worst in
the top rows, where 60 BUFx24 drive live_out to the top (two rows of 120 uW
against a median row of 36 uW); the rows below read up to 2.4 mV. The M5
straps now stand 2.7 um apart instead of 5.4 (M5 carried 6% of the signal
routing):

::

   lane-14  drop/VDD 0.648%  drop/VSS 0.723%   4.08 / 4.55 mV at the live_out drivers
   lane-15  drop/VDD 0.501%  drop/VSS 0.521%   3.16 / 3.29 mV at place1193 (40.2, 69.9)

with live_out's load raised from 44 to 70 fF at the same time. The limit is
0.5%.

Leakage swaps and slew
======================

The leakage pass now keeps every swap's driven pins within 300 ps of slew
(lane-14's took a BUFx10 on the group buffer's data fan-out to RVT and left
29 pins at up to 357.9 ps). lane-15 swapped 4,529 cells, leakage 554 to
428 uW at SS by the flow; sign-off reads 0.433 mW. Slew at SS passes; 3 pins
at TT and 13 at FF read up to 322.3 and 338.5 ps (_35520_/B).

Capture data
============

The data are now matched on the middle of their rising and falling delays,
46 ps early at the lane, the delay that the top's front-end buffer and
wires add to the data and not to fwd_clk (top-14 on lane-14 read 43 ps on
the rising and 50 ps on the falling edge). lane-15 placed 87 data delay
buffers (120 in lane-14), and its ECO read the middles 13.8 ps above to
11.3 ps below that target.

The lane's repair ECO
=====================

After the swaps the flow read setup at -16.5 ps. A repair on the routed
database, as at the top, took it to -2.2 ps by the flow (82 cells resized,
37 slew buffers, 65 BUFx24 down to BUFx16f), but the reroute of its 289
nets ran the router over the whole lane: 1,747 violations after 17 minutes
of its first pass. The run was stopped, and the repair stays out of the
lane's flow.

Top clocks
==========

- The SRAMs' clocks now hang on a copy of the nearest register leaf whose
  clock no gate stops (the output registers' leaves, 29 to 34 um away); in
  top-14 they hung on gated delay-line leaves and differed from the RTL.
- The top's synthesis runs without FSM recoding: the core registers' read
  source, an enum without reset, had been recoded one-hot, and 17 register
  file registers matched nothing in the RTL.
- Leaf nets whose sinks spread over more than 40 um are split into copies
  of their driver at the middle of each group. The tree builder's clustering
  settings changed nothing for the 44 ungated output registers (their four
  leaves stayed 90 to 100 um long); split, the worst clock slew at SS read
  67.1 ps at global route against 114.8 ps in top-14 (18 pins over 80 ps
  then, none now).

Scan shift
==========

The scan shift simulation now gives flops and latches 10 ps from clock to
output. With none, two core_clk chains of top-14 shifted short (54 and 70 of
128 bits wrong), since a flop on a deeper gated branch took its neighbour's
new value in the same time step. With the delay all eight chains of top-14
pass, and a chain cut in the lane's netlist still fails.

Sign-off
========

lane-15 (``signoff run signoff/xtc_lane.toml``), 24 checks passed. The
first run failed slack, since the output setup miss had no pending row;
with the row added the second run ends SIGNOFF OPEN (open slack,
electrical, ir and record):

::

   fail setup/func/SS   -5.3 ps, agg_live[40] to u_fir...sample[5]; 2 of 6509 endpoints
   fail output_setup    -7.5 ps, u_fir.dl_wdata[33] to dl_wdata[33]; 4 of 125 endpoints
   fail hold/func/SS    -0.5 ps, agg_delayed[78] to u_lms.delayed_c73[78]; 4 of 6503 endpoints
   fail slew/func/FF    13 pins over; worst _35520_/B 0.3385 ns (TT 3 pins, SS none)
   fail drop/VDD        0.50111 %, 3.16 mV at place1193 (40.176, 69.93)
   fail drop/VSS        0.52143 %, 3.29 mV at place1193 (40.176, 69.66)
   figures: die_area_um2=6366.4 power_mw=13.298 leakage_power_mw=0.433

top-15 on lane-15's views, every check of its own passed; the first run
failed only on six pending rows that nothing failed under any more (the
SRAM clocks, the RTL comparison, hold, slew and clock slew), which are
removed. The second run ends SIGNOFF OPEN, 28 checks passed, open only
levels (the lane's FAIL) and record:

::

   figures: setup_slack_ns=+0.0323 hold_slack_ns=+0.0017 power_mw=104.73
            die_area_um2=54646 ir_drop_pct=1.48 synth_cells=3799

Own checks on both sign-off outputs
===================================

::

   flat timing func   setup +14.9 ps (slow), hold -1.3 ps (fast): u_regfile.u_core.tap_write[0]
                      to u_lane0/tap_write_q
   flat timing shift  setup +209.7 ps, hold +11.6 ps
   core_clk           insertion 479.3 ps, skew 56.9 ps over 9,524 flip-flops, lane pins 1.6 ps
   port registers     41.6 ps from the top's mean (u_reset.u_core_sync.sync_rst_n), limit 30
   capture            insertion 148.4 ps, spread 3.4 ps, data against clock -29.4 ps
                      (fe_valid rise; lane-14 with top-14: +55.1 ps)
   lane loads         0 of 516 nets over the lane's SDC (live_out 52.8 fF against 70)
   SLVT share         lane 11.0%, top 12.8%, block 11.1%
   idle power         14.45% of full load (lanes 14.06 to 14.20%, top own 18.96%)
   scan shift         lane 4 of 4 chains, top 8 of 8
   four-state reset   pass
