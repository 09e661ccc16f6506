#!/usr/bin/env bash
# Collects the hand-off views of both levels into build/handoff.
set -eu
cd "$(dirname "$0")/.."

out=build/handoff
lane=build/flow/xtc_lane/results/asap7/xtc_lane/base
views=build/flow/xtc_lane/views
top=build/flow/xtc_top/results/asap7/xtc_top/base
mkdir -p "$out/xtc_lane" "$out/xtc_top" "$out/reports"

cp "$lane/6_final.gds" "$lane/6_final.v" "$lane/6_final.spef" "$out/xtc_lane/"
cp "$views/xtc_lane.lef" "$views"/xtc_lane_*.lib "$out/xtc_lane/"
cp constraints/xtc_lane.sdc constraints/xtc_lane.scan.sdc "$out/xtc_lane/"
cp "$top/6_final.gds" "$top/6_final.v" "$top/6_final.spef" "$out/xtc_top/"
cp constraints/xtc_top.sdc constraints/xtc_top.scan.sdc "$out/xtc_top/"

# per-lane reports, when the checks have run
for report in build/checks/capture_skew.rpt build/checks/idle_power/idle_power.rpt; do
  if [ -f "$report" ]; then
    cp "$report" "$out/reports/"
  else
    echo "missing $report: run make flat-checks and make idle-power" >&2
    exit 1
  fi
done
ls -R "$out"
