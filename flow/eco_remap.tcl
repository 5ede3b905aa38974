source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] grt_overflow.tcl]

# SESSIONS
# The form of each replacement is chosen by timing the banned cells, which
# only the kit's own Liberty describes, so extraction and the remap read the
# kit's files. The route is a stage of its own (flow/eco_route.tcl).
if {![info exists ::env(KFIT_REMAP_STEP)]} {
  set flow_dir [file dirname [file normalize [info script]]]
  proc kfit_session {script settings} {
    foreach {name value} $settings {
      set ::env($name) $value
    }
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      [file join $::flow_dir $script] >@ stdout 2>@ stderr
  }
  proc kfit_kit_libs {files} {
    lmap file $files {
      set kit [file join $::env(PLATFORM_DIR) lib NLDM [file tail $file]]
      expr {[file exists $kit] ? $kit : $file}
    }
  }

  set kit_libs [list SLOW_LIB_FILES [kfit_kit_libs $::env(SLOW_LIB_FILES)] \
    FAST_LIB_FILES [kfit_kit_libs $::env(FAST_LIB_FILES)]]

  file delete $::env(RESULTS_DIR)/5_1_remap.odb
  kfit_session eco_extract.tcl [list KFIT_ECO_DB 5_0_swap.odb KFIT_ECO_SDC 5_0_swap.sdc \
    KFIT_ECO_SPEF 5_1_remap_before.spef {*}$kit_libs]
  kfit_session eco_remap.tcl [list KFIT_REMAP_STEP remap {*}$kit_libs]
  exit
}

