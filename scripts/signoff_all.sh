#!/usr/bin/env bash
# Rebuilds every level to GDS from this checkout, runs the sign-off command on
# each and the project's own checks, and ends with one line per item.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
results=()
failed=0

item() {
  local name=$1
  shift
  local log=build/signoff_all/$name.log
  if "$@" >"$log" 2>&1; then
    results+=("pass  $name")
  else
    results+=("FAIL  $name  (see $log)")
    failed=$((failed + 1))
  fi
  tail -n 3 "$log"
}

mkdir -p build/signoff_all
lane=build/signoff/xtc_lane
top=build/signoff/xtc_top

# layouts
item lane_layout make lane-views NUM_CORES="$threads"
item top_layout make top-final NUM_CORES="$threads"

# the sign-off command, the lane first
item signoff_lane signoff run signoff/xtc_lane.toml -j "$threads"
item signoff_top signoff run signoff/xtc_top.toml -j "$threads"

# own checks
item scan_shift_lane python3 scripts/scan_shift.py $lane/layout/final.v --work build/signoff_all/scan_lane
item scan_shift_top python3 scripts/scan_shift.py $lane/layout/final.v $top/layout/final.v --work build/signoff_all/scan_top
item reset_four_state env RESET_FOUR_STATE_OUT=build/signoff_all/reset scripts/reset_four_state.sh

for result in "${results[@]}"; do
  echo "$result"
done
echo "$(( ${#results[@]} - failed )) passed, $failed failed"
[ $failed -eq 0 ]
