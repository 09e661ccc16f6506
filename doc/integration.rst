==========================
Microburst-XTC integration
==========================

xtc_top is delivered as a hard macro of 404.784 x 135.0 um in ASAP7 that
holds four placed copies of xtc_lane (89.316 x 71.28 um each) and four
128x64 two-port SRAMs. The parent places it with its south edge toward the
four front-end slices, drives core_clk from the module PLL at 1.0625 GHz and
connects the outer RS(544,514) decoder on the north edge and the APB bus on
the west edge. Figures below name the run they come from. lane-17 and
top-18 are the release pair. lane-17 is lane-16's routed database with an
ECO that centres the lane's port hold buffers in each port's window between
setup and hold. top-17 is built from synthesis on lane-17's views and GDS,
and top-18 is top-17's routed database with a second repair round on the
parasitics of the rerouted nets. Both are signed off. lane-17 ends SIGNOFF
PASS with 29 checks passed and top-18 ends SIGNOFF PASS with 31 checks
passed (commits 592b1b1 and 144eab2), with the committed views compared
with their rebuild. The open items are listed at the end.

Hand-off
========

``make handoff`` collects the files below into ``build/handoff`` from the
routed databases and the sign-off outputs, and it writes the top's own views.
It rebuilds no layout. ``build/handoff/checksums.txt`` holds the SHA-256 of
every file. On lane-17 with top-18 it wrote 32 files (265 MB) in 790 s with
three sessions at a time and ended HANDOFF PASS.

.. list-table::
   :header-rows: 1

   * - file (per level, in ``xtc_lane/`` and ``xtc_top/``)
     - content
   * - LEVEL.gds
     - layout; the top's includes the lane's
   * - LEVEL.v
     - final netlist, physical-only cells removed
   * - LEVEL.SS.spef, LEVEL.TT.spef, LEVEL.FF.spef
     - extracted parasitics per corner; the kit has one RC set, so the three
       files of a level are identical
   * - LEVEL.lef
     - abstract, obstructions on M1 to M6 for the lane and M1 to M9 for the
       top
   * - LEVEL_slow.lib, LEVEL_typical.lib, LEVEL_fast.lib
     - timing views at SS, TT and FF with the latest clock-to-output arcs,
       for setup
   * - LEVEL_slow_early.lib, LEVEL_typical_early.lib, LEVEL_fast_early.lib
     - the earliest clock-to-output arcs at SS, TT and FF, read as the
       parent's min library for hold
   * - LEVEL.func.sdc, LEVEL.shift.sdc
     - constraints of each mode
   * - LEVEL.scan_chains.txt
     - scan chains with their order
   * - ``reports/``
     - capture skew per lane, idle power per lane, scan chain summary, the
       comparisons of the top's views with flat timing and of the lane's
       views with the lane's own timing, in func and shift mode

The SDC files are the level's constraints resolved on its layout at SS. The
budgets that count from a clock's mean arrival name the register nearest
that mean with ``-reference_pin``, so they need the delivered netlist.

The top's views are written by ``scripts/handoff_views.tcl``, one corner to
a session, from flat timing of the top linked with its four lanes'
netlists and SPEF. The SRAMs are timed by their typical view with its 10%
derate, the ports have no driving cell, and the clocks have zero source
latency. The lane's views in the hand-off are the flow's own
(``flow/scripts/write_views.tcl``), which the top's flow and sign-off read.
They are written in the same way, one corner to a session, from the routed
lane and the flow's extracted parasitics, and the code that adds the derates
and writes the early file is shared by both levels
(``flow/scripts/view_arcs.tcl``). The release pair's lane views are older,
as given under Open items.

The views are written with the flow's constraints, which cut setup from
scan_en and into every scan data pin. A session of the same corner in shift
mode therefore writes the setup and hold arcs of scan_in and scan_en first,
and they are merged into that corner's files. scan_en is left free in that
session, because OpenSTA passes no clock edge through a clock gate whose SE
is held at 1. The shift-mode arcs of scan_in carry the condition scan_en, so
that a parent that holds scan_en at 0 in func does not time them, and
scan_in keeps the flow's hold arcs without it. scan_en's arcs count against
core_clk only, since it reaches the other clocks' registers only under the
crossings' bounds, which a check arc cannot carry.

