=============================================
Closure pass: lane-11, top-9 and the SRAM drop
=============================================

Runs after the first full pass (``first-routed-pass.rst``): the lane's
routed database with a new timing ECO (lane-11), the top's supply grid
studied on its floorplan, a repair ECO tried on the routed top-8, and the
top rebuilt on lane-11's views (top-9).

The SRAM drop on the top's floorplan
====================================

top-8's sign-off read 6.49% (40.9 mV) on VDD and 5.75% (36.2 mV) on VSS, both
at an SRAM's supply pin. The sign-off's own currents (``ir/VDD.current.csv``
of that run) put the path from the nearest bump of u_sram3 as: the M9 strap
at x 375.76 um down from the bump (3.6 mA), one M8 strap at y 95.4 um, one M7
strap at x 382.8 um, the core's M6 straps, and a single M5 strap at x 386.05
um carrying 2.5 to 3.0 mA through each M5 to M6 via. With 21.6 um between
straps of a rail on M8 and M9, a 16 um bump pad covers one strap, and an
SRAM, 8.4 um wide, is crossed by one or two M5 straps of each rail.

Variants of the grid were compared outside the flow, on the top's floorplan
database with only the SRAMs drawing current (6 mW each, the locked
``power.macro_mw``), the feed points made by ``bump_sources.tcl`` from each
variant's M9 straps, and OpenROAD's analyze_power_grid. These figures are
estimates for comparison, not sign-off's:

.. list-table::
   :header-rows: 1

   * - variant
     - VDD drop, mV
     - VSS drop, mV
   * - v0: the top-8 grid
     - 40.5
     - 35.6
   * - v1: M5 straps at 1.08 um over the SRAMs
     - 31.8
     - 24.5
   * - v2: v1 and M7 straps at 2.7 um over the SRAMs
     - 32.7
     - 21.5
   * - v3: v2 and M6 straps at 2.16 um over the SRAMs
     - 48.2
     - 27.3
   * - v4: v1 and M8, M9 at a 5.4 um pitch
     - 14.2
     - 12.7
   * - v5: v1 and M8, M9 at a 10.8 um pitch
     - 20.4
     - 15.6
   * - v6: v4 and M7 at a 5.4 um pitch everywhere
     - 10.2
     - 8.5
   * - v7: v4 and M7 straps at 2.7 um over the SRAMs
     - 9.25
     - 8.06
   * - v8: v4 without the M5 straps over the SRAMs
     - 24.5
     - 24.3

v0 reads within 0.6 mV of sign-off's figures for top-8, so the drop is
nearly all the SRAMs' own. The limit is 2.5%, 15.75 mV. The upper mesh
(M8 and M9, which carry no signal) decides most of it, and the M5 straps
over the SRAMs the rest; a macro grid of its own on M6 (v3) cut the core's
M6 straps there and made the drop worse. The flow takes v7
(``flow/scripts/xtc_top_pdn.tcl``): M6 keeps the core's pitch, as the buses
cross the SRAM band on M6.

A repair ECO on the routed top
==============================

``flow/scripts/eco_repair.tcl`` runs the resizer on the routed database
against the extracted parasitics (repair_design, then setup and hold
repair), legalizes only new and resized cells, and routes again. It was
tried on a copy of top-8's routed database with a 10% slew margin (4
threads, 16 minutes):

::

   [INFO RSZ-0034] Found 152 slew violations.
   [INFO RSZ-0039] Resized 56 instances.
   [INFO RSZ-0038] Inserted 10 buffers in 131 nets.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco repair: 68 new, resized or moved cells, 0 removed, 141 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

The flow's slew report went from 83 pins over 320 ps (worst 499 ps) to 21
(worst 334.5 ps), and hold from -3.2 to +0.9 ps. The detailed router took
every net's guides from the incremental global route and routed the whole
top again, so all wires moved and a 10% margin was not enough; the top's
ECO now aims 30% under the limit. On the lane, whose full detailed route
took 56 minutes, the same repair was stopped, and the lane's ECO stays with
threshold-voltage swaps.

lane-11: the lane's ECO with checked swaps
==========================================

