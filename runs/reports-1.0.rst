=====================================
Reports of the release pair
=====================================

Short excerpts of the reports on lane-17 with top-18, each made by
``make`` from the sign-off outputs and routed databases of that pair:
``make flat-checks`` and ``make idle-power`` on commit 9f99fc7 (the same
figures as the run in ``closure-lane17.rst``), ``make handoff`` on commit
0ef0e04. Sign-off figures (IR drop, power) come from ``signoff run`` on the
same pair.

Flat timing
===========

Every setup, hold, recovery and removal check of the top and its four lanes
linked flat, each level's SPEF, 5% OCV, clocks propagated
(``make flat-checks``):

::

   flat timing, mode func, lanes u_lane0, u_lane1, u_lane2, u_lane3 from build/signoff/xtc_lane, top from build/signoff/xtc_top
   corner check slack ps  failing  worst path
   slow   setup     16.6        0  u_lane0/u_fir.product_c3[420]$_DFF_P_ -> u_lane0/u_fir.output_g[3].acc[20]$_DFF_P_/D
   slow   hold      17.8        0  u_lane0/u_decoder.stat_corrected[0]$_SDFF_PN0_ -> u_lane0/u_decoder.syndrome_c71[12]$_DFF_P_/SI
   fast   setup    251.4        0  fe_data3[3] -> u_lane3/u_front.u_fifo.capture_data[3]$_DFF_P_/D
   fast   hold       0.3        0  u_lane2/u_fir.dl_wdata[22]$_SDFF_PN0_ -> u_sram2.u_macro/wen_in

   worst paths through the lane pins, clocks left out
   lane     pins   corner check slack ps  worst path
   u_lane0  input  slow   setup    206.4  fe_data0[3] -> u_lane0/u_front.u_fifo.capture_data[3]$_DFF_P_/D
   u_lane0  input  slow   hold      42.2  u_regfile.u_core.tap_wdata[2]$_SDFFE_PN0P_ -> u_lane0/tap_wdata_q[2]$_DFF_P_/D
   u_lane0  input  fast   setup    251.5  fe_data0[3] -> u_lane0/u_front.u_fifo.capture_data[3]$_DFF_P_/D
   u_lane0  input  fast   hold       5.0  u_regfile.u_core.tap_wdata[3]$_SDFFE_PN0P_ -> u_lane0/tap_wdata_q[3]$_DFF_P_/D
   u_lane0  output slow   setup     96.0  u_lane0/u_fir.dl_wdata[31]$_SDFF_PN0_ -> u_delay_line.u_gate.u_icg/ENA
   u_lane0  output slow   hold      35.7  u_lane0/align_running$_SDFF_PN0_ -> u_regfile.u_core.status[0]$_DFF_P_/D
   u_lane0  output fast   setup    457.9  u_lane0/u_fir.dl_wdata[27]$_SDFF_PN0_ -> u_delay_line.u_gate.u_icg/ENA
   u_lane0  output fast   hold       6.7  u_lane0/u_fir.dl_wdata[17]$_SDFF_PN0_ -> u_sram0.u_macro/wdata_in[17]
   u_lane1  input  fast   hold       1.0  u_delay_line.read_data[67]$_SDFF_PN0_ -> u_lane1/u_lms.y_c73[3]$_DFF_P_/D
   u_lane1  output fast   hold       9.4  u_lane1/u_decoder.out_data[0]$_SDFF_PN0_ -> u_output.fec_data[8]$_DFF_P_/D
   u_lane2  input  fast   hold       1.8  u_delay_line.read_data[131]$_SDFF_PN0_ -> u_lane2/u_lms.y_c73[3]$_DFF_P_/D
   u_lane2  output fast   hold       0.3  u_lane2/u_fir.dl_wdata[22]$_SDFF_PN0_ -> u_sram2.u_macro/wen_in
   u_lane3  input  fast   hold      10.8  u_delay_line.read_data[218]$_SDFF_PN0_ -> u_lane3/u_lms.y_c73[26]$_DFF_P_/D
   u_lane3  output fast   hold       7.8  u_lane3/u_decoder.out_valid$_SDFF_PN0_ -> u_output.fec_valid[3]$_DFF_P_/D