Each output pin of the lane's Liberty views carries a max_capacitance equal
to the load that the lane's SDC gives that output (10 to 70 fF), so the
parent's repair and sign-off hold every lane output net to the load the lane
was closed with. In top-18 none of the 516 lane output nets is over it
(lane-17 with top-18).

Pins
====

Every port, its width and its clock are given in the ports document
(Microburst-XTC ports, section xtc_top ports). Signal pins are on M4 and M5,
the supply pins on M9.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - ports
   * - front end, lane N
     - south, under lane N
     - fwd_clkN, fe_dataN[27:0], fe_validN, fe_startN
   * - outer FEC
     - north, over the east quarter of lane i for byte i
     - fec_data[31:0], fec_valid[3:0]
   * - core clock
     - north, middle
     - core_clk
   * - APB, resets, scan
     - west
     - pclk, presetn, rst_n, apb_*, scan_en, scan_mode, scan_in[7:0],
       scan_out[7:0]

Timing at the ports
===================

Each front-end word is valid at the pins from 300 ps before to 300 ps after
the rising edge of its fwd_clkN, which the constraints give as input delays
of 300 ps minimum and 641 ps maximum against fwd_clkN. The outer FEC
outputs have 425 ps of output delay and the APB ports 5 ns of input and
output delay. fec_data and fec_valid are counted from the mean core_clk
arrival at the top's own registers, and APB from the mean pclk arrival, as
the reference pins in the SDC state. Uncertainty is 28 ps for setup and 8 ps
for hold on every clock, with 5% OCV on cells and nets.

The table gives the worst pin of each interface at the top's pins with an
ideal clock edge at the clock pin, first from flat timing of the top with
its four lanes and then from the top's views as a parent reads them (lane-17
with top-18, func mode, clock source latency zero, from
``reports/handoff_compare.rpt``). An input's setup and hold figures are the
times before and after the clock edge at which the data must be stable, so
that the parent adds only its uncertainty. An output's figure is the delay
from the clock edge at its pin, with the parent's 5% derate on the view's
arc.

.. list-table::
   :header-rows: 1

   * - interface
     - check
     - flat SS
     - view SS
     - flat FF
     - view FF
   * - front end, fe_* against fwd_clkN
     - setup
     - 83.2 ps
     - 83.2 ps
     - 28.0 ps
     - 28.0 ps
   * -
     - hold
     - 0.8 ps
     - 0.8 ps
     - 15.7 ps
     - 15.7 ps
   * - outer FEC, core_clk to fec_*
     - latest
     - 669.5 ps
     - 669.2 ps
     - 382.7 ps
     - 382.3 ps
   * -
     - earliest
     - 528.0 ps
     - 527.7 ps
     - 302.0 ps
     - 301.7 ps
   * - APB inputs against pclk
     - setup
     - 302.5 ps
     - 302.5 ps
     - 151.9 ps
     - 151.9 ps
   * -
     - hold
     - 52.0 ps
     - 52.0 ps
     - 41.3 ps
     - 41.3 ps
   * - APB outputs, pclk to apb_*
     - latest
     - 403.9 ps
     - 403.5 ps
     - 205.6 ps
     - 205.3 ps
   * -
     - earliest
     - 268.6 ps
     - 268.3 ps
     - 143.5 ps
     - 143.1 ps

The front-end window therefore leaves about 217 ps of setup margin and
299 ps of hold margin at SS in flat timing. The capture check (report
``capture_skew.rpt``) reads the fwd_clk insertion to the capture flops at
140.5 ps at most and their spread at 2.4 ps, and the data pin-to-flop delay
lies at most 27.5 ps behind the clock's, against 40 ps (lane-17 with
top-18).

The views follow one derate convention. The setup and hold constraints of
the inputs carry the top's OCV, because a parent's cell derate does not reach
a check arc. The clock-to-output arcs carry none, and the parent derates them
by 5% as it derates its own cells. Liberty keeps one arc from a clock to an
output pin, so each corner comes in two files: ``xtc_top_CORNER.lib`` holds
the latest paths and serves setup, and ``xtc_top_CORNER_early.lib`` holds the
earliest and is read as the parent's min library (``read_liberty -min``, or
``-liberty_min`` of its scene). Each check arc is given the share of the
derates that the timer measures on its worst flat path, and the early file's
delay tables are moved by the earliest arrival less the latest at the port's
SDC load. In the lane's views both files' delay tables are instead set to
the measured latest and earliest arrival at each output's SDC load.
write_timing_model takes the parasitics off the port nets and leaves out the
delay of the wire between an output's driver and its pin, which is under
0.5 ps at the top's loads of 2 and 5 fF but reached 11 ps on the lane's
live_out pins at 70 fF (global route, SS).

