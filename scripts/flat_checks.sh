#!/usr/bin/env bash
# flat timing, clocks through the hierarchy, capture skew, lane output loads, cell share and utilization
# usage: scripts/flat_checks.sh, with LANE_DIR, TOP_DIR (sign-off outputs), LANE_ODB, TOP_ODB,
#   LANE_FLOORPLAN_ODB, TOP_FLOORPLAN_ODB and REPORT_DIR as needed
set -u
cd "$(dirname "$0")/.."

lane_results=build/flow/xtc_lane/results/asap7/xtc_lane/base
top_results=build/flow/xtc_top/results/asap7/xtc_top/base
export LANE_DIR=${LANE_DIR:-build/signoff/xtc_lane}
export TOP_DIR=${TOP_DIR:-build/signoff/xtc_top}
export LANE_ODB=${LANE_ODB:-$lane_results/6_final.odb}
export TOP_ODB=${TOP_ODB:-$top_results/6_final.odb}
export LANE_FLOORPLAN_ODB=${LANE_FLOORPLAN_ODB:-$lane_results/2_floorplan.odb}
export TOP_FLOORPLAN_ODB=${TOP_FLOORPLAN_ODB:-$top_results/2_floorplan.odb}
export REPORT_DIR=${REPORT_DIR:-build/checks}
mkdir -p "$REPORT_DIR"

run() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$REPORT_DIR/$name.log" 2>&1
  echo "$? $((SECONDS - start))" > "$REPORT_DIR/$name.status"
}

# two sessions at a time, one thread each
sta_run="sta -no_init -no_splash -exit -threads 1"
run flat_timing_func env SDC_MODE=func $sta_run scripts/flat_timing.tcl &
run flat_timing_shift env SDC_MODE=shift $sta_run scripts/flat_timing.tcl &
wait
run clock_report $sta_run scripts/clock_report.tcl &
run capture_skew $sta_run scripts/capture_skew.tcl &
wait
run lane_loads $sta_run scripts/lane_loads.tcl
run cell_share openroad -exit -no_init -threads 1 scripts/cell_share.tcl

failed=0
for name in flat_timing_func flat_timing_shift clock_report capture_skew lane_loads cell_share; do
  read -r status seconds < "$REPORT_DIR/$name.status"
  grep -E '^(PASS|FAIL)  ' "$REPORT_DIR/$name.log"
  if [ "$status" -ne 0 ] || ! grep -qE '^PASS  ' "$REPORT_DIR/$name.log"; then
    failed=1
    echo "FAIL  $name exited $status after $seconds s (log in $REPORT_DIR/$name.log)"
  fi
done

if [ $failed -ne 0 ]; then
  echo "FAIL  flat checks"
  exit 1
fi
echo "PASS  flat checks"
