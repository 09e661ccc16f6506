======================================
First routed pass of both levels, runs
======================================

lane-9 is the first routed lane and top-4 the first routed top, built on
lane-9's views. Together they were the first pair that the sign-off command
and the project's own flat checks could read. What they found decided the
changes of lane-10 and top-5.

Lane (lane-9)
=============

Detailed routing converged to no violations in five passes. The sign-off run
on it passed placement, routing, DRC, LVS, grid, IR (0.39% against 0.5%),
power, equivalence, the gate-level bench and the electrical checks, and
failed four:

::

   fail setup/func/SS: -0.12557 ns (at least 0), scan_in[3] to u_front.u_fifo.capture_data[0]$_DFF_P_/SI
   fail hold/func/SS: -0.007778 ns (at least 0), tap_wdata[1] to tap_wdata_q[1]$_DFF_P_/D; 28 of 6480 endpoints miss
   fail port_skew/func/SS/fwd_clk: 0.12962 ns (at most 0.04705), u_front.u_fifo.capture_data[19]$_DFF_P_/CLK at 0.04974, mean 0.1794
   fail input_delay/func: agg_delayed[0] ... [0.03, 0.798] ns against the mean clock arrival at SS (min at most 0, ...)
   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_front.u_fifo.write_pointer[5] (fwd_clk) to u_front.u_control.u_write_sync.stage1[5] (core_clk)

* The fwd_clk chain began on the capture register, whose tap is clocked
  130 ps ahead of the FIFO, and scan_in[3] came from the north edge. The
  stitcher now keeps registers behind input ports off the chain ends, and in
  func scan_in is held at 0 by case analysis, since scan_en is 0 there.
* The capture flops are port registers of fwd_clk, and sign-off holds them
  within 47 ps of the clock's mean arrival, which the FIFO's write side sets
  near 180 ps. The tap is now delayed to about 135 ps, still under the
  specification's 150 ps, and each front-end data path gets delay buffers to
  match it.
* The lane's own configuration gave its inputs no hold budget; it now states
  the 30 ps that the constraints assume.
* Synthesis merges the top bit of the Gray write pointer with the binary
  pointer's, so the crossing starts at write_pointer[5]. It is listed.

Top (top-4)
===========

The top's trunk reached the four lane clock pins within 2 ps of each other
(213 ps), and the register tree was delayed behind nine BUFx4 to the lanes'
mean arrival (475 ps against 465). After the tree, hold repair inserted 2,481
buffers, most of them ahead of the SRAM inputs, and detailed routing took
10 minutes. A sign-off run without DRC then failed:

::

   fail slew/func/SS: 63 pins over; worst place2159/Y 0.4328 ns (at most 0.32)
   fail port_buffers: 139 ports meet logic with no buffer or pad between: apb_addr[0] ...
   fail port_skew/func/SS/core_clk: 0.049604 ns (at most 0.04705), u_output.fec_data[21]$_DFF_P_/CLK
   fail slew/func/TT: 118.26 ps (at most 60), u_delay_line.read_data[179]$_SDFF_PN0_/CLK; 29 of 815 pins over
   fail drop/VDD: 6.6708 % (at most 2.5), 42 mV at u_sram3.u_macro (386.932, 96.864)
   fail unlisted/func: 7 crossings with no [[crossing]] entry: scan_in[2] (asynchronous) to u_lane0.scan_in[2] ...

* The slew misses are BUFx2 drivers of the live and delayed buses, which
  reach three lanes over 300 um. Repair now works with a 30% slew margin.
* Port buffers had been left out for the front-end inputs' sake; every port
  is buffered now, which delays the front-end data by about 15 ps.
* The SRAM clock pins had been hung on the nearest register leaf, up to
  34 um away, which slowed that leaf's edges to 118 ps. Each SRAM now gets a
  copy of that leaf's buffer at its pins.
* The core grid's 5.4 um M5 straps crossed each SRAM twice. The SRAMs now
  get their own M5 straps at 1.08 um and M6 at 2.16 um, tied to M7.
* The scan-input crossings came from a func-mode false path on scan_in,
  which made sign-off take those ports as asynchronous; case analysis
  replaces it.

Flat checks on the pair
=======================

