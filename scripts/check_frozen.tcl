# Usage: KFIT_START=start.odb KFIT_ODB=eco.odb openroad -exit -no_splash scripts/check_frozen.tcl

# Every macro's master, place, orientation and status, and every shape of
# the supply nets' special wiring, as sorted lines.
proc frozen_lines {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros [list [$inst getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set layer [$via getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  odb::dbDatabase_destroy $db
  return [list [lsort $macros] [lsort $shapes]]
}

# COMPARISON
lassign [frozen_lines $::env(KFIT_START)] start_macros start_shapes
lassign [frozen_lines $::env(KFIT_ODB)] macros shapes
puts "start: [llength $start_macros] macros, [llength $start_shapes] supply shapes ($::env(KFIT_START))"
puts "final: [llength $macros] macros, [llength $shapes] supply shapes ($::env(KFIT_ODB))"

set failures 0
if {[llength $start_macros] == 0 || [llength $start_shapes] == 0} {
  puts "FROZEN FAIL: the start database holds no macro or no supply wiring"
  exit 1
}
foreach {what before after} [list macro $start_macros $macros "supply shape" $start_shapes $shapes] {
  set seen_before [dict create]
  set seen_after [dict create]
  foreach line $before { dict set seen_before $line 1 }
  foreach line $after { dict set seen_after $line 1 }
  set missing [lmap line $before { expr {[dict exists $seen_after $line] ? [continue] : $line} }]
  set added [lmap line $after { expr {[dict exists $seen_before $line] ? [continue] : $line} }]
  foreach line [lrange $missing 0 4] { puts "  $what changed or removed: $line" }
  foreach line [lrange $added 0 4] { puts "  $what added or changed: $line" }
  if {[llength $missing] || [llength $added]} {
    puts "$what: [llength $missing] of the start missing, [llength $added] new"
    incr failures
  }
}

if {$failures} {
  puts "FROZEN FAIL: macro placement or supply grid differs from the start"
  exit 1
}
puts "FROZEN PASS: macro placement and supply grid equal the start"
