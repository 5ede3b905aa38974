# Scan insertion by odb. The stock scan_replace fails on this kit, and
# execute_dft_plan mixes clocks in a chain, so flops are swapped here after
# the floorplan and stitched by location after global placement.

set ::kfit_scan_chains {clk 7 pclk 1}             ;# clock and chain count
set ::kfit_scan_band 2.7                         ;# serpentine band height, um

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

proc kfit_serpentine {insts band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int(double($y) / $dbu / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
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

# Flops behind one clock gate follow each other in a chain, so that few
# scan hops cross between branches of the tree whose clocks arrive apart:
# those all needed hold buffers. The groups are taken in the serpentine
# order of their centres, and each group along the serpentine.
proc kfit_scan_order {insts band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set groups {}
  foreach inst $insts {
    dict lappend groups [kfit_clock_group $inst] $inst
  }
  set keyed {}
  dict for {group members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set row [expr {int($sum_y / [llength $members] / $dbu / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $group $members]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered {*}[kfit_serpentine [lindex $item 3] $band]
  }
  return $ordered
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
    set ordered [kfit_scan_order [dict get $members $clock] $::kfit_scan_band]
    set total [llength $ordered]
    if {$total < $count} {
      utl::error FLW 917 "$total flops on $clock cannot fill $count chains."
    }
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$part * $total / $count}]
      set last [expr {($part + 1) * $total / $count - 1}]
      set flops [lrange $ordered $first $last]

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
      utl::info FLW 920 "Chain $chain on $clock: [llength $flops] flops."
      incr chain
    }
  }
  close $report
}
