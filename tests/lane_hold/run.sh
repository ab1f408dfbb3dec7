#!/usr/bin/env bash
# Lane hold after a slip, per TAPS
set -euo pipefail

cd "$(dirname "$0")/../.."
build=build/bench/lane_hold
mkdir -p "$build"
taps_cases=(12 16 20)

# check the tools
for tool in iverilog vvp python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "lane_hold: $tool not found"
    echo "lane_hold: FAIL"
    exit 1
  fi
done

# collect the partition RTL and kit models
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("designs/grc_range.json"))["files"]))')
sources+=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
for source in "${sources[@]}"; do
  if [ ! -f "$source" ]; then
    echo "lane_hold: $source not found"
    echo "lane_hold: FAIL"
    exit 1
  fi
done

# Swap in any file given as an argument for the source of the same name, to try a modified copy.
for replacement in "$@"; do
  found=0
  for i in "${!sources[@]}"; do
    if [ "$(basename "${sources[$i]}")" = "$(basename "$replacement")" ]; then
      echo "lane_hold: using $replacement for ${sources[$i]}"
      sources[$i]=$replacement
      found=1
    fi
  done
  if [ $found = 0 ]; then
    echo "lane_hold: $replacement replaces no source" >&2
    exit 2
  fi
done

# run every TAPS case
failed=0
for taps in "${taps_cases[@]}"; do
  case_dir=$build/taps_$taps
  mkdir -p "$case_dir"
  started=$SECONDS

  echo "lane_hold: TAPS $taps compiling ${#sources[@]} files with iverilog"
  if ! iverilog -g2012 -DFUNCTIONAL -s lane_hold_tb -P "lane_hold_tb.TAPS=$taps" -o "$case_dir/sim.vvp" \
      tests/lane_hold/lane_hold_tb.sv "${sources[@]}" > "$case_dir/compile.log" 2>&1; then
    cat "$case_dir/compile.log"
    echo "lane_hold: TAPS $taps FAIL (compile)"
    failed=1
    continue
  fi

  echo "lane_hold: TAPS $taps simulating"
  status=0
  timeout 600 vvp -n "$case_dir/sim.vvp" 2>&1 | tee "$case_dir/sim.log" || status=${PIPESTATUS[0]}

  elapsed=$((SECONDS - started))
  if [ $status -ne 0 ]; then
    echo "lane_hold: TAPS $taps FAIL (simulator exit $status, ${elapsed} s)"
    failed=1
  elif grep -q "^LANE-HOLD PASS TAPS $taps\$" "$case_dir/sim.log"; then
    echo "lane_hold: TAPS $taps PASS (${elapsed} s)"
  elif grep -q "^LANE-HOLD FAIL TAPS $taps" "$case_dir/sim.log"; then
    echo "lane_hold: TAPS $taps FAIL (${elapsed} s)"
    failed=1
  else
    echo "lane_hold: TAPS $taps FAIL (no result line in $case_dir/sim.log, ${elapsed} s)"
    failed=1
  fi
done

if [ $failed != 0 ]; then
  echo "lane_hold: FAIL"
  exit 1
fi
echo "lane_hold: PASS"
