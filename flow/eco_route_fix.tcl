source $::env(SCRIPTS_DIR)/load.tcl

source [file join [file dirname [info script]] eco_hold.tcl]

# ROUTE REPAIR, ONE ROUND
# The router's check with every net plain (flow/eco_drc.tcl) has read
# KFIT_FIX_IN into KFIT_FIX_REPORT, and the frozen database into
# KFIT_FIX_BASE. A marker of the same rule, layer and box in both was in the
# signed-off frozen database already; every other one is new. The nets
# that the new markers name lose their wires and are routed again with every
# other wire held, and the result is written to KFIT_FIX_OUT. With no new
# marker, KFIT_FIX_IN is written to KFIT_FIX_OUT as it is.
load_design $::env(KFIT_FIX_IN) 5_0_swap.sdc
set block [ord::get_db_block]

# A report's markers, as lists of rule, layer, box and named objects.
proc kfit_markers {file} {
  set markers {}
  set in [open $file]
  set rule ""
  set srcs {}
  foreach line [split [read $in] \n] {
    if {[regexp {^violation type: (.*)$} $line -> rule]} {
      set srcs {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> text]} {
      set srcs [string trim $text]
    } elseif {[regexp {^\s*bbox = (\S+ \S+ - \S+ \S+) on Layer (\S+)} $line -> box layer]} {
      lappend markers [list $rule $layer $box $srcs]
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 974 "[file tail $file]: unread line '$line'."
    }
  }
  close $in
  return $markers
}

set base {}
foreach marker [kfit_markers $::env(KFIT_FIX_BASE)] {
  dict set base [lrange $marker 0 2] 1
}
set new {}
foreach marker [kfit_markers $::env(KFIT_FIX_REPORT)] {
  if {![dict exists $base [lrange $marker 0 2]]} {
    dict set new [lrange $marker 0 2] [lindex $marker 3]
  }
}
utl::info FLW 975 "Round $::env(KFIT_FIX_ROUND): [dict size $new] markers that the frozen database does not have."

if {![dict size $new]} {
  puts "KFIT FIX CLEAN"
  orfs_write_db $::env(RESULTS_DIR)/$::env(KFIT_FIX_OUT)
  return
}

if {$::env(KFIT_FIX_LAST)} {
  utl::error FLW 980 "[dict size $new] new markers are left after [expr {$::env(KFIT_FIX_ROUND) - 1}] rounds."
}

# The report names nets without the database's escapes.
set by_name {}
foreach net [$block getNets] {
  dict set by_name [string map {\\ ""} [$net getName]] $net
}
set released {}
dict for {key srcs} $new {
  set named 0
  foreach src $srcs {
    if {![regexp {^net:(.+)$} $src -> name]} continue
    set net NULL
    if {[dict exists $by_name [string map {\\ ""} $name]]} {
      set net [dict get $by_name [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 976 "Marker [join $key] names net $name, which the database lacks."
    }
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set released [$net getName] $net
    incr named
  }
  if {!$named} {
    utl::error FLW 977 "Marker [join $key] ($srcs) names no signal net to route again."
  }
}
# A marker that an earlier round's check found as well comes from nets that
# the router laid the same way again in the same surroundings (a trial on
# run r15's ECO route: a same-net M5 spacing marker of net5382 after two
# rounds, and an end-of-line marker between net6489 and net6510 in the
# second and fourth rounds, net6510 having gone elsewhere in the third). The nets with wires or vias within KFIT_FIX_REACH um of such a
# marker, on its layer or the next one up or down, are routed again too.
# They are sought among the nets of the cells within 5 um. Taking every
# net of the cells within 2 um instead, 147 nets for that one marker, left
# 30 new markers around it in the trial.
set repeated {}
if {[llength $::env(KFIT_FIX_PREV)]} {
  set previous {}
  foreach report $::env(KFIT_FIX_PREV) {
    foreach marker [kfit_markers $report] {
      dict set previous [lrange $marker 0 2] 1
    }
  }
  dict for {key srcs} $new {
    if {[dict exists $previous $key]} {
      lappend repeated $key
    }
  }
}
if {[llength $repeated]} {
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(KFIT_FIX_REACH) * $dbu)}]
  set search [expr {5 * $dbu}]
  set zones {}
  foreach key $repeated {
    regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [lindex $key 2] -> x0 y0 x1 y1
    set level [[$tech findLayer [lindex $key 1]] getRoutingLevel]
    lappend zones [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
      [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}] $level]
  }
  set candidates {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone x0 y0 x1 y1
      if {[$box xMax] < $x0 - $search || [$box xMin] > $x1 + $search
          || [$box yMax] < $y0 - $search || [$box yMin] > $y1 + $search} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set candidates [$net getName] $net
        }
      }
      break
    }
  }
  set around 0
  dict for {name net} $candidates {
    if {[dict exists $released $name] || [$net getWire] eq "NULL"} continue
    set near 0
    foreach shape [kfit_net_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via sx0 sy0 layer
        set sx1 $sx0
        set sy1 $sy0
        set low [[$tech findLayer $layer] getRoutingLevel]
        set high [expr {$low + 1}]
      } else {
        lassign $shape kind tech_layer sx0 sy0 sx1 sy1 layer
        set low [$tech_layer getRoutingLevel]
        set high $low
      }
      foreach zone $zones {
        lassign $zone x0 y0 x1 y1 level
        if {$high < $level - 1 || $low > $level + 1} continue
        if {$sx1 < $x0 || $sx0 > $x1 || $sy1 < $y0 || $sy0 > $y1} continue
        set near 1
        break
      }
      if {$near} break
    }
    if {$near} {
      dict set released $name $net
      incr around
    }
  }
  utl::info FLW 981 "Round $::env(KFIT_FIX_ROUND): [llength $repeated] markers found in an earlier round too; $around nets near them lose their wires as well."
}

foreach net [dict values $released] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 978 "Round $::env(KFIT_FIX_ROUND): [dict size $released] nets lose their wires in all."

set stem 5_3_fix_$::env(KFIT_FIX_ROUND)
kfit_route_held $block $::env(REPORTS_DIR)/${stem}_drc.rpt $::env(LOG_DIR)/${stem}_drt.log

check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
global_connect
if {![design_is_routed]} {
  utl::error FLW 979 "Round $::env(KFIT_FIX_ROUND) left unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/$::env(KFIT_FIX_OUT)
