source $::env(SCRIPTS_DIR)/load.tcl

# LIBERTY
# The swaps start from banned cells, which only the kit's own Liberty
# describes, and the timer's callback on swapMaster crashes on a cell that
# it cannot find, so this step reads the kit's files in place of the
# update's copies.
foreach corner $::env(CORNERS) {
  set key "[string toupper $corner]_LIB_FILES"
  set ::env($key) [lmap file $::env($key) {
    set kit [file join $::env(PLATFORM_DIR) lib NLDM [file tail $file]]
    expr {[file exists $kit] ? $kit : $file}
  }]
}

# START
# The ECO begins from the frozen, signed-off database as it is, kept beside
# the ECO's results so that every later step can be compared with it.
file copy -force $::env(KFIT_FROZEN_DB) $::env(RESULTS_DIR)/5_0_start.odb
file copy -force $::env(KFIT_FROZEN_SDC) $::env(RESULTS_DIR)/5_0_start.sdc
load_design 5_0_start.odb 5_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# BANNED LIST
set banned {}
set listing [open $::env(KFIT_BANNED)]
gets $listing
while {[gets $listing line] >= 0} {
  dict set banned [lindex $line 0] [lindex $line 1]
}
close $listing

# SWAPS
# A banned cell is replaced by the same function and drive in another
# threshold flavour, LVT first. Both share the footprint and the pin
# shapes, so the wires stay as they are.
set flavours {L R}
set swapped {}
# The AOI and OAI stacks have no allowed twin of the same footprint, and
# flow/eco_remap.tcl replaces them.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $banned $name] || [dict get $banned $name] eq "aoi_oai_3stack"} continue
  if {![regexp {^(.*_ASAP7_75t_)(SL|SRAM|L|R)$} $name -> stem flavour]} {
    utl::error FLW 950 "[$inst getName]: $name has no flavour suffix."
  }
  set replacement NULL
  foreach other $flavours {
    set candidate $stem$other
    if {[dict exists $banned $candidate]} continue
    set replacement [$db findMaster $candidate]
    if {$replacement ne "NULL"} break
  }
  if {$replacement eq "NULL"} {
    utl::error FLW 951 "[$inst getName]: no allowed flavour of $name in the loaded libraries."
  }
  if {[$replacement getWidth] != [$master getWidth] || [$replacement getHeight] != [$master getHeight]} {
    utl::error FLW 952 "[$inst getName]: [$replacement getName] differs in size from $name."
  }
  if {![$inst swapMaster $replacement]} {
    utl::error FLW 953 "[$inst getName]: $name could not be swapped for [$replacement getName]."
  }
  dict incr swapped "$name [$replacement getName]"
}

# REPORT
set total 0
dict for {pair count} $swapped {
  utl::info FLW 954 [format "%-28s -> %-28s %5d" {*}$pair $count]
  incr total $count
}
utl::info FLW 955 "$total banned instances swapped in place."

write_db $::env(RESULTS_DIR)/5_0_swap.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_0_swap.sdc
