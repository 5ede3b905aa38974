#!/usr/bin/env python3
"""Holds a placed database and the flow's settings to the floorplan and scan plan.

Usage: check_floorplan.py [--final] PLACED.odb [SCAN_CHAINS.txt]

With --final the database is the routed one: utilization is only printed
(the plan's measure is taken after global placement), and every signal wire
must lie on the signal layers.
"""
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# PLAN
ASPECT = 1.4
UTILIZATION_PCT = (54.0, 58.0)
CHANNEL = 5.0
SEED_CHANNEL = 3.0
TABLES = {"jet": "west", "ele": "west", "muon": "west", "cosh": "middle", "cos": "middle"}
CHAINS = {"clk": 7, "pclk": 1}
TAIL_REACH = 20.0
SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_LAYER = "M9"
WEST_PORTS = r"obj_valid|obj_sof|obj_data\[\d+\]|clk|rst_n"
EAST_PORTS = r"cand_valid|cand_data\[\d+\]"
SOUTH_PORTS = (r"pclk|presetn|psel|penable|pwrite|paddr\[\d+\]|pwdata\[\d+\]|prdata\[\d+\]"
               r"|pready|pslverr|scan_en|scan_mode|scan_in\[\d+\]|scan_out\[\d+\]")

REPORT = r"""
read_db $::env(KFIT_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {box} {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
puts "die [um [$block getDieArea]]"
puts "core [um [$block getCoreArea]]"

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    puts "macro [$inst getName] [$master getName] [$inst getOrient] [um [$inst getBBox]]"
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts "area $cell_area $macro_area"

foreach blockage [$block getBlockages] {
  puts "blockage [$blockage isSoft] [um [$blockage getBBox]]"
}

foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts "pin [$term getName] [$term getSigType] [[$box getTechLayer] getName] [um $box]"
    }
  }
  if {![llength [$term getBPins]]} {
    puts "unplaced [$term getName]"
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    puts "special [$net getName]"
  }
}

# Clock root of a flop: follow its clock pin back through buffers,
# inverters and clock gates to a port.
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return none }
    foreach term [$net getBTerms] { return [$term getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return none }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    if {$iterm eq "NULL"} { return none }
  }
  return none
}

set tails {}
foreach inst [$block getInsts] {
  if {[regexp {^u_scan_tail\..*\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set tails $index $inst
  }
}
# Next link of a chain from a net: a scan input, or the chain's scan_out
# buffer, reached directly or through hold buffers (routed database). The
# 300 ps hold uncertainty of pclk put more than eight on a link of chain 7
# in r07.
proc next_link {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
    if {[string match u_scan_tail.* [$inst getName]]} { return [list tail $inst] }
  }
  if {$depth >= 64} { return {} }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set found [next_link [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    if {[llength $found]} { return $found }
  }
  return {}
}

for {set chain 0} {$chain < 8} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  set length 0
  set roots {}
  set tail no
  set last ""
  while {$net ne "NULL"} {
    lassign [next_link $net 0] kind next
    if {$kind eq "tail"} {
      set tail [expr {[dict exists $tails $chain] && [dict get $tails $chain] eq $next ? "yes" : "no"}]
      break
    }
    if {$kind ne "flop"} break
    incr length
    dict incr roots [clock_root $next]
    set last $next
    set net [[$next findITerm QN] getNet]
    if {$length > 100000} break
  }
  set tail_y -1
  if {$last ne ""} {
    set tail_y [format %.3f [expr {[lindex [$last getLocation] 1] / $dbu}]]
  }
  puts "chain $chain $length $tail $tail_y [dict keys $roots]"
}

if {[info exists ::env(KFIT_FINAL)]} {
  set layers {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        dict incr layers [[$decoder getLayer] getName]
      }
    }
  }
  puts "wires [dict size $layers] [join [dict keys $layers]]"
}
"""


def facts(odb, final):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(REPORT)
        script = handle.name
    env = dict(os.environ, KFIT_ODB=odb)
    if final:
        env["KFIT_FINAL"] = "1"
    try:
        result = subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", script],
                                env=env, capture_output=True, text=True, check=False)
    finally:
        os.unlink(script)
    if result.returncode:
        sys.exit(f"openroad failed on {odb}:\n{result.stdout}\n{result.stderr}")
    return [line.split() for line in result.stdout.splitlines() if line.strip()]


def settings():
    values = {}
    with open(os.path.join(ROOT, "flow", "config.mk")) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
            if match:
                values[match.group(1)] = match.group(2).strip()
    return values