lane-10 was open on setup (-8.6 ps func on 6 endpoints, -11.0 ps shift on
8) and on fwd_clk's port skew (the capture register at 129.8 ps, 55.4 ps
from the mean of 185.1 against 47). lane-11 keeps lane-10's routed
database and changes only ``flow/scripts/eco_timing.tcl``:

- a swap now stays only if it mends its endpoint and the other side keeps
  its worst slack (or the 3 ps hold margin) and its total negative slack;
  lane-10's ECO instead barred any cell with less than 20 ps of hold room,
  which ruled out the port paths' cells. The launch register (for hold)
  and the capture register (for its setup time) are candidates too;
- the fwd_clk tree cells other than the capture tap are swapped one
  flavour faster from the root down until the capture register lies within
  48 ps of the mean in the flow's figures. The tap's delay cells could be
  swapped slower too, but the project's capture check already read 146.8 ps
  from the top's pins (lane-10 with top-8), so they stay.

The ECO's log (``5_4_eco.log``):

::

   eco: round 0, 53 swaps
   eco: round 1, 6 swaps
   eco: capture 134.7 ps, mean of 1003 fwd_clk registers 202.3 ps, 5 delay cells
   eco: clkbuf_0_fwd_clk to BUFx12f_ASAP7_75t_SL, capture 134.9 ps, mean 197.3 ps
   ...
   eco: clkbuf_2_0__f_fwd_clk_regs to BUFx12f_ASAP7_75t_SL, capture 134.9 ps, mean 186.6 ps
   eco: 91 threshold-voltage swaps
   worst slack max 0.06
   worst slack min 0.38

Its full sign-off run (``signoff run signoff/xtc_lane.toml -j 5 --record``,
11 minutes) passed 24 checks and read:

::

   port_skew/func/SS/fwd_clk pass 0.040866 ns (at most 0.04705), u_front.u_fifo.capture_data[20]$_DFF_P_/CLK at 0.13, mean 0.1709
   fail setup/func/SS: -0.001365 ns (at least 0), agg_live[63] to u_fir.slot_g[1].aggressor_g[2].tap_g[0].sample[0]$_DFF_P_/D; 3 of 6482 endpoints miss
   fail setup/shift/SS: -0.011014 ns (at least 0), scan_in[0] to u_decoder.entry_g[9].pairs[0]$_DFF_P_/SI; 5 of 6486 endpoints miss

The port skew is met; clocks failed only on the pending row that no longer
had a miss under it, which is removed. The flow read the remaining port
paths at +0.06 ps and better, sign-off up to 11 ps worse, so the next ECO
mends setup to 15 ps in the flow's figures (lane-12).

lane-12 and lane-13: the lane signed off
========================================

lane-12 mends setup to 15 ps in the flow's figures (``ECO_SETUP_MARGIN``),
which took 852 swaps over six rounds and left the flow's worst setup at
+3.98 ps. Its sign-off run, stopped after the timing checks, read func
setup met and shift setup still at -11.0 ps on 2 endpoints:

::

   fail setup/shift/SS: -0.011014 ns (at least 0), scan_in[0] to u_decoder.entry_g[9].pairs[0]$_DFF_P_/SI; 2 of 6486 endpoints miss

The path is scan_in[0] through its port buffer (36 ps, SLVT already) and
21 ps of wire to the decoder's first scan flop, against the lane's
functional input budget of 143 ps, which the shift mode applied to a 10 ns
shift clock (input external delay 9.857 ns). The flow does not time shift
paths into scan inputs (they are cut for setup in the flow's mode), so no
ECO saw it. In shift the chains run from lane to lane through the top at
the shift clock; the scan ports now take half the period on each side, as
the top already gives its tester ports (``constraints/xtc_lane.scan.sdc``,
``[[timing.port]] scan_*`` in ``signoff/xtc_lane.toml``). The flow's own
mode keeps the functional budgets, so the layout is unchanged. The top's
flat shift timing had read +232.4 ps on the lane-to-lane chain paths
(lane-10 with top-8).

lane-13 is lane-12 with those budgets; its ECO also checks each capture
flop's data against its clock (``ECO_CAPTURE_MATCH`` 30 ps in the flow's
figures) and found the data at most 24.2 ps below the clock, so no cell
changed. Its full sign-off run (11 minutes):

