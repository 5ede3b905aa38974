source $::env(SCRIPTS_DIR)/load.tcl

# SESSIONS
# Extraction drops the router's patches from the database in memory, and a
# database written after it fails sign-off on V1 enclosure and corner
# spacing, so extraction runs in sessions of its own (eco_extract.tcl). The
# repair and the detailed route get a session each as well, so that the
# router does not carry the timing data and parasitics.
if {![info exists ::env(KFIT_ECO_STEP)]} {
  set flow_dir [file dirname [file normalize [info script]]]
  proc kfit_session {script settings} {
    foreach {name value} $settings {
      set ::env($name) $value
    }
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      [file join $::flow_dir $script] >@ stdout 2>@ stderr
  }

  file delete $::env(RESULTS_DIR)/5_4_eco_repair.odb $::env(RESULTS_DIR)/6_1_fill.odb
  kfit_session eco_extract.tcl {KFIT_ECO_DB 5_route.odb KFIT_ECO_SDC 5_route.sdc
    KFIT_ECO_SPEF 5_4_eco_before.spef}
  kfit_session eco.tcl {KFIT_ECO_STEP repair}
  if {[file exists $::env(RESULTS_DIR)/5_4_eco_repair.odb]} {
    kfit_session eco.tcl {KFIT_ECO_STEP route}
    kfit_session eco_extract.tcl {KFIT_ECO_DB 6_1_fill.odb KFIT_ECO_SDC 6_1_fill.sdc
      KFIT_ECO_SPEF 5_4_eco_after.spef}
  }
  exit
}

# A net whose wire was reordered by extraction has lost its patches, and its
# short end pieces go missing from the GDS, so such a database is never
# written.
proc kfit_check_unextracted {} {
  set ordered 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isWireOrdered]} { incr ordered }
  }
  if {$ordered} {
    utl::error FLW 946 "$ordered nets were reordered by extraction; the database is not written."
  }
}

if {$::env(KFIT_ECO_STEP) eq "repair"} {
  load_design 5_route.odb 5_route.sdc
  set block [ord::get_db_block]

  # CONSTRAINTS
  # The same reading as after the tree, so that port budgets follow it.
  set ::clock_tree_built 1
  source $::env(KFIT_SDC_FUNC)
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
  }

  # DECISION
  # sta::worst_slack gives the SDC's unit (ps), the unit in which
  # repair_timing reads the margins.
  proc kfit_misses {} {
    set setup_slack [sta::worst_slack -max]
    set hold_slack [sta::worst_slack -min]
    set slew_misses [sta::max_slew_violation_count]
    set cap_misses [sta::max_capacitance_violation_count]
    utl::info FLW 942 [format "Setup slack %.2f against a margin of %s, hold slack %.2f against %s." \
      $setup_slack $::env(KFIT_ECO_SETUP_MARGIN) $hold_slack $::env(KFIT_ECO_HOLD_MARGIN)]
    utl::info FLW 947 "$slew_misses slew and $cap_misses capacitance limits are missed on the routed wires."
    return [expr {$setup_slack < $::env(KFIT_ECO_SETUP_MARGIN) || $hold_slack < $::env(KFIT_ECO_HOLD_MARGIN)
      || $slew_misses > 0 || $cap_misses > 0}]
  }
  if {![kfit_misses]} {
    utl::info FLW 941 "The routed database meets both margins, so nothing is repaired."
    file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/6_1_fill.odb
    exit
  }

  # THRESHOLD SWAPS (flow/eco_swaps.tcl)
  source [file join [file dirname [file normalize [info script]]] eco_swaps.tcl]
  set swaps [kfit_threshold_swaps $block]

  set still_missed [kfit_misses]
  if {$swaps && (!$still_missed || !$::env(KFIT_ECO_REROUTE))} {
    # No wire changed, and this session read parasitics from a file, so the
    # database keeps the router's patches.
    kfit_check_unextracted
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    utl::info FLW 960 "$swaps threshold swaps, no new routing; the swapped database is written."
    if {$still_missed} {
      utl::warn FLW 961 "Margins are still missed, and KFIT_ECO_REROUTE=0 keeps the wires as routed."
    }
    exit
  }
  if {$still_missed && !$::env(KFIT_ECO_REROUTE)} {
    utl::warn FLW 961 "Margins are still missed, and KFIT_ECO_REROUTE=0 keeps the wires as routed."
    file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/6_1_fill.odb
    exit
  }

  # STATE BEFORE REPAIR
  proc kfit_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
  }
  proc kfit_cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [kfit_cell_state $inst]
  }
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [kfit_net_pins $net]
  }

  # REPAIR
  # The global router takes its routes from the database's guides only when
  # asked for them, and -start_incremental alone does not ask. Without them
  # the resizer finds no route for the nets it rebuffers (RSZ-0074).
  remove_fillers
  if {![grt::have_routes]} {
    utl::error FLW 943 "5_route.odb holds no global routes."
  }
  global_route -start_incremental

  # The enables of the split clock gates reach up to 80 gates, and their
  # routed wires miss the slew limit that the estimate after the tree met.
  # The margin keeps the new buffers clear of the limit on their own wires.
  repair_design -slew_margin $::env(KFIT_ECO_SLEW_MARGIN) -cap_margin $::env(KFIT_ECO_SLEW_MARGIN) -verbose
  utl::info FLW 948 "After repair_design, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance limits are missed."
  repair_timing -setup -setup_margin $::env(KFIT_ECO_SETUP_MARGIN) \
    -repair_tns 20 -max_iterations 200 -verbose
  repair_timing -hold -setup_margin $::env(KFIT_ECO_SETUP_MARGIN) \
    -hold_margin $::env(KFIT_ECO_HOLD_MARGIN) -verbose
  utl::info FLW 946 [format "After repair, setup slack %.2f and hold slack %.2f." \
    [sta::worst_slack -max] [sta::worst_slack -min]]

  # LEGALIZATION
  # Unchanged cells are locked, so that only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [kfit_cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # CHANGED NETS
  # Every net on a new, resized or moved cell, and every net whose pins
  # changed, loses its wires, so that the router connects it afresh.
  set touched {}
  set cells_changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [kfit_cell_state $inst]} {
      continue
    }
    incr cells_changed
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
  utl::info FLW 940 "$cells_changed cells changed, [dict size $touched] nets are routed again."
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # This session read no parasitics from an extraction of its own, so its
  # database keeps the router's patches.
  kfit_check_unextracted
  write_db $::env(RESULTS_DIR)/5_4_eco_repair.odb
  exit
}

# ROUTING
load_design 5_4_eco_repair.odb 5_route.sdc
set block [ord::get_db_block]

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The router can stop with DRT-1231 on the pin of a net that kept its
# wires, next to a changed cell. That net loses its wires as well, and the
# route starts again.
set route_log $::env(LOG_DIR)/5_4_eco_route.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} break
  set stuck {}
  set log [open $route_log]
  foreach line [split [read $log] \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend stuck [$iterm getNet]
      }
    }
  }
  close $log
  if {$attempt >= 3 || ![llength $stuck]} {
    error $message
  }
  foreach net [lsort -unique $stuck] {
    utl::info FLW 944 "[$net getName] loses its wires after DRT-1231."
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# FINISHING
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  utl::error FLW 945 "The repaired database has unrouted nets."
}
kfit_check_unextracted
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
