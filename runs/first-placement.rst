=====================================
First placement of both levels (TAPS 3)
=====================================

The first full-size netlists were taken through synthesis, floorplan and
placement with the lane at TAPS = 3, before the choice of two taps. Timing is
at SS with 5% derates and 28 ps of uncertainty, ideal clocks and placement
parasitics, from the flow's own SDC (func periods, scan controls free).

Lane
====

The first run placed at -8.4 ps. Its worst endpoints were the lane's input pin
registers:

::

  wns -8.4 ps
  -8.4     2      align_go -> align_go_q$_SDFF_PN0_/D
  -8.2     2      cfg_enable -> enable_q$_SDFF_PN0_/D
  20.8     22     u_lms.taps[53]$_SDFFE_PN0P_/QN -> u_fir.product_c3[93]$_DFF_P_/D

A placement region was then added to keep the capture register over the
front-end pins, and port registers were kept near their pins. Global placement
alone then gave -62.9 ps, and one setup repair after detailed placement brought
it to -22.4 ps (32,865 cells, 4,542 um2, 0.39% of global-placement tiles in
overflow). The paths left were still the input pin registers, whose synchronous
reset puts an AND gate into the 100 ps input budget.

Fix: the lane's pin input registers for cfg_enable, cfg_lms_enable, tap_write
and align_go lose their reset. The top holds their sources at reset values for
as long as the lane is in reset, so nothing else changes.

Top
===

The top placed on the lane's placed abstract at -631 ps, all from scan_en:

::

  wns -631.1 ps
  -631.1   10     scan_en -> u_lane3/scan_en
  -213.5   10     scan_en -> u_delay_line.write_address[4]$_SDFF_PN0_/SE
  135.1    3      u_reset.lane_rst_n[0]$_DFF_P_/QN -> u_lane3/lane_rst_n
  190.1    4      u_delay_line.read_data[229]$_SDFF_PN0_/QN -> u_lane0/agg_delayed[57]

The flow's SDC left scan_en free at the func period, so that shift paths get
hold repair, and both levels asked for half a cycle on it. scan_en is constant
in func mode and switches at 10 ns in shift, where sign-off times it by case
analysis. Fix: in the flow's mode only, setup is cut from scan_en and
scan_mode, and their hold paths stay timed. Without scan_en the top had
+135 ps on core_clk and +50 ps on the front-end paths into the lanes.

The floorplan target check found two faults in this run that the flow did not
report. Chain 7 (pclk) started from the tied-off scan_out[7] net instead of
scan_in[7], because the stitcher took any driver of scan_out as a block's chain,
and 1,198 supply pins of repair buffers were on no net. Fixes: the stitcher
only continues a chain that a hardened block drives, and global_connect runs
after the setup repair.
