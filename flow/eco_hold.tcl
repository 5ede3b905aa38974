# Detailed routing of some nets with every other wire held, for the ECO's
# route (flow/eco_route.tcl) and its repair rounds (flow/eco_route_fix.tcl).
# Every net that keeps its wires is held as special wiring, which the router
# treats as fixed and never rips up, so only the nets without wires are
# routed. The copies carry a shape type, because the router extends an
# untyped special shape by half its width at both ends.

# A net's shapes, as boxes on layers and vias at points.
proc kfit_net_shapes {wire} {
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY] [[$via getBottomLayer] getName]]
      } else {
        set box [$shape getBox]
        lappend shapes [list box [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [[$shape getTechLayer] getName]]
      }
    }
  }
  return $shapes
}

# A net's signature is its count of shapes and the sum of their
# coordinates, read again after the route to show that the hold worked.
proc kfit_signature {shapes} {
  set sum 0
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      set sum [expr {$sum + [lindex $shape 2] + [lindex $shape 3]}]
    } else {
      set sum [expr {$sum + [lindex $shape 2] + [lindex $shape 3] + [lindex $shape 4] + [lindex $shape 5]}]
    }
  }
  return [list [llength $shapes] $sum]
}

# Routes every signal net of the block that has no wire, with every net
# that has one held, and puts the held nets back as they were. The router's
# violations go to drc_report and its log to route_log.
#
# The router reads a special net's wiring from its special wires only, so a
# held net gets its shapes copied as special wiring, and its own wire is
# detached: on writing back, the router removes the wire of every net that
# has one. It also reads the guides of special nets and stops on them
# (DRT-0218), and on writing back its access points it crashed on the
# signal pins of special nets (segmentation fault in
# dbITerm::setAccessPoint, after a clean route), so the guides are set
# aside and the cell pins disconnected; to the router they are then pins of
# no net, which it keeps clear of. All of it is put back after the route.
#
# The router does not check corner spacing or end-of-line rules between its
# wires and special wiring (run r15: 197 such violations after a route that
# it reported clean), so its result is checked again with every net plain
# (flow/eco_drc.tcl) and repaired in rounds (flow/eco_route_fix.tcl).
proc kfit_route_held {block drc_report route_log} {
  set held {}
  set pins {}
  set guides {}
  set wires {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr routed
      }
      continue
    }
    set shapes [kfit_net_shapes $wire]
    lappend held $net [kfit_signature $shapes]
    dict set wires [$net getName] [list $wire $shapes]
  }
  utl::info FLW 994 "$routed nets without wires are routed."

  foreach {net signature} $held {
    lassign [dict get $wires [$net getName]] wire shapes
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        odb::dbSBox_create $swire [lindex $shape 1] [lindex $shape 2] [lindex $shape 3] COREWIRE
      } else {
        odb::dbSBox_create $swire {*}[lrange $shape 1 5] COREWIRE
      }
    }
    dict set wires [$net getName] $wire
    $wire detach
    set net_guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend net_guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set guides [$net getName] $net_guides
    $net clearGuides
    dict set pins [$net getName] [$net getITerms]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    $net setSpecial
  }
  utl::info FLW 982 "[expr {[llength $held] / 2}] routed nets held as special wiring."
  set route_args [list -output_drc $drc_report -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0

  # A pin without an access point (DRT-1231) stops the router at the end of
  # its pass. Such a net loses its wires as well, and the route starts again.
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
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend stuck [$iterm getNet]
        }
      }
    }
    close $log
    if {$attempt >= 3 || ![llength $stuck]} {
      error $message
    }
    foreach net [lsort -unique $stuck] {
      utl::info FLW 993 "[$net getName] loses its wires after DRT-1231."
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }

  # The router ends with what it could not clear, and writes it to its report.
  set report [open $drc_report]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  if {$violations} {
    # A net that the router leaves on or too near a blockage of the repair
    # rounds (flow/eco_route_fix.tcl) cannot leave it; such nets are listed
    # beside the report for the round's next try.
    set stuck {}
    set report [open $drc_report]
    foreach line [split [read $report] \n] {
      if {[regexp {^\s*srcs:(.*)$} $line -> srcs] && [string match "*obstruction:*" $srcs]} {
        foreach src $srcs {
          if {[regexp {^net:(.+)$} $src -> name]} {
            lappend stuck $name
          }
        }
      }
    }
    close $report
    if {[llength $stuck]} {
      set out [open [file rootname $drc_report]_stuck.txt w]
      puts $out [join [lsort -unique $stuck] \n]
      close $out
    }
    utl::error FLW 991 "$violations routing violations are left ([file tail $drc_report])."
  }

  # HELD NETS BACK
  set changed 0
  foreach {net figures} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm [dict get $pins [$net getName]] {
      $iterm connect $net
    }
    [dict get $wires [$net getName]] attach $net
    foreach entry [dict get $guides [$net getName]] {
      lassign $entry layer via_layer x0 y0 x1 y1 congested jumper connected
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $connected
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [kfit_signature [kfit_net_shapes $wire]] ne $figures} {
      incr changed
      utl::warn FLW 983 "[$net getName] changed its wires while held."
    }
  }
  if {$changed} {
    utl::error FLW 984 "$changed held nets changed their wires."
  }
  utl::info FLW 990 "[expr {[llength $held] / 2}] held nets kept their wires."
}
