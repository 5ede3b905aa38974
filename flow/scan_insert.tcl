# Scan insertion by odb. The stock scan_replace fails on this kit, and
# execute_dft_plan mixes clocks in a chain, so flops are swapped here after
# the floorplan and stitched by location after global placement.

set ::kfit_scan_chains {clk 7 pclk 1}             ;# clock and chain count
set ::kfit_scan_band 2.7                         ;# serpentine band height, um
set ::kfit_scan_section 21.6                     ;# section height along a column, um

# SWAP
# SDFH has the same D, CLK and QN as DFFHQN, plus SE and SI, so each flop
# keeps its name, size, threshold flavour and connections. odb swaps only
# masters with equal pins, so the scan flop is a new instance that takes
# over the nets and then the name.
proc kfit_scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> size flavour]} {
      set scan [$db findMaster "SDFHx${size}_ASAP7_75t_$flavour"]
      if {$scan eq "NULL"} {
        utl::error FLW 911 "No scan twin for [$inst getName] ($name)."
      }
      set flop [$inst getName]
      set twin [odb::dbInst_create $block $scan "${flop}_scan"]
      foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$twin findITerm $pin] connect $net
        }
      }
      odb::dbInst_destroy $inst
      $twin rename $flop
      incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
      lappend left "[$inst getName] ($name)"
    }
  }
  if {[llength $left]} {
    utl::error FLW 912 "Sequential cells without a scan twin: [lrange $left 0 9]"
  }
  utl::info FLW 913 "Swapped $swapped flops to SDFH."

  # The chain tails' placeholder buffers drive a constant until stitching,
  # and buffer removal in global placement would take them out.
  foreach inst [$block getInsts] {
    if {[string match u_scan_tail.* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# STITCH
proc kfit_net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc kfit_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 914 "Port $name is missing."
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# A first stage of a synchronizer is a flop whose D comes, through at most
# a few buffers or inverters, from a flop of the other clock or from an
# asynchronous reset pin. Its output must feed only the second stage, so no
# chain may end on it.
proc kfit_first_stage {inst domain_of} {
  set clock [dict get $domain_of [$inst getName]]
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 4} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT" && [$port getName] in {rst_n presetn}} { return 1 }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return 0 }
    set name [$driver getName]
    if {[dict exists $domain_of $name]} {
      return [expr {[dict get $domain_of $name] ne $clock}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return 0 }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} { return 0 }
  }
  return 0
}

# Serpentine over bands of the given width. Rows run west to east and back,
# taken north to south when descending; columns run south to north and back,
# taken west to east.
proc kfit_serpentine {insts band {axis rows} {descending 0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if {$axis eq "rows"} {
      set lane [expr {int(double($y) / $dbu / $band)}]
      if {$descending} { set lane [expr {-$lane}] }
      set along [expr {$lane % 2 ? -$x : $x}]
    } else {
      set lane [expr {int(double($x) / $dbu / $band)}]
      set along [expr {$lane % 2 ? -$y : $y}]
    }
    lappend keyed [list $lane $along [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Clock gate (or clock port) that a flop's clock comes from.
proc kfit_clock_group {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return none }
    foreach port [$net getBTerms] { return [$port getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return none }
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} { return none }
  }
  return none
}

# Scan in and scan out are on the south edge, so each chain runs north
# through one column of the core and back south through the next. Columns
# hold equal numbers of flops. Within a column the flops are taken in
# sections, and within a section the flops behind one clock gate follow each
# other: a scan hop between two branches of the tree, whose clocks arrive
# apart, needs hold buffers almost always.
proc kfit_scan_chains {insts count band section} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set by_x {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend by_x [list $x [$inst getName] $inst]
  }
  set by_x [lsort -integer -index 0 [lsort -index 1 $by_x]]
  set total [llength $by_x]
  set columns [expr {2 * $count}]

  set chains {}
  set chain {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $total / $columns}]
    set last [expr {($column + 1) * $total / $columns - 1}]
    set descending [expr {$column % 2}]

    # Sections along the column, then clock groups within each section.
    set pieces {}
    foreach item [lrange $by_x $first $last] {
      set inst [lindex $item 2]
      lassign [$inst getLocation] x y
      set index [expr {int(double($y) / $dbu / $section)}]
      dict lappend pieces [list $index [kfit_clock_group $inst]] $inst
    }
    set keyed {}
    dict for {key members} $pieces {
      set sum_y 0.0
      foreach inst $members {
        set sum_y [expr {$sum_y + [lindex [$inst getLocation] 1]}]
      }
      set centre [expr {$sum_y / [llength $members]}]
      if {$descending} {
        lappend keyed [list [expr {-[lindex $key 0]}] [expr {-$centre}] [lindex $key 1] $members]
      } else {
        lappend keyed [list [lindex $key 0] $centre [lindex $key 1] $members]
      }
    }
    foreach item [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
      lappend chain {*}[kfit_serpentine [lindex $item 3] $band rows $descending]
    }
    if {$descending} {
      lappend chains $chain
      set chain {}
    }
  }
  return $chains
}

