source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# Usage: KFIT_ODB=placed.odb KFIT_SDC=flow/kfit_func.sdc openroad -exit -no_splash scripts/check_placed.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner process libs} {slow SS {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} fast FF {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}} {
  foreach flavour {LVT RVT SLVT} {
    foreach {group date} $libs {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
  read_liberty -corner $corner $lib_dir/fakeram7_64x28.lib
}

read_db $::env(KFIT_ODB)
source $root/flow/set_rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    fail "supply $name has no block pin"
    continue
  }
  sta::redirect_string_begin
  # Standard cells are not on rows before detailed placement, so only the
  # grid, the taps and the macros are traced here.
  set status [catch {check_power_grid -net $name -floorplanning} message]
  set report [sta::redirect_string_end]
  if {$status || [regexp -nocase {unconnected|not connected} "$report $message"]} {
    fail "supply $name: [string trim "$message $report"]"
  }
}

# CONSTRAINTS
set sdc $::env(KFIT_SDC)
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
if {$status} {
  fail "$sdc does not read: $message"
}
foreach line [split $log "\n"] {
  if {[regexp {not found|matches no} $line]} {
    fail "$sdc: $line"
  }
}
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set log [sta::redirect_string_end]
puts $log

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift the registers behind the clock gates lose their clock and read as
# unconstrained. Sign-off times them; here they are counted apart.
set held_open {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [get_pins "[$inst getName]/SE"]
  if {[sta::pin_sim_logic_value $enable] ne "1"} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    dict set held_open [string map {\\ {}} [[$iterm getInst] getName]] 1
  }
}
set kind ""
set gated 0
foreach line [split $log "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} continue
  if {![regexp {^\s+(\S+)$} $line -> entry]} continue
  set name [regsub {/\w+$} $entry {}]
  if {$kind eq "unconstrained endpoints"} {
    set excused [dict exists $held_open $name]
    if {!$excused} {
      # Also excused: an endpoint whose every start is such a register.
      set pin [sta::find_pin $entry]
      if {$pin eq "NULL"} { set pin [get_ports $entry] }
      set starts [get_fanin -to $pin -startpoints_only -only_cells -flat]
      set excused [llength $starts]
      foreach start $starts {
        if {![dict exists $held_open [get_full_name $start]]} { set excused 0 }
      }
    }
    if {$excused} {
      incr gated
      continue
    }
  }
  fail "$sdc: $kind: [string trim $line]"
}
if {$gated} {
  puts "note: $gated endpoints behind clock gates held open by scan_en, left to sign-off"
}

# Each exception must cover at least one path.
set handle [open $sdc]
set text [read $handle]
close $handle
foreach line [split $text "\n"] {
  if {![regexp {^\s*(set_max_delay|set_false_path|set_multicycle_path)\s+(.*)$} $line -> command rest]} continue
  set range {}
  foreach {all flag value} [regexp -all -inline {(-from|-to|-through)\s+(\[[^\]]*\]\]?|\S+)} $rest] {
    lappend range $flag [uplevel #0 [list subst $value]]
  }
  if {[catch {find_timing_paths {*}$range -path_delay max -unconstrained -group_path_count 1} paths]} {
    set paths {}
  }
  if {![llength $paths]} {
    fail "$sdc: no path for '$command $rest'"
  }
}

if {[llength $failures]} {
  puts "CHECK PLACED FAIL: [llength $failures] problems"
  exit 1
}
puts "CHECK PLACED PASS"
