=========
Floorplan
=========

Microburst-XTC is laid out in two levels. xtc_lane is hardened once and placed
four times in a row along the south edge of xtc_top. Above the lanes, each
lane's SRAM sits with its pin edge toward the delay-line logic, the register
file takes the west end and the output registers face the north edge. Both
outlines are derived from synthesized area by the flow itself, so they follow
the RTL without hand edits. The scripts are in ``flow/``, and ``make
lane-place`` and ``make top-place`` build them.

Outlines
========

Utilization is standard-cell area over core area. It is counted after the
flops have been swapped for scan flops, so the scan overhead is inside the
target.

Lane
----

The lane core is the lane's synthesized cell area divided by 0.58. Its width
follows from the top, which must hold four lanes in a row:

.. math::

   A_{top} = \frac{A_{own} + 4 A_{sram} + 4 A_{lane}}{0.52}, \qquad
   W = 4m + \sqrt{4m^2 + 3 A_{top}}

where :math:`A_{top}` is the top core area, :math:`W` the width of a 3:1 top
die and :math:`m` = 2.16 um the top's core margin. The lane die width is
:math:`(W - 2m - 3c - 2e)/4` with channels :math:`c` = 10 um and end gaps
:math:`e` = 10 um. Until the top is synthesized, :math:`A_{own}` is taken as
11,000 cells of the lane's mean cell area. The core width is rounded to the
0.054 um site, the height up to an even number of 0.27 um rows, and the die
adds 1.08 um on each side.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - lane cells after synthesis
     - 24,880
   * - lane cell area with scan flops
     - 3,515.3 um2
   * - top own area estimate, SRAM area
     - 1,554.2 um2, 4 x 280.9 um2
   * - estimated top die width
     - 412.7 um
   * - lane core
     - 87.426 x 69.660 um (57.7 %)
   * - lane die
     - 89.586 x 71.820 um

Top
---

The top core is the area of its own cells, the four SRAMs and the four lane
dies divided by 0.52, in a 3:1 die with a 2.16 um margin. The core width is
rounded to 0.432 um, the height to 0.54 um.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - top own cells after synthesis (scan flops)
     - 3,555 (806)
   * - top own cell area, blocks
     - 549.9 um2, 26,859.9 um2
   * - top core
     - 402.192 x 131.220 um (51.9 %)
   * - top die
     - 406.512 x 135.540 um
   * - lane channels, end gaps
     - 7.6 to 8.0 um, 10.4 and 10.2 um

The top's own logic is a third of the first estimate, so its die came out
narrower than the lane derivation assumed and the channels shrank from 10 to
7.6 to 8.0 um on the 0.432 um placement grid. They stay under the 12 um limit whatever the top area, since the
macro script caps them and gives the rest to the end gaps.

Lane
====

Pins
----

Signal pins are on M5, on the north and south edges only. The clock and reset
pins are fixed at the middle of their edges; the others are restricted to a
span of their edge and placed by the pin placer after global placement.

.. list-table::
   :header-rows: 1

   * - edge
     - span (fraction of width)
     - ports
   * - north
     - 0.02 to 0.28
     - cfg_*, tap_*, stat_*, align_*, scan_*
   * - north
     - 0.28 to 0.49
     - live_out, agg_live
   * - north
     - 0.5 (fixed)
     - core_clk, lane_rst_n
   * - north
     - 0.51 to 0.85
     - dl_wdata, dl_wen, dl_rdata, agg_delayed
   * - north
     - 0.85 to 0.98
     - out_data, out_valid
   * - south
     - 0.5 (fixed)
     - fwd_clk
   * - south
     - 0.5 +/- 9 um
     - fe_data, fe_valid, fe_start

core_clk and lane_rst_n enter at the middle of the north edge, since the top's
clock root and reset pipeline are north of the lanes. The delay-line pins lie
under the lane's SRAM, and the output pins under the top's fec pins of that
lane.

