#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

odb=${KFIT_ODB:-build/flow/results/asap7/kfit/base/6_final.odb}
chains=${KFIT_CHAINS:-build/flow/base/scan_chains.txt}
build=${KFIT_SCAN_BUILD:-build/scan_shift}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit=$flow_home/platforms/asap7/verilog/stdcell
jobs=${KFIT_SCAN_JOBS:-4}

fail() {
  echo "SCAN-SHIFT FAIL: $*"
  exit 1
}

# TOOLS AND FILES
for tool in openroad verilator python3 make c++; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$odb" "$chains" sim/fakeram7_256x32.sv sim/fakeram7_64x28.sv tb/scan_cells.sv tb/kfit_scan_tb.sv \
    "$kit/empty.v"; do
  [ -f "$file" ] || fail "$file not found"
done
groups="AO_RVT_TT_201020 OA_RVT_TT_201020 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020"
for group in $groups; do
  [ -f "$kit/asap7sc7p5t_$group.v" ] || fail "$kit/asap7sc7p5t_$group.v not found"
done

rm -rf "$build/cells" "$build"/*.log "$build/kfit.v" "$build/trace.txt" "$build/masters.txt" "$build/result.txt"
mkdir -p "$build/cells"
echo "database $odb"
echo "listing  $chains"

# NETLIST AND CHAIN WALK
start=$SECONDS
KFIT_ODB=$odb KFIT_CHAINS=$chains KFIT_NETLIST=$build/kfit.v KFIT_MASTERS=$build/masters.txt \
  KFIT_TRACE=$build/trace.txt openroad -exit -no_splash scripts/scan_netlist.tcl > "$build/netlist.log" 2>&1 \
  || fail "openroad could not write the netlist (log in $build/netlist.log)"
for file in kfit.v masters.txt trace.txt; do
  [ -s "$build/$file" ] || fail "openroad wrote no $file (log in $build/netlist.log)"
done
echo "netlist written in $((SECONDS - start)) s"

# CELL MODELS
# The kit's combinational models are RVT only. The LVT and SLVT cells have the same function
# and pins, so renamed copies stand in for them.
models=()
for group in $groups; do
  models+=("$kit/asap7sc7p5t_$group.v")
  for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$kit/asap7sc7p5t_$group.v" > "$build/cells/${group}_$flavour.v"
    models+=("$build/cells/${group}_$flavour.v")
  done
done
models+=("$kit/empty.v")
for flavour in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$kit/empty.v" > "$build/cells/empty_$flavour.v"
  models+=("$build/cells/empty_$flavour.v")
done
models+=(tb/scan_cells.sv sim/fakeram7_256x32.sv sim/fakeram7_64x28.sv)

# Every master of the netlist needs a model.
missing=$(python3 - "$build/masters.txt" "${models[@]}" <<'EOF'
import re
import sys
defined = set()
for path in sys.argv[2:]:
    text = open(path).read()
    defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    for kind, size, flavour in re.findall(r"^`KFIT_(SDFH|ICG)\((\w+),\s*(\w+)\)", text, re.M):
        defined.add(f"{kind}x{size}_ASAP7_75t_{flavour}")
for line in open(sys.argv[1]):
    name = line.split()[0]
    if name not in defined:
        print(name)
EOF
) || fail "cannot compare the netlist's masters with the models"
[ -z "$missing" ] || fail "no model for: $(echo $missing)"

# BUILD
# The C++ is compiled without optimization, because the build is the long step and the shift
# still runs in well under a minute.
start=$SECONDS
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps --x-assign unique --x-initial unique --top-module kfit_scan_tb \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -Mdir "$build/obj" -o sim \
  tb/kfit_scan_tb.sv "$build/kfit.v" "${models[@]}" > "$build/build.log" 2>&1 \
  || fail "Verilator cannot build the netlist (log in $build/build.log)"
echo "simulator built in $((SECONDS - start)) s"

# SHIFT
# The pattern is twice the longest chain, so every chain compares at least its own length of
# bits. Verilator has two states only, so the shift is run from all-zero and from all-one start
# values. A compared bit that differs between the two depends on a start value or an undriven
# net, which a four-state run would show as X.
longest=$(awk -F '\t' '$3 > n { n = $3 } END { print n + 0 }' "$build/trace.txt")
[ "$longest" -gt 0 ] || fail "the listing holds no chain"
cycles=$((2 * longest))
pclk_chains=$(awk -F '\t' '$2 == "pclk" { mask += 2 ^ $1 } END { printf "%x", mask }' "$build/trace.txt")
logs=()
for start_value in 0 1; do
  start=$SECONDS
  "$build/obj/sim" +verilator+rand+reset+$start_value +cycles=$cycles +pclk_chains=$pclk_chains \
    +log="$build/shift_$start_value.log" > "$build/sim_$start_value.log" 2>&1 \
    || fail "simulation from start value $start_value stopped (log in $build/sim_$start_value.log)"
  grep -q "^SCAN-SHIFT DONE" "$build/sim_$start_value.log" \
    || fail "simulation from start value $start_value gave no verdict (log in $build/sim_$start_value.log)"
  echo "shift of $cycles cycles from start value $start_value in $((SECONDS - start)) s"
  logs+=("$build/shift_$start_value.log")
done

# CHECK
python3 scripts/scan_shift_check.py "$build/trace.txt" "$cycles" "${logs[@]}" | tee "$build/result.txt"