The compare reads the views as a parent does and sets them pin by pin
against flat timing at SS and FF, with a limit of 5 ps. On lane-17 with
top-18 every one of the 216 pins of the front-end, outer FEC and APB
interfaces passes. The worst rows of each interface are below, as the
view's figure less the flat one. For an input a positive difference is on
the safe side. For an output a negative difference is an earlier arrival,
optimistic for setup and safe for hold.

.. list-table::
   :header-rows: 1

   * - interface
     - check
     - worst pin
     - view less flat, SS
     - view less flat, FF
   * - front end, 120 pins
     - setup, hold
     - every pin
     - 0.0 ps
     - 0.0 ps
   * - outer FEC, 36 pins
     - latest
     - fec_data[4]
     - -0.4 ps
     - -0.4 ps
   * -
     - earliest
     - fec_data[25] (SS), fec_data[17] (FF)
     - -0.4 ps
     - -0.4 ps
   * - APB inputs, 26 pins
     - setup
     - apb_wdata[4]
     - +4.8 ps
     - +0.5 ps
   * -
     - hold
     - apb_wdata[4]
     - +0.3 ps
     - 0.0 ps
   * - APB outputs, 34 pins
     - latest
     - apb_rdata[19]
     - -0.5 ps
     - -0.5 ps
   * -
     - earliest
     - apb_rdata[28]
     - -0.5 ps
     - -0.5 ps

No view figure is more than 0.5 ps on the optimistic side. The views are
written from the same flat analysis that the compare times, so the compare
checks the writing of the model and a parent's reading of it, not the
analysis itself against an independent timer.

The lane's views are compared in the same way with the lane's own timing
(``scripts/handoff_lane_compare.tcl``, report
``reports/handoff_lane_compare.rpt``). It times the lane's netlist with
sign-off's parasitics and the lane's constraints in func mode, without the
driving cell and with zero source latency, while the views come from the
flow's parasitics. It covers the front-end pins against fwd_clk, the core_clk
inputs and outputs, and scan_out for hold, since scan_en, scan_mode and
scan_in are held at 0 in func. A port outside these groups that still has a
timed path fails it. Both compares run a second time in shift mode, with
scan_en left free as the views were written
(``reports/handoff_lane_compare_shift.rpt``,
``reports/handoff_compare_shift.rpt``). They cover setup and hold of scan_in
and scan_out against each chain's clock and of scan_en against core_clk, and
a scan_in setup arc without the scan_en condition fails them. The limit is
again 5 ps, and ``make handoff`` fails when any of the four compares fails.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - domain
   * - core_clk
     - 941 ps
     - 10 ns
     - datapath, alignment, SRAMs, core side of the register file
   * - fwd_clk0 to fwd_clk3
     - 941 ps, mesochronous to core_clk
     - 10 ns
     - capture register and FIFO write side of lane N
   * - pclk
     - 10 ns
     - 10 ns
     - APB side of the register file

The fwd_clkN and pclk domains are asynchronous to core_clk. The parent must
not relate them. core_clk reaches the 9,524 registers of the block with at
most 469.2 ps of insertion and 52.7 ps of skew at SS, measured through the
hierarchy from the core_clk pin, and the four lane clock pins lie within
2.1 ps of each other (lane-17 with top-18). The views count from the pins
with zero source latency.

Reset and start-up
==================

rst_n and presetn are asynchronous, active low, and released through
synchronizers inside the block. rst_n must stay low for at least 8 ns and
presetn for at least 20 ns. After rst_n rises, CONTROL holds its reset value
0x0000071F (all lanes and LMS enabled, step 7), and each lane seeks a group
start one cycle after its reset ends. The parent's sequence is:

1. Run every clock, hold rst_n and presetn low for their minimum lengths,
   and release them.
2. Send valid words on every lane, with fe_startN on group cycle 0 of each
   64-word group. The group starts of the four lanes must reach the pins
   within 4 cycles of each other.
3. The top waits ALIGN_WAIT = 7 cycles after the first lane holds a start
   word and starts on one cycle every lane whose start came up to 5 cycles
   after the first lane's. A lane whose start comes 6 to 9 cycles after the
   first lane's joins at the running lanes' next group, and one 10 cycles or
   more after it never joins.
