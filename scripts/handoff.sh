#!/usr/bin/env bash
# Collects the hand-off of both levels into build/handoff from the flow's routed
# databases and the sign-off outputs, and writes the top's own views.
# usage: scripts/handoff.sh, with SIGNOFF_DIR, FLOW_DIR, CHECKS_DIR and HANDOFF_DIR as needed;
#   VIEWS_DIR also receives the abstracts, Liberty and SDC of both levels
set -euo pipefail
cd "$(dirname "$0")/.."
start=$SECONDS

signoff=${SIGNOFF_DIR:-build/signoff}
flow=${FLOW_DIR:-build/flow}
checks=${CHECKS_DIR:-build/checks}
out=${HANDOFF_DIR:-build/handoff}
work=$out.work
threads=3

fail() {
  echo "HANDOFF FAIL: $*" >&2
  exit 1
}

need() {
  for path in "$@"; do
    [ -s "$path" ] || fail "missing $path"
  done
}

results() {
  echo "$flow/$1/results/asap7/$1/base"
}

# inputs
lane_views=$flow/xtc_lane/views
for level in xtc_lane xtc_top; do
  need "$(results $level)/6_final.gds" "$(results $level)/6_final.odb" "$signoff/$level/layout/final.v"
  for corner in SS TT FF; do
    need "$signoff/$level/parasitics/$corner.spef"
  done
  need constraints/$level.sdc constraints/$level.scan.sdc
done
need "$lane_views/xtc_lane.lef" "$lane_views"/xtc_lane_{slow,typical,fast}.lib \
  "$lane_views"/xtc_lane_{slow,typical,fast}_early.lib
need "$checks/capture_skew.rpt" "$checks/idle_power/idle_power.rpt"

# libraries as the flow reads them
variables=$(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/xtc_top/config.mk" \
  WORK_HOME="$PWD/$flow/xtc_top" print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES \
  print-PLATFORM_DIR)
variable() {
  sed -n "s/^$1: //p" <<<"$variables"
}
sram_lib=$(variable PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
need "$sram_lib"
declare -A cells=([slow]="$(variable WC_NLDM_LIB_FILES)" [typical]="$(variable TC_NLDM_LIB_FILES)" \
  [fast]="$(variable BC_NLDM_LIB_FILES)")
for corner in slow typical fast; do
  [ -n "${cells[$corner]}" ] || fail "the flow names no $corner libraries"
done

rm -rf "$out" "$work"
mkdir -p "$out/xtc_lane" "$out/xtc_top" "$out/reports" "$work"

# sessions, at most three at a time
jobs_started=()
session() {
  local name=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge $threads ]; do
    wait -n || true
  done
  ( "$@" >"$work/$name.log" 2>&1; echo $? >"$work/$name.status" ) &
  jobs_started+=("$name")
}

# the top's views, one corner a session, timed flat with the lanes' netlists and parasitics,
# after a session in shift mode that writes the scan ports' check arcs
top_views() {
  local corner=$1 mode
  for mode in shift flow; do
    env -u SDC_MODE VIEW_MODE=$mode VIEW_CORNER=$corner TIMING_VIEWS=1 VIEW_DIR="$out/xtc_top" \
      VIEW_SHIFT_ARCS="$work/xtc_top_${corner}_shift.arcs" LANE_DIR="$signoff/xtc_lane" TOP_DIR="$signoff/xtc_top" \
      sta -no_init -no_splash -exit -threads 1 scripts/handoff_views.tcl || return 1
  done
}
for corner in slow typical fast; do
  session "views_$corner" top_views $corner
done
session abstract env VIEW_LEVEL=xtc_top VIEW_ODB="$(results xtc_top)/6_final.odb" VIEW_DIR="$out/xtc_top" \
  openroad -exit -no_init -no_splash -threads 1 scripts/handoff_abstract.tcl

# constraints of both modes, resolved at the slow corner
for level in xtc_lane xtc_top; do
  libs=${cells[slow]}
  [ $level = xtc_top ] && libs="$libs $lane_views/xtc_lane_slow.lib $sram_lib"
  for mode in func shift; do
    session "sdc_${level}_$mode" env -u TIMING_VIEWS SDC_MODE=$mode VIEW_LEVEL=$level \
      VIEW_ODB="$(results $level)/6_final.odb" VIEW_SPEF="$signoff/$level/parasitics/SS.spef" VIEW_LIBS="$libs" \
      VIEW_SDC="constraints/$level.sdc constraints/$level.scan.sdc" VIEW_DIR="$out/$level" \
      openroad -exit -no_init -no_splash -threads 1 scripts/handoff_sdc.tcl
  done
done

# scan chains from the final netlists
session scan_chains python3 scripts/scan_chains.py "$signoff/xtc_lane/layout/final.v" \
  "$signoff/xtc_top/layout/final.v" --out "$out"

# layout, netlist and parasitics
for level in xtc_lane xtc_top; do
  cp "$(results $level)/6_final.gds" "$out/$level/$level.gds"
  cp "$signoff/$level/layout/final.v" "$out/$level/$level.v"
  for corner in SS TT FF; do
    # the extraction's date is left out, so that two builds hand off equal files
    sed 's/^\*DATE .*/*DATE ""/' "$signoff/$level/parasitics/$corner.spef" >"$out/$level/$level.$corner.spef"
  done
done
cp "$lane_views/xtc_lane.lef" "$lane_views"/xtc_lane_{slow,typical,fast}.lib \
  "$lane_views"/xtc_lane_{slow,typical,fast}_early.lib "$out/xtc_lane/"
cp "$checks/capture_skew.rpt" "$checks/idle_power/idle_power.rpt" "$out/reports/"

wait
failed=0
for name in "${jobs_started[@]}"; do
  status=$(cat "$work/$name.status" 2>/dev/null || echo lost)
  if [ "$status" != 0 ]; then
    echo "HANDOFF: $name exited $status, log in $work/$name.log" >&2
    failed=1
  fi
done
[ $failed = 0 ] || fail "a session failed"
need "$out/xtc_top/xtc_top.lef" "$out/xtc_top"/xtc_top_{slow,typical,fast}.lib \
  "$out/xtc_top"/xtc_top_{slow,typical,fast}_early.lib
for level in xtc_lane xtc_top; do
  need "$out/$level/$level.func.sdc" "$out/$level/$level.shift.sdc" "$out/$level/$level.scan_chains.txt"
done
cp "$work/scan_chains.log" "$out/reports/scan_chains.txt"

# each small view says where it comes from, in the built and the committed copy alike
small_views=()
for level in xtc_lane xtc_top; do
  small_views+=("$out/$level/$level.lef" "$out/$level/${level}"_{slow,typical,fast}.lib
    "$out/$level/$level.func.sdc" "$out/$level/$level.shift.sdc")
done
for level in xtc_lane xtc_top; do
  small_views+=("$out/$level/${level}"_{slow,typical,fast}_early.lib)
done
for view in "${small_views[@]}"; do
  case $view in
    *.lib) note="/* generated by make handoff (scripts/handoff.sh); do not edit */" ;;
    *) note="# generated by make handoff (scripts/handoff.sh); do not edit" ;;
  esac
  { echo "$note"; cat "$view"; } >"$view.new" && mv "$view.new" "$view"