::

   PASS  slack        36 of 36 items passed, 264 s
   PASS  drc          3 of 3 items passed, 594 s
   PASS  mutants      2 of 2 items passed, 623 s
   SIGNOFF PASS xtc_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Figures: setup +5.6 ps (SS), hold +0.8 ps (FF), fwd_clk port skew 40.9 ps
(capture 130.0 ps, mean 170.9 ps), IR 0.35% VDD and 0.37% VSS, power 9.79
mW with 0.56 mW leakage (9.72 mW at lane-11: the swaps to faster flavours
cost 23 uW of leakage).

top-9: the top on the new grid, with the repair ECO
===================================================

top-9 rebuilds the top from synthesis on lane-11's views (the stage chain
waited for lane-12's views; the lane LEF did not change) with the v7
grid and the repair ECO in its eco stage (``ECO_REPAIR_TCL``, 30% slew
margin). Its first try also buffered every port (``DONT_BUFFER_PORTS = 0``)
and failed global routing:

::

   M6              489906        104944           21.42%            12 /  0 / 7668
   [ERROR GRT-0116] Global routing finished with congestion.

All 149 congested tiles lay at x 90 to 100 um, y 70 to 130 um: the first
SRAM's west side, where the register file's cells stand in a column and
its nets, the sample buses and the SRAM's read data cross the SRAM band
horizontally; over the SRAM only M6 runs east-west. This is the overflow of
top-5 and top-6 too, so the port buffers are out again and
``port_buffers`` stays open. Without them, global routing passed (303 s),
detailed routing took 577 s, and the ECO (754 s) read:

::

   [INFO RSZ-0034] Found 308 slew violations.
   [INFO RSZ-0039] Resized 216 instances.
   [INFO RSZ-0038] Inserted 43 buffers in 204 nets.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco repair: 260 new, resized or moved cells, 0 removed, 549 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

