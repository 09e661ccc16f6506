==================================================
Alignment after a restart of the front end's groups
==================================================

lane-20 is the lane built from synthesis on the RTL of commit 0fb40eb, with
the flow of commit ea01967 (unchanged since). top-21 is the top built from
synthesis on lane-20's views and GDS with the same flow. Both ran at the
pinned thread counts. Figures are sign-off's on their outputs and the
project's own checks on the pair, unless marked as the flow's.

The fault
=========

After the front end restarted its groups on a new grid, a lane could stay
out of RUN for good. Holding lanes took align_go at any read-side fill from
2 to 27, which tied the fill at a join to nothing but the FIFO. A new grid's
start word 8 or 9 cycles late for the running grid was joined to it, and
once the old grid's lanes had left, lanes with a lead of 2 or 3 carried it,
which a lane 2 cycles later could not reach. A lane that left RUN on a stray
start held that word with its running fill behind it, so a common start or
a join taken from such holds ran at fills up to 27, and a lane a few cycles
earlier met the abandon fill at every align_go.

The mend
========

.. list-table::
   :header-rows: 1

   * - part
     - change
   * - lane control
     - a start is taken at the first align_go only at a fill of 6 to 16, the
       fills from which every lane within the allowed 4 cycles of skew can
       follow; at 2 to 5 or 17 to 21 only at the second align_go in a row
       that finds the lane holding there. The abandon fill is 22 (a 25-cycle
       wait). A stray start makes the lane seek and drop the word, so every
       hold starts from SEEK.
   * - top alignment
     - the common start's wait starts on a rising holding report, and its
       align_go reaches every enabled lane, so that a hold too recent to be
       seen learns that it was one go late
   * - anchors and the probe (commit 0fb40eb)
     - a random restart run on the first mend (commit baecbf5) left a lane
       out for good at one seed: a lane that had joined at a fill of 3 ran
       on alone when the new grid kept its own group start, and a lane 2 to
       3 cycles later never reached a fill of 2. The top now counts a
       running lane as an anchor when its hold was seen for 3 to 11 cycles
       at its align_go, or when it survives a probe. With no anchor running
       at a join, the running lanes get align_go instead, and those that
       started outside the window leave RUN.

Tests
=====

Each new task runs in the realign run and fails on the RTL before the mend
(commit 76aa76a; regrid_alone on commit baecbf5):

.. list-table::
   :header-rows: 1

   * - task
     - first errors on the previous RTL
   * - regrid_lead (case of lanes that hold new starts at a fill of 2 or 3
       while two lanes run on)
     - lane 1 gave 0 of the 3 groups of the new grid from group 2 on; status
       0000000d, expected 0000000f
   * - regrid_early (two restarts with lane 2 3 and 2 cycles ahead)
     - lane 0 took align_go at a read-side fill of 26; lane 2 gave 8 groups
       around two restarts, not 11
   * - regrid_random (8 random grids, starts 0 to 4 cycles apart, invalid or
       valid filler)
     - lane 1 took align_go at a read-side fill of 23; no lane of a common
       start took align_go at a fill of 11
   * - regrid_alone (a lane that joined at 2 to 5 left alone on a new grid)
     - lane 3 gave 0 of the groups of the new grid from group 3 on, at fills
       of 2, 3 and 4

A fill monitor in the RTL bench fails any align_go taken outside fills 2 to
21 in every run. Over seeds 1 to 60 of regrid_random (480 grids, a -O0
build of the bench), every lane ran from group 0 of the new grid in 79
grids, from group 1 in 377, from group 2 in 18 and from group 3 in 6, at
take fills of 2 to 19; the specification states the fourth group as the
bound. No align_go reached a running lane in the workload, join, align or
errors runs.

The rule moves expectations of existing tests: a lane 5 cycles late, not 6,
is inside the common start; a stray start loses its group, so the realign
and lane1_idle runs place a lone start one group before a case's first
start, and join_race_restart and regrid_skew count one group less. The
model's alignment rule follows (common start up to 4 cycles late with
phase, 7 to 9 cycles late joins the next group); no case file changed.

Layout
======

Both levels were built again from synthesis, the lane on the first mend at
first: that run was stopped in detailed routing when the random restart
case showed the fault mended at commit 0fb40eb, and lane-20 started again
on that commit. The lane's ECO stage (swaps, slew and hold repair, a last
round of swaps) ran once, as at lane-19.

lane-20's first sign-off failed crossings: this synthesis kept the FIFO
pointer's top bit as write_pointer[5], where lane-19's kept write_gray[5],
so the lane's crossing entry now names the pointer by one pattern that
covers both. Its routing check reads one marker that the router's own
check does not report:

::

   fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt:
     delaynet_6_core_clk and net5162 at 37.099 54.132 um

A metal ECO that destroyed the two nets' wires and routed them again was
tried on a copy of lane-20's database, with the repair ECO's script and no
repair step. The router stopped on a decoder flop's SE pin without access
point (DRT-1231); the script's retry routed that net again, and the route
then grew to 7,796 markers, so the copy was dropped and the script change
with it. The marker stands in ``signoff/pending``, and with it the top's
levels check, which reads the lane's verdict.

The top's ECO stage ran while ``eco_repair.tcl`` carried that trial's
reroute hook, unused (its variable unset, the same report names), and the
hook was then taken out again; the top's eco and final keys were stamped
for that edit, which does not change what the stage does.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - lane-19 with top-20
     - lane-20 with top-21
   * - lane setup, output setup, hold (sign-off)
     - +3.0, +5.6 ps (SS), +4.5 ps (FF)
     - +8.4, +9.6 ps (SS), +0.3 ps (SS), +2.6 ps (FF)
   * - lane routing markers (sign-off)
     - 0
     - 1 (Corner Spacing, M4)
   * - lane die area, power, drop
     - 6,414.7 um2, 13.43 mW, 0.31%
     - 6,434.1 um2, 13.16 mW, 0.30%
   * - top setup, hold (sign-off)
     - +20.5 ps (SS), +2.6 ps (FF)
     - +60.7 ps (SS), +5.1 ps (FF)
   * - flat timing func, shift
     - +15.6/+2.6 ps, +233.5/+10.9 ps
     - +19.5/+5.3 ps, +208.5/+13.1 ps
   * - core_clk skew, insertion through the hierarchy
     - 69.0 ps, 451.4 ps
     - 78.0 ps, 457.0 ps
   * - port registers against their level's mean
     - 24.2 ps
     - 29.1 ps (limit 30)
   * - idle power against full load
     - 14.31%
     - 14.21%
   * - SLVT share lane, top, block
     - 10.0%, 8.2%, 9.9%
     - 8.7%, 6.2%, 8.5%

The project's own checks (flat timing, clocks through the hierarchy,
capture skew, lane loads, SLVT share, utilization, scan shift through every
chain, the four-state reset, idle power) and ``make handoff`` pass on the
pair; the hand-off wrote ``views/``, which both sign-off runs compared. The
lane's sign-off mutants caught 29 of 30 and 19 of 20 in control; the
window's upper bound, a survivor before test regrid_ahead, is caught now.
Not run on this pair: a second build for checksums, ``signoff run
--release`` and a clean-clone ``make signoff``.