The capture register is kept in an 18 x 8 um box over the front-end pins
during global placement, so that the fwd_clk tree to it stays short and the
data wires match the clock wire.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - M1, M2
     - rails
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical straps
     - 0.12 um
     - 2.7 um
   * - M6
     - horizontal straps, block supply pins
     - 0.288 um
     - at most 5.4 um, even over the core height

Signals route on M2 to M6.

Top
===

Lanes and SRAMs
---------------

Lanes 0 to 3 sit unrotated from west to east on the south core edge, with
equal channels. Each origin is on a 0.432 um grid, the common multiple of the
site width and the M5 track pitch, so that the lanes' rows and pin tracks
coincide with the top's. The front-end pins of the top are placed straight
under the lane pins that they feed.

Each SRAM stands unrotated 4 um above its lane, at 0.87 of the lane width, so
that its pin edge (west, M4) faces the read registers above the lane's
delay-line pins. Its origin is on the 2.16 um grid, where its pins meet the M4
tracks.

Placement regions
-----------------

The register file's registers are kept west of the first SRAM, above lane 0,
during global placement. Regions steer global placement only and are removed
before legalization.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - south, under lane N
     - fwd_clkN, fe_dataN, fe_validN, fe_startN
   * - north, middle
     - core_clk
   * - north, over the east quarter of lane i
     - fec_data[8i+7:8i], fec_valid[i]
   * - west
     - pclk, presetn, rst_n, apb_*, scan_*

Port buffers are left out at the top, because the front-end pins feed the
lanes' capture inputs directly.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - M1, M2
     - rails
     - 0.018 um
     - 0.54 um
   * - M5, M6
     - straps over the top's own cells
     - 0.12 um, 0.288 um
     - 5.4 um
   * - M7
     - vertical straps, over the lanes too
     - 0.544 um
     - 10.8 um
   * - M8
     - horizontal straps
     - 1.6 um
     - 5.4 um
   * - M9
     - vertical straps, supply pins
     - 1.6 um
     - 5.4 um

The lanes' M6 pins meet the M7 straps that cross them. The SRAMs' M4 supply
pins meet the M5 straps over them. The M6 to M7 vias use a cut pitch of
0.34 x 0.08 um and the M8 to M9 vias 0.114 um, because pdngen's default arrays
break the cut spacing rules. Signals route on M2 to M7.

Scan
====

After synthesis every DFFHQN flop is replaced by the SDFH flop of the same
drive and threshold voltage. SDFH has the function of DFFHQN with SE low and
also has only QN, so shifted data is inverted at each flop. Flops with an
asynchronous reset (the reset synchronizers) have no scan equivalent and stay
off the chains.

Chains are stitched after the first global placement, per clock domain, in a
serpentine order through 5 um bands. A synchronizer's first stage is always
followed by its second stage, so no chain ends on a first stage and its
output gains no new load. In the lane, chains 0 to 2 take core_clk and chain 3
fwd_clk. At the top, the top's core_clk flops are appended to the lanes'
core_clk chains 0 to 2 ahead of scan_out[2:0], and chain 7 holds the pclk
flops.

Placement
=========

Global placement is timing driven with routability, followed by resizing,
detailed placement, one setup repair and legalization. Timing is reported at
the slow corner with the flow constraints, ideal clocks and estimated wires.
The top is placed on the lane's abstract from its placed database, so its
figures are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - cell area
     - SLVT
     - WNS
     - TNS
   * - xtc_lane
     - 32,865
     - 4,542 um2 (59 %)
     - 20.4 %
     - -22.4 ps
     - -88 ps
   * - xtc_top, own cells
     - 4,153
     - 616 um2
     - 11.2 %
     - -631 ps (scan_en)
     - -54,424 ps

In the lane the worst register-to-register path (tap register to product,
23 cells) has 4.5 ps of slack. The failing endpoints are the inputs align_go
and cfg_enable, whose synchronous reset gate sits between the pin and its
register, and the output stat_corrected[2], which the decoder's register
drives across the lane. At the top every path but those from scan_en meets timing.
scan_en takes half a cycle at the top and almost half a cycle again inside
each lane.
