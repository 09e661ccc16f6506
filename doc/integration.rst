==========================
Microburst-XTC integration
==========================

xtc_top is delivered as a hard macro of 404.784 x 135.0 um in ASAP7 that
holds four placed copies of xtc_lane (89.316 x 71.28 um each) and four
128x64 two-port SRAMs. The parent places it with its south edge toward the
four front-end slices, drives core_clk from the module PLL at 1.0625 GHz and
connects the outer RS(544,514) decoder on the north edge and the APB bus on
the west edge. Figures below name the run they come from. lane-17 and
top-17 are the current pair. lane-17 is lane-16's routed database with an
ECO that centres the lane's port hold buffers in each port's window between
setup and hold, and top-17 is built from synthesis on lane-17's views and
GDS. lane-17 is signed off. top-17 is not, and the open items are listed at
the end.

Hand-off
========

``make handoff`` collects the files below into ``build/handoff`` from the
routed databases and the sign-off outputs, and it writes the top's own views.
It rebuilds no layout. ``build/handoff/checksums.txt`` holds the SHA-256 of
every file. On lane-17 with top-17 it took 474 s with three sessions at a
time. It writes every file and then ends with HANDOFF FAIL as long as the
top's views differ from flat timing (see Timing at the ports).

.. list-table::
   :header-rows: 1

   * - file (per level, in ``xtc_lane/`` and ``xtc_top/``)
     - content
   * - LEVEL.gds
     - layout; the top's includes the lane's
   * - LEVEL.v
     - final netlist, physical-only cells removed
   * - LEVEL.SS.spef, LEVEL.TT.spef, LEVEL.FF.spef
     - extracted parasitics per corner
   * - LEVEL.lef
     - abstract, obstructions on M1 to M9
   * - LEVEL_slow.lib, LEVEL_typical.lib, LEVEL_fast.lib
     - timing views at SS, TT and FF
   * - LEVEL.func.sdc, LEVEL.shift.sdc
     - constraints of each mode
   * - LEVEL.scan_chains.txt
     - scan chains with their order
   * - ``reports/``
     - capture skew per lane, idle power per lane, scan chain summary, the
       comparison of the top's views with flat timing

The SDC files are the level's constraints resolved on its layout at SS. The
budgets that count from a clock's mean arrival name the register nearest
that mean with ``-reference_pin``, so they need the delivered netlist. Each
view is written in a session of its own corner, with the lanes timed by
their view of that corner and the SRAM by its typical view, and with no
driving cell on the ports.

Each output pin of the lane's Liberty views carries a max_capacitance equal
to the load that the lane's SDC gives that output (10 to 70 fF), so the
parent's repair and sign-off hold every lane output net to the load the lane
was closed with. In top-17 none of the 516 lane output nets is over it
(lane-17 with top-17).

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
its four lanes and then from the top's views as a parent reads them (top-17
on lane-17, func mode, clock source latency zero). An input's setup and hold
figures are the times before and after the clock edge at which the data
must be stable, so that the parent adds only its uncertainty. An output's
figure is the delay from the clock edge at its pin.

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
     - 65.8 ps
     - 28.0 ps
     - 20.0 ps
   * -
     - hold
     - 0.8 ps
     - -5.3 ps
     - 15.7 ps
     - 11.3 ps
   * - outer FEC, core_clk to fec_*
     - latest
     - 669.6 ps
     - 668.9 ps
     - 382.5 ps
     - 381.9 ps
   * -
     - earliest
     - 528.2 ps
     - 554.8 ps
     - 302.1 ps
     - 310.8 ps
   * - APB inputs against pclk
     - setup
     - 302.5 ps
     - 279.2 ps
     - 151.9 ps
     - 139.2 ps
   * -
     - hold
     - 52.0 ps
     - 42.8 ps
     - 41.3 ps
     - 35.9 ps
   * - APB outputs, pclk to apb_*
     - latest
     - 403.8 ps
     - 402.7 ps
     - 205.6 ps
     - 204.9 ps
   * -
     - earliest
     - 268.8 ps
     - 286.9 ps
     - 143.6 ps
     - 151.0 ps

The front-end window therefore leaves about 217 ps of setup margin and
299 ps of hold margin at SS in flat timing. The capture check (report
``capture_skew.rpt``) reads the fwd_clk insertion to the capture flops at
140.5 ps at most and their spread at 2.4 ps, and the data pin-to-flop delay
lies at most 27.5 ps behind the clock's, against 40 ps (lane-17 with
top-17).

The views follow one derate convention. The setup and hold constraints of
the inputs carry the top's OCV, because a parent's cell derate does not reach
a check arc. The clock-to-output arcs carry none, and the parent derates them
by 5% as it derates its own cells. Liberty keeps one arc from a clock to an
output pin, so each corner comes in two files: ``xtc_top_CORNER.lib`` holds
the latest paths and serves setup, and ``xtc_top_CORNER_early.lib`` holds the
earliest and is read as the parent's min library (``read_liberty -min``, or
``-liberty_min`` of its scene). The views time the lanes by their netlists
and parasitics. Read this way, every pin of the front-end, outer FEC and APB
interfaces lies within 4.8 ps of flat timing at SS and FF, and no view
figure is more than 0.5 ps on the optimistic side (lane-17 with top-18).
``reports/handoff_compare.rpt`` lists every pin.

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
not relate them. core_clk reaches every register of the block with at most
469.3 ps of insertion and 52.2 ps of skew at SS, measured through the
hierarchy from the core_clk pin (lane-17 with top-17). The views count from
the pins with zero source latency.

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
   word and starts every holding lane on one cycle. A lane whose start comes
   later joins at the running lanes' next group.
