#!/usr/bin/env bash
# Four-state simulation of pecten_grc
set -euo pipefail

cd "$(dirname "$0")/../.."
build=build/bench/four_state
mkdir -p "$build"

# collect the RTL and kit models
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
sources+=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)

# Swap in any file given as an argument for the source of the same name, to try a modified copy.
for replacement in "$@"; do
  found=0
  for i in "${!sources[@]}"; do
    if [ "$(basename "${sources[$i]}")" = "$(basename "$replacement")" ]; then
      echo "four-state: using $replacement for ${sources[$i]}"
      sources[$i]=$replacement
      found=1
    fi
  done
  if [ $found = 0 ]; then
    echo "four-state: $replacement replaces no source" >&2
    exit 2
  fi
done

echo "four-state: compiling ${#sources[@]} files with iverilog"
if ! iverilog -g2012 -DFUNCTIONAL -s pecten_grc_x_tb -o "$build/sim.vvp" \
    tests/four_state/pecten_grc_x_tb.sv "${sources[@]}" > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  echo "four-state: compile failed"
  exit 1
fi
cat "$build/compile.log"

echo "four-state: simulating"
vvp -n "$build/sim.vvp" | tee "$build/sim.log"
if ! grep -q '^FOUR-STATE PASS$' "$build/sim.log"; then
  echo "four-state: FAIL"
  exit 1
fi
echo "four-state: PASS"
