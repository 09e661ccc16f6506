#!/usr/bin/env bash
# usage: scripts/idle_power.sh [--lane-netlist F] [--lane-spef F] [--top-netlist F] [--top-spef F]
#          [--placed LANE_ODB TOP_ODB] [--idle TEST:FIGURE:FIGURE] [--full TEST:FIGURE:FIGURE] [--out DIR]
set -u
set -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

lane_netlist=build/signoff/xtc_lane/layout/final.v
lane_spef=build/signoff/xtc_lane/parasitics/SS.spef
top_netlist=build/signoff/xtc_top/layout/final.v
top_spef=build/signoff/xtc_top/parasitics/SS.spef
placed=()
idle=idle:idle_start_ns:idle_end_ns
full=workload:traffic_start_ns:traffic_end_ns
out=build/own_power
threads=3
limit_pct=15
period_ns=0.941

while [ $# -gt 0 ]; do
  case $1 in
    --lane-netlist) lane_netlist=$2; shift 2 ;;
    --lane-spef) lane_spef=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --placed) placed=("$2" "$3"); shift 3 ;;
    --idle) idle=$2; shift 2 ;;
    --full) full=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) echo "unknown argument $1" >&2; exit 2 ;;
  esac
done

out=$(realpath -m "$out")
sim=$out/sim
mkdir -p "$sim" "$out/activity" "$out/power"
report=$out/idle_power.rpt
start=$SECONDS

fail() {
  echo "idle power: $*" >&2
  echo "IDLE POWER FAIL ($*)" >&2
  exit 1
}

stamp() {
  echo "$(printf '%4d' $((SECONDS - start))) s  $*"
}

# SS libraries of the flow's thresholds
libs=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    for lib in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_*.lib*; do
      [ -f "$lib" ] || fail "no SS Liberty for $group $vt"
      libs+=("$lib")
    done
  done
