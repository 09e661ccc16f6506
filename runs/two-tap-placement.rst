=================================
Placement with two taps per aggressor
=================================

Both levels were rebuilt from commit 9ba9793 with ``make lane-images
top-images`` (eight threads). The lane synthesized to 24,880 cells and the top's
own logic to 3,563, so the block has 103,083 cells at synthesis and 107,273
after placement (four lanes of 25,806 and 4,049 of the top's own).

The first attempt stopped in global placement of the lane:

::

  [WARNING GPL-0323] Divergence detected between consecutive iterations
  [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
  increasing relative to minimum, and the HPWL has significantly worsened.

Overflow fell to 0.88 by iteration 200, jumped to 0.59 at the routability
snapshot and then rose again while wire length doubled. The lane's overflow had
been 0.4% without routability inflation, so the routability pass was turned off
for the lane. The run then converged (overflow 0.195 at iteration 346).

Lane
====

::

  wns 0.6 ps
  0.6      3      u_decoder.stat_corrected[2]$_SDFF_PN0_/QN -> stat_corrected[2]
  1.2      1      cfg_step[0] -> step_q[0]$_DFF_P_/D
  10.9     26     u_fir...tap_g[0].sample[0]$_DFF_P_/QN -> u_fir.product_c3[170]$_DFF_P_/D
  cells 25806, area 3597.3 um2
  L 23.6%   R 58.0%   SL 18.4%

The outline is 89.586 x 71.820 um (core 87.426 x 69.660 um, 57.7%). The worst
register-to-register path is the multiply from an aggressor sample into the
product register, 26 cells deep with 10.9 ps to spare. The pin registers no
longer miss their budgets.

Top
===

::

  wns -1.9 ps
  -1.9     2      scan_in[6] -> u_lane3/scan_in[3]
  40.7     0      fe_data0[0] -> u_lane0/fe_data[0]
  172.1    3      u_delay_line.read_data[171]$_SDFF_PN0_/QN -> u_lane0/agg_delayed[35]

The outline is 406.512 x 135.540 um (3.0:1, 52.0% with the lane footprints and
SRAMs). The only miss is a scan input timed at the func period by the flow's
SDC; in shift mode it has 10 ns.

The lane-to-lane buses need flat timing, which is open. The lane's placed
abstract gives live_out a clock-to-output of -1,758.7 ps, which is not
physical, so the top's slack on those paths (+2,084.8 ps) means nothing. What
the run does show is the top's own share, the wire from one lane's pin to
another's: 258.5 ps on the longest span (lane 3 to lane 0), against the top's
500 ps. The delayed bus from the top's read registers has 172.1 ps of slack.

The floorplan target check passed at both levels on this run: utilization
57.7% and 52.0%, aspect 3.0, routing layers M6 and M7, every supply pin on its
net, SRAMs inside the core and unrotated, pins on their edges, no plain flop
but the reset synchronizers', and all 3,171 lane and 806 top scan flops on
their chains. On the TAPS 3 top it had failed on chain 7 and on 1,198 supply
pins (see the first-placement record).

Not run: clock trees, routing, GDS, views for each corner, sign-off beyond the
early checks.
