==========================
Microburst-XTC constraints
==========================

Each level has two SDC files in constraints/, in ps and fF as the ASAP7
Liberty files are. xtc_lane.sdc and xtc_top.sdc hold the clocks, derates,
port drivers and loads, interface delays and exceptions. xtc_lane.scan.sdc and
xtc_top.scan.sdc hold the scan ports and are read after them, in every mode.

Modes
=====

The variable SDC_MODE selects the mode. Sign-off sets it for each mode, and
the flow leaves it unset.

.. list-table::
   :header-rows: 1

   * - SDC_MODE
     - clocks
     - scan_en, scan_mode
     - use
   * - func
     - core_clk and fwd_clk at 941 ps, pclk at 10 ns
     - 0 by case analysis
     - functional sign-off
   * - shift
     - every clock at 10 ns
     - 1 by case analysis
     - scan shift sign-off
   * - unset
     - as func
     - free, with an input delay of half a core_clk period; the paths from
       scan_en and scan_mode and into every SI pin are cut for setup
     - place and route, so that the shift paths get hold repair, and the
       timing views of both levels, whose scan port check arcs come from
       shift mode with scan_en left free

With TIMING_VIEWS set, set_driving_cell is left out. The timing views of
both levels must be written so, because write_timing_model counts the clock
port's driver into every arc, and the hand-off's comparison of the top's
views with flat timing sets it as well. Every other run sets the driver.

Common settings
===============

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - clock uncertainty
     - 28 ps setup, 8 ps hold, on every clock
   * - derate
     - 5% early and late on cell and net delays
   * - SRAM derate
     - 10% early and late on the cell delays of fakeregfile_128x64, which has
       only a typical view
   * - port driver
     - BUFx4_ASAP7_75t_R on every input, clocks included
   * - port load
     - top: 2 fF, and 5 fF on fec_data, fec_valid and the APB outputs; lane:
       each output the load of its net at the top (top-14's extracted nets,
       the largest of the four lanes, about 10% over): live_out 70 fF,
       scan_out 44, stat_* 41, align_*, tap_rdata and dl_wen 34, out_data
       and out_valid 22, dl_wdata 10, the rest 4; scripts/lane_loads.tcl
       compares them with the top's nets (none of 516 over, lane-17 with
       top-18)

Port budgets
============

Budgets count from the mean core_clk or pclk arrival at the level's registers
(at_mean_arrival), except the front-end inputs, which count from the edge at
the fwd_clk pin. T is the clock period of the mode. Every minimum delay not
named below is 0.

A lane input's 100 ps from pin to register do not include the 28 ps of setup
uncertainty and the 30 ps of clock OCV that the timing budgets in the
specification give the two lanes, which the timer adds, so the external delay
is T - 158. The timer charges both sides of that OCV in the lane's own check:
the reference register's late arrival stands in for the driving lane's
launch and the port register's early arrival is the capture (lane-14 read 40
to 50 ps between them, against the 15 ps counted until then). A lane output holds 10 ps past the mean
arrival and an input 30 ps, the other 20 ps coming from the top's wiring.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - clock
     - delay
   * - both
     - fe_data, fe_valid, fe_start
     - fwd_clk (lane), fwd_clkN (top), at the pin
     - input, min 300, max T - 300 (641 in func)
   * - xtc_lane
     - lane_rst_n, agg_live, agg_delayed, dl_rdata, cfg_*, tap_write,
       tap_index, tap_wdata, align_go
     - core_clk
     - input, min 30, max T - 158 (783 in func)
   * - xtc_lane
     - live_out, dl_wdata, dl_wen, out_data, out_valid, tap_rdata, stat_*,
       align_holding, align_running
     - core_clk
     - output, min -10, max T - 160 (781 in func)
   * - xtc_lane
     - scan_in[2:0], scan_out[2:0]; scan_in[3], scan_out[3]
     - core_clk; fwd_clk
     - as the other lane inputs and outputs in the flow; in shift input and
       output max T / 2
   * - xtc_top
     - fec_data, fec_valid
     - core_clk
     - output, max 425
   * - xtc_top
     - apb_addr, apb_sel, apb_enable, apb_write, apb_wdata; apb_rdata,
       apb_ready, apb_slverr
     - pclk
     - input and output, max 5000
   * - xtc_top
     - scan_in, scan_out: bits 2 to 0, 3 + N, 7
     - core_clk, fwd_clkN, pclk
     - input and output, max T / 2
   * - both
     - scan_en, scan_mode
     - core_clk
     - input, max T / 2 (only the flow times them)

