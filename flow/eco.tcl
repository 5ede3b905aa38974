source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# CONSTRAINTS
# The same reading as after the tree, so that port budgets follow it.
set ::clock_tree_built 1
source $::env(KFIT_SDC_FUNC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# Extracted from the routed wires, the same for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
report_worst_slack -max
report_worst_slack -min
report_tns -max

# The repair runs only where the routed database misses setup or hold.
set setup_met [expr {[sta::worst_slack_cmd max] >= 0.0}]
set hold_met [expr {[sta::worst_slack_cmd min] >= 0.0}]
if {$setup_met && $hold_met} {
  utl::info FLW 941 "Setup and hold are met on the routed database, so nothing is repaired."
  # Extraction drops the router's patches from the database in memory, so
  # the routed database is handed on as a file. In r06 it was written from
  # memory, and sign-off found V1 enclosure faults that stock blocks lack.
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
} else {
  # Every cell and its place, and every net's pins, before the repair, to
  # find what changed.
  proc kfit_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [kfit_net_pins $net]
  }

  # REPAIR
  # The resizer's edits reach the global router, which must hold routes for
  # every net first; the nets it changes are then routed again incrementally.
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 20 -max_iterations 200 -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement -verbose

  # Wires of every net on a new, resized or moved cell, and of every net whose
  # pins changed, are removed, so that the router connects them afresh.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched $name]} continue
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [kfit_net_pins $net]} {
      dict set touched $name $net
    }
  }
  utl::info FLW 940 "[dict size $touched] nets on changed cells are routed again."
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  global_route -end_incremental

  # ROUTING
  # A detailed route of the whole block takes about half an hour even for a
  # few nets, so it runs only when the repair changed something.
  if {[dict size $touched]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# FIGURES
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
report_worst_slack -max
report_worst_slack -min
report_tns -max

