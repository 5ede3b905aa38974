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
# A second try of a round (flow/eco_route_fix.sh) keeps the nets that the
# first try left shorted to a blockage in KFIT_FIX_KEEP: they keep their
# wires, held, and the other nets of their markers go round the blockage.
set keep {}
if {[info exists ::env(KFIT_FIX_KEEP)]} {
  foreach name $::env(KFIT_FIX_KEEP) {
    lappend keep [string map {\\ ""} $name]
  }
  if {[llength $keep]} {
    utl::info FLW 966 "Round $::env(KFIT_FIX_ROUND), second try: [llength $keep] nets that the first try left on a blockage are held."
  }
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
    incr named
    if {[string map {\\ ""} $name] in $keep} continue
    dict set released [$net getName] $net
  }
  if {!$named} {
    utl::error FLW 977 "Marker [join $key] ($srcs) names no signal net to route again."
  }
}
# A marker that an earlier round's check found as well comes back when the
# router lays the same nets the same way again: it does not see the
# violation itself (it reports a clean route), so routing the named nets
# again, or their neighbours as well, does not remove it. In run r16 four
# corner-spacing markers on M2 came back in the same places after two
# rounds, and releasing the nets within 0.3 um of them too left 11, 16 and
# 22 new markers in the next rounds. So a marker that two checks have found
# (this round's and an earlier one, or two earlier ones) becomes a routing
# blockage on its layer, its box grown by KFIT_FIX_BLOCK um on each side,
# for this round's route only, so that the router must lay the nets
# another way there. In trials on r16's build, blocking this round's
# repeated markers alone took the new markers from 11 to 10 and then 2,
# both at places that the round before had blocked; blocking every earlier
# marker (212 blockages in the second round) left nets stuck on blockages
# through three tries. A blockage that a routed net cannot leave (a pin
# whose only access is there) brings the round's next try, with that net
# held.
set repeated 0
set blockages {}
if {[llength $::env(KFIT_FIX_PREV)]} {
  set seen {}
  foreach report $::env(KFIT_FIX_PREV) {
    set found {}
    foreach marker [kfit_markers $report] {
      if {![dict exists $base [lrange $marker 0 2]]} {
        dict set found [lrange $marker 0 2] 1
      }
    }
    foreach key [dict keys $found] {
      dict incr seen $key
    }
  }
  set blocked {}
  dict for {key count} $seen {
    if {$count >= 2} {
      dict set blocked $key 1
    }
  }
  dict for {key srcs} $new {
    if {[dict exists $seen $key]} {
      incr repeated
      dict set blocked $key 1
    }
  }
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set grow [expr {round($::env(KFIT_FIX_BLOCK) * $dbu)}]
  foreach key [dict keys $blocked] {
    regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [lindex $key 2] -> x0 y0 x1 y1
    set layer [$tech findLayer [lindex $key 1]]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      utl::error FLW 969 "Marker [join $key] is not on a routing layer."
    }
    lappend blockages [odb::dbObstruction_create $block $layer \
      [expr {round($x0 * $dbu) - $grow}] [expr {round($y0 * $dbu) - $grow}] \
      [expr {round($x1 * $dbu) + $grow}] [expr {round($y1 * $dbu) + $grow}]]
  }
  utl::info FLW 981 "Round $::env(KFIT_FIX_ROUND): $repeated of the new markers were found in an earlier round too; [llength $blockages] routing blockages at markers that two checks found, for this round."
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
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
global_connect
if {![design_is_routed]} {
  utl::error FLW 979 "Round $::env(KFIT_FIX_ROUND) left unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/$::env(KFIT_FIX_OUT)
