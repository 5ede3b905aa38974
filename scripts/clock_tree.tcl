# Usage: KFIT_ODB=DB [KFIT_SPEF=FILE] openroad -exit -no_splash scripts/clock_tree.tcl
# Reports insertion delay and skew of each clock at SS with the functional
# constraints, and fails above the limits of the specification's clocking
# section. Without KFIT_SPEF the wires are estimated from placement.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}

# LIMITS
set limits {clk {insertion 400.0 skew 114.0} pclk {insertion 400.0 skew 114.0}}

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram7_64x28.lib

read_db $::env(KFIT_ODB)
source $root/flow/set_rc.tcl
set ::clock_tree_built 1
read_sdc $root/flow/kfit_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(KFIT_SPEF)]} {
  read_spef $::env(KFIT_SPEF)
} else {
  estimate_parasitics -placement
}

# FIGURES
set failed 0
dict for {clock limit} $limits {
  with_output_to_variable text "report_clock_latency -clocks $clock"
  puts $text
  set found [regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $text -> min max]
  set found_skew [regexp -line {^\s*([-0-9.]+)\s+skew\s*$} $text -> spread]
  if {!$found || !$found_skew} {
    puts "CLOCK FAIL: no latency report for $clock"
    set failed 1
    continue
  }
  with_output_to_variable text { report_clock_skew -setup }
  puts $text
  if {![regexp -line "^Clock $clock\\s*\$" $text]} {
    puts $text
    puts "CLOCK FAIL: no skew report for $clock"
    set failed 1
    continue
  }
  # Skew of the worst pair, without the uncertainty that the report adds.
  set pattern "Clock $clock\\n\\s*(-?\[0-9.\]+) source latency\[^\\n\]*\\n\\s*(-?\[0-9.\]+) target latency\[^\\n\]*\\n\\s*(-?\[0-9.\]+) clock uncertainty\\n\\s*(-?\[0-9.\]+) CRPR"
  if {![regexp $pattern $text -> source target uncertainty crpr]} {
    puts $text
    puts "CLOCK FAIL: unparsed skew report for $clock"
    set failed 1
    continue
  }
  set skew [expr {$source + $target + $crpr}]
  puts [format "clock %s insertion %.1f to %.1f ps, sink spread %.1f ps, skew %.1f ps (limits %.0f, %.0f)" \
    $clock $min $max $spread $skew [dict get $limit insertion] [dict get $limit skew]]
  if {$max > [dict get $limit insertion]} {
    puts "CLOCK FAIL: $clock insertion delay $max ps"
    set failed 1
  }
  if {$skew > [dict get $limit skew]} {
    puts "CLOCK FAIL: $clock skew $skew ps"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "CLOCK PASS"
