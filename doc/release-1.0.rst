==============================
Microburst-XTC release 1.0
==============================

Release 1.0 delivers xtc_top, a hard macro of 404.784 x 135.0 um in ASAP7
at 1.0625 GHz that holds four placed copies of the hardened lane xtc_lane
and four 128x64 two-port SRAMs. The release pair is lane-17 with top-18
(``runs/runs.rst``); the release commit is the one that adds these notes.
The integration notes (``doc/integration.rst``) describe how a parent uses
the views, and the closure summary (``doc/closure.rst``) what each run
changed.

Contents
========

``make handoff`` collects the hand-off into ``build/handoff`` from the
routed databases and the sign-off outputs. It rebuilds no layout.

.. list-table::
   :header-rows: 1

   * - file, per level
     - content
     - committed
   * - LEVEL.gds
     - layout; the top's includes the lane's
     - no, checksum below
   * - LEVEL.v
     - final netlist
     - no, checksum below
   * - LEVEL.SS.spef, LEVEL.TT.spef, LEVEL.FF.spef
     - parasitics per corner; the kit has one set of RC rules for the slow
       and the fast corner, so the three files are equal
     - no, checksum below
   * - LEVEL.lef
     - abstract
     - ``views/``
   * - LEVEL_slow.lib, LEVEL_typical.lib, LEVEL_fast.lib
     - timing views, each written in a session of its own from the SDC
       without set_driving_cell
     - ``views/``
   * - xtc_top_CORNER_early.lib
     - the top's early clock-to-output arcs per corner, for the parent's
       min library
     - ``views/``
   * - LEVEL.func.sdc, LEVEL.shift.sdc
     - constraints per mode as the parent reads them
     - ``views/``
   * - LEVEL.scan_chains.txt
     - chain listing: clock, length, scan_in and scan_out, order
     - no
   * - reports/
     - capture skew, idle power, the chain summary and the top's views
       against flat timing
     - excerpts in ``runs/reports-1.0.rst``

The committed views carry a first line that names their generator. Both
sign-off configurations compare them with a rebuild under ``[[rebuilt]]``.

Figures
=======

Sign-off figures come from ``signoff run`` on the release pair; the
project's own checks ran on its sign-off outputs (commit 0ef0e04 for the
hand-off, 9f99fc7 for the checks, 592b1b1 (lane) and 144eab2 (top) for
the sign-off runs that compare the committed views with their rebuild). Power of the block rests on the SRAM's
typical-only view and is an estimate.

.. list-table::
   :header-rows: 1

   * - item
     - xtc_lane (lane-17)
     - xtc_top (top-18)
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 31 checks
   * - worst setup slack
     - +2.6 ps (SS)
     - +17.9 ps (SS)
   * - worst hold slack
     - +3.8 ps (SS), +4.6 ps (FF)
     - +7.6 ps (FF)
   * - power, traffic window at SS
     - 13.62 mW (0.45 mW leakage)
     - 106.25 mW with the SRAMs (estimate)
   * - static IR drop
     - 0.29%
     - 1.48%
   * - die area
     - 6,366 um2
     - 54,646 um2
   * - clock slew
     - 44.4 ps
     - 45.7 ps

Across the hierarchy (lane-17 with top-18): flat timing func setup
+16.6 ps and hold +0.3 ps, shift +206.3 and +10.2 ps; core_clk insertion
469.2 ps and skew 52.7 ps over 9,524 registers; lane clock pins within
2.1 ps; capture insertion 140.5 ps, spread 2.4 ps, data against clock
+27.5 ps; idle standard-cell power 14.38% of full load; SLVT share 9.5%,
12.5% and 9.7% (lane, top, block); utilization 58.1% and 51.9% at the
floorplan; scan shift through 4 of 4 lane chains and 8 of 8 top chains;
the top's views within 5 ps of flat timing at every port (HANDOFF PASS).

Release runs
============

``signoff run --release``, the lane first so that the top's levels check
reads the lane's release report; xtc_lane on commit 592b1b1 and xtc_top on
commit 144eab2 (its views in a fixed arc order, see below; the top's run on
592b1b1 passed too):

::

   xtc_lane  SIGNOFF PASS xtc_lane: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   xtc_top   SIGNOFF PASS xtc_top: 31 passed; not applicable: frozen, antenna, faults

