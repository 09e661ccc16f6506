==================================================
The mended RTL on a new layout
==================================================

lane-19 is the lane built from synthesis on the RTL of commit db613cb, with
the flow of commit ea01967: its clock tree ran with the gated-branch script
as at commit 621daef, whose later change (an option that only the top sets)
was stamped past the lane, and its ECO stage ran three times (see below).
top-20 is the top built from synthesis on lane-19's views and GDS with the
flow of commit ea01967. Both ran at the pinned thread counts. Figures are
sign-off's on their outputs and the project's own checks on the pair, unless
marked as the flow's.

RTL faults
==========

Four faults were mended in the RTL, each with a test that failed on the
previous RTL and passes now (runs in brackets).

.. list-table::
   :header-rows: 1

   * - fault
     - cause and mend
     - test, first error on the previous RTL
   * - a join that races the exit of the last running lanes leaves the lanes
       on two grids
     - xtc_align read "no lane runs" from align_running, three cycles behind
       align_go. A lane given go now counts as running until its report
       arrives.
     - join_race (realign run): lane 1 began a burst 10 cycles off the grid
       of the first burst
   * - after a grid restart a lane with an allowed skew never rejoins
     - a holding lane took align_go at any fill, so lanes joined with new
       starts at a fill of 1 and carried a grid that a later lane could not
       meet. A lane now takes align_go only with a fill of at least 2.
     - regrid_skew (realign run): lane 1, 2 cycles late, gave 4 groups, not 9
   * - a group that a lane leaves part way is decoded with zeros
     - the decoder decoded every group at count 63. The lane's running flag
       is piped to c6, and a group is decoded only if all its 64 words ran.
     - group_cut (errors run): a burst of 30 words that is no run of words as
       sent; CORRECTED 3 and UNCORRECTABLE 1 to 5 on clean traffic
   * - presetn acts on the APB side only at the next pclk edge
     - the APB state, req and response registers reset synchronously. req
       now resets asynchronously and the response outputs are masked by the
       synchronized presetn.
     - preset_response and preset_request (reset_apb run): apb_ready 1 and
       apb_rdata 58544302 1 ps after presetn fell; a tap write performed with
       presetn 50 ps after req

The bench keeps its 12 runs, the most that sign-off's bench takes: the new
tests run after the realign, errors and reset_apb tests of those runs, with
the forwarded clocks brought in step first where the test is written for
equal phases. The mended rule moves one expectation of an existing test: the
align test's late case had lane 3 join the next group at 10 cycles of
lateness, which the specification allowed; it is now 9 cycles, and a lane
10 cycles late is checked never to join. The errors case of the reference
model changes in lane 3's cut group only.

Noticed by the bench and left as they are: a stray start held from group
cycle 48 or later is taken with the next align_go at a fill of up to 27, so
the lane joins with a start word that is early for the running grid and
leaves RUN again at the next group start; the fill threshold keeps late
starts out, not early ones. Restarts of the front end on a new grid can
leave the lanes running at fills of 23 to 27, above the depth table's 25.

The hand-off flow
=================

The views of both levels carry the scan ports' shift-mode check arcs, and
both compares run in shift mode too (``doc/integration.rst``). The idle
power report takes its port loads from the levels' SDC files.

lane-19
=======

The first sign-off of lane-19 (before its slew ECO) failed electrical: 42
scan-enable pins of the FIFO entries over the 320 ps slew limit at SS, up
to 346.3 ps, and 55 at FF. The flow's swaps had left 83 pins over its own
300 ps. The repair ECO now runs the resizer's slew repair ahead of its hold
repair. At a 10% margin the resizer found 2 of these nets on its own
estimate; at 30% it inserted 127 buffers on 65 nets:

::

   [INFO RSZ-0034] Found 67 slew violations.
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0038] Inserted 127 buffers in 65 nets.
   eco repair: 129 new, resized or moved cells, 0 removed, 196 nets routed again
   [INFO DRT-0199]   Number of violations = 2018.   (then 227, 168, 3, 0)

