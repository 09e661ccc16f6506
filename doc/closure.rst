=======================
Microburst-XTC closure
=======================

Timing closure of Microburst-XTC has taken sixteen lane runs and sixteen top
runs so far, from the first placement at three taps per aggressor to the gated
lane-16 and top-16. Setup is judged at SS with 5% OCV and 28 ps of
uncertainty and hold at FF and SS with 8 ps. Placed figures are the flow's,
with ideal clocks and placement parasitics, and routed figures are the
sign-off command's on the extracted layout. The run table and the records of
each run are kept in the runs folder (Runs, and the records named there),
from which every figure below is taken. Top figures on a lane abstract are
estimates.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - change
     - outcome
   * - lane-1, lane-2, top-1
     - first flow at TAPS 3, then a capture region
     - lane WNS -8.4 then -22.4 ps at placement, 32,865 cells; top -631.1 ps
       on scan_en
   * - taps
     - synthesis at TAPS 2 and 3
     - 24,634 cells at TAPS 2 against 32,012 at TAPS 3, so TAPS 2 was taken
   * - lane-3, top-2
     - TAPS 2
     - lane +0.6 ps, 25,806 cells; top -1.9 ps at placement
   * - lane-5
     - clock gates at the clock entry, capture tap
     - -47 ps setup and -58 ps hold after the tree
   * - lane-6
     - scan inputs cut in the flow, branches balanced, 798 ps input budget
     - -7.2 ps setup, -17.4 ps hold
   * - lane-7, lane-8
     - port hold repair, 30 ps input hold
     - hold from +9.6 to +0.2 ps, setup -58.0 then -22.8 ps, no overflow
   * - lane-9
     - branches within 6 ps, first sign-off
     - -125.6 ps (scan_in[3] to SI), hold -7.8 ps, DRC clean
   * - top-3, top-4
     - lane-9's views, clock trunk and delayed register tree
     - top-4 met setup at SS, hold -11.0 ps at FF, 2,481 hold buffers
   * - lane-10
     - delayed capture tap with matched data, chains off the capture
       register, threshold-voltage ECO
     - -8.6 ps func, -11.0 ps shift, hold +2.1 ps
   * - top-5, top-6
     - SRAM M5 and M6 straps, port buffers
     - global route failed (8,155 of overflow on M6, then no convergence)
   * - top-7, top-8
     - top-4's settings on lane-10's views and the frozen RTL, then rebuilt
       from synthesis
     - top-8 +173.5 ps, hold -3.2 ps at FF on one endpoint
   * - lane-11
     - ECO swaps kept only if the other side holds, faster fwd_clk tree
     - -1.4 ps func on 3 endpoints, -11.0 ps shift, fwd_clk port skew met
   * - lane-12, lane-13
     - setup mended to 15 ps in the flow, then scan port budgets at half
       the shift period
     - lane-13 SIGNOFF PASS, +5.6 ps, hold +0.8 ps
   * - top-9
     - lane-11's views, SRAM and upper supply grid, repair ECO
     - +86.7 ps, hold +0.6 ps, drop at the SRAMs 6.49% to 1.49%
   * - top-10, top-11
     - port-register clock move, 320 ps slew limit on every pin
     - top-11 +60.7 ps, hold -22.0 ps at FF on one endpoint
   * - top-12
     - port buffers kept after global placement
     - global route failed, 79 of overflow on M6 over the first SRAM
   * - top-13
     - register file held at the west end, port buffers kept through
       placement
     - global route without overflow at 6.4% of routing, hold -7.8 ps at FF
   * - lane-14
     - gated RTL with ICGx4 root gates, output loads of the top's nets,
       leakage swaps
     - -37.5 ps at SS on 47 port paths, hold -3.1 ps, leakage 0.42 mW
   * - top-14
     - gated RTL on lane-14's views, lanes 12 rows up, every port buffer at
       its pin
     - +36.1 ps, hold -2.0 ps at FF on one SRAM address pin

Size and the first placements
=============================

The first lane at three taps per aggressor placed with 32,865 cells against
the planned 24,000 and missed setup by 22.4 ps after a capture region was
added. Synthesis at two taps gave 24,634 cells, so TAPS 2 became the default,
and lane-3 met setup at placement with 25,806 cells. The top's first
placement on the lane-2 abstract failed by 631 ps on scan_en alone, whose
setup the flow's constraints later leave out, since scan_en is constant in
func.

Lane clock tree
===============

