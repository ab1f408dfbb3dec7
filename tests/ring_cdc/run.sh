#!/usr/bin/env bash
# Ring crossing test with skewed synchronizer inputs
set -euo pipefail

cd "$(dirname "$0")/../.."
build=build/bench/ring_cdc
mkdir -p "$build"

for tool in iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "ring-cdc: $tool not found" >&2
    exit 2
  fi
done

# The testbench model of grc_sync stands in for rtl/grc_sync.sv, so that each bit gets its own wire delay.
sources=(
  tests/ring_cdc/grc_ring_cdc_tb.sv
  tests/ring_cdc/grc_sync_skewed.sv
  rtl/grc_ring_cdc.sv
)

# Swap in any file given as an argument for the source of the same name, to try a modified copy.
for replacement in "$@"; do
  found=0
  for i in "${!sources[@]}"; do
    if [ "$(basename "${sources[$i]}")" = "$(basename "$replacement")" ]; then
      echo "ring-cdc: using $replacement for ${sources[$i]}"
      sources[$i]=$replacement
      found=1
    fi
  done
  if [ $found = 0 ]; then
    echo "ring-cdc: $replacement replaces no source" >&2
    exit 2
  fi
done

echo "ring-cdc: compiling ${#sources[@]} files with iverilog"
if ! iverilog -g2012 -s grc_ring_cdc_tb -o "$build/sim.vvp" "${sources[@]}" > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  echo "ring-cdc: compile failed"
  exit 1
fi
cat "$build/compile.log"

# Run the bench and check that it printed the expected number of results and its closing line.
failed=0
simulate() {
  local log=$1
  local expected=$2
  shift 2
  if ! vvp -n "$build/sim.vvp" "$@" | tee "$log"; then
    echo "ring-cdc: simulator failed"
    failed=1
    return
  fi
  local results
  results=$(grep -cE '^ring-cdc: (PASS|FAIL) ' "$log" || true)
  if ! grep -q '^ring-cdc: done ' "$log" || [ "$results" != "$expected" ]; then
    echo "ring-cdc: FAIL, the run ended without its $expected results"
    failed=1
  fi
  if grep -q '^ring-cdc: FAIL ' "$log"; then
    failed=1
  fi
}

echo "ring-cdc: simulating the handshake scenarios"
simulate "$build/sim.log" 7

# Only a fresh simulation starts with every register unknown, so power up once for each start of the
# core reset, in core cycles after the ring reset, and each phase of the core clock.
placements=(-16:0.5 -9:4.2 -4:7.9 0:2.1 3:6.0 6:0.5 12:4.2 30:7.9)
for placement in "${placements[@]}"; do
  shift_cycles=${placement%:*}
  offset=${placement#*:}
  echo "ring-cdc: simulating power-up, core reset $shift_cycles core cycles after the ring reset"
  simulate "$build/power_up_$shift_cycles.log" 1 +power_up="$shift_cycles" +core_offset="$offset"
done

if [ $failed != 0 ]; then
  echo "ring-cdc: FAIL"
  exit 1
fi
echo "ring-cdc: PASS"