Lane ports chain from lane to lane through the top, so in the flow the scan
ports of a lane take the budgets of its other ports. In shift the chains
shift at the 10 ns shift clock, and the wire between one lane's scan_out and
the next lane's scan_in takes half a period on each side, as the top gives
its tester ports: the functional input budget (then 143 ps) against a 10 ns clock left one scan
path of the lane 11 ps short in shift while the top's flat shift timing read
+232 ps on those paths. In func, scan_in is held at 0 by
case analysis and scan_out is cut for setup at both levels, since scan_en is 0
there; their hold checks stay. The bus budget of 160 ps out, 500 ps
across the top and 100 ps in is derived in the specification
(Microburst-XTC specification, section Timing budgets).

The top's SDC sets a slew limit of 320 ps, the cells' own at the slow
corner, on every pin, the lanes' pins included. The lanes' timing views
carry no slew limit on their pins, so without it nothing held the nets from
one lane's live_out to the other lanes' agg_live: routed unbuffered across
the die they reached 1.66 ns of slew in flat timing and missed setup by
79 ps there (lane-13 with top-9), while the top's timing on the views read
those paths met.

Exceptions
==========

No clock group is set, and no path between two clocks is cut for setup.
Every crossing keeps a bound of one period of its destination clock,
counted without clock latency, and only its hold check is cut. The
remaining exceptions hold the scan controls in each mode and cut the setup
checks of scan paths that carry nothing in that mode. Sign-off's exceptions
check finds a written reason beside every one of them, none that matches no
path, and no blanket exception (10 in the lane for lane-17, 14 in the top for
top-18).

The reference on SDC timing exceptions (SDC Design Constraints (3): Timing
Exception Constraints) lists asynchronous reset paths among the usual false
paths (section 1, false paths). Here they are bounded with set_max_delay
instead (section 3.1, set_max_delay), so that the wire to each reset
synchronizer stays timed, and only the removal check is cut. The crossings
are bounded the same way rather than declared false. No multicycle path
(section 2) is used.