The stock tree put the clock gates next to their registers, 345 ps from the
pin with 233 ps of skew between registers and gate pins. lane-5 stacked the
clock gates at the clock entry and put the capture flops on one tap from the
fwd_clk port, and lane-6 to lane-9
balanced the branches to within 6 ps, cut the scan inputs from the flow's
setup timing and repaired port hold with a stated 30 ps input hold. lane-9
was the first lane through sign-off. It failed on a scan path into the
capture register, on the capture flops' skew against the FIFO and on the
missing input hold budget, which lane-10 mended with a delayed capture tap
and matched front-end data.

First routed pairs
==================

top-4, on lane-9's views, met setup and missed hold by 11 ps at FF. The SRAM
grid of top-5 and top-6 and their port buffers overflowed global route on M6
over the SRAMs, so top-7 went back to top-4's settings on the frozen RTL.
top-8, rebuilt from synthesis, read +173.5 ps of setup with one hold miss of
3.2 ps at FF, and its supply drop at the SRAMs (6.49%) started the grid
study.

Closure pass
============

lane-11 kept lane-10's routed database and changed only the timing ECO, so
that a swap stays only when the other side still holds. It met the fwd_clk
port skew and left three func endpoints at -1.4 ps. lane-12 mended setup to
15 ps in the flow's figures, and lane-13 gave the scan ports half the shift
period on each side, which removed the last shift miss. lane-13 is the last
lane with SIGNOFF PASS. top-9 took the upper supply mesh of the grid study,
which brought the drop at the SRAMs from 6.49% to 1.49%, and a repair ECO on
the routed top. Flat timing then showed 79 ps of setup lost on an
unbuffered live bus, because the lane views carry no slew limit on their
pins. The top's constraints now set 320 ps on every pin, and top-11 and
top-12 tried port buffers until top-13 kept them by holding the register
file at the west end.

Idle gating
===========

Idle power on lane-13 with top-11 was 24.60% of full load against 15%, so
the lanes got root clock gates and the top gated its register file,
counters, alignment controller and delay line. lane-14 and top-14 are the
first pair on that RTL. Idle power fell to 14.54%, core_clk skew through the
hierarchy to 51.2 ps and the lane clock pins to within 3.8 ps. The root gates
deepen the lane tree (mean insertion 271.2 to 296.2 ps), and their clock OCV
takes about 30 ps of the 100 ps input budget, so lane-14 misses setup by
37.5 ps on 47 port paths. top-14 misses hold by 2.0 ps on one SRAM address
pin, and its SRAM clocks hang on gated leaves, which the equivalence checks
catch.

Port windows and the supply grid
================================

lane-15 took the clock OCV of both lanes out of the input budget (T - 158),
kept the align_* load off the align_go input and moved every port buffer to
its pin, which left setup short by 5.3 ps on 2 port paths. Its drop (0.52%)
sat in the top row, 3.4 um above the last M6 pair. top-15 hung the SRAM
clocks on ungated leaves, synthesized without FSM recoding and split wide
leaf nets, and passed every check of its own.

lane-16 spreads the M6 pairs over the whole core height, which took the drop
to 0.29%, and sizes each port hold buffer by flavour into the middle of its
path's window. Slew, hold and the drop now pass. Setup at SS still misses by
16.6 ps on 14 LMS port registers, whose hold buffers are wider than their
windows, and by 2.5 ps on two status outputs. top-16 on lane-16's views
passed every check of its own, with the port registers 39.6 ps from the
top's mean and lane 3's status nets over the lane's output load.

Routed port windows
===================

lane-17 keeps lane-16's routed database and gives its ECO a pass on the
extracted wires that takes a hold buffer out, or changes its flavour or its
port buffer's, where that centres the port path between setup and hold: 12
buffers went, and with late-launching output registers' leaf clock buffers a
flavour faster, setup at SS rose from -16.6 to +2.6 ps and the lane was
signed off. Its views now give each output the SDC's load as
max_capacitance, so that the top holds the lane's output nets to it. top-17
feeds each split clock leaf from a twin of its parent driver, which brought
the top's port registers from 39.6 to 32.1 ps off the mean, and its lane
output nets all met the lanes' loads; one pin behind a buffer that the
repair ECO had made read 326.6 ps of slew. top-18 runs a second repair on
the rerouted database's extracted parasitics, which added 20 buffers, and
ended SIGNOFF PASS (setup +17.9 ps at SS, hold +7.6 ps at FF). Flat timing
of lane-17 with top-18 passes both modes, with 0.3 ps of hold left on a
lane's write data into an SRAM.

Open
====

The top's port registers (32.2 ps against 30, top-18) after three attempts,
and the open items that the README lists.