The first sign-off also failed crossings: synthesis of the mended RTL keeps
the FIFO write pointer's merged top bit as write_gray[5], so the crossing
entry for write_pointer[5] matched nothing; one entry now covers the Gray
pointer.

top-20
======

top-19's core_clk skew through the hierarchy (114.8 ps against 100) came
with the delay line's gated branches 70 to 100 ps ahead of the top's other
registers at sign-off. The top's tree now runs the gated-branch script
before the trunk script, with its target at the ungated registers' mean, so
that the trunk then delays the whole register tree to the lanes' registers.
At the tree four branches were more than 8 ps early and took one buffer
each:

::

   branch u_regfile.u_core.u_transfer_gate.u_icg: 329.3 to 336.8 ps against 340.5
   balance core_clk: 4 branches delayed with 4 buffers, mean arrival 340.4970775952381 ps
   register tree: mean arrival 362.6 to 439.3 ps against 442.0, 4 delay cells

The delay line's branches were not early at top-20's tree, nor in a probe
of the top on lane-19's first views, read at its routed database (the top's
registers from 398.5 to 434.7 ps at SS on the flow's parasitics), so
top-19's early branches are not explained by this record. The flat checks
on lane-19 with top-20 read the skew at 69.0 ps and the top's port
registers within 24.2 ps of their mean, and the repair ECO moved no port
register. The lane output net u_lane3/align_running, 41.4 fF against 34 in
top-19, is within its load, as are the other 515.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - lane-18 with top-19
     - lane-19 with top-20
   * - lane setup, hold (sign-off)
     - -0.3 ps (SS), +4.8 ps
     - +3.0 ps (SS), +4.5 ps
   * - lane slew at SS
     - met
     - 42 pins up to 346.3 ps before the slew ECO, then 224.7 ps worst
   * - core_clk skew through the hierarchy
     - 114.8 ps
     - 69.0 ps
   * - port registers against their level's mean
     - 42.5 ps
     - 24.2 ps
   * - lane output nets over their load
     - 1 of 516
     - 0 of 516
   * - flat func setup, hold
     - +8.6 ps, +2.4 ps
     - +15.6 ps, +2.6 ps
   * - flat shift setup, hold
     - +206.7 ps, +2.6 ps
     - +233.5 ps, +10.9 ps
   * - capture insertion, spread, data
     - 140.2, 2.7, +27.4 ps
     - 139.9, 2.9, -26.3 ps
   * - idle share
     - 14.42% (old loads)
     - 14.31% (loads from the SDC)
   * - SLVT share lane, top, block
     - 9.6, 12.0, 9.8%
     - 10.0, 8.2, 9.9%
   * - lane IR drop, power
     - 0.29%, 13.63 mW
     - 0.31%, 13.43 mW
   * - top sign-off
     - SIGNOFF FAIL (electrical on one net; rebuilt, record and levels open)
     - SIGNOFF PASS, setup +20.5 ps (SS), hold +2.6 ps (FF), 105.39 mW, drop 1.54%

Sign-off and hand-off
=====================

lane-19 ended SIGNOFF PASS (28 checks) and top-20 SIGNOFF PASS (30 checks,
rebuilt and levels among them), both with ``--record``. ``make handoff``
with VIEWS_DIR=views wrote the committed views and ended HANDOFF PASS,
with all four compares (lane and top, func and shift) within 5 ps. A
first hand-off run failed because the lane's sign-off, started beside it,
emptied the sign-off folder that the lane compare reads; it was run again
once the lane's sign-off had ended. The top's sign-off compared the views
that the first run had written (both its rebuilt items passed); the second
run wrote views/ again, and whether its files equal the first run's was not
checked, so the committed views have not been compared by a sign-off run.
