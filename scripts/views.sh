#!/usr/bin/env bash
# Usage: [KFIT_ODB=...] [KFIT_VIEWS=...] scripts/views.sh [STEP...], with the steps
# verilog lef gds SS TT FF func shift (all by default), or check-STEP to read
# back a view already written. Paths are relative to the repository.
set -euo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
odb=${KFIT_ODB:-build/flow/results/asap7/kfit/base/6_final.odb}
gds=${KFIT_GDS:-${odb%.odb}.gds}
func_sdc=${KFIT_SDC_FUNC:-flow/kfit_func.sdc}
shift_sdc=${KFIT_SDC_SHIFT:-flow/kfit_shift.sdc}
rcx_rules=${KFIT_RCX_RULES:-$FLOW_HOME/platforms/asap7/rcx_patterns.rules}
set_rc=${KFIT_SET_RC:-flow/set_rc.tcl}
lib_dir=${KFIT_LIB_DIR:-}
views=${KFIT_VIEWS:-build/views}
python=${PYTHON_EXE:-python3}
cpus=${VIEWS_CPUS:-4-6}
threads=${VIEWS_THREADS:-3}

# The flow's environment leaves the test controls open. The views hold them
# by the case analysis of each mode.
unset KFIT_SCAN_FREE

steps=("$@")
if [ ${#steps[@]} -eq 0 ]; then
  steps=(verilog lef gds SS TT FF func shift)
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

# session VIEW LOG [SDC] [TOOL] [CORNER]
session() {
  local view=$1 log=$views/logs/$2.log sdc=${3:-} tool=${4:-openroad} corner=${5:-}
  echo "views: $2"
  # The log may be a link into another folder of views, so it is replaced
  # rather than written through.
  rm -f "$log"
  if ! env KFIT_VIEW="$view" KFIT_ODB="$odb" KFIT_VIEWS="$views" KFIT_SDC="$sdc" KFIT_CORNER="$corner" \
      KFIT_RCX_RULES="$rcx_rules" KFIT_SET_RC="$set_rc" KFIT_LIB_DIR="$lib_dir" \
      taskset -c "$cpus" "$tool" -exit -no_splash -threads "$threads" scripts/views.tcl > "$log" 2>&1; then
    grep '^VIEW FAULT' "$log" >&2 || grep -v '^Warning 1212' "$log" | tail -n 20 >&2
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

# READ-BACK
check_verilog() {
  needs "$views/kfit.v" || return 1
  holds "$views/kfit.v" '^module kfit ' && holds "$views/kfit.v" '^endmodule' || return 1
  if grep -Eq '^ *(TAPCELL|FILLER|DECAP)' "$views/kfit.v"; then
    problem "$views/kfit.v still has fill, decap or tap cells"
    return 1
  fi
  rm -f "$views/logs/ports.txt"
  session ports read_verilog "" sta || return 1
  needs "$views/logs/ports.txt"
}

check_lef() {
  needs "$views/kfit.lef" "$views/logs/ports.txt" || return 1
  session read_lef read_lef || return 1
  grep '^kfit.lef:' "$views/logs/read_lef.log"
}

check_gds() {
  needs "$views/kfit.gds" "$views/kfit.lef" || return 1
  # A GDSII stream opens with its HEADER record (length 6, type 0002).
  if [ "$(head -c 4 "$views/kfit.gds" | od -An -tx1 | tr -d ' \n')" != 00060002 ]; then
    problem "$views/kfit.gds is not a GDSII stream"
    return 1
  fi
  local log=$views/logs/read_gds.log
  rm -f "$log"
  if ! taskset -c "$cpus" "$python" scripts/views_gds.py "$views/kfit.gds" "$views/kfit.lef" > "$log" 2>&1; then
    cat "$log" >&2
    problem "$views/kfit.gds: klayout read-back failed, see $log"
    return 1
  fi
  grep '^VIEW READ' "$log"
}

check_corner() {
  local corner=$1
  needs "$views/kfit_$corner.lib" "$views/kfit_$corner.spef" "$views/logs/ports.txt" || return 1
  holds "$views/kfit_$corner.spef" '^\*DESIGN "kfit"' && holds "$views/kfit_$corner.spef" '^\*D_NET' || return 1
  session read_lib "read_lib_$corner" "" sta "$corner" || return 1
  grep "^kfit_$corner.lib:" "$views/logs/read_lib_$corner.log"
}

# The written constraints are read back on the netlist and SPEF alone, and
# must time the design at SS and FF exactly as the database did. The
# database session holds only those two corners, as sign-off does, so the
# TT slack of the netlist is reported but has nothing to match.
check_mode() {
  local mode=$1
  needs "$views/kfit.v" "$views/kfit_$mode.sdc" "$views/kfit_SS.spef" "$views/kfit_TT.spef" "$views/kfit_FF.spef" || return 1
  session check "check_$mode" "$views/kfit_$mode.sdc" sta || return 1
  local written read
  written=$(slacks "$mode")
  read=$(slacks "check_$mode" | sed 's/worst slack typical [a-z]* [-0-9.]* //g')
  if [ -z "$written" ] || [ "$written" != "$read" ]; then
    problem "$views/kfit_$mode.sdc times the netlist at '$read', the database at '$written'"
    return 1
  fi
  slacks "check_$mode"
  echo
}

# STEPS
make_lef() {
  needs "$odb" || return 1
  session lef lef || return 1
  check_lef
}

make_verilog() {
  needs "$odb" || return 1
  session verilog verilog || return 1
  check_verilog
}

# write_timing_model counts the driving cell of the clock port into every
# arc, so each corner reads a copy of the functional constraints without
# set_driving_cell.
make_corner() {
  local corner=$1
  local undriven=$views/undriven/kfit_func.sdc
  needs "$odb" "$func_sdc" "$rcx_rules" "$set_rc" "$views/logs/ports.txt" || return 1
  grep -v '^[[:space:]]*set_driving_cell' "$func_sdc" > "$undriven"
  if grep -q 'set_driving_cell' "$undriven"; then
    problem "$undriven still sets a driving cell"
    return 1
  fi
  echo "views: $corner with $rcx_rules and $set_rc"
  session "$corner" "$corner" "$undriven" || return 1
  check_corner "$corner"
}

make_mode() {
  local mode=$1 sdc=$2
  needs "$odb" "$sdc" "$set_rc" "$views/kfit_SS.spef" "$views/kfit_FF.spef" || return 1
  session "$mode" "$mode" "$sdc" || return 1
  holds "$views/kfit_$mode.sdc" '^create_clock -name clk ' && holds "$views/kfit_$mode.sdc" '^set_propagated_clock' || return 1
  check_mode "$mode"
}

make_gds() {
  needs "$odb" "$gds" || return 1
  if [ "$gds" -ot "$odb" ]; then
    problem "$gds is older than $odb"
    return 1
  fi
  cp "$gds" "$views/kfit.gds"
  cmp -s "$gds" "$views/kfit.gds" || problem "$views/kfit.gds differs from $gds" || return 1
  check_gds
}

# Each step removes its outputs first and again when it fails, so that no
# empty or partial view is left. A read-back step leaves the views alone.
for step in "${steps[@]}"; do
  outputs=()
  case $step in
    verilog) outputs=("$views/kfit.v"); command=(make_verilog) ;;
    lef) outputs=("$views/kfit.lef"); command=(make_lef) ;;
    gds) outputs=("$views/kfit.gds"); command=(make_gds) ;;
    SS|TT|FF) outputs=("$views/kfit_$step.spef" "$views/kfit_$step.lib"); command=(make_corner "$step") ;;
    func) outputs=("$views/kfit_func.sdc"); command=(make_mode func "$func_sdc") ;;
    shift) outputs=("$views/kfit_shift.sdc"); command=(make_mode shift "$shift_sdc") ;;
    check-verilog) command=(check_verilog) ;;
    check-lef) command=(check_lef) ;;
    check-gds) command=(check_gds) ;;
    check-SS|check-TT|check-FF) command=(check_corner "${step#check-}") ;;
    check-func|check-shift) command=(check_mode "${step#check-}") ;;
    *) problem "unknown step $step" || exit 1 ;;
  esac
  if [ ${#outputs[@]} -gt 0 ]; then
    rm -f "${outputs[@]}"
  fi
  start=$SECONDS
  if ! "${command[@]}"; then
    if [ ${#outputs[@]} -gt 0 ]; then
      rm -f "${outputs[@]}"
    fi
    exit 1
  fi
  for file in "${outputs[@]}"; do
    if [ ! -s "$file" ]; then
      rm -f "${outputs[@]}"
      problem "$file is empty" || exit 1
    fi
  done
  if [ ${#outputs[@]} -gt 0 ]; then
    echo "views: $step done in $((SECONDS - start)) s: $(du -h "${outputs[@]}" | awk '{printf "%s %s  ", $2, $1}')"
  else
    echo "views: $step done in $((SECONDS - start)) s"
  fi
done
echo "VIEWS PASS: ${steps[*]} in $views"
