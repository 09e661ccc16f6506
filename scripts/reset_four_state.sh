#!/usr/bin/env bash
# usage: scripts/reset_four_state.sh [FILE ...]
# each FILE is compiled in place of the RTL file of the same name
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${RESET_FOUR_STATE_OUT:-$root/build/reset_four_state}")
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out"
cd "$root"

# rtl files, with replacements
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
for replacement in "$@"; do
  found=0
  for i in "${!files[@]}"; do
    if [ "$(basename "${files[$i]}")" = "$(basename "$replacement")" ]; then
      files[$i]=$(realpath "$replacement")
      found=1
      echo "compiling $replacement in place of rtl/$(basename "$replacement")"
    fi
  done
  if [ $found -eq 0 ]; then
    echo "FAIL: $replacement replaces no RTL file"
    exit 1
  fi
done

# the cell models' specify blocks draw "sorry" notes from iverilog, and so do
# constant selects in always_comb; both are kept in the log only
start=$SECONDS
if ! iverilog -g2012 -s xtc_reset_four_state_tb -o "$out/four_state.vvp" \
    tb/xtc_reset_four_state_tb.sv "${files[@]}" rtl/models/fakeregfile_128x64.sv "$cells" \
    > "$out/compile.log" 2>&1; then
  grep -v -e "ifnone with an edge" -e "constant selects in always" "$out/compile.log" | head -20
  echo "FAIL: the RTL does not compile with iverilog -g2012"
  exit 1
fi
compiled=$((SECONDS - start))

vvp -n "$out/four_state.vvp" > "$out/simulation.log" 2>&1
grep -E "^(error|apb|checked|FOUR STATE)" "$out/simulation.log"
echo "compiled in $compiled s, simulated in $((SECONDS - start - compiled)) s"
grep -q "^FOUR STATE PASS" "$out/simulation.log"
