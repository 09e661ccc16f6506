#!/usr/bin/env bash
# usage: [BENCH_JOBS=N] [BENCH_OUT=DIR] [BENCH_PLUSARGS=+ARG] tests/run_bench.sh [test=NAME[,seed=N] ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${BENCH_OUT:-$root/build/bench}")
jobs=${BENCH_JOBS:-4}
BENCH_PLUSARGS=${BENCH_PLUSARGS:-}
period_ns=0.941
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

runs=(
  "+test=workload"
  "+test=idle"
  "+test=errors"
  "+test=align"
  "+test=join"
  "+test=realign"
  "+test=lane1_idle"
  "+test=apb"
  "+test=reset_core"
  "+test=reset_apb +verilator+rand+reset+2"
  "+test=reset_both"
  "+test=workload +seed=2"
)
if [ $# -gt 0 ]; then
  runs=()
  for wanted in "$@"; do
    runs+=("+${wanted//,/ +}")
  done
fi

mkdir -p "$out/logs"
cd "$root"

# the clock-gate checks probe inside the lanes, and the root-gate ones need the lane's root gates
defines=(-DXTC_GATE_CHECKS)
if grep -q "u_gate_fir" rtl/xtc_lane.sv; then
  defines+=(-DXTC_ROOT_GATES)
fi

# build, unless the program is newer than every source and was built with the same defines
sources=("$cells" rtl/models/*.sv rtl/*.sv tb/xtc_tb.sv)
stale=1
if [ -x "$out/obj/bench" ] && [ -z "$(find "${sources[@]}" -newer "$out/obj/bench" 2>/dev/null)" ] \
    && [ "$(cat "$out/obj/defines" 2>/dev/null)" = "${defines[*]}" ]; then
  stale=0
fi
[ $stale -eq 1 ] && echo "building into $out with ${defines[*]}"
if [ $stale -eq 1 ] && ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" \
    --x-initial unique --x-assign unique -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$out/obj" \
    --top-module xtc_tb -o bench "${sources[@]}" \
    > "$out/build.log" 2>&1; then
  grep -m 5 "%Error" "$out/build.log"
  echo "0 passed, ${#runs[@]} failed (build)"
  exit 1
fi
[ $stale -eq 1 ] && echo "${defines[*]}" > "$out/obj/defines"

# one run: name, verdict, seconds
run_one() {
  local args=$1
  local name log start status
  name=$(echo "${args#+}" | sed 's/ +/,/g')
  log=$out/logs/$(echo "$name" | tr '=,' '__').log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/bench" +verilator+seed+1 $args ${BENCH_PLUSARGS:-} +period_ns=$period_ns > "$log" 2>&1
  status=$?
  local seconds
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  local body verdict
  body=$(sed -n '/^- .*: Verilog \$finish/q;/^- S i m u l a t i o n/q;p' "$log" | grep -v '^FIGURE ' | grep -v '^\s*$')
  if [ $status -eq 0 ] && ! grep -q "BENCH FAIL" "$log" && ! grep -q "%Error" "$log" \
      && [ "$(echo "$body" | tail -1)" = "BENCH PASS" ]; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  local detail
  detail=$(grep -m 1 -E "^error|watchdog|%Error" "$log")
  [ -z "$detail" ] && detail=$(grep "^FIGURE" "$log" | awk '{printf "%s=%s ", $2, $3}')
  printf "%-4s %-24s %6.1f s  %s\n" "$verdict" "$name" "$seconds" "$detail"
}
export -f run_one
export out period_ns BENCH_PLUSARGS

begin=$(date +%s.%N)
printf "%s\n" "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} > "$out/results.txt"
wall=$(echo "$(date +%s.%N) - $begin" | bc)
cat "$out/results.txt"
passed=$(grep -c "^PASS" "$out/results.txt")
failed=$(grep -c "^FAIL" "$out/results.txt")
printf "wall time %.1f s for %d runs, %d at a time\n" "$wall" "${#runs[@]}" "$jobs"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
