#!/usr/bin/env bash
# Usage: [KFIT_ODB=...] scripts/views.sh [STEP...], with the steps gds lef verilog SS FF func shift
# (all by default), paths relative to the repository.
set -euo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
odb=${KFIT_ODB:-build/flow/results/asap7/kfit/base/6_final.odb}
gds=${KFIT_GDS:-${odb%.odb}.gds}
func_sdc=${KFIT_SDC_FUNC:-flow/kfit_func.sdc}
shift_sdc=${KFIT_SDC_SHIFT:-flow/kfit_shift.sdc}
views=${KFIT_VIEWS:-build/views}
cpus=${VIEWS_CPUS:-4-6}
threads=${VIEWS_THREADS:-3}

# The flow's environment leaves the test controls open. The views hold them
# by the case analysis of each mode.
unset KFIT_SCAN_FREE

steps=("$@")
if [ ${#steps[@]} -eq 0 ]; then
  steps=(gds lef verilog SS FF func shift)
fi
mkdir -p "$views/logs" "$views/undriven"

problem() {
  echo "VIEWS FAIL: $*" >&2
  return 1
}

needs() {
  for file in "$@"; do
    [ -s "$file" ] || problem "missing input $file" || return 1
  done
}

holds() {
  grep -Eq "$2" "$1" || problem "$1 does not contain '$2'"
}

# session VIEW LOG [SDC] [TOOL]
session() {
  local view=$1 log=$views/logs/$2.log sdc=${3:-} tool=${4:-openroad}
  echo "views: $2 from $odb"
  if ! env KFIT_VIEW="$view" KFIT_ODB="$odb" KFIT_VIEWS="$views" KFIT_SDC="$sdc" \
      taskset -c "$cpus" "$tool" -exit -no_splash -threads "$threads" scripts/views.tcl > "$log" 2>&1; then
    tail -n 20 "$log" >&2
    problem "$2: $tool stopped, see $log"
    return 1
  fi
  if grep -E '^\[ERROR|^Error' "$log" >&2; then
    problem "$2: errors in $log"
    return 1
  fi
}

slacks() {
  grep '^worst slack' "$views/logs/$1.log" | tr '\n' ' '
}

# STEPS
make_lef() {
  needs "$odb" || return 1
  session lef lef || return 1
  holds "$views/kfit.lef" '^MACRO kfit$' && holds "$views/kfit.lef" '^  PIN clk$' && holds "$views/kfit.lef" '^END kfit$' || return 1
  local pins ports
  pins=$(grep -c '^  PIN ' "$views/kfit.lef")
  ports=$(grep -c '^    PORT$' "$views/kfit.lef")
  if [ "$pins" -ne "$ports" ]; then
    problem "$views/kfit.lef has $pins pins but shapes for only $ports"
  fi
}

make_verilog() {
  needs "$odb" || return 1
  session verilog verilog || return 1
  holds "$views/kfit.v" '^module kfit ' && holds "$views/kfit.v" '^endmodule' || return 1
  if grep -Eq '^ *(TAPCELL|FILLER|DECAP)' "$views/kfit.v"; then
    problem "$views/kfit.v still has fill, decap or tap cells"
  fi
}

# write_timing_model counts the driving cell of the clock port into every
# arc, so each corner reads a copy of the functional constraints without
# set_driving_cell.
make_corner() {
  local corner=$1
  local undriven=$views/undriven/kfit_func.sdc
  needs "$odb" "$func_sdc" || return 1
  grep -v '^[[:space:]]*set_driving_cell' "$func_sdc" > "$undriven"
  if grep -q 'set_driving_cell' "$undriven"; then
    problem "$undriven still sets a driving cell"
    return 1
  fi
  session "$corner" "$corner" "$undriven" || return 1
  holds "$views/kfit_$corner.spef" '^\*DESIGN "kfit"' && holds "$views/kfit_$corner.spef" '^\*D_NET' &&
    holds "$views/kfit_$corner.lib" '^ *cell \("?kfit"?\)' && holds "$views/kfit_$corner.lib" 'pin\("?clk"?\)'
}

# The written constraints are read back on the netlist and SPEF alone, and
# must time the design exactly as the database did.
make_mode() {
  local mode=$1 sdc=$2
  needs "$odb" "$sdc" "$views/kfit.v" "$views/kfit_SS.spef" "$views/kfit_FF.spef" || return 1
  session "$mode" "$mode" "$sdc" || return 1
  holds "$views/kfit_$mode.sdc" '^create_clock -name clk ' && holds "$views/kfit_$mode.sdc" '^set_propagated_clock' || return 1
  session check "check_$mode" "$views/kfit_$mode.sdc" sta || return 1
  local written read
  written=$(slacks "$mode")
  read=$(slacks "check_$mode")
  if [ -z "$written" ] || [ "$written" != "$read" ]; then
    problem "$views/kfit_$mode.sdc times the netlist at '$read', the database at '$written'"
  fi
}

make_gds() {
  needs "$odb" "$gds" || return 1
  if [ "$gds" -ot "$odb" ]; then
    problem "$gds is older than $odb"
    return 1
  fi
  # A GDSII stream opens with its HEADER record (length 6, type 0002).
  if [ "$(head -c 4 "$gds" | od -An -tx1 | tr -d ' \n')" != 00060002 ]; then
    problem "$gds is not a GDSII stream"
    return 1
  fi
  cp "$gds" "$views/kfit.gds"
  cmp -s "$gds" "$views/kfit.gds" || problem "$views/kfit.gds differs from $gds"
}

# Each step removes its outputs first and again when it fails, so that no
# empty or partial view is left.
for step in "${steps[@]}"; do
  case $step in
    lef) outputs=("$views/kfit.lef"); command=(make_lef) ;;
    verilog) outputs=("$views/kfit.v"); command=(make_verilog) ;;
    SS|FF) outputs=("$views/kfit_$step.spef" "$views/kfit_$step.lib"); command=(make_corner "$step") ;;
    func) outputs=("$views/kfit_func.sdc"); command=(make_mode func "$func_sdc") ;;
    shift) outputs=("$views/kfit_shift.sdc"); command=(make_mode shift "$shift_sdc") ;;
    gds) outputs=("$views/kfit.gds"); command=(make_gds) ;;
    *) problem "unknown step $step" || exit 1 ;;
  esac
  rm -f "${outputs[@]}"
  start=$SECONDS
  if ! "${command[@]}"; then
    rm -f "${outputs[@]}"
    exit 1
  fi
  for file in "${outputs[@]}"; do
    if [ ! -s "$file" ]; then
      rm -f "${outputs[@]}"
      problem "$file is empty" || exit 1
    fi
  done
  echo "views: $step done in $((SECONDS - start)) s: $(du -h "${outputs[@]}" | awk '{printf "%s %s  ", $2, $1}')"
done
echo "VIEWS PASS: ${steps[*]} in $views"