Neither run left an item open. The pending list holds the project's own
rows (the model test of DR6 at step 4 and the top's port registers), which
neither run reads.

A second ``make handoff`` wrote the top's views with a pin's arcs from
several clocks (scan_en's) in another order, which the rebuilt comparison
failed on 6 of 9 entries. The generator now sorts each pin's timing groups;
sorted, the two builds' views are equal, and the committed views are the
sorted build.

Open items
==========

- The top's port registers: u_output.fec_data[1] is clocked 32.2 ps later
  than the mean of the top's 38 port registers (30 allowed), after three
  attempts.
- The lane's own views leave the derates out of their check arcs and carry
  one clock-to-output arc a pin, so the top's own sign-off, which reads
  them, times the lane boundary optimistically; flat timing of the top
  with its four lanes covers those paths and passes.
- The model test of DR6 at step 4 is a listed miss (``signoff/pending``).
- The other open items of the README's Status section.

``make signoff`` from a clean checkout
======================================

``make signoff`` ran once on a clean clone of commit 9f99fc7, whose flow,
constraints, RTL and sign-off scripts equal this release's, in 5 hours 23
minutes. It ended 9 passed, 1 failed: both levels SIGNOFF PASS (the clone's
configurations had no ``[[rebuilt]]`` entries yet), scan shift, four-state
reset, idle power and both floorplan checks passed, and ``flat_checks``
failed on the port registers only, the listed miss.

.. list-table::
   :header-rows: 1

   * - figure
     - this table (lane-17, top-18)
     - clean checkout
   * - lane setup, hold (SS)
     - +2.6 ps, +3.8 ps
     - +1.7 ps, +4.6 ps
   * - lane power, IR drop
     - 13.62 mW, 0.29%
     - 13.62 mW, 0.29%
   * - top setup (SS), hold (FF)
     - +17.9 ps, +7.6 ps
     - +19.1 ps, +8.1 ps
   * - top cells, clock skew, clock slew
     - 7,258, 52 ps, 45.7 ps
     - 7,221, 42 ps, 47.3 ps
   * - flat func setup, hold
     - +16.6 ps, +0.3 ps
     - +14.9 ps, +0.8 ps
   * - flat shift setup, hold
     - +206.3 ps, +10.2 ps
     - +205.4 ps, +9.8 ps
   * - core_clk insertion, skew
     - 469.2 ps, 52.7 ps
     - 467.7 ps, 45.3 ps
   * - port registers (limit 30 ps)
     - 32.2 ps
     - 33.9 ps
   * - capture insertion, spread, data
     - 140.5, 2.4, +27.5 ps
     - 140.4, 2.4, +28.3 ps
   * - idle power
     - 14.38%
     - 14.36%
   * - SLVT share lane, top, block
     - 9.5, 12.5, 9.7%
     - 9.4, 12.5, 9.6%

The figures differ because the flow does not repeat bit for bit: the
clock tree stage of the lane, with the same inputs and the same 8 threads,
ended its legalization 0.6 um of HPWL from lane-16's (103,232.6 against
103,233.2 um), so the lane's route, its ECO and the top built on it are
other layouts of the same design. Every difference stays on the same side
of its limit, and sign-off's record check passed at both levels (the main
figures within 2% of ``runs/signoff.csv``). The release ships lane-17 with
top-18, whose figures the table above gives. ``make handoff`` on a clean
clone of commit a5d157d, reading that run's outputs, built all 32 files and
ended HANDOFF PASS (842 s).

Checksums
=========

SHA-256 of the large files of the release hand-off (``make handoff`` on
lane-17 with top-18, after the sign-off runs of commit 592b1b1, with the
generator of this commit), as ``scripts/release_checksums.py build/handoff``
prints them. Each SPEF carries the time of its extraction in its header
(``*DATE``), so a new sign-off run changes its checksum and nothing else:

::

   =========================  ============  ================================================================
   file                              bytes  sha256
   =========================  ============  ================================================================
   xtc_lane/xtc_lane.FF.spef      42980063  ab49ad5bc9dfb82b3b650bb46b7a12cbe3b3ad3908539415e42691c17e31eeab
   xtc_lane/xtc_lane.SS.spef      42980063  ab49ad5bc9dfb82b3b650bb46b7a12cbe3b3ad3908539415e42691c17e31eeab
   xtc_lane/xtc_lane.TT.spef      42980063  ab49ad5bc9dfb82b3b650bb46b7a12cbe3b3ad3908539415e42691c17e31eeab
   xtc_lane/xtc_lane.gds          38030746  35fade256e0e618134acb820ba0867816dfd5905e9bc1f398bdb9ad1c8ba8234
   xtc_lane/xtc_lane.v             3266005  d742fdb84841a13e1e249bfaa872c006e44d112d035a9fba9622f74ead84f73d
   xtc_top/xtc_top.FF.spef        13758423  1c926ddab23bd80a7dfe736abf837964e4894fe5e593445b4f93a1cc53bc8bbf
   xtc_top/xtc_top.SS.spef        13758423  1c926ddab23bd80a7dfe736abf837964e4894fe5e593445b4f93a1cc53bc8bbf
   xtc_top/xtc_top.TT.spef        13758423  1c926ddab23bd80a7dfe736abf837964e4894fe5e593445b4f93a1cc53bc8bbf
   xtc_top/xtc_top.gds            60688072  fa1d6e4bc6963bd7d57941f34644455d06fc5c4a69ed965e86626fe2d2068c43
   xtc_top/xtc_top.v                852422  ab03057c351b468f669360e9cb301df2f21a72cc75e675064d1bb10396bf78c7
   =========================  ============  ================================================================