4. fec_valid of a lane rises 74 core_clk cycles after its first group word
   is read from the FIFO. The delay line reads zero until every lane has made
   65 writes to its SRAM.

An APB access that starts within 60 ns after rst_n rises can still end with
apb_slverr and no effect. The behaviour of each reset alone is given in the
specification (Microburst-XTC specification, section Resets of one domain).

Registers
=========

The register map is given in the ports document (Microburst-XTC ports,
section Register map), and the outcome of accesses that meet in the same
document's section Requests that meet. ID reads 0x58544300 + TAPS, which is
0x58544302 for this revision. An access that crosses to core_clk takes six
pclk cycles, and a read of ID or CLEAR takes two.

Test
====

The block has full scan on SDFH flops, one chain per clock domain and no
lockup elements. Every flop is on a chain except the twelve flops of the
reset synchronizers. An SDFH flop has only an inverted output, so each chain
inverts the shifted data at every flop, and scan_out gives the complement of
scan_in for an odd length. The chain order is given in
``xtc_top.scan_chains.txt``, and the lengths below are those of top-17 on
lane-17.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - length
     - scan_in, scan_out
     - at scan_out
   * - 0
     - core_clk
     - 3,172
     - scan_in[0], scan_out[0]
     - not inverted
   * - 1
     - core_clk
     - 3,173
     - scan_in[1], scan_out[1]
     - inverted
   * - 2
     - core_clk
     - 3,177
     - scan_in[2], scan_out[2]
     - inverted
   * - 3 to 6
     - fwd_clk0 to fwd_clk3
     - 1,001 each
     - scan_in[3+N], scan_out[3+N]
     - inverted
   * - 7
     - pclk
     - 47
     - scan_in[7], scan_out[7]
     - inverted

The core_clk chains run through lanes 0 to 3 in order and then through the
top's own core_clk flops (727, 727 and 728 flops in each lane, top-17 on
lane-17). The test protocol is:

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

Every clock gate takes scan_en as its test enable (596 of 596 gates, lanes
included, top-17 on lane-17), so each gated branch receives the clock while
scan_en is high. No cell reads scan_mode in this revision, and it is kept
at the pins and the lane boundary for a later test bypass. rst_n and
presetn are held high through shift, so that the reset synchronizers,
which are off the chains, keep the logic out of reset.

Power
=====

Power is measured at SS, 0.63 V, 100 C, over the workload's traffic window
for full load and with every lane invalid and all clocks running for idle
(``reports/idle_power.rpt``, lane-17 with top-17).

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
     - 19.32%
   * - block, standard cells
     - 58.31 mW
     - 8.38 mW
     - 14.38%
   * - block with SRAMs, sign-off of top-17 (estimate)
     - 106.25 mW
     -
     -

The SRAMs have only a typical view, so their power is taken as 6 mW each,
and every figure that includes them is an estimate. The same typical view
times the SRAMs at every corner with 10% of derate on its delays, early and
late. Paths that touch an SRAM are therefore estimates too, and none of them
reaches a port.

What the parent provides
========================

.. list-table::
   :header-rows: 1

   * - item
     - requirement
   * - supply
     - VDD and VSS bumps at 50 um pitch for each rail, 16 um pads, landing
       on the block's M9 supply straps (1.6 um at 5.4 um pitch for each
       rail, top-17)
   * - supply drop
     - the block's 3% static drop per rail is used up inside it (0.5% in a
       lane, 2.5% in the top), so the bumps must deliver the supply without
       further drop; lane-17 reads 0.29% in a lane and top-17 1.48% in the
       top at 6 mW per SRAM (estimate)
   * - routing
     - none over the block: its abstract blocks M1 to M9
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
     - state (lane-17, top-17)
   * - sign-off of both levels
     - lane-17 signs off (SIGNOFF PASS, 27 checks passed). top-17 passes
       28 checks and fails electrical on one pin, place3082/A at 326.6 ps of
       slew at SS against 320 ps in both modes. top-18, a rerun of the top's
       ECO, is under way to mend it.
   * - the top's views against flat timing
     - input constraints up to 23.3 ps for setup and 16.3 ps for hold, and
       output early arrivals up to 40.3 ps, optimistic
   * - the top's port registers against the mean core_clk arrival
     - u_output.fec_data[1] at 32.1 ps from the top's mean against 30 ps
   * - LMS step
     - the model test of DR6 at step 4 is a listed miss, in which the taps
       swing by 404 LSB against 8 with no coupling. The 74-word loop delay
       leaves steps 6 and 7 usable, and the reset step is 7.
   * - late lane start
     - a lane whose start reaches its pins 11 or more cycles after the
       first lane's never joins (4 cycles are allowed)
   * - repeated stray starts
     - a second stray start without a SEEK between reaches the FIFO's
       abandon fill, since a hold keeps its extra fill while the lane runs
