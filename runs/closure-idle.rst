==================================
Closure: idle gating and top fixes
==================================

This pass gates a lane's branches and the top's registers for idle power,
moves the register file to the west end, buffers every port and rebuilds
the lane once. Figures are the flow's unless a run is named as sign-off.

Idle-power figures reconciled
=============================

Sign-off's power had averaged the whole workload run (0 to 8,595 ns, reset
and the tail after traffic included), 9.79 mW a lane for lane-13, while the
idle-power report compared against the traffic window only. Sign-off now
averages over the workload's traffic window (``power.from_ns`` 410,
``power.to_ns`` 6178 in both configurations):

::

   figures: power_mw=13.329   (lane-13, --only power, SS)
   leakage_power_mw 0.551

The idle-power report's full load for lane 0 on the same netlist, parasitics,
libraries and corner is 13.24 mW (0.7% apart, from the top bench's replay of
lane 0's pins) and its full-load leakage 551 uW. Idle leakage reads higher
(820 uW) because the leakage tables depend on the inputs' states: with every
sample at zero, the 3,636 XNOR2x2 cells of the multiplier and adder arrays
alone leak 98 uW more than at full load. SLVT cells gave 607 of the 819 uW of
idle leakage (5,457 cells), LVT 182 uW (6,668 cells) and RVT 30 uW.

Gating
======

The lane has three root clock gates at its core_clk entry (FIR, decoder,
LMS), open for 76 cycles after each valid word, with the decoder's group
counts reloaded from the waking word's group; the top gates its register
file, counters, alignment controller and delay line, and stops writing and
reading an SRAM that holds only zeros. The specification's Power section has
both tables and the derivation of the 76 cycles.

Estimate on placed netlists (``scripts/idle_power.sh --placed``, the gated
lane after global routing with the gated top after global routing on
lane-13's views, before the leakage swaps):

::

   instance      idle uW    full uW    ratio idle leak uW full leak uW
   u_lane0        2015.0    13456.2   14.97%        755.2        508.9
   top own         632.9     3667.7   17.26%        103.4         82.9
   total          8695.0    57658.4   15.08%

against 24.60% for lane-13 with top-11 (3,015 uW a lane, 2,200 uW the top's
own). This is an estimate: placement parasitics and no routed clock tree.

Leakage swaps
=============

The lane ECO now swaps logic with at least 25 ps of setup slack one flavour
slower. On lane-13's routed database it swapped 5,308 cells and took the
slow-corner leakage from 528 to 381 uW (default activity) with the worst
setup slack unchanged; on lane-14 from 548 to 414 uW. The top does not run
it: in the top's second swap round the session's own timing read -879 ps
after the leakage pass while a fresh session on the written database read
the same -3.6 ps as before it, so the pass is kept off the top until that is
understood.

The lane's tree with root gates (lane-14)
=========================================

The root gates add a level ahead of every gated branch. Judged after the
tree (flow, SS, after the tree stage's setup and hold repair):

.. list-table::
   :header-rows: 1

   * - tree
     - mean core_clk insertion
     - setup WNS, TNS
     - hold
   * - lane-10, no root gates
     - 271.2 ps
     - -21.2 ps, -274 ps
     - +3.8 ps
   * - root gates ICGx1
     - 357.7 ps
     - -42.0 ps, -5,370 ps
     - -17.9 ps
   * - root gates ICGx4
     - 297.2 ps
     - -25.6 ps, -2,210 ps
     - -2.9 ps
   * - ICGx4, ungated registers' delay buffers trimmed
     - 296.2 ps
     - -41.4 ps, -1,402 ps
     - +0.4 ps

The tree builder delays the 96 ungated registers (pin registers and lane
control) through 12 delay buffers to the latency it expects behind the root
gates and overshot the mean by 24 ps; two buffers out left them 9 ps early.
Every failing endpoint is a port path: agg_delayed, agg_live and dl_rdata
into the LMS and FIR port registers (137 endpoints) and align_go into its
pin register (-41 ps, of which 58.6 ps are the port net to a distant input
buffer). The input budget leaves 100 ps for the port net, the input buffer,
hold buffers and the clock's own variation; at 296 ps of insertion the
early/late derates take about 30 ps of it, against the 15 ps the budget
assumes, and the hold repair's buffers on the same paths take the rest.

lane-14 was routed from the last tree anyway:

::

   global route   worst slack max -46.27   worst slack min 0.04
   routed (ECO)   before: -50.83           after 896 swaps: -46.62, TNS -1037.76, hold +0.57

so the gated lane misses setup on its port paths. What it needs is its port
registers back at the mean arrival with the input buffers at their pins,
or a port budget that states the clock variation of the deeper tree; neither
was done here.

The top's floorplan (top-13)
============================

top-13 is top-11's netlist and lane-13's views with the register file held
in a region at the west end through legalization (the flow's placement
optimizer moved 86 of its cells out again and is off for the top) and every
switching port but the front end's buffered and kept through placement.
Global routing:

::

   M6              489906         75283           15.37%             0 /  0 /  0
   Total          4278099        272407            6.37%             0 /  0 /  0

against 8.49% and 79 of overflow on M6 over the first SRAM with port buffers
in top-12. The congestion map (``runs/xtc_top_congestion.png``) shows the
band between the lanes' north edge and the SRAMs as the busiest place. Its
full sign-off run: 27 checks pass, and

::

   slack hold/func/FF fail -0.007806 ns, u_delay_line.write_address[3] to u_sram1.u_macro/waddr_in[3]; 1 of 2985 endpoints
   electrical slew/func/SS fail 1 pins over; worst scan_out[6] 0.3489 ns (at most 0.32)
   electrical port_buffers fail 120 ports meet logic with no buffer or pad between: fe_data0[0] ...

The register-file hold miss is gone; the remaining hold miss is at an SRAM
address pin after the repair's rerouting (repaired to 10 ps, now 20). The
120 ports are the front end's, which the flow had excluded because the lanes
cover their pins: the lanes now stand 12 rows up, so that the front-end
buffers sit in the four rows under each lane, and each port buffer moves to
its pin after legalization (scan_out[6]'s buffer had stayed by lane 3, 300 um
from its pin on the west edge). With those changes and the gated top RTL on
lane-13's views, global routing had no overflow and the only setup miss in
the flow was scan_out[6], which the flow times at the functional period.

lane-14 and top-14: full sign-off
=================================

Both levels were built from synthesis at commit f0d0de4, the top on
lane-14's views. Sign-off, lane-14 (11 minutes):

::

   fail setup/func/SS: -0.037516 ns, align_go to align_go_q$_DFF_P_/D; 47 of 6509 endpoints miss, by 0.1565 ns in all
   fail hold/func/SS: -0.003098 ns, agg_delayed[43] to u_lms.delayed_c73[43]$_DFF_P_/D; 49 of 6503 endpoints miss
   fail slew/func/SS: 29 pins over; worst u_decoder.entry_g[62].pairs[2]$_DFF_P_/D 0.3579 ns (at most 0.32)
   fail drop/VDD: 0.64778 % (at most 0.5); drop/VSS: 0.7227 %
   figures: power_mw 13.278, leakage_power_mw 0.419, die_area_um2 6366.4

The flow read the routed lane at -46.6 ps (TNS -1,038 ps) after its ECO,
sign-off at -37.5 ps (TNS -156.5 ps). The supply drop is judged at the
traffic window's power now, 36% above the whole-run figure that lane-13's
0.35% rested on.

Sign-off, top-14 (16 minutes), 23 checks pass:

::

   fail hold/func/FF: -0.002013 ns, u_delay_line.read_address[1]$_SDFF_PN1_/QN to u_sram1.u_macro/raddr_in[1]; 1 of 3059 endpoints
   fail slew/func/SS: 1 pins over; worst place2734/A 0.3233 ns
   fail clocks slew/func/TT: 96.653 ps (at most 60), u_output.fec_valid[1]$_DFF_P_/CLK; 26 of 846 pins over
   fail equiv macros: 8 of 1660 macro inputs differ from the synthesised netlist: u_sram3.u_macro/rclk, ...
   fail rtl registers: 17 of 871 registers' next states differ from the RTL: u_regfile.u_core.source[1], ...
   figures: setup +0.036137 ns, power_mw 103.69, ir_drop_pct 1.45, die_area_um2 54645.8

The flow's clock script put each SRAM on a copy of the nearest register
leaf, and with the delay line gated that leaf is a gated one:

::

   clock pins of u_sram1.u_macro on a copy of leaf clkbuf_3_6__f_u_delay_line.g_lane\[1\].u_gate.gated_clk, 28.7 um from u_delay_line.read_done\[1\]$_DFF_P_

The register-file registers that the RTL check reports were not traced.

The project's checks on lane-14 with top-14:

::

   PASS  idle power 14.54% of full load (lanes 14.30 to 14.42%, top own 17.01%)
   FAIL  flat timing func: worst setup +16.3 ps (slow), worst hold -3.3 ps (fast)
   PASS  flat timing shift: worst setup +178.1 ps (slow), worst hold +10.1 ps (fast)
   PASS  core_clk insertion 470.1 ps; skew 51.2 ps (418.9 to 470.1); lane pins within 3.8 ps
   PASS  port registers within 28.1 ps of their level's mean
   PASS  capture insertion +142.0 ps; capture spread +1.9 ps
   FAIL  capture match +55.1 ps (fe_data0[11] fall of u_lane0), limit 40 ps
   FAIL  lane loads: 240 of 516 lane output nets over the lane's SDC load
   PASS  SLVT share block 9.7 %; utilization 58.1 % and 52.0 %

The capture match changed sign: the data now reach their flops later than
the clock, since the lane's data matching took the earlier data edge (120
delay buffers where the later edge had given 104) and the top now buffers
the front-end ports. The lane loads grew with the register file's move to
the west end (stat and tap nets of lanes 1 to 3) and with the lanes' live
samples (63.5 fF against the 44 fF taken from top-11). Scan shift and the
four-state reset check were not run on these netlists.