::

   flat timing, mode shift, lanes u_lane0, u_lane1, u_lane2, u_lane3 from build/signoff/xtc_lane, top from build/signoff/xtc_top
   corner check slack ps  failing  worst path
   slow   setup    206.3        0  fe_data3[3] -> u_lane3/u_front.u_fifo.capture_data[3]$_DFF_P_/D
   slow   hold      32.3        0  u_regfile.u_apb.u_response_sync.stage1[0]$_DFF_P_ -> u_regfile.u_apb.u_response_sync.data_out[0]$_DFF_P_/SI
   fast   setup    251.4        0  fe_data3[3] -> u_lane3/u_front.u_fifo.capture_data[3]$_DFF_P_/D
   fast   hold      10.2        0  u_regfile.u_apb.u_response_sync.stage1[0]$_DFF_P_ -> u_regfile.u_apb.u_response_sync.data_out[0]$_DFF_P_/SI

core_clk through the hierarchy
==============================

Late arrivals at SS from the core_clk pin, and the port registers against
their level's mean (``make flat-checks``):

::

   level    registers   min ps  mean ps   max ps  skew ps
   top            796    416.6    440.2    469.2     52.7
   u_lane0       2182    434.0    448.6    467.7     33.7
   u_lane1       2182    432.0    446.6    465.7     33.7
   u_lane2       2182    433.4    448.0    467.1     33.7
   u_lane3       2182    432.7    447.3    466.4     33.7
   all           9524    416.6    447.0    469.2     52.7

   lane core_clk pins
   u_lane0     173.3 ps at u_lane0/delaybuf_38_core_clk/A
   u_lane1     171.2 ps at u_lane1/delaybuf_38_core_clk/A
   u_lane2     172.8 ps at u_lane2/delaybuf_38_core_clk/A
   u_lane3     172.1 ps at u_lane3/delaybuf_38_core_clk/A

   registers on port paths, midpoint of early and late arrival against their level's mean
   level    registers  mean ps  offset ps  worst register
   top             38    363.3      +32.2  u_output.fec_data[1]$_DFF_P_/CLK
   u_lane0        357    371.1      +23.2  u_lane0/u_lms.tap_rdata[0]$_SDFF_PN0_/CLK
   u_lane1        360    370.1      +23.2  u_lane1/u_lms.tap_rdata[0]$_SDFF_PN0_/CLK
   u_lane2        360    370.8      +23.2  u_lane2/u_lms.tap_rdata[0]$_SDFF_PN0_/CLK
   u_lane3        360    370.5      +23.2  u_lane3/u_lms.tap_rdata[0]$_SDFF_PN0_/CLK

   PASS  core_clk insertion 469.2 ps at u_reset.core_stage_rst_n$_DFF_P_/CLK, limit 595 ps: late arrival at slow over the 9524 flip-flops of the four lanes and the top (SRAM clock pins apart)
   PASS  core_clk skew 52.7 ps (416.6 to 469.2), limit 100 ps: spread of those late arrivals across both levels
   PASS  lane core_clk pins balanced within 2.1 ps (171.2 to 173.3), limit 30 ps: late arrival at each lane's first clock buffer
   FAIL  port registers within 32.2 ps of their level's mean (u_output.fec_data[1]$_DFF_P_/CLK in top), limit 30 ps: first and last core_clk register of every port path of each lane and the top

Capture skew
============

fwd_clk insertion to each lane's 30 capture flops, their spread, and each
front-end pin's delay to D against its flop's clock, both data edges, at SS
with OCV (``make flat-checks``, ``reports/capture_skew.rpt`` of the
hand-off):

::

   limits at slow: insertion 150.0 ps, spread 25.0 ps, data-clock 40.0 ps

   lane     corner flops   min ins ps   max ins ps  spread ps  data-clock ps  worst pin
   u_lane0  slow      30        138.1        140.4        2.4          +27.3  fe_data0[3] fall
   u_lane0  fast      30         74.0         76.6        2.5          -14.8  fe_start0 rise
   u_lane1  slow      30        138.1        140.4        2.4          +27.1  fe_data1[3] fall
   u_lane1  fast      30         74.0         76.6        2.5          -14.9  fe_start1 rise
   u_lane2  slow      30        138.1        140.5        2.4          +27.2  fe_data2[3] fall
   u_lane2  fast      30         74.0         76.6        2.5          -14.9  fe_start2 rise
   u_lane3  slow      30        138.1        140.4        2.4          +27.5  fe_data3[3] fall
   u_lane3  fast      30         74.0         76.5        2.5          -14.8  fe_start3 rise

