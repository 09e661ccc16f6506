#!/usr/bin/env bash
# Rebuilds every level to GDS from this checkout, runs the sign-off command on
# each and the project's own checks, and ends with one line per item.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
log_dir=build/signoff_all
results=()
failed=0
mkdir -p "$log_dir"

item() {
  local name=$1
  shift
  local log=$log_dir/$name.log
  if "$@" >"$log" 2>&1; then
    results+=("pass  $name")
  else
    results+=("FAIL  $name  ($log)")
    failed=$((failed + 1))
  fi
  tail -n 2 "$log"
}

# only SIGNOFF PASS counts; OPEN exits 0 but is not signed off
signoff_level() {
  signoff run "signoff/$1.toml" -j "$threads" | tee "$log_dir/$1.verdict"
  tail -n 1 "$log_dir/$1.verdict" | grep -q "^SIGNOFF PASS"
}

# layouts, the lane first since the top is built on its views, at the thread
# counts that flow/scripts/stage.sh pins
item layout_lane make lane-views
item layout_top make top-final

# sign-off's netlists and parasitics, which the own checks and the hand-off read
item parasitics_xtc_lane signoff run signoff/xtc_lane.toml --only parasitics -j "$threads"
item parasitics_xtc_top signoff run signoff/xtc_top.toml --only parasitics -j "$threads"

# own checks
item scan_shift make scan-shift
item reset_four_state make reset-four-state
item flat_checks make flat-checks
item idle_power make idle-power
item floorplan_lane make check-floorplan
item floorplan_top make check-floorplan-top

# the hand-off, whose views the sign-off command compares with the committed ones
item handoff make handoff

# the sign-off command, the lane first, since the top's levels check reads its report
item signoff_xtc_lane signoff_level xtc_lane
item signoff_xtc_top signoff_level xtc_top

for result in "${results[@]}"; do
  echo "$result"
done
echo "$(( ${#results[@]} - failed )) passed, $failed failed"
[ $failed -eq 0 ]