done

# the small views for a committed folder
if [ -n "${VIEWS_DIR:-}" ]; then
  mkdir -p "$VIEWS_DIR"
  for level in xtc_lane xtc_top; do
    cp "$out/$level/$level.lef" "$out/$level/${level}"_{slow,typical,fast}.lib \
      "$out/$level/$level.func.sdc" "$out/$level/$level.shift.sdc" "$VIEWS_DIR/"
  done
  for level in xtc_lane xtc_top; do
    cp "$out/$level/${level}"_{slow,typical,fast}_early.lib "$VIEWS_DIR/"
  done
fi

# the lane's views against the lane's own timing at its pins, in each mode
lane_compared=0
for mode in func shift; do
  case $mode in func) suffix= ;; shift) suffix=_shift ;; esac
  COMPARE_MODE=$mode VIEW_DIR="$out/xtc_lane" REPORT_DIR="$work" LANE_DIR="$signoff/xtc_lane" \
    SLOW_LIBS="${cells[slow]}" FAST_LIBS="${cells[fast]}" \
    sta -no_init -no_splash -exit -threads 1 scripts/handoff_lane_compare.tcl \
    >"$work/lane_compare$suffix.log" 2>&1 || lane_compared=1
  grep -v '^\[WARNING\|^Warning' "$work/lane_compare$suffix.log" | tail -20
  need "$work/handoff_lane_compare$suffix.rpt"
  cp "$work/handoff_lane_compare$suffix.rpt" "$out/reports/"
done

# the top's views against flat timing at its ports, in each mode
compared=0
for mode in func shift; do
  case $mode in func) suffix= ;; shift) suffix=_shift ;; esac
  COMPARE_MODE=$mode VIEW_DIR="$out/xtc_top" REPORT_DIR="$work" LANE_DIR="$signoff/xtc_lane" \
    TOP_DIR="$signoff/xtc_top" sta -no_init -no_splash -exit -threads 1 scripts/handoff_compare.tcl \
    >"$work/compare$suffix.log" 2>&1 || compared=1
  grep -v '^\[WARNING\|^Warning' "$work/compare$suffix.log" | tail -40
  need "$work/handoff_compare$suffix.rpt"
  cp "$work/handoff_compare$suffix.rpt" "$out/reports/"
done

( cd "$out" && find . -type f ! -name checksums.txt -printf '%P\n' | sort | xargs sha256sum ) >"$out/checksums.txt"
echo "hand-off in $out: $(find "$out" -type f | wc -l) files, $(du -sh "$out" | cut -f1), $((SECONDS - start)) s"
if [ "$lane_compared" != 0 ]; then
  fail "the lane's views differ from the lane's timing (tables in $out/reports/handoff_lane_compare*.rpt)"
fi
if [ "$compared" != 0 ]; then
  fail "the top's views differ from flat timing (tables in $out/reports/handoff_compare*.rpt)"
fi
echo "HANDOFF PASS"