done
volts=$(grep -m 1 nom_voltage "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  | sed 's/[^0-9.]//g')
[ -n "$volts" ] || fail "no nominal voltage in the SS Liberty"

# generated sources are replaced only when they change, so that the programs are not rebuilt
update() {
  if ! cmp -s "$1.new" "$1"; then
    mv "$1.new" "$1"
  else
    rm "$1.new"
  fi
}

# netlists and parasitics from placed databases, with ideal clocks
if [ ${#placed[@]} -eq 2 ]; then
  mkdir -p "$out/placed"
  cat > "$out/placed/write.tcl" <<'EOF'
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
write_verilog $::env(NETLIST)
EOF
  for level in xtc_lane xtc_top; do
    odb=${placed[0]}
    [ $level = xtc_top ] && odb=${placed[1]}
    [ -f "$odb" ] || fail "cannot read $odb"
    LIBS="${libs[*]}" ODB=$(realpath "$odb") NETLIST=$out/placed/$level.v.new SPEF=$out/placed/$level.spef.new \
      openroad -exit -no_init -threads 1 "$out/placed/write.tcl" > "$out/placed/$level.log" 2>&1 &
  done
  wait
  for file in "$out"/placed/*.new; do
    update "${file%.new}"
  done
  lane_netlist=$out/placed/xtc_lane.v
  lane_spef=$out/placed/xtc_lane.spef
  top_netlist=$out/placed/xtc_top.v
  top_spef=$out/placed/xtc_top.spef
  stamp "netlists written from the placed databases"
fi
for file in "$lane_netlist" "$lane_spef" "$top_netlist" "$top_spef"; do
  [ -s "$file" ] || fail "cannot read $file"
done

# bench programs: the RTL bench records the design's ports, and a replay of them drives the netlists.
# Verilator cannot trace the bench itself, whose forked clock tasks stop its tracing pass.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
options=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
         -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique
         -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1")

# the kit models only RVT cells; the other thresholds share their function
mkdir -p "$sim/cells"
for vt in R L SL; do
  for model in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_*.v; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$sim/cells/${vt}_$(basename "$model").new"
    update "$sim/cells/${vt}_$(basename "$model")"
  done
done

# physical cells have no model and no signal pin
cat "$sim"/cells/*_asap7sc7p5t_*.v rtl/models/*.sv "$lane_netlist" \
  | awk '$1 == "module" { sub(/[ (;].*/, "", $2); print $2 }' | sort -u > "$sim/defined.txt"
awk '/^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ *\(/ { print $1 }' "$lane_netlist" "$top_netlist" | sort -u \
  | comm -23 - "$sim/defined.txt" | grep -v '^module$' \
  | awk '{ print "module " $1 ";\nendmodule\n" }' > "$sim/cells/physical.v.new"
update "$sim/cells/physical.v"

cat > "$sim/trace.vlt.new" <<'EOF'
`verilator_config
tracing_off -file "*/cells/*"
tracing_off -file "rtl/models/*"
EOF
update "$sim/trace.vlt"

build() {
  local name=$1 jobs=$2
  shift 2
  local program=$sim/$name/$name
  local sources=()
  for source in "$@"; do
    [ -f "$source" ] && sources+=("$source")
  done
  if [ -x "$program" ] && [ -z "$(find "${sources[@]}" -newer "$program" 2>/dev/null)" ]; then
    return 0
  fi
  rm -rf "$sim/$name"
  verilator "${options[@]}" -j "$jobs" --Mdir "$sim/$name" -o "$name" "$@" > "$sim/$name.build.log" 2>&1 \
    && [ -x "$program" ]
}
build record 1 --top-module idle_power_record "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" rtl/models/*.sv rtl/*.sv \
  tb/xtc_tb.sv scripts/idle_power_record.sv &
recording=$!
replay_jobs=$((threads > 1 ? threads - 1 : 1))
build replay "$replay_jobs" --trace-saif --trace-underscore --top-module idle_power_replay "$sim/trace.vlt" \
  "$sim"/cells/*.v rtl/models/*.sv "$lane_netlist" "$top_netlist" scripts/idle_power_replay.sv &
replaying=$!
wait $recording || fail "the recording bench does not build, see $sim/record.build.log"
wait $replaying || fail "the netlist replay does not build, see $sim/replay.build.log"
stamp "bench programs built"

# bench runs and their windows
window() {
  local label=$1 spec=$2
  local test=${spec%%:*} rest=${spec#*:}
  local from_figure=${rest%%:*} to_figure=${rest#*:}
  local log=$sim/$label.record.log
  "$sim/record/record" +verilator+seed+1 "+test=$test" "+record_file=$sim/$label.ports" \
    "+period_ns=$period_ns" > "$log" 2>&1
  local body
  body=$(grep -v '^FIGURE ' "$log" | sed -n '/^- .*: Verilog \$finish/q;p' | grep -v '^\s*$' | tail -1)
  if [ "$body" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error" "$log"; then
    fail "the bench run test=$test does not pass, see $log"
  fi
  local from to
  from=$(awk -v name="$from_figure" '$1 == "FIGURE" && $2 == name { print $3 }' "$log")
  to=$(awk -v name="$to_figure" '$1 == "FIGURE" && $2 == name { print $3 }' "$log")
  [ -n "$from" ] && [ -n "$to" ] || fail "test=$test prints no FIGURE $from_figure or $to_figure"
  [ "$to" -gt "$from" ] || fail "the $label window $from to $to ns is empty"
  echo "$test $from $to" > "$sim/$label.window"
}
window idle "$idle" &
idle_run=$!
window full "$full" &
full_run=$!
wait $idle_run || exit 1
wait $full_run || exit 1
read -r idle_test idle_from idle_to < "$sim/idle.window"
read -r full_test full_from full_to < "$sim/full.window"
stamp "bench runs: idle test=$idle_test $idle_from to $idle_to ns, full test=$full_test $full_from to $full_to ns"

# netlist replay and net activity
count() {
  local label=$1 from=$2 to=$3
  local log=$sim/$label.replay.log
  "$sim/replay/replay" +verilator+seed+1 "+record_file=$sim/$label.ports" "+trace_file=$sim/$label.saif" \
    "+trace_from_ns=$from" "+trace_to_ns=$to" > "$log" 2>&1
  local result
  result=$(grep -m 1 '^REPLAY lines' "$log")
  [ -n "$result" ] || fail "the $label replay ends without a verdict, see $log"
  [ "$(echo "$result" | awk '{ print $5 }')" = 0 ] \
    || fail "the netlists depart from the bench in the $label window: $result"
  local scopes=("idle_power_replay.dut=$out/activity/${label}_top.txt")
  for lane in 0 1 2 3; do
    scopes+=("idle_power_replay.dut.u_lane$lane=$out/activity/${label}_lane$lane.txt")
  done
  python3 scripts/idle_power_activity.py "$sim/$label.saif" "$from" "$to" "${scopes[@]}" \
    > "$sim/$label.activity.log" 2>&1 || fail "no activity from the $label replay, see $sim/$label.activity.log"
}
count idle "$idle_from" "$idle_to" &
idle_count=$!
count full "$full_from" "$full_to" &
full_count=$!
wait $idle_count || exit 1
wait $full_count || exit 1
stamp "activity of both windows"

# the windows must be what they claim: no valid word in the idle one, a valid word nearly every cycle
# in the full one, and every clock at its period in both
rate() {
  awk -v name="$2" '$1 == name { print $2, $3; found = 1 } END { if (!found) exit 1 }' "$1"
}
core_rate=$(awk -v period="$period_ns" 'BEGIN { print 2e9 / period }')
for label in idle full; do
  for lane in 0 1 2 3; do
    file=$out/activity/${label}_lane$lane.txt
    for clock in core_clk fwd_clk; do
      read -r toggles duty < <(rate "$file" "$clock") || fail "$file has no $clock"
      awk -v seen="$toggles" -v wanted="$core_rate" 'BEGIN { exit !(seen > 0.99 * wanted && seen < 1.01 * wanted) }' \
        || fail "$clock of lane $lane toggles $toggles times a second in the $label window, not $core_rate"
    done
    read -r toggles duty < <(rate "$file" fe_valid) || fail "$file has no fe_valid"
    if [ $label = idle ]; then
      awk -v toggles="$toggles" -v duty="$duty" 'BEGIN { exit !(toggles == 0 && duty == 0) }' \
        || fail "lane $lane has valid words in the idle window (fe_valid high for a fraction $duty)"
    else
      awk -v duty="$duty" 'BEGIN { exit !(duty >= 0.9) }' \
        || fail "lane $lane is valid for only a fraction $duty of the full-load window"
    fi
  done
  read -r toggles duty < <(rate "$out/activity/${label}_top.txt" pclk) || fail "no pclk activity"
  awk -v seen="$toggles" 'BEGIN { exit !(seen > 0.99 * 2e8 && seen < 1.01 * 2e8) }' \
    || fail "pclk toggles $toggles times a second in the $label window"
done

# power of each lane and of the top's own cells
sets=()
for lane in 0 1 2 3; do
  sets+=("idle_lane$lane" "$out/activity/idle_lane$lane.txt" "full_lane$lane" "$out/activity/full_lane$lane.txt")
done
POWER_LIBS="${libs[*]}" POWER_VOLTS=$volts POWER_OUT=$out/power POWER_TOP=xtc_lane POWER_MACROS="" \
  POWER_NETLIST=$lane_netlist POWER_SPEF=$lane_spef POWER_SETS="${sets[*]}" \
  sta -no_init -no_splash -exit scripts/idle_power.tcl > "$out/power/xtc_lane.log" 2>&1 &
lane_power=$!
POWER_LIBS="${libs[*]}" POWER_VOLTS=$volts POWER_OUT=$out/power POWER_TOP=xtc_top \
  POWER_MACROS="xtc_lane fakeregfile_128x64" POWER_NETLIST=$top_netlist POWER_SPEF=$top_spef \
  POWER_SETS="idle_top $out/activity/idle_top.txt full_top $out/activity/full_top.txt" \
  sta -no_init -no_splash -exit scripts/idle_power.tcl > "$out/power/xtc_top.log" 2>&1 &
top_power=$!
wait $lane_power
wait $top_power
for level in xtc_lane xtc_top; do
  log=$out/power/$level.log
  if grep -q "^POWER ERROR\|^Error" "$log"; then
    fail "$(grep -m 1 "^POWER ERROR\|^Error" "$log"), see $log"
  fi
done
stamp "power of both levels"

# the activity must reach the pins: a net that the replay did not name is left to a guess
cat "$out/power/xtc_lane.log" "$out/power/xtc_top.log" | awk '$1 == "ANNOTATED"' > "$out/power/annotated.txt"
while read -r _ label _ pins _ all; do
  awk -v pins="$pins" -v all="$all" 'BEGIN { exit !(pins >= 0.95 * all) }' \
    || fail "$label: only $pins of $all pins have activity from the replay"
done < "$out/power/annotated.txt"

# table and verdict
cat "$out/power/xtc_lane.log" "$out/power/xtc_top.log" | awk '$1 == "POWER"' > "$out/power/power.txt"
for label in {idle,full}_{lane0,lane1,lane2,lane3,top}; do
  grep -q "^POWER $label " "$out/power/power.txt" || fail "no power for $label"
done
awk -v limit="$limit_pct" -v volts="$volts" -v lane_netlist="$lane_netlist" -v top_netlist="$top_netlist" \
    -v lane_spef="$lane_spef" -v top_spef="$top_spef" \
    -v idle="$idle_test $idle_from-$idle_to ns" -v full="$full_test $full_from-$full_to ns" '
  FILENAME ~ /power.txt$/ {
    split($2, key, "_")
    watts[key[1], key[2]] = $10 + $12
    leakage[key[1], key[2]] = $8
    next
  }
  { annotated[$2] = sprintf("%.1f%%", 100 * $4 / $6) }
  END {
    printf "Generated by scripts/idle_power.sh\n\n"
    printf "Idle standard-cell power at SS, %s V, 100 C (macros excluded)\n", volts
    printf "idle window: %s; full-load window: %s\n", idle, full
    printf "lane: %s, %s\ntop: %s, %s\n\n", lane_netlist, lane_spef, top_netlist, top_spef
    printf "%-10s %10s %10s %8s %12s %12s\n", "instance", "idle uW", "full uW", "ratio", "idle leak uW", "full leak uW"
    verdict = "PASS"
    for (row = 0; row < 5; row++) {
      part = row < 4 ? "lane" row : "top"
      name = row < 4 ? "u_lane" row : "top own"
      ratio = 100 * watts["idle", part] / watts["full", part]
      mark = ""
      if (row < 4 && ratio > limit) {
        verdict = "FAIL"
        mark = "  over"
      }
      printf "%-10s %10.1f %10.1f %7.2f%% %12.1f %12.1f%s\n", name, 1e6 * watts["idle", part],
             1e6 * watts["full", part], ratio, 1e6 * leakage["idle", part], 1e6 * leakage["full", part], mark
      idle_total += watts["idle", part]
      full_total += watts["full", part]
    }
    ratio = 100 * idle_total / full_total
    if (ratio > limit) verdict = "FAIL"
    printf "%-10s %10.1f %10.1f %7.2f%%\n\n", "total", 1e6 * idle_total, 1e6 * full_total, ratio
    printf "pins with activity from the netlist replay: lane %s, top %s\n", annotated["full_lane0"],
           annotated["full_top"]
    printf "IDLE POWER %s: %.2f%% of full load against %s%%\n", verdict, ratio, limit
  }' "$out/power/power.txt" "$out/power/annotated.txt" | tee "$report"
stamp "report in $report"
grep -q "^IDLE POWER PASS" "$report"