proc kfit_scan_stitch {chain_file} {
  set block [ord::get_db_block]

  # Scan flops by clock domain, as the timer sees them.
  set domain_of {}
  set members {}
  foreach {clock count} $::kfit_scan_chains {
    dict set members $clock {}
    foreach cell [all_registers -cells -clock [get_clocks $clock]] {
      set inst [sta::sta_to_db_inst $cell]
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      if {[dict exists $domain_of [$inst getName]]} {
        utl::error FLW 915 "[$inst getName] is clocked by both clocks."
      }
      dict set domain_of [$inst getName] $clock
      dict lappend members $clock $inst
    }
  }
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain_of [$inst getName]]} {
      utl::error FLW 916 "Scan flop [$inst getName] has no clock."
    }
  }

  # Placeholder buffers at the chain tails, by chain number.
  set tails {}
  foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]] &&
        [regexp {^u_scan_tail\..*\[(\d+)\\?\]} [$inst getName] -> index]} {
      dict set tails $index $inst
    }
  }

  set scan_en [kfit_port_net $block scan_en]
  set report [open $chain_file w]
  set chain 0
  foreach {clock count} $::kfit_scan_chains {
    set total [llength [dict get $members $clock]]
    if {$total < 2 * $count} {
      utl::error FLW 917 "$total flops on $clock cannot fill $count chains."
    }
    set chains [kfit_scan_chains [dict get $members $clock] $count $::kfit_scan_band $::kfit_scan_section]
    for {set part 0} {$part < $count} {incr part} {
      set flops [lindex $chains $part]

      # Move a synchronizer's first stage away from the tail.
      set end [expr {[llength $flops] - 1}]
      set spare $end
      while {$spare >= 0 && [kfit_first_stage [lindex $flops $spare] $domain_of]} {
        incr spare -1
      }
      if {$spare < 0} {
        utl::error FLW 918 "Chain $chain holds only synchronizer first stages."
      }
      if {$spare != $end} {
        set keep [lindex $flops $spare]
        set flops [lreplace $flops $spare $spare]
        lappend flops $keep
      }

      set previous [kfit_port_net $block "scan_in\[$chain\]"]
      foreach inst $flops {
        [$inst findITerm SE] connect $scan_en
        [$inst findITerm SI] connect $previous
        set previous [kfit_net_of $block [$inst findITerm QN] "scan_chain${chain}_[$inst getName]"]
      }

      # Tail: QN of the last flop drives the placeholder buffer, whose tie
      # cell is removed once it drives nothing.
      if {![dict exists $tails $chain]} {
        utl::error FLW 919 "No placeholder buffer for chain $chain in u_scan_tail."
      }
      [dict get $tails $chain] setDoNotTouch 0
      set input [[dict get $tails $chain] findITerm A]
      set tie [$input getNet]
      $input disconnect
      $input connect $previous
      if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $tie
        }
      }

      puts $report "chain $chain $clock [llength $flops] scan_in\[$chain\] scan_out\[$chain\]"
      foreach inst $flops {
        puts $report [$inst getName]
      }
      set dbu [$block getDbUnitsPerMicron]
      lassign [[lindex $flops 0] getLocation] head_x head_y
      lassign [[lindex $flops end] getLocation] tail_x tail_y
      utl::info FLW 920 [format "Chain %d on %s: %d flops, head at %.1f %.1f um, tail at %.1f %.1f um." \
        $chain $clock [llength $flops] [expr {double($head_x) / $dbu}] [expr {double($head_y) / $dbu}] \
        [expr {double($tail_x) / $dbu}] [expr {double($tail_y) / $dbu}]]
      incr chain
    }
  }
  close $report
}
