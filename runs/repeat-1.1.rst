==================================================
Repeat: two builds from one commit
==================================================

Release 1.0's clean ``make signoff`` did not rebuild lane-17: its clock tree
stage ended 0.6 um of HPWL away with the same inputs and threads, and every
later stage followed. For release 1.1 each level was built twice from one
commit, in ``build/flow`` and in a second flow folder (``XTC_FLOW_DIR``), at
the thread counts that ``flow/scripts/stage.sh`` pins, and the two builds
were compared stage by stage with ``scripts/repeat_compare.py`` (cells with
their masters, locations and orientations, net connectivity, routed wires
and supply wires from each stage's DEF; netlists, SDC and SPEF as files).

The clock tree stage
====================

Synthesis, floorplan and placement compared byte for byte. The first
difference was the clock tree stage:

::

   same     3_place.odb
   DIFFER   4_1_cts.odb cells 82/29394, connectivity 82/28521, wires 0/28521
   first: capture_data_delay_03868 BUFx2_ASAP7_75t_R ( 49086 5400 ) N | ( 48924 5670 ) FS

All 82 cells were the capture flops' data delay buffers. ``capture_tap.tcl``
collected the capture flops and sorted them with ``lsort -unique`` on the
handles' text, which orders them by memory address. Each build therefore
handed out the delay chains, and their names and places, in another order,
and legalization after it moved every other cell a little, which is the
0.6 um of HPWL that release 1.0 saw.

The fix sorts by instance name, there and wherever a hook sorted database
handles: the nets freed by the capture tap, the ECO's port registers and
rerouted nets, and the capture tree walk of the timing ECO. The region
script of the lane's floorplan also sorts handles, but only to fill a
group, and its outputs compared equal, so it is unchanged. With the fix,
both builds' ``4_cts.odb`` and ``5_1_grt.odb`` compare equal.

The ECO's detailed route
========================

lane-17's repair ECO was recorded as rerouting only the changed nets. Its
detailed route ran all 64 iterations and left markers on clock nets that no
change touched, and in release 1.0's clean build it track-assigned every
wire of the lane and started at 775 markers. The records that said only the
changed nets were routed again were wrong: the script destroyed only the
changed nets' wires, but the router then rerouted untouched nets too.

A probe on the kit's small example design (the flow's gcd, 2 threads)
found the cause. The router makes a clock trunk's pin vias with the
default rule, but reads them back under the trunk's non-default rule,
whose spacing is double, so it marks them and reroutes the trunks and
their neighbours, with no ECO change at all:

.. list-table::
   :header-rows: 1

   * - route of the example design
     - markers at iteration 0
     - iterations
     - time
     - untouched nets rewritten
   * - no ECO change, as the flow ran it
     - 4 (M1 spacing on clknet_0_clk)
     - 4
     - 27 s
     - 6
   * - 13 hold buffers, as the flow ran it
     - 5
     - 4
     - 35 s
     - 3 in geometry
   * - 13 hold buffers, trunk rules off the untouched nets
     - 1
     - 4
     - 16 s
     - 0 of 428
   * - 8 cells resized, trunk rules off the untouched nets
     - 0
     - 1
     - 10 s
     - 0 of 425

``eco_repair.tcl`` now takes the non-default rule off every untouched
net for the route, saves its wire and puts both back afterwards, because
the router writes each wire back without the vias' taper flags. Removing
the untouched nets' guides, marking them FIXED or don't-touch, and the
router's ``-no_pin_access`` and ``-save_guide_updates`` were tried on the
same design and did not keep them.

On the lane (lane-18, 8 threads) the repair ECO took 13 hold buffers out
of port paths and routed the 13 joined nets again. The route kept the
wires of the 351 clock nets with a rule and converged in four iterations:

::

   eco repair: 0 new, resized or moved cells, 13 removed, 13 nets routed again
   [INFO DRT-0199]   Number of violations = 254.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   eco repair: 351 clock trunk nets kept their wires
   [INFO DRT-0267] cpu time = 00:32:40, elapsed time = 00:04:53

In release 1.0's clean build the same route started at 775 markers and
stood at 588 after its third pass, at 20 to 30 minutes a pass. The lane's
whole ECO stage now takes 2,251 s against about 97 minutes. Comparing the
routed wires of the main route's database with the repaired one, 127 nets
changed: the 26 whose connectivity the ECO changed and 101 others, port
nets such as ``agg_delayed[*]`` and ``dl_rdata[*]`` beside the rerouted
ones. The router rips up and reroutes neighbours inside the windows of its
markers, and no setting found on the example design (FIXED wires,
don't-touch, no pin access, guide updates) stops that, so the ECO's
route keeps every net that its markers do not reach, not every untouched
net. Its timing is judged on the rerouted database by the last swap round
and by sign-off.

Both builds
===========

With both fixes, the lane's two builds compare equal at every stage. Each
stage's DEF is byte-identical, although some databases differ in their
bytes, and the final GDS, netlist and SPEF (less its ``*DATE`` line) are
equal as files. The one output that differs is the stream writer's
intermediate ``6_1_merged.gds``, in its dates only (zeroed, it equals
``6_final.gds``). The flow's final stage now zeroes those dates in
``6_final.gds`` (``flow/scripts/gds_dates.py``), and ``make handoff``
writes each SPEF with an empty ``*DATE``.

.. list-table::
   :header-rows: 1

   * - file of lane-18
     - build
     - repeat
   * - 6_final.gds
     - d58c724fea0d2398...
     - d58c724fea0d2398...
   * - 6_final.v
     - 7ae3b5510c0a4783...
     - 7ae3b5510c0a4783...
   * - 6_final.odb as DEF
     - identical
     - identical

Stage times of the two builds (the repeat ran at a lower priority beside
the first, so its times are longer): synthesis 107 s, floorplan 102 s,
clock tree 251 and 261 s, global route 434 and 497 s, detailed route 4,422
and 5,635 s, ECO 2,251 and 2,336 s, final 150 and 142 s.

The hand-off
============

``make handoff`` on lane-18 with top-19 (HANDOFF PASS) gave these large
files, as ``scripts/release_checksums.py build/handoff`` prints them. The
GDS and netlists equal those of both flow builds. Sign-off extracts each
level with one set of RC rules for every corner, so its SS, TT and FF
SPEF files are equal; a second ``--only parasitics`` run of lane-18 wrote
the same SPEF and netlist as the first, less the date.

::

   xtc_lane/xtc_lane.SS.spef      42979497  7e5ddf5b38646e05a0c7ee8f3f9f0bd23d16a56b60cf9f71e7e5aedd80c2264a
   xtc_lane/xtc_lane.gds          38077092  d58c724fea0d239861742bae97cb676419248b1d4586a9cc3d64a3355e98af79
   xtc_lane/xtc_lane.v             3265817  7ae3b5510c0a478308199f0a61f698f9cf4398b32bfda6e6da63708dac26a0cf
   xtc_top/xtc_top.SS.spef        13915734  557fdab6d1abe79699548c8b0861fa6e088e796da7cd182afcd3a2be8a0813fb
   xtc_top/xtc_top.gds            60863876  03d659a8af454a5585ec92bc18ffcd23a687e42fc68344ffd77885e940074e91
   xtc_top/xtc_top.v               875645  e38b5322c89777c41ed12151f29f33e5c0175eef20fa9a753879eeefd5855d01

Not done: the builds ran in this checkout's two flow folders, not in clean
clones, and the repeat of the top read the first build's lane views. A
clean ``make signoff`` of release 1.1's flow has not been run.
