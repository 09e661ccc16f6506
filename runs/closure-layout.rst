===============================================
Layout of the alignment mend: lane-21 and top-22
===============================================

lane-21 is lane-20's routed database (RTL of commit 0fb40eb, flow of commit
ea01967 up to detailed routing) with the ECO stage and everything after it
run again on the flow of commit 98f16ff. top-22 is the top built from
synthesis on lane-21's views and GDS with that flow. Both ran at the pinned
thread counts. Figures are sign-off's on their outputs and the project's own
checks on the pair, unless marked as the flow's.

The marker
==========

lane-20's routing check read one marker that the router's own end count
did not:

::

   fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt:
     delaynet_6_core_clk and net5162 at 37.099 54.132 um

net5162 does not exist before the ECO: it is a scan-enable net that the
ECO's slew repair made. The repair's route ran with the clock trunks'
non-default rules off and put each trunk's saved wire back afterwards (the
router writes a wire back without its taper flags, which under the rule's
double spacing it would then read as a miss). The router also moves
untouched wires to clear new ones. Where it had moved a trunk's wire, the
saved wire came back under the new neighbour, after the router's last look.

The change (commit 98f16ff): after the route, each trunk's wire is compared
with its saved copy by its geometry entries (rule, colour and junction
indices left out). A trunk whose wire the router changed keeps the router's
wire and stays without its rule; the others get their saved wires and rules
back as before. On lane-20's routed database the ECO stage ran again with
this script: its swap rounds wrote the same file as lane-20's (5,276 lines,
396 swaps), the repair's route ended at 0 markers after 6 passes, the log
reads

::

   eco repair: 349 clock trunk nets kept their wires and rules, 1 keep the
   router's wires without their rules: delaynet_6_core_clk

and the last swap rounds wrote the same file as lane-20's (397 lines). Sign-off's
routing check alone on the result (``signoff run --only routing``) found no
marker; it failed only on the pending row that no longer had a miss under
it, which was then removed.

The lane's views differ from lane-20's in the fifth significant figure of
some tables, so the top was built again from synthesis.

Results
=======

The top's ECO ran on the same script and reported 50 trunks kept with their
wires and rules and none moved. Its views and pictures came out byte for
byte as top-21's; its sign-off figures equal top-21's.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-20 with top-21
     - lane-21 with top-22
   * - lane verdict (sign-off, func and shift)
     - SIGNOFF OPEN, 27 of 28 (routing: 1 Corner Spacing marker, M4)
     - SIGNOFF PASS, 28 checks, rebuilt among them (29 with record in a run
       without --record)
   * - top verdict (sign-off, func and shift)
     - SIGNOFF OPEN, 29 of 30 (levels pending with the lane)
     - SIGNOFF PASS, 30 checks, levels and rebuilt among them
   * - lane setup, output setup, hold (sign-off)
     - +8.4, +9.6 ps (SS), +0.3 ps (SS), +2.6 ps (FF)
     - the same
   * - lane die area, power, drop
     - 6,434.1 um2, 13.16 mW, 0.30%
     - the same
   * - top setup, hold (sign-off)
     - +60.7 ps (SS), +5.1 ps (FF)
     - the same
   * - top cells, power, drop
     - 7,442, 104.39 mW (SRAM counted twice, estimate), 1.58%
     - the same
   * - flat timing func, shift
     - +19.5/+5.3 ps, +208.5/+13.1 ps
     - the same
   * - core_clk skew, insertion through the hierarchy; lane pins
     - 78.0 ps, 457.0 ps; 5.1 ps
     - the same
   * - port registers against their level's mean
     - 29.1 ps (limit 30)
     - the same
   * - capture insertion, spread, data against clock
     - 143.0, 3.2, 25.3 ps
     - the same
   * - idle power against full load
     - 14.21%
     - the same
   * - SLVT share lane, top, block; utilization
     - 8.7%, 6.2%, 8.5%; 57.8%, 51.8%
     - the same

On lane-21 with top-22, the project's own checks passed: flat timing, clocks
through the hierarchy, capture skew, lane loads, SLVT share, utilization,
the floorplan targets, scan shift through every chain (lane 4 of 4, top 8 of
8), the four-state reset and idle power. ``make handoff`` ended HANDOFF PASS
and wrote ``views/``: the lane's Liberty files changed in the fifth
significant figure of some tables, the top's views not at all. Both final
sign-off runs compared those views (rebuilt) and wrote ``signoff.csv``
(``--record``); the recorded figures equal lane-20's and top-21's. Coverage and
mutants: lane 100% and 99.05%, 29 of 30 and 19 of 20 in control; top 99.66%
and 98.12%, 29 of 30 and 18 of 20. ``.ci/run`` on a clean clone of commit
98f16ff with an empty HOME passed 8 of 8 in about 29 minutes.

The metal ECO tried on lane-20 (two nets' wires destroyed and routed again)
is not needed by this layout and was never committed, so no script of it is
kept. Not run on this pair: ``signoff run --release``, a second build for
checksums and a clean-clone ``make signoff``.
