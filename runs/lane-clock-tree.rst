=====================
Lane clock tree, runs
=====================

Runs lane-5 to lane-9 built the lane's clock trees on the placed database of
lane-3's flow and settings, and judged each at the tree and at global route.
Figures are at SS with the 5% derates unless a corner is named.

Stock tree
==========

The stock tree with the SDC read again after it (an exploration before these
runs, not committed) put the clock gates next to their registers and the
registers 345 ps from the pin, with 233 ps of setup skew between registers and
gate pins. After repair it stood at -52 ps of setup and -56 ps of hold with
1,933 hold buffers.

Gates at the entry and the capture tap (lane-5)
===============================================

``clock_gates_at_entry.tcl`` stacks the 79 core_clk gates under the north pin
and the 64 FIFO gates over the south pin before the tree, and
``capture_tap.tcl`` moves the 30 capture flops onto one buffer fed straight
from the fwd_clk port after it.

::

   clock gates: 79 on core_clk placed at its pin in 5 columns
   clock gates: 64 on fwd_clk placed at its pin in 4 columns
   capture tap: 30 flops on BUFx12f_ASAP7_75t_L from fwd_clk

core_clk reached its registers at 256 to 319 ps and the capture flops at
27 ps (FF) behind the pin. Setup stood at -47 ps, all of it on shift paths into
the scan inputs that the flow timed at the functional period, and hold at
-58 ps on the input ports.

Port budgets and branch balance (lane-6 to lane-8)
==================================================

Two faults came from the constraints, not the tree.

* The flow's constraints timed the shift paths into SI at 941 ps. They are
  now cut for setup in the flow only, like scan_en; shift mode times them at
  10 ns at sign-off.
* The lane's 100 ps from an input pin to its register also had to hold the
  28 ps of setup uncertainty and the lane's own clock OCV, which the timer
  adds. An input port's register then had a window of 20 ps, and hold with
  no minimum input delay could not be met at the same time. The external
  delay is now 941 - 143 = 798 ps, the input holds 30 ps past the mean
  arrival and an output 10 ps, as the bus budget in the specification
  allows.

``balance_gated_branches.tcl`` then delays each gated branch that ends more
than a tolerance ahead of the mean with buffers right behind its gate, and
``port_hold.tcl`` buffers the input-port paths that repair_timing leaves short
of hold (it does not buffer a path from a port).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, ps
     - hold, ps
   * - lane-5
     - gates at the entry, capture tap
     - -47 (tree)
     - -58 (tree)
   * - lane-6
     - SI cut in the flow, branches within 15 ps, 798 ps input budget
     - -7.2 (tree)
     - -17.4 (tree)
   * - lane-7
     - port hold, one buffer a 12 ps miss with a 10 ps margin
     - -58.0 (tree)
     - +9.6 (tree)
   * - lane-8
     - input hold 30 ps, output 10 ps, one buffer a 28 ps miss, no margin
     - -22.8 (global route)
     - +0.2 (global route)
   * - lane-9
     - branches within 6 ps
     - -20.4 (global route)
     - -2.7 (global route)

lane-7 overshot: a BUFx2 takes 28 to 34 ps at SS, not 12, and three of them
on an input path used its whole setup window. The worst paths of lane-8 and
lane-9 are all from input ports (agg_live into the FIR's sample registers,
agg_delayed and dl_rdata into the LMS). Their registers sit up to 24 ps ahead
of the mean arrival that the budgets count from, and where a hold buffer was
added as well, setup misses by up to 20 ps. The core_clk registers spread
over 44 ps at lane-8.

lane-9 went on to detailed routing; its routed figures are in the run table.