def main():
    arguments = sys.argv[1:]
    final = "--final" in arguments
    arguments = [argument for argument in arguments if argument != "--final"]
    if not arguments:
        sys.exit(__doc__)
    odb = arguments[0]
    chain_file = arguments[1] if len(arguments) > 1 else None
    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)
            print("FAIL", message)

    lines = facts(odb, final)
    die = next(list(map(float, line[1:])) for line in lines if line[0] == "die")
    core = next(list(map(float, line[1:])) for line in lines if line[0] == "core")
    core_w = core[2] - core[0]
    core_h = core[3] - core[1]

    # OUTLINE AND UTILIZATION
    die_w = die[2] - die[0]
    die_h = die[3] - die[1]
    check(abs(core_w / core_h - ASPECT) < 0.01, f"core is {core_w:.2f} x {core_h:.2f}, not {ASPECT}:1")
    check(abs(die_w / die_h - ASPECT) < 0.01, f"die is {die_w:.2f} x {die_h:.2f}, not {ASPECT}:1")
    cell_area, macro_area = next(map(float, line[1:3]) for line in lines if line[0] == "area")
    utilization = 100.0 * (cell_area + macro_area) / (core_w * core_h)
    print(f"utilization {utilization:.2f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")
    if not final:
        check(UTILIZATION_PCT[0] <= utilization <= UTILIZATION_PCT[1],
              f"utilization {utilization:.2f}% outside {UTILIZATION_PCT}")

    # MACROS AND KEEP-OUTS
    macros = [line for line in lines if line[0] == "macro"]
    soft = [list(map(float, line[2:])) for line in lines if line[0] == "blockage" and line[1] == "1"]
    values = settings()
    west_band = float(values["KFIT_WEST_BAND"])
    middle_band = float(values["KFIT_MIDDLE_BAND"])
    east_x0 = core[0] + west_band + middle_band
    check(len(macros) == 7, f"{len(macros)} macros, not 7")
    for _, name, master, orient, *box in macros:
        x0, y0, x1, y1 = map(float, box)
        if master == "fakeram7_256x32":
            table = re.search(r"u_ram_(\w+?)\.", name)
            band = TABLES.get(table.group(1) if table else "")
            check(band is not None, f"{name}: not a known table")
            check(orient == "MX", f"{name}: orientation {orient}, pins must face west with controls south (MX)")
            check(abs(y1 - core[3]) < 0.05, f"{name}: top {y1} not flush with the core edge {core[3]}")
            if band == "west":
                check(x1 <= core[0] + west_band + 0.5, f"{name}: outside the west band")
            elif band == "middle":
                check(core[0] + west_band <= x0 and x1 <= east_x0 + 0.5, f"{name}: outside the middle band")
            keepout = CHANNEL
        else:
            lane = re.search(r"u_lane\\?\[(\d)\\?\]", name)
            check(master == "fakeram7_64x28" and lane is not None, f"{name}: unexpected macro")
            check(orient == "R0", f"{name}: orientation {orient}, pins must face west (R0)")
            check(x0 >= east_x0, f"{name}: outside the east band")
            middle = core[1] + core_h / 2.0
            if lane:
                north = lane.group(1) == "0"
                check((y0 > middle) == north, f"{name}: in the wrong half for lane {lane.group(1)}")
            keepout = SEED_CHANNEL
        channel = [b for b in soft if abs(b[2] - x0) < 0.05 and b[2] - b[0] >= keepout - 0.05
                   and b[1] <= y0 + 0.05 and b[3] >= y1 - 0.05]
        check(channel, f"{name}: no soft keep-out of {keepout} um on its pin side")

    # PINS
    pins = [line for line in lines if line[0] == "pin"]
    for line in lines:
        if line[0] == "unplaced":
            check(False, f"port {line[1]} is not placed")
    for _, name, kind, layer, *box in pins:
        x0, y0, x1, y1 = map(float, box)
        if kind in ("POWER", "GROUND"):
            check(layer == SUPPLY_LAYER, f"supply pin {name} on {layer}, not {SUPPLY_LAYER}")
            continue
        check(layer in SIGNAL_LAYERS, f"pin {name} on {layer}")
        if re.fullmatch(WEST_PORTS, name):
            check(x0 <= die[0] + 0.01, f"pin {name} not on the west edge")
        elif re.fullmatch(EAST_PORTS, name):
            check(x1 >= die[2] - 0.01, f"pin {name} not on the east edge")
        elif re.fullmatch(SOUTH_PORTS, name):
            check(y0 <= die[1] + 0.01, f"pin {name} not on the south edge")
            check(x1 <= east_x0, f"pin {name} east of the lane 1 region")
        else:
            check(False, f"pin {name} has no planned edge")
    specials = {line[1] for line in lines if line[0] == "special"}
    check(not specials, f"special wires on signal nets: {sorted(specials)[:5]}")

    # ROUTING LAYERS
    check(values.get("MIN_ROUTING_LAYER") == "M2", "MIN_ROUTING_LAYER is not M2")
    check(values.get("MAX_ROUTING_LAYER") == "M7", "MAX_ROUTING_LAYER is not M7")
    if final:
        wires = next((line for line in lines if line[0] == "wires"), None)
        check(wires is not None and int(wires[1]) > 0, "no signal wire in the routed database")
        if wires:
            print(f"signal wire layers {' '.join(sorted(wires[2:]))}")
            outside = [layer for layer in wires[2:] if layer not in ("M1",) + SIGNAL_LAYERS]
            check(not outside, f"signal wires on {outside}")

    # SCAN CHAINS
    chains = [line for line in lines if line[0] == "chain"]
    per_clock = {}
    for _, number, length, tail, tail_y, *roots in chains:
        check(int(length) > 0, f"chain {number} is empty")
        check(tail == "yes", f"chain {number} does not end on its scan_out buffer")
        check(float(tail_y) - core[1] <= TAIL_REACH,
              f"chain {number} ends {float(tail_y) - core[1]:.1f} um from the south edge, where scan_out is")
        check(len(roots) == 1, f"chain {number} mixes clocks {roots}")
        if roots:
            per_clock[roots[0]] = per_clock.get(roots[0], 0) + 1
    check(per_clock == CHAINS, f"chains per clock {per_clock}, planned {CHAINS}")
    if chain_file:
        listed = {}
        with open(chain_file) as handle:
            for line in handle:
                if line.startswith("chain "):
                    words = line.split()
                    listed[words[1]] = int(words[3])
        for _, number, length, *_ in chains:
            check(listed.get(number) == int(length),
                  f"chain {number}: {length} flops in the database, {listed.get(number)} in {chain_file}")

    if failures:
        print(f"CHECK FLOORPLAN FAIL: {len(failures)} problems")
        sys.exit(1)
    print("CHECK FLOORPLAN PASS")


if __name__ == "__main__":
    main()
