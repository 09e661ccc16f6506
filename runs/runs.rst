====
Runs
====

Placed runs are timed at SS with 5% derates and 28 ps of setup uncertainty,
ideal clocks and placement parasitics, from the flow's SDC. Hold, routing
overflow and DRC come after the clock tree and routing, which no run has
reached yet. Overflow is that of global placement. Top timing rests on the
lane's placed abstract and is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - level
     - stage reached
     - WNS, ps
     - TNS, ps
     - hold
     - overflow
     - DRC
     - cells, area
   * - lane-1
     - TAPS 3, first flow
     - xtc_lane
     - placement
     - -8.4
     - -30.4
     - not run
     - not measured
     - not run
     - 32,955 at synthesis
   * - lane-2
     - TAPS 3, capture region, one repair after placement
     - xtc_lane
     - placement
     - -22.4
     - -87.8
     - not run
     - 0.39% of tiles
     - not run
     - 32,865, 4,542 um2
   * - top-1
     - TAPS 3 lanes (lane-2 abstract)
     - xtc_top
     - placement
     - -631.1
     - -54,424
     - not run
     - 5.8% of tiles
     - not run
     - 4,153 own, 616 um2
   * - taps
     - synthesis at TAPS 2 and 3
     - xtc_lane
     - synthesis
     -
     -
     -
     -
     -
     - 24,634 (TAPS 2), 32,012 (TAPS 3)
   * - lane-3
     - commit 9ba9793, TAPS 2
     - xtc_lane
     - placement
     - +0.6
     - 0.0
     - not run
     - 0.195 at the end of global placement
     - not run
     - 25,806, 3,597 um2
   * - top-2
     - commit 9ba9793 (lane-3 abstract)
     - xtc_top
     - placement
     - -1.9
     - -1.9
     - not run
     - 1.52% of tiles
     - not run
     - 4,049 own, 600 um2

Records: ``first-placement.rst`` (lane-1, lane-2, top-1),
``taps-choice.rst`` (taps) and ``two-tap-placement.rst`` (lane-3, top-2).