``scripts/flat_checks.sh`` on lane-9 and top-4 (sign-off parasitics of
each level, lanes read with -path):

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - flat setup, func, SS
     - +9.1 ps
     - 0
   * - flat hold, func, FF
     - -11.0 ps (5 endpoints, scan paths in the register file)
     - 0
   * - core_clk insertion over 9,444 registers
     - 501.4 ps
     - 595 ps
   * - core_clk skew
     - 90.8 ps
     - 100 ps
   * - lane clock pins
     - within 4.5 ps
     - 30 ps
   * - capture insertion, spread, data against clock
     - 59.7 ps, 4.2 ps, -34.5 ps
     - 150, 25, 40 ps
   * - SLVT share of the block
     - 18.5%
     - 35%

The capture figures predate the delayed tap of lane-10.

Top at the frozen RTL (top-5 to top-7)
======================================

top-5 added the changes above and failed global routing:

::

   M6              492079         98997           20.12%             9 /  0 / 8131
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow lay by the first SRAM (x 90 to 96 um, y 94 to 126 um), where
the sample buses and the register file's nets cross the SRAM band on M6, and
the SRAM straps at 2.16 um on M6 took tracks there. top-6 kept M6 at the
core's pitch over the SRAMs and dropped the dense M5 straps, and still
overflowed after 30 iterations with port buffers and a 30% slew margin in
place. top-7 returned to top-4's settings (no port buffers, no slew margin,
the core's straps) with the SRAM clock copies and the frozen RTL.

top-7 routed with no violation in 6 minutes; the ECO made 7 swaps. Its
sign-off run met setup at every corner in both modes and passed bench,
gate-level bench, equivalence, crossings, power, routing, grid and
coverage, and failed:

::

   fail lef/xtc_lane: 25 differences from the LEF that the layout was made with: pin align_go, ...
   fail opens: 18 of 7186 nets open: net2300 (u_lane0/scan_en with no placed shape does not reach place2285/A), ...
   fail slew/func/SS: 57 pins over; worst place2037/A 0.4477 ns (at most 0.32)
   fail port_buffers: 139 ports meet logic with no buffer or pad between
   fail hold/func/FF: -0.010983 ns (at least 0), u_delay_line.read_valid$_SDFF_PN0_/QN to u_delay_line.read_data[62]$_SDFF_PN0_/D
   fail port_skew/func/SS/core_clk: 0.063372 ns (at most 0.04705), u_output.fec_data[0]$_DFF_P_/CLK
   fail drop/VDD: 6.6684 % (at most 2.5), 42 mV at u_sram3.u_macro (386.932, 96.864)

The lane master in top-7's database is lane-9's abstract (align_go at x
23.520 um; lane-10's database and LEF have 23.712). ORFS reads the LEFs when
it writes the synthesis database, and the top's synthesis stage had been
marked up to date by hand (stage.sh --stamp) while the lane views changed,
because the netlist does not depend on them; the pins did, since lane-10
was placed again. The stage keys were right and the stamp was not: the top
must be rebuilt from synthesis on the current views before its opens mean
anything, and a clean rebuild (make signoff) does so.

top-8: the full sign-off run
============================

top-8 is the top rebuilt from synthesis on lane-10's views (flow of commit
e6ca830). Its full `signoff run signoff/xtc_top.toml -j 8 --record` took
14.5 minutes (DRC 865 s, mutants 694 s) and passed 25 checks, DRC, LVS,
macros, routing, mutants and the lane-pin consistency among them. It left:

::

   fail hold/func/FF: -0.003232 ns (at least 0), u_regfile.u_core.tap_value[8]$_DFFE_PP_/QN to u_regfile.u_core.tap_value[9]$_DFFE_PP_/SI; 1 of 2985 endpoints miss
   fail slew/func/SS: 83 pins over; worst _3260_/Y 0.4989 ns (at most 0.32), place2012/Y 0.3962 ns (at most 0.32)
   fail port_buffers: 139 ports meet logic with no buffer or pad between: apb_addr[0], apb_addr[10], apb_addr[11], apb_addr[1], apb_addr[2] and 134 more
   fail drop/VDD: 6.4913 % (at most 2.5), 40.9 mV at u_sram3.u_macro (386.932, 96.864)
   fail drop/VSS: 5.7533 % (at most 2.5), 36.2 mV at u_sram2.u_macro (289.732, 96.48)
   fail xtc_lane: no run of its own has judged this GDS; see 'signoff help levels'

The levels item fails because the run was made in a separate checkout of
the same commit, holding copies of both levels' results, so that the
layouts could be worked on meanwhile; that checkout held no lane sign-off
report. The lane's own run is open (its setup and fwd_clk port skew), so
levels stays open until the lane passes in any case. The 18 figures of
this run are in ``signoff.csv``.