.. list-table::
   :header-rows: 1

   * - level
     - exception
     - reason
     - proof or bench check
   * - both
     - scan_en and scan_mode at 0 in func, at 1 in shift (case analysis)
     - The scan muxes pass functional data in func. In shift only the chains
       are timed, and every clock gate is held open.
     - Sign-off times each mode on its own. The scan-shift check shifts every
       chain with both at 1 (8 of 8 on top-18, 4 of 4 on lane-17), and the
       bench runs with scan_en at 0.
   * - both
     - in func, scan_in at 0 (case analysis) and set_false_path -setup to
       scan_out
     - scan_en is 0, so no register takes scan_in and scan_out carries
       nothing that is sampled. The hold checks of scan_out stay.
     - Shift mode times both ports against their tester budgets at sign-off
       and passes at both levels.
   * - both, flow only
     - set_false_path -setup from scan_en and scan_mode, and to every SI pin
     - At the func period these paths carry nothing. They switch only in
       shift, at 10 ns, so the flow repairs only their hold.
     - Sign-off never reads these exceptions. Its shift mode times the same
       paths at 10 ns and passes at both levels, as does flat shift timing
       (setup +206.3 ps, hold +10.2 ps, lane-17 with top-18).
   * - xtc_lane
     - fwd_clk to core_clk: set_max_delay -ignore_clock_latency T, and
       set_false_path -hold
     - The write pointer crosses Gray coded into a two-flop synchronizer. A
       FIFO word is read only after that pointer shows it written. The clocks
       have no fixed phase, so hold has no meaning.
     - Sign-off's crossings check finds the Gray pointer as 6 synchronizer
       crossings and the FIFO words as 3,072 qualified crossings, with none
       unlisted (lane-17). No assertion checks the Gray code or the word's
       stability. The bench covers them by running each lane on a random
       fwd_clk phase with up to 300 ps of wander, comparing every output bit
       in every cycle, and by stopping a forwarded clock in its errors run.
   * - xtc_lane
     - core_clk to fwd_clk: set_max_delay -ignore_clock_latency T, and
       set_false_path -hold
     - Only the lane reset crosses, into the fwd_clk reset synchronizer, which
       releases it two fwd_clk edges later. Removal is not checked against an
       unrelated clock.
     - The crossings check finds 2 reset crossings and nothing else from
       core_clk to fwd_clk. Recovery at the synchronizer passes with
       +628.9 ps at SS (lane-17). The bench's reset runs reset the core
       in mid-traffic.
   * - xtc_top
     - from rst_n: set_max_delay -ignore_clock_latency T (core_clk), and
       set_false_path -hold
     - rst_n asserts at any time and is released through the core_clk reset
       synchronizer, so only the wire to it is bounded.
     - The crossings check lists rst_n and presetn as 4 reset crossings.
       Recovery at the core_clk synchronizer passes with +901.6 ps at SS
       (top-18). The bench's reset runs apply each reset alone, together
       and in each cycle of a transfer, and the four-state check finds no
       unknown control output after reset.
   * - xtc_top
     - from presetn: set_max_delay -ignore_clock_latency 10 ns, and
       set_false_path -hold
     - As rst_n, into the pclk reset synchronizer.
     - As rst_n. Recovery at the pclk synchronizer passes in both modes.
   * - xtc_top
     - pclk to core_clk: set_max_delay -ignore_clock_latency T, and
       set_false_path -hold
     - The request crosses into a two-flop synchronizer. Address, write flag
       and data are held from before it rises until the acknowledge returns.
     - The crossings check finds request, acknowledge and error as 3
       synchronizer crossings and the held address, write flag, data and
       read snapshot as 38 qualified crossings, with none unlisted (top-18).
       Their stability is left to the bench. Its APB runs check every
       transfer against a register model, so that a lost or repeated write
       shows in a later read, and require six pclk cycles for each transfer
       that crosses.
   * - xtc_top
     - core_clk to pclk: set_max_delay -ignore_clock_latency 10 ns, and
       set_false_path -hold
     - Acknowledge and error cross into two-flop synchronizers. The read
       snapshot is held from before acknowledge rises until the request falls.
     - As pclk to core_clk.

Sign-off's constraint check finds every path between clocks timed or
bounded at both levels and in both modes. The crossings inside the lanes
are not seen at the top, where sign-off times the lanes by their Liberty
views. Flat timing (``scripts/flat_design.tcl``) therefore applies the
lane's two crossing bounds to each lane instance through its fwd_clkN, and
the top's hand-off views are written from that flat design.

Settings
========

Every lane setting (CONTROL's lane and LMS enables and step, and the taps)
lives only in a core_clk register on the core side of the register file,
which the APB crossing above writes in one core_clk cycle. The settings
therefore reach the lanes as ordinary core_clk signals, timed in full by the
lanes' input budget (cfg_*, tap_write, tap_index, tap_wdata), and reach all
four lanes in the same cycle. No setting is treated as quasi-static, so no
false path or multicycle path is set on one, and no timing result depends on
when software writes it.