Idle power
==========

Standard-cell power of the idle window against the workload's traffic
window, SS, 0.63 V, 100 C, SRAMs excluded (``make idle-power``):

::

   instance      idle uW    full uW    ratio idle leak uW full leak uW
   u_lane0        1908.4    13569.8   14.06%        648.0        452.6
   u_lane1        1909.3    13683.8   13.95%        648.4        453.1
   u_lane2        1909.7    13626.3   14.01%        648.7        452.7
   u_lane3        1908.9    13559.5   14.08%        648.2        453.8
   top own         747.8     3871.7   19.31%        139.5        116.2
   total          8384.1    58311.2   14.38%

   IDLE POWER PASS: 14.38% of full load against 15%

Cell share, utilization and IR drop
===================================

::

   level                     cells     SLVT      LVT      RVT   SLVT %
   xtc_lane                  28674     2738     5746    20190      9.5
   xtc_top own                7258      905     2291     4062     12.5
   block (top + 4 lanes)    121954    11857    25275    84822      9.7

   level      database      cells um2   blocks um2     core um2   util %
   xtc_lane   floorplan        3500.5          0.0       6024.2     58.1
   xtc_lane   layout           3998.4          0.0       6024.2     66.4
   xtc_top    floorplan         594.1      26589.4      52332.6     51.9
   xtc_top    layout            899.6      26589.4      52332.6     52.5

Static IR drop at full load, from sign-off: xtc_lane 0.29% (lane-17),
xtc_top 1.48% (top-18), against 0.5% and 2.5%.

The top's views against flat timing
===================================

Each interface's worst pin, the view's figure against flat timing of the top
with its four lanes (``make handoff``; pin by pin in
``reports/handoff_compare.rpt``). The views are written from the same flat
analysis, so this compares the model's arcs and a parent's reading of them
with that analysis, not two timers:

::

   interface    corner check   liberty      flat     worst   pins   over
   front end 0  slow   setup      83.0      83.0      +0.0     30      0
   front end 0  slow   hold        0.7       0.7      +0.0     30      0
   front end 0  fast   setup      27.8      27.8      -0.0     30      0
   front end 0  fast   hold       15.7      15.7      +0.0     30      0
   front end 1  slow   setup      82.9      82.9      -0.0     30      0
   front end 1  slow   hold        0.8       0.8      -0.0     30      0
   front end 1  fast   setup      27.8      27.8      +0.0     30      0
   front end 1  fast   hold       15.7      15.7      +0.0     30      0
   front end 2  slow   setup      83.1      83.1      -0.0     30      0
   front end 2  slow   hold        0.0       0.0      +0.0     30      0
   front end 2  fast   setup      27.9      27.9      -0.0     30      0
   front end 2  fast   hold       15.7      15.7      +0.0     30      0
   front end 3  slow   setup      83.2      83.2      -0.0     30      0
   front end 3  slow   hold        0.3       0.3      +0.0     30      0
   front end 3  fast   setup      28.0      28.0      -0.0     30      0
   front end 3  fast   hold       15.7      15.7      -0.0     30      0
   outer FEC    slow   setup     669.2     669.5      -0.4     36      0
   outer FEC    slow   hold      527.7     528.0      -0.4     36      0
   outer FEC    fast   setup     382.3     382.7      -0.4     36      0
   outer FEC    fast   hold      301.7     302.0      -0.4     36      0
   APB inputs   slow   setup     302.5     302.5      +4.8     26      0
   APB inputs   slow   hold       52.0      52.0      +0.3     26      0
   APB inputs   fast   setup     151.9     151.9      +0.5     26      0
   APB inputs   fast   hold       41.3      41.3      -0.0     26      0
   APB outputs  slow   setup     403.5     403.9      -0.5     34      0
   APB outputs  slow   hold      268.3     268.6      -0.5     34      0
   APB outputs  fast   setup     205.3     205.6      -0.5     34      0
   APB outputs  fast   hold      143.1     143.5      -0.5     34      0
   PASS  top views against flat timing: setup and hold arcs of the front-end, outer FEC and APB pins within 5.0 ps of flat timing, pin by pin, at slow and fast; 0 timed pins without an arc (table in build/handoff.work/handoff_compare.rpt)
