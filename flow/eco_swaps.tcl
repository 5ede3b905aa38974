# Threshold swaps on a routed database, sourced by flow/eco.tcl.
#
# The kit's SLVT, LVT and RVT cells of one function share their layout (the
# same footprint and pins), so a swap between them needs no new routing.
# kfit_threshold_swaps gives the driver of each net that misses the slew
# limit a faster threshold and returns the number of cells swapped.
#
# Hold has no such repair: on r09's clock tree database, the 40 worst hold
# paths at FF (13.8 to 14.9 ps) held 12 data cells, all RVT, the slowest
# threshold, and 29 of them ran from a flop straight into the next. Only
# new buffers, and so new routing, add hold there.
#
# Timing must be set up (libraries of every corner, SDC, parasitics) before
# the call.

# Fastest first.
set ::kfit_flavours {SL L R}

proc kfit_banned_cells {} {
  if {![info exists ::kfit_banned]} {
    set ::kfit_banned {}
    if {[info exists ::env(KFIT_BANNED)] && $::env(KFIT_BANNED) ne ""} {
      set file [open $::env(KFIT_BANNED)]
      foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
          dict set ::kfit_banned [lindex $line 0] 1
        }
      }
      close $file
    }
  }
  return $::kfit_banned
}

# The master of the next threshold, step -1 faster and +1 slower, or "" when
# there is none, or it is not to be used, or no library holds it.
proc kfit_flavour_swap {inst step} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $::kfit_flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::kfit_flavours]} {
    return ""
  }
  set target $stem[lindex $::kfit_flavours $index]
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $target]} { return "" }
  }
  if {[dict exists [kfit_banned_cells] $target]} {
    return ""
  }
  if {[get_lib_cells -quiet */$target] eq ""} {
    return ""
  }
  return $target
}

# Only cells of the data path change: no register, latch, clock gate, macro,
# do-not-touch cell,
# fixed cell or cell on a clock net, whose swap would move clock arrivals.
proc kfit_swappable {inst} {
  set master [$inst getMaster]
  if {[$inst isFixed] || [$inst isDoNotTouch] || [$master isBlock]} { return 0 }
  if {[get_lib_cells -quiet */[$master getName]] eq ""} { return 0 }
  # The kit's registers, latches and clock gates.
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} { return 0 }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "NULL" && $pin ne "" && [sta::is_clock $pin]} { return 0 }
  }
  return 1
}

proc kfit_slew_swaps {block} {
  set swaps 0
  if {[sta::max_slew_violation_count] == 0} {
    return 0
  }
  with_output_to_variable report { report_check_types -max_slew -violators -no_line_splits }
  set drivers {}
  set pins 0
  foreach line [split $report \n] {
    if {![string match *VIOLATED* $line]} continue
    set found [get_pins -quiet [lindex $line 0]]
    if {$found eq ""} {
      # A port's own slew has no cell to swap.
      if {[get_ports -quiet [lindex $line 0]] ne ""} {
        incr pins
        continue
      }
      utl::error FLW 962 "Slew report line not understood: $line"
    }
    incr pins
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $found] -filter "direction == output"] {
      # The database escapes brackets in names, the timer does not, so the
      # cell is found through the pin.
      set iterm [sta::sta_to_db_pin $driver]
      if {$iterm ne "NULL" && $iterm ne ""} {
        dict set drivers [[$iterm getInst] getName] 1
      }
    }
  }
  if {$pins == 0} {
    utl::error FLW 962 "[sta::max_slew_violation_count] slew misses counted, none read from the report."
  }
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![kfit_swappable $inst]} continue
    set target [kfit_flavour_swap $inst -1]
    if {$target eq ""} continue
    replace_cell $name $target
    incr swaps
  }
  utl::info FLW 949 "$pins pins miss the slew limit on the nets of [dict size $drivers] drivers; $swaps drivers take a faster threshold, and [sta::max_slew_violation_count] slew misses remain."
  return $swaps
}

proc kfit_threshold_swaps {block} {
  return [kfit_slew_swaps $block]
}
