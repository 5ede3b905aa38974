# Writes each placed instance's unit and box (um) for scripts/layout_png.py.
read_db $::env(KFIT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(KFIT_BOXES) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set unit [lindex [split $name "."] 0]
  if {[string match "u_lane*" $unit]} {
    set unit [string range $unit 0 [expr {[string first "]" $unit]}]]
  }
  if {[$master isBlock]} {
    set unit macro
  } elseif {![string match "u_*" $unit]} {
    set unit other
  }
  set box [$inst getBBox]
  puts $out "$unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
