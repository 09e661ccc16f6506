#!/usr/bin/env bash
# the checks that run on every landing; prints one line a step and a summary
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
function_checks=${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name  $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  $((SECONDS - start)) s"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

verdict() {
  local log=$1
  grep -E "^SIGNOFF (PARTIAL|OPEN|PASS)" "$log" >/dev/null
}

signoff_step() {
  local log=$1
  shift
  signoff run "$@" >"$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && verdict "$log"
}

mkdir -p build/ci

step model python3 -m pytest -q model
step function_lane signoff_step build/ci/function_lane.out signoff/xtc_lane.toml -j "$threads" \
  --only "$function_checks" --out build/signoff/ci_function_lane
step function_top signoff_step build/ci/function_top.out signoff/xtc_top.toml -j "$threads" \
  --only "$function_checks" --out build/signoff/ci_function_top
step lane_place make lane-place THREADS="$threads"
step floorplan_targets make check-floorplan
step early_lane signoff_step build/ci/early_lane.out signoff/xtc_lane.toml -j "$threads" \
  --early build/flow/xtc_lane/results/asap7/xtc_lane/base/3_place.odb --out build/signoff/ci_early_lane
step top_synth make top-synth THREADS="$threads" LANE_VIEWS_FROM=abstract
step early_top signoff_step build/ci/early_top.out signoff/xtc_top.toml -j "$threads" \
  --early build/flow/xtc_top/results/asap7/xtc_top/base/1_2_yosys.v --out build/signoff/ci_early_top \
  -D lane_views=build/flow/xtc_lane/abstract

[ $failed -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
