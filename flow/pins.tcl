# Sourced before pin placement (PRE_IO_PLACEMENT_TCL). The placer orders the
# pins within each edge segment after the cells placed so far.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]
set table_height 42.0
set west_band $::env(KFIT_WEST_BAND)
set middle_band $::env(KFIT_MIDDLE_BAND)

proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach term [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
    }
  }
  return $names
}

# WEST: OBJECT STREAM, CLOCK AND RESET, BELOW THE TABLES
set top [expr {$die_h - $table_height - 4.0}]
set_io_pin_constraint -region left:4-[format %.2f $top] \
  -pin_names [ports obj_valid obj_sof obj_data* clk rst_n]

# EAST: CANDIDATE STREAM, BETWEEN THE LANES
set mid [expr {$die_h / 2.0}]
set_io_pin_constraint -region right:[format %.2f [expr {$mid - 30.0}]]-[format %.2f [expr {$mid + 30.0}]] \
  -pin_names [ports cand_valid cand_data*]

# SOUTH: APB AND SCAN, WEST OF LANE 1
set east [expr {$west_band + $middle_band}]
set_io_pin_constraint -region bottom:4-[format %.2f $east] \
  -pin_names [ports pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_*]