Its full sign-off run (13 minutes, judged with lane-13's views and GDS):

::

   ir drop/VDD pass 1.4863 % (at most 2.5), 9.36 mV at u_sram3.u_macro (386.932, 96.864)
   ir drop/VSS pass 1.2983 % (at most 2.5), 8.18 mV at u_sram3.u_macro (386.932, 96.48)
   electrical slew/func/SS pass 0 pins over; worst u_regfile.u_core.data[11]$_DFFE_PP_/D 0.3009 ns (at most 0.32)
   slack hold/func/FF pass 0.000616 ns (at least 0), u_delay_line.read_data[25]$_SDFF_PN0_/QN to u_lane0/dl_rdata[25]
   slack setup/func/SS pass 0.086669 ns (at least 0), u_lane2/live_out[20] to u_lane0/agg_live[48]
   PASS  levels       1 of 1 items passed, 0 s
   fail port_buffers: 139 ports meet logic with no buffer or pad between
   fail port_skew/func/SS/core_clk: 0.067624 ns (at most 0.04705), u_output.fec_data[4]$_DFF_P_/CLK at 0.4645, mean 0.3968; 1 of 36 port registers over

The drop at the SRAMs fell from 6.49% to 1.49%, as the floorplan study
estimated (9.25 mV), and the slew and hold misses are gone; the three
pending rows with nothing left under them are removed. The new miss is one
port register: fec_data[4], placed at (105.6, 66.7) um among delay-line
registers, hangs on clkbuf_leaf_1_core_clk, which stands 129 um from its
driver (the repair buffer wire2318 at x 234 um, which feeds eleven leaf
buffers from x 105 to 185 um); the leaf alone takes 105 ps. Its seven
neighbours fec_data[0] to [7], 21 um away on clkbuf_leaf_30_core_clk, are
within the limit. The repair ECO now moves such a port register to the
clock net of the nearest register near the mean (``ECO_PORT_SKEW``), in
top-10.

top-10 and top-11: port registers, the lanes' slew and port buffers
===================================================================

top-10 added to the repair ECO a move of late port registers onto the clock
net of a nearby register near the mean (``ECO_PORT_SKEW``, in the flow's
figures, and ``ECO_PORT_DISTANCE``). Its first try stopped on
``all_fanin``, which the timer lacks (port paths are now found with
find_timing_paths); a dry run then moved fec_data[4] (495.2 ps against a
mean of 424.5 in the flow's figures) to a leaf 13.9 um away. top-10 was not
finished, because flat timing on lane-13 with top-9 showed a larger miss:

::

   FAIL  flat timing func: worst setup -79.0 ps (slow), worst hold -0.3 ps (fast)
   u_lane2/output357/Y (BUFx2_ASAP7_75t_SL)  108.5 fF  360.8 ps slew
   u_lane0/input141/A                        1661.7 ps slew, 555.3 ps of wire
   FAIL  core_clk skew 117.7 ps (378.2 to 495.9), limit 100 ps
   FAIL  port registers within 40.6 ps of their level's mean (u_output.fec_data[4]$_DFF_P_/CLK in top), limit 30 ps

The net agg_live[110] runs from lane 2's live_out[26] to three other lanes
with no buffer: the lanes' views carry no slew limit on their pins, so
neither the flow's repair nor the top's sign-off held it (the top's timing
on the views read these paths met, +86.7 ps). The top's SDC now sets a
320 ps slew limit on every pin (``constraints/xtc_top.sdc``). top-11 was
rebuilt from synthesis with it. Its first global route, without port
buffers, ended with 53 of overflow on M6 in 8 tiles over the first SRAM; a
second build of the same netlist with ``port_buffers.tcl`` before global
placement routed with none, and was finished as top-11. Its buffers did not
survive: the timing-driven placement's remove_buffers runs after that hook
and took them out, so the two builds differ only by the placer's start,
and the overflow there stands at the edge of M6's capacity.

top-11's full sign-off run (13 minutes):

::

   fail hold/func/FF: -0.022037 ns (at least 0), u_regfile.u_core.clear[1]$_SDFF_PN0_/QN to u_regfile.u_core.clear[3]$_SDFF_PN0_/SI; 1 of 2985 endpoints miss
   fail slew/func/SS: 1 pins over; worst scan_out[6] 0.3428 ns (at most 0.32)
   fail port_buffers: 139 ports meet logic with no buffer or pad between
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL xtc_top (not signed off): 27 passed; failed: slack, electrical

The hold miss is a scan path in the register file whose capture leaf
(clkbuf_leaf_7_core_clk, 68.6 ps behind 36 fF of wire) ends 58 ps after the
launch leaf; the repair ECO had read no hold miss before it routed the
changed nets again. The project's checks on lane-13 with top-11:

::

   FAIL  flat timing func: worst setup +15.9 ps (slow), worst hold -22.0 ps (fast)
   FAIL  flat timing shift: worst setup +232.7 ps (slow), worst hold -22.0 ps (fast)
   PASS  core_clk insertion 486.9 ps
   FAIL  core_clk skew 103.0 ps (383.9 to 486.9), limit 100 ps
   FAIL  lane core_clk pins balanced within 30.0 ps (182.9 to 212.9), limit 30 ps
   PASS  port registers within 26.6 ps of their level's mean
   PASS  capture insertion +147.0 ps; PASS capture spread +5.5 ps
   FAIL  capture match -45.5 ps (fe_data0[0] of u_lane0), limit 40 ps
   PASS  SLVT share block 18.7 %

The slew limit mended flat setup (-79.0 to +15.9 ps); the flat hold miss is
the register file's path above.

top-12: port buffers that stay
==============================

top-12 ran ``port_buffers.tcl`` after global placement (the resize step's
hook), where its 38 input and 78 output buffers stay, with a 20 ps hold
margin in the repair ECO. Global routing failed:

::

   M6              489906         77351           15.79%             2 /  0 / 75
   Total          4278202        375730            8.78%             3 /  0 / 79

in 6 tiles at x 90 to 100 um, y 110 to 130 um, over the first SRAM. Allowed
to finish with that overflow, the global route's repair added a buffer that
legalization could not place (``DPL-0036``, wire4784). The flow keeps
top-11's configuration, and the port buffers, the hold margin and the
register file's place stay open.
