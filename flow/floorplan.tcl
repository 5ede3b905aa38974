# Sourced after the core is made (POST_FLOORPLAN_TCL). Finds the tables by
# master and name, places them along the data flow, and keeps their pin
# channels free for hold buffers and wires.

source $::env(KFIT_SCAN_TCL)

# SCAN FLOPS
kfit_scan_swap

# GEOMETRY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]

set west_band $::env(KFIT_WEST_BAND)
set middle_band $::env(KFIT_MIDDLE_BAND)
set east_x0 [expr {$core_x0 + $west_band + $middle_band}]
set channel 5.0                                  ;# pin side of each table
set seed_channel 3.0                             ;# pin side of each seed table

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "$master $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc snap {value} {
  return [expr {round($value * 1000.0) / 1000.0}]
}

# The pins sit on the west edge (M4). MX keeps them west and puts address,
# enables and clock at the south end, next to the logic under the table.
# place_macro aligns the pins to the tracks and may round the location up,
# so a table meant to be flush with the core's top edge is moved down until
# it is inside.
proc place_table {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set top [[[ord::get_db_block] getCoreArea] yMax]
  for {set try 0} {$try < 4} {incr try} {
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name [$inst getName] -location [list [snap $x] [snap $y]] -orientation $orient
    set over [expr {[[$inst getBBox] yMax] - $top}]
    if {$over <= 0} break
    set y [expr {$y - double($over) / $dbu - 0.024}]
  }
  $inst setPlacementStatus FIRM
}

proc soft_blockage {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# WEST BAND: JET, ELECTRON AND MUON TABLES
set x [expr {$core_x0 + $channel}]
foreach name {jet ele muon} {
  set inst [find_macro fakeram7_256x32 "u_event*u_ram_${name}*"]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  place_table $inst $x [expr {$core_y1 - $height}] MX
  soft_blockage [expr {$x - $channel}] [expr {$core_y1 - $height}] $x $core_y1
  set x [expr {$x + $width + $channel}]
}

# MIDDLE BAND: COSH AND COS TABLES
set x [expr {$core_x0 + $west_band + $channel}]
foreach name {cosh cos} {
  set inst [find_macro fakeram7_256x32 "u_pair*u_ram_${name}.*"]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  place_table $inst $x [expr {$core_y1 - $height}] MX
  soft_blockage [expr {$x - $channel}] [expr {$core_y1 - $height}] $x $core_y1
  set x [expr {$x + $width + $channel}]
}

# EAST BAND: SEED TABLES
# Each seed read sits inside its lane's 16-cycle loop, so the table goes to
# the middle of the lane: lane 0 in the north half, lane 1 in the south.
foreach lane {0 1} {
  set inst [find_macro fakeram7_64x28 "u_lane*${lane}*u_fit*u_ram_seed*"]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set x [expr {$east_x0 + ($core_x1 - $east_x0 - $width) / 2.0}]
  set y [expr {$core_y0 + $core_h * (3 - 2 * $lane) / 4.0 - $height / 2.0}]
  set y [expr {$core_y0 + round(($y - $core_y0) / 0.27) * 0.27}]
  place_table $inst $x $y R0
  soft_blockage [expr {$x - $seed_channel}] $y $x [expr {$y + $height}]
}
