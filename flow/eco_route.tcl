source $::env(SCRIPTS_DIR)/load.tcl

source [file join [file dirname [info script]] eco_hold.tcl]

# ROUTING
# Only the touched nets, which the remap left without wires, are routed;
# every other wire is held (flow/eco_hold.tcl). The result goes to the
# repair rounds of flow/eco_route_fix.tcl.
load_design 5_1_remap.odb 5_0_swap.sdc
set block [ord::get_db_block]

# NEW CELLS
# A wire on M1 or M2, or a via from M1, over a new cell can block its pins,
# and held it would leave the router a short, so such nets are routed again
# as well. Their wires are removed rather than left to the router: a net
# that the router rips up with its old wires in place can stop it with
# DRT-1231 on a pin of an untouched cell, as in run r08.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {[$block getDbUnitsPerMicron] / 10}]
set cover {}
set listing [open $::env(RESULTS_DIR)/5_1_remap_cells.txt]
while {[gets $listing line] >= 0} {
  lassign $line kind name
  if {$kind ne "added"} continue
  set box [[$block findInst $name] getBBox]
  dict lappend cover [expr {[$box yMin] / $row_height}] \
    [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}] [$box yMin] [$box yMax]]
}
close $listing
proc kfit_over_new_cell {shape} {
  global cover row_height
  if {[lindex $shape 0] eq "via"} {
    lassign $shape kind via x0 y0 layer
    if {$layer ne "M1"} { return 0 }
    set x1 $x0
    set y1 $y0
  } else {
    lassign $shape kind tech_layer x0 y0 x1 y1 layer
    if {$layer ni {M1 M2}} { return 0 }
  }
  for {set row [expr {$y0 / $row_height}]} {$row <= $y1 / $row_height} {incr row} {
    if {![dict exists $cover $row]} continue
    foreach zone [dict get $cover $row] {
      lassign $zone zone_x0 zone_x1 zone_y0 zone_y1
      if {$x1 >= $zone_x0 && $x0 <= $zone_x1 && $y1 >= $zone_y0 && $y0 <= $zone_y1} {
        return 1
      }
    }
  }
  return 0
}

set released 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [kfit_net_shapes $wire] {
    if {[kfit_over_new_cell $shape]} {
      incr released
      odb::dbWire_destroy $wire
      break
    }
  }
}
utl::info FLW 989 "$released routed nets over the new cells lose their wires and are routed again."

kfit_route_held $block $::env(REPORTS_DIR)/5_2_eco_route_drc.rpt $::env(LOG_DIR)/5_2_eco_route_drt.log

check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_route_antennas.log
global_connect
if {![design_is_routed]} {
  utl::error FLW 985 "The remapped database has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_route.odb