4. fec_valid of a lane rises 74 core_clk cycles after its first group word
   is read from the FIFO. The delay line reads zero until every lane has made
   65 writes to its SRAM.

A restart of the front end's groups on a new grid, with the four lanes'
starts again within 4 cycles of each other, needs no action from the parent.
The lanes leave RUN on their first words of the new grid and align again as
the specification gives (Microburst-XTC specification, section Top alignment
controller).

An APB access that crosses to the core side and starts within 60 ns after
rst_n rises can still end with apb_slverr and no effect. Reads of ID and
CLEAR are answered as usual. The behaviour of each reset alone is given in the
specification (Microburst-XTC specification, section Resets of one domain).

Registers
=========

The register map is given in the ports document (Microburst-XTC ports,
section Register map), and the outcome of accesses that meet in the same
document's section Requests that meet. ID reads 0x58544300 + TAPS, which is
0x58544302 for this revision. An access that crosses to core_clk takes six
pclk cycles, and a read of ID or CLEAR takes two. Every lane setting is held
in a core_clk register and reaches the four lanes in the same core cycle.

Test
====

The block has full scan on SDFH flops, with chains per clock domain and no
lockup elements. Every flop is on a chain except the twelve flops of the
reset synchronizers, two in each lane and four in the top. An SDFH flop has
only an inverted output, so each chain inverts the shifted data at every
flop, and scan_out gives the complement of scan_in for an odd length. The
chain order is given in ``xtc_top.scan_chains.txt`` and
``xtc_lane.scan_chains.txt``, and the summary in ``reports/scan_chains.txt``.
The lengths below are those of top-18 on lane-17.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - length
     - scan_in, scan_out
     - lockups
     - at scan_out
   * - 0
     - core_clk
     - 3,172
     - scan_in[0], scan_out[0]
     - 0
     - not inverted
   * - 1
     - core_clk
     - 3,173
     - scan_in[1], scan_out[1]
     - 0
     - inverted
   * - 2
     - core_clk
     - 3,177
     - scan_in[2], scan_out[2]
     - 0
     - inverted
   * - 3 to 6
     - fwd_clk0 to fwd_clk3
     - 1,001 each
     - scan_in[3+N], scan_out[3+N]
     - 0
     - inverted
   * - 7
     - pclk
     - 47
     - scan_in[7], scan_out[7]
     - 0
     - inverted

The core_clk chains run through lanes 0 to 3 in order and then through the
top's own core_clk flops. In each lane they hold 727, 727 and 728 flops,
and the lane's chain 3 holds its 1,001 fwd_clk flops (lane-17). A lane alone
has four chains, from scan_in[2:0] to scan_out[2:0] on core_clk and from
scan_in[3] to scan_out[3] on fwd_clk. Its chain 2 is not inverted and the
others are. The test protocol is:

.. list-table::
   :header-rows: 1

   * - signal
     - func
     - shift
   * - scan_en
     - 0
     - 1
   * - scan_mode
     - 0
     - 1
   * - core_clk, fwd_clk0 to fwd_clk3, pclk
     - functional
     - 100 MHz on every clock pin
   * - rst_n, presetn
     - functional
     - held high
   * - scan_in, scan_out
     - scan_in held at 0, scan_out not sampled
     - driven and sampled within half a period of the chain's clock

Every clock gate takes scan_en as its test enable (596 of 596 gates in the
top with its lanes, 146 of 146 in a lane, top-18 on lane-17), so each gated
branch receives the clock while scan_en is high. scan_mode reaches the lane
pins through a port buffer, and no other cell reads it in this revision. It
is kept for a later test bypass. rst_n and presetn are held high through
shift, so that the reset synchronizers, which are off the chains, keep the
logic out of reset.

The scan-shift check (``scripts/scan_shift.py``) shifts a pattern through
every chain of the final netlists at 100 MHz with this protocol and compares
it at scan_out. It passes 8 of 8 chains on top-18 and 4 of 4 on lane-17.

Power
=====

Power is measured at SS, 0.63 V, 100 C, over the workload's traffic window
for full load and with every lane invalid and all clocks running for idle
(``reports/idle_power.rpt``, lane-17 with top-18).