if {$::env(KFIT_REMAP_STEP) eq "remap"} {
  load_design 5_0_swap.odb 5_0_swap.sdc
  set block [ord::get_db_block]
  set db [ord::get_db]

  # CONSTRAINTS
  set ::clock_tree_built 1
  source $::env(KFIT_SDC_FUNC)
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_1_remap_before.spef
  }

  # BANNED STACKS
  set banned {}
  set listing [open $::env(KFIT_BANNED)]
  gets $listing
  while {[gets $listing line] >= 0} {
    dict set banned [lindex $line 0] [split [lindex $line 1] ,]
  }
  close $listing

  # FORMS
  # Each form keeps one input group on a single stage, the output cell, and
  # takes the others through an allowed pre-stage into its last input.
  # Entries: output cell and its pins, pre-stage cell and its pins; a pin
  # maps to an input of the banned cell, to "Y" or to "n", the new net.
  set forms {
    AOI211x1 {
      A {AOI21x1 {A1 A1 A2 A2 B n Y Y} OR2x2 {A B B C Y n}}
      B {NOR3x1 {A n B B C C Y Y} AND2x2 {A A1 B A2 Y n}}
    }
    AOI221x1 {
      A {AOI21x1 {A1 A1 A2 A2 B n Y Y} AO21x1 {A1 B1 A2 B2 B C Y n}}
      B {AOI21x1 {A1 B1 A2 B2 B n Y Y} AO21x1 {A1 A1 A2 A2 B C Y n}}
      C {NOR2x1 {A n B C Y Y} AO22x1 {A1 A1 A2 A2 B1 B1 B2 B2 Y n}}
    }
  }
  set groups {
    AOI211x1 {A {A1 A2} B {B C}}
    AOI221x1 {A {A1 A2} B {B1 B2} C {C}}
  }

  set targets {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $banned $master] || "aoi_oai_3stack" ni [dict get $banned $master]} continue
    if {"slvt_sequential" in [dict get $banned $master] || "xp33" in [dict get $banned $master]} {
      utl::error FLW 970 "[$inst getName]: $master is banned in more than one class."
    }
    if {![regexp {^([A-Z0-9]+x[0-9p]+)_ASAP7_75t_(L|R|SL)$} $master -> function flavour]} {
      utl::error FLW 971 "[$inst getName]: $master has no allowed flavour."
    }
    if {![dict exists $forms $function]} {
      utl::error FLW 972 "[$inst getName]: no replacement form for $master."
    }
    lappend targets $inst
  }
  utl::info FLW 973 "[llength $targets] instances of banned AOI and OAI stacks."

  # CHOICE OF FORM
  # The group with the least setup slack at SS stays on one stage; the
  # others gain a stage, which also adds to their hold slack at FF. A new
  # cell on paths with less than KFIT_REMAP_FAST_SLACK of setup takes the
  # SLVT flavour, whose extra leakage matters little on a few hundred cells.
  set fast_slack $::env(KFIT_REMAP_FAST_SLACK)
  set choice {}
  set form_count {}
  set report [open $::env(REPORTS_DIR)/5_1_remap_forms.rpt w]
  puts $report [format "%-56s %-10s %-5s %-6s %s" instance master form flavour "group setup/hold slack (ps)"]
  foreach inst $targets {
    set name [$inst getName]
    regexp {^([A-Z0-9]+x[0-9p]+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> function flavour
    set best ""
    set best_slack 1e30
    set other_slack 1e30
    set figures {}
    dict for {group pins} [dict get $groups $function] {
      set setup 1e30
      set hold 1e30
      foreach pin $pins {
        set sta_pin [sta::find_pin $name/$pin]
        set setup [expr {min($setup, [get_property $sta_pin slack_max])}]
        set hold [expr {min($hold, [get_property $sta_pin slack_min])}]
      }
      lappend figures [format "%s %.1f/%.1f" $group $setup $hold]
      if {$setup < $best_slack} {
        set other_slack $best_slack
        set best $group
        set best_slack $setup
      } else {
        set other_slack [expr {min($other_slack, $setup)}]
      }
    }
    set out_flavour [expr {$best_slack < $fast_slack ? "SL" : $flavour}]
    set pre_flavour [expr {$other_slack < $fast_slack ? "SL" : $flavour}]
    dict set choice $name [list $best $out_flavour $pre_flavour]
    dict incr form_count "$function $best $out_flavour $pre_flavour"
    puts $report [format "%-56s %-10s %-5s %-6s %s" $name $function $best $out_flavour/$pre_flavour [join $figures ", "]]
  }
  close $report
  dict for {key count} $form_count {
    utl::info FLW 974 [format "%-10s form %s, output %-2s pre-stage %-2s: %4d instances" {*}$key $count]
  }

  # GLOBAL ROUTES
  # The incremental global route starts from the guides of the routed
  # database, as in flow/eco.tcl.
  if {![grt::have_routes]} {
    utl::error FLW 975 "5_0_swap.odb holds no global routes."
  }
  global_route -start_incremental
  estimate_parasitics -global_routing
  foreach corner $::env(CORNERS) {
    utl::info FLW 987 [format "%s corner at global route before the remap: setup %.2f ps, hold %.2f ps." $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  set setup_before [sta::worst_slack -max]

  # REPLACEMENT
  # The output cell keeps the banned instance's name, place and orientation;
  # the pre-stage starts on the same place and is legalized below.
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
  set added {}
  set removed {}
  set touched {}
  foreach inst $targets {
    set name [$inst getName]
    regexp {^([A-Z0-9]+x[0-9p]+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> function flavour
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [[$iterm getMTerm] getName] $net
      dict set touched [$net getName] $net
    }
    lassign [dict get $choice $name] form out_flavour pre_flavour
    lassign [dict get $forms $function $form] out_cell out_pins pre_cell pre_pins
    odb::dbInst_destroy $inst
    lappend removed $name

    set stack_net [odb::dbNet_create $block ${name}_stack]
    dict set nets n $stack_net
    dict set touched [$stack_net getName] $stack_net
    foreach {cell cell_flavour pins inst_name} [list $out_cell $out_flavour $out_pins $name \
        $pre_cell $pre_flavour $pre_pins ${name}_pre] {
      set master [$db findMaster ${cell}_ASAP7_75t_$cell_flavour]
      if {$master eq "NULL" || [dict exists $banned [$master getName]]} {
        utl::error FLW 976 "${cell}_ASAP7_75t_$cell_flavour is banned or not in the loaded libraries."
      }
      set new [odb::dbInst_create $block $master $inst_name]
      $new setOrient $orient
      $new setLocation {*}$location
      $new setPlacementStatus PLACED
      foreach {pin source} $pins {
        [$new findITerm $pin] connect [dict get $nets $source]
      }
      lappend added $inst_name
    }
  }

  # FILLERS NEAR THE CHANGES
  # Only the fillers within a few rows and microns of a replaced cell give
  # way; those that the new cells do not overlap come back with their names.
  # Zones and cells are looked up by row.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set window_x [expr {5 * [$block getDbUnitsPerMicron]}]
  set window_y [expr {3 * $row_height}]
  set zones {}
  foreach name $added {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {[$box xMin] - $window_x}]
    set x1 [expr {[$box xMax] + $window_x}]
    set first [expr {([$box yMin] - $window_y) / $row_height}]
    set last [expr {([$box yMax] + $window_y - 1) / $row_height}]
    for {set row $first} {$row <= $last} {incr row} {
      dict lappend zones $row [list $x0 $x1]
    }
  }
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    if {![dict exists $zones $row]} continue
    foreach zone [dict get $zones $row] {
      lassign $zone x0 x1
      if {[$box xMax] > $x0 && [$box xMin] < $x1} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
        break
      }
    }
  }

  # LEGALIZATION
  # Every other cell is locked, so that only the new cells move.
  set is_added {}
  foreach name $added {
    dict set is_added $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $is_added [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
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

  set moved 0
  set largest 0
  foreach name $added {
    set inst [$block findInst $name]
    set start [dict get $cells_before [regsub {_pre$} $name {}]]
    lassign [lindex $start 0] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set largest [expr {max($largest, $distance)}]
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $is_added $name] || ![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] ne [list [$inst getLocation] [$inst getOrient]]} {
      incr moved
      utl::warn FLW 977 "$name moved in legalization."
    }
  }

  # FILLERS BACK
  set new_cells {}
  foreach name $added {
    set box [[$block findInst $name] getBBox]
    dict lappend new_cells [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  set dropped {}
  foreach filler $fillers {
    lassign $filler name master location orient
    set new [odb::dbInst_create $block [$db findMaster $master] $name]
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus PLACED
    set box [$new getBBox]
    set row [expr {[$box yMin] / $row_height}]
    set overlap 0
    if {[dict exists $new_cells $row]} {
      foreach cell [dict get $new_cells $row] {
        lassign $cell x0 x1
        if {[$box xMax] > $x0 && [$box xMin] < $x1} {
          set overlap 1
          break
        }
      }
    }
    if {$overlap} {
      odb::dbInst_destroy $new
      lappend dropped $name
    } else {
      incr restored
    }
  }

  # The gaps that a removed filler leaves beside the new cells get fillers of
  # its own flavour, widest first. filler_placement would not do: it takes
  # the restored fillers for empty space and places over them.
  set fill_masters {}
  foreach name $::env(FILL_CELLS) {
    set master [$db findMaster $name]
    lappend fill_masters [list [$master getWidth] $master]
  }
  set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]
  set fill_added 0
  foreach filler $fillers {
    lassign $filler name master location orient
    if {$name ni $dropped} continue
    regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour
    lassign $location x0 y0
    set x1 [expr {$x0 + [[$db findMaster $master] getWidth]}]
    set gaps [list [list $x0 $x1]]
    foreach cell [dict get $new_cells [expr {$y0 / $row_height}]] {
      lassign $cell cell_x0 cell_x1
      set rest {}
      foreach gap $gaps {
        lassign $gap gap_x0 gap_x1
        if {$cell_x1 <= $gap_x0 || $cell_x0 >= $gap_x1} {
          lappend rest $gap
          continue
        }
        if {$cell_x0 > $gap_x0} { lappend rest [list $gap_x0 $cell_x0] }
        if {$cell_x1 < $gap_x1} { lappend rest [list $cell_x1 $gap_x1] }
      }
      set gaps $rest
    }
    foreach gap $gaps {
      lassign $gap x x_end
      foreach entry $fill_masters {
        lassign $entry width fill_master
        if {![string match *_ASAP7_75t_$flavour [$fill_master getName]]} continue
        while {$x + $width <= $x_end} {
          set new [odb::dbInst_create $block $fill_master ECOFILL_[incr fill_added]]
          $new setOrient $orient
          $new setLocation $x $y0
          $new setPlacementStatus PLACED
          set x [expr {$x + $width}]
        }
      }
      if {$x != $x_end} {
        utl::error FLW 986 "A gap of [expr {$x_end - $x}] database units beside $name takes no filler."
      }
    }
  }
  check_placement -verbose

  utl::info FLW 978 "[llength $removed] banned cells removed, [llength $added] cells added, $moved other cells moved; largest move of a new cell [expr {$largest / double([$block getDbUnitsPerMicron])}] um."
  utl::info FLW 979 "[llength $fillers] fillers gave way, $restored came back, [llength $dropped] were removed and $fill_added fillers added."

  # ROUTES OF THE TOUCHED NETS
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  utl::info FLW 980 "[dict size $touched] nets lose their wires and are routed again."

  # OVERFLOW AT GLOBAL ROUTE (flow/grt_overflow.tcl)
  if {[kfit_grt_overflow $block "the remap"] > 0} {
    utl::error FLW 958 "The global route after the remap overflows; detailed routing is not started."
  }

  # TIMING AT GLOBAL ROUTE
  # The routes of every net give the estimate, so that before and after
  # compare like with like.
  estimate_parasitics -global_routing
  foreach corner $::env(CORNERS) {
    utl::info FLW 981 [format "%s corner at global route after the remap: setup %.2f ps, hold %.2f ps." $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > $::env(REPORTS_DIR)/5_1_remap_setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/5_1_remap_hold.rpt

  # The repair after the route swaps thresholds for hold and slew only, so
  # setup must hold here, before the router starts. The estimate on global
  # routes reads the routed database's setup 35 ps apart from its
  # extraction (-15.09 against +20.13 ps at SS on r13's), so the remap is
  # judged by what it takes from the estimate, not by its sign.
  if {[sta::worst_slack -max] < $setup_before - $::env(KFIT_REMAP_SETUP_LOSS)} {
    utl::error FLW 988 [format "Setup slack at global route fell from %.2f to %.2f ps, more than %s ps; the remap stops before routing." \
      $setup_before [sta::worst_slack -max] $::env(KFIT_REMAP_SETUP_LOSS)]
  }

  # RECORDS
  set listing [open $::env(RESULTS_DIR)/5_1_remap_nets.txt w]
  puts $listing [join [lsort [dict keys $touched]] \n]
  close $listing

  # The registers whose input cones hold a replaced cell, found forward
  # from the output cells through combinational cells, and the output cells
  # that legalization moved off their banned cell's place. These are the
  # changes that [frozen] in signoff/kfit_eco.toml excepts by name.
  set registers {}
  set seen {}
  set queue {}
  foreach name $removed {
    lappend queue [$block findInst $name]
  }
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        set load_name [$load_inst getName]
        if {[dict exists $seen $load_name]} continue
        dict set seen $load_name 1
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} [[$load_inst getMaster] getName]]} {
          dict set registers $load_name 1
        } else {
          lappend queue $load_inst
        }
      }
    }
  }
  set listing [open $::env(RESULTS_DIR)/5_1_remap_cells.txt w]
  foreach name [lsort $removed] { puts $listing "removed $name" }
  foreach name [lsort $added] { puts $listing "added $name" }
  foreach name [lsort $removed] {
    set inst [$block findInst $name]
    if {[dict get $cells_before $name] ne [list [$inst getLocation] [$inst getOrient]]} {
      puts $listing "moved $name"
    }
  }
  foreach name [lsort [dict keys $registers]] { puts $listing "register $name" }
  foreach name [lsort $dropped] { puts $listing "filler $name" }
  close $listing
  utl::info FLW 992 "[dict size $registers] registers have a replaced cell in their input cones."

  write_db $::env(RESULTS_DIR)/5_1_remap.odb
  exit
}
