#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/four_state
mkdir -p "$build"

for tool in iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FOUR-STATE FAIL: $tool not found"
    exit 1
  fi
done

# SOURCES: the design's files and the macro models of the sign-off configuration
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
macros=$(python3 -c 'import tomllib; print(" ".join(m for item in tomllib.load(open("signoff/kfit.toml", "rb")).get("macro", []) for m in item["model"]))')

# COMPILE
# Concurrent assertions are left out because Icarus cannot evaluate them.
if ! iverilog -g2012 -gno-assertions -s icarus_reset_x -o "$build/sim" \
    $rtl $macros tb/icarus_cells.sv tb/icarus_reset_x.sv > "$build/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$build/compile.log" | head -n 40
  echo "FOUR-STATE FAIL: Icarus cannot compile the design (log in $build/compile.log)"
  exit 1
fi

# SIMULATE
status=0
vvp -n "$build/sim" > "$build/sim.log" 2>&1 || status=$?
grep -v '\$finish called' "$build/sim.log"
if [ "$status" -ne 0 ] || ! grep -qx "FOUR-STATE PASS" "$build/sim.log" || grep -q "FOUR-STATE FAIL" "$build/sim.log"; then
  echo "FOUR-STATE FAIL: see $build/sim.log"
  exit 1
fi