.. list-table::
   :header-rows: 1

   * - part
     - full load
     - idle
     - idle share
   * - each lane, standard cells
     - 13.56 to 13.68 mW
     - 1.91 mW
     - 13.95 to 14.08%
   * - top's own standard cells
     - 3.87 mW
     - 0.75 mW
     - 19.31%
   * - block, standard cells
     - 58.31 mW
     - 8.38 mW
     - 14.38%
   * - block with SRAMs, sign-off of top-18 (estimate)
     - 106.25 mW
     -
     -

The SRAMs have only a typical view, so every figure that includes them is
an estimate. The block figure of top-18's sign-off holds 101.94 mW of macro
power, which is the four lanes at 13.62 mW each and each SRAM at 11.87 mW,
the 5.87 mW that its view gives in the workload plus the 6 mW per SRAM of
the sign-off configuration. The drop analysis is specified at 6 mW per
SRAM.
The same typical view times the SRAMs at every corner with 10% of derate on
its delays, early and late. Paths that touch an SRAM are therefore estimates
too, and none of them reaches a port.

What the parent provides
========================

.. list-table::
   :header-rows: 1

   * - item
     - requirement
   * - supply
     - VDD and VSS bumps at 50 um pitch for each rail, 16 um pads, landing
       on the block's M9 supply straps (1.6 um wide at 5.4 um pitch for each
       rail, over the whole height, top-18)
   * - supply drop
     - the block's 3% static drop per rail is used up inside it (0.5% in a
       lane, 2.5% in the top), so the bumps must deliver the supply without
       further drop; lane-17 reads 0.29% in a lane and top-18 1.48% in the
       top at 6 mW per SRAM (estimate)
   * - keep-out
     - no parent routing or cells over the block: its abstract obstructs
       M1 to M9 over the whole outline
   * - placement
     - the front-end slices under lanes 0 to 3 on the south edge, the outer
       decoder on the north edge, APB on the west edge
   * - clocks
     - core_clk, fwd_clk0 to fwd_clk3 and pclk at their pins, the forwarded
       clocks routed with their lanes' data
   * - port drive and load
     - the block was closed with BUFx4_ASAP7_75t_R driving every input, 5 fF
       on the fec and APB outputs and 2 fF on the others

Open items
==========

.. list-table::
   :header-rows: 1

   * - item
     - state (lane-17, top-18)
   * - the lane's own views
     - lane-17's views, which the top's flow and sign-off read, were written
       without the derates in the check arcs and with one clock-to-output
       arc from the latest path. The top's own sign-off of top-18 is
       therefore optimistic on the lane-boundary checks. On
       fe_data0[27] at SS the lane's setup arc leaves 15.4 ps more slack
       than flat timing, about 10.6 ps from the derates inside the lane and
       4.8 ps from the ideal edge at the lane's clock pin. Flat timing of
       the top with its four lanes covers these paths and passes: func setup
       +16.6 ps and hold +0.3 ps (an estimate, on a lane's write data into
       SRAM 2), shift setup +206.3 ps and hold +10.2 ps. The lane's views
       are now written with the top's convention and compared with the
       lane's own timing, but no release pair has been built on them. The
       top's flow and sign-off read only the late files, since both take
       one Liberty file per corner for a macro.
   * - scan_en hold arcs of the views
     - five hold arcs from scan_en in the top's views (against fwd_clk0 to
       fwd_clk3 and pclk) and one in the lane's (against fwd_clk) have no
       timed path and keep the value the model wrote, without its derate
       share
   * - typical views
     - the typical views and their early files are written for both levels
       but not compared
   * - a parent with ideal clocks
     - the views carry the top's clock insertion as clock tree path arcs
       (450.6 ps for the rising edge of core_clk at SS), and a timer with
       ideal clocks takes it off the output arcs, so that fec_data[0] reads
       177.9 ps instead of 628.6 ps at SS. The parent should time the block
       with propagated clocks.
   * - the top's port registers against the mean core_clk arrival
     - u_output.fec_data[1] at 32.2 ps from the top's mean against 30 ps,
       after three attempts
   * - release
     - the hand-off views are not committed to the repository, and no
       ``--release`` sign-off run has passed
   * - LMS step
     - the model test of DR6 at step 4 is a listed miss, in which the taps
       swing by 404 LSB against 8 with no coupling. The 74-word loop delay
       leaves steps 6 and 7 usable, and the reset step is 7.
