# Threshold swaps on a routed database, sourced by flow/eco.tcl.
#
# The kit's SLVT, LVT and RVT cells of one function share their layout (the
# same footprint and pins), so a swap between them needs no new routing.
# kfit_threshold_swaps gives the driver of each net that misses the slew
# limit a faster threshold, and the launching flop of each path under the
# hold margin a slower one. Where that flop has no slower twin, the leaf
# buffer of the capturing flop takes a faster one or that of the launching
# flop a slower one. It returns the number of cells swapped.
#
# Data cells cannot carry the hold repair: on r09's clock tree database, the
# 40 worst hold paths at FF (13.8 to 14.9 ps) held 12 data cells, all RVT,
# the slowest threshold, and 29 of them ran from a flop straight into the
# next. The launching flop can: the flow builds LVT flops, and the RVT flop
# of the same layout has a longer clock-to-output.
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

# HOLD SWAPS
# The flop whose clock pin starts the data path, or "" when the path starts
# at a port or a table.
proc kfit_launch_flop {path_end} {
  foreach pin [lreverse [[$path_end path] pins]] {
    if {![get_property $pin is_register_clock]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { return "" }
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { return $inst }
    return ""
  }
  return ""
}

proc kfit_hold_misses {margin} {
  return [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {$margin - 0.001}]]
}

# A swap stands only where every path from the flop keeps the setup floor.
# A slower flop also needs more hold at its own inputs (about 0.5 ps at SI in
# a trial on r11), so it stands there only while the input keeps the margin,
# or while the flop that feeds it can still go slower in the next round.
proc kfit_hold_swaps {block} {
  set margin $::env(KFIT_ECO_HOLD_MARGIN)
  set setup_floor $::env(SETUP_SLACK_MARGIN)
  set tried {}
  set swaps 0
  for {set round 1} {$round <= 8} {incr round} {
    set names {}
    foreach path_end [kfit_hold_misses $margin] {
      set flop [kfit_launch_flop $path_end]
      if {$flop eq "" || [dict exists $tried [$flop getName]]} continue
      dict set tried [$flop getName] 1
      lappend names [$flop getName]
    }
    if {![llength $names]} break

    set round_swaps 0
    set declined 0
    foreach name $names {
      set inst [$block findInst $name]
      if {[$inst isFixed] || [$inst isDoNotTouch]} continue
      set master [[$inst getMaster] getName]
      set target [kfit_flavour_swap $inst 1]
      if {$target eq ""} continue
      set cell [get_cells $name]
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      set hold_before {}
      foreach pin $inputs {
        lappend hold_before [get_property $pin slack_min]
      }
      replace_cell $cell $target

      set keep 1
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $setup_floor} { set keep 0 }
      }
      foreach pin $inputs before $hold_before {
        set slack [get_property $pin slack_min]
        if {!$keep || $slack eq "" || $before eq "" || $slack >= $margin || $slack >= $before} continue
        set feeder ""
        set feed [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
        if {$feed ne ""} {
          set feeder [kfit_launch_flop $feed]
        }
        if {$feeder eq "" || [kfit_flavour_swap $feeder 1] eq ""} {
          set keep 0
        }
      }
      if {$keep} {
        incr round_swaps
      } else {
        # Tried again in the next round, since a swap of its feeder can
        # give its inputs the room.
        replace_cell $cell $master
        dict unset tried $name
        incr declined
      }
    }
    incr swaps $round_swaps

    # After replace_cell on flops, the incremental update has read a
    # clock gate's scan enable at -652 ps of setup that a full update
    # gives as met (r11), so every round ends on a full update.
    sta::find_timing_cmd 1
    utl::info FLW 963 [format "Hold swaps, round %d: %d launching flops, %d take a slower threshold, %d keep theirs for setup or for hold at their own inputs; hold slack %.2f, %d endpoints under %s." \
      $round [llength $names] $round_swaps $declined [sta::worst_slack -min] [llength [kfit_hold_misses $margin]] $margin]
    if {!$round_swaps} break
  }
  utl::info FLW 964 "$swaps launching flops take a slower threshold for hold."
  return $swaps
}

# CLOCK SWAPS
# The buffer that drives the clock pin of a flop, or "".
proc kfit_clock_buffer {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} { return "" }
  set net [$clock getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set driver [$iterm getInst]
    if {[regexp {^BUFx} [[$driver getMaster] getName]] && ![$driver isFixed] && ![$driver isDoNotTouch]} {
      return $driver
    }
  }
  return ""
}

# A miss whose launching flop has no slower threshold left takes a later
# launch clock or an earlier capture clock, from a slower or faster twin of
# the leaf buffer. That moves every flop on the leaf, so each swap is judged
# on a full timing update and stands only where the endpoints under the
# margin become fewer, the worst hold does not fall, the worst setup keeps
# SETUP_SLACK_MARGIN (or its value before) and no slew limit is missed.
proc kfit_clock_swaps {block} {
  set margin $::env(KFIT_ECO_HOLD_MARGIN)
  set setup_floor $::env(SETUP_SLACK_MARGIN)
  set tried {}
  set swaps 0
  for {set trial 1} {$trial <= 20} {incr trial} {
    set misses [kfit_hold_misses $margin]
    if {![llength $misses]} break
    set hold_before [sta::worst_slack -min]
    set setup_before [sta::worst_slack -max]
    set slews_before [sta::max_slew_violation_count]

    # Capture side first, then launch side, of the worst miss not yet tried.
    set candidate ""
    foreach path_end $misses {
      set endpoint [sta::sta_to_db_pin [lindex [[$path_end path] pins] 0]]
      set launch [kfit_launch_flop $path_end]
      set sides {}
      if {$endpoint ne "NULL" && $endpoint ne ""} {
        lappend sides [$endpoint getInst] -1
      }
      if {$launch ne ""} {
        lappend sides $launch 1
      }
      foreach {flop step} $sides {
        if {![regexp {^(DFF|SDF)} [[$flop getMaster] getName]]} continue
        set buffer [kfit_clock_buffer $flop]
        if {$buffer eq "" || [dict exists $tried [$buffer getName]]} continue
        set target [kfit_flavour_swap $buffer $step]
        if {$target eq ""} continue
        set candidate [list $buffer $target]
        break
      }
      if {$candidate ne ""} break
    }
    if {$candidate eq ""} break

    lassign $candidate buffer target
    set name [$buffer getName]
    dict set tried $name 1
    set master [[$buffer getMaster] getName]
    set cell [get_cells $name]
    replace_cell $cell $target
    sta::find_timing_cmd 1
    set hold_after [sta::worst_slack -min]
    set setup_after [sta::worst_slack -max]
    set misses_after [llength [kfit_hold_misses $margin]]
    set keep [expr {$misses_after < [llength $misses] && $hold_after >= $hold_before
      && $setup_after >= min($setup_before, $setup_floor)
      && [sta::max_slew_violation_count] <= $slews_before}]
    utl::info FLW 965 [format "Clock swap %s %s to %s: hold slack %.2f to %.2f, %d to %d endpoints under %s, setup slack %.2f to %.2f; %s." \
      $name $master $target $hold_before $hold_after [llength $misses] $misses_after $margin \
      $setup_before $setup_after [expr {$keep ? "kept" : "undone"}]]
    if {$keep} {
      incr swaps
    } else {
      replace_cell $cell $master
      sta::find_timing_cmd 1
    }
  }
  utl::info FLW 966 "$swaps clock buffers take another threshold for hold."
  return $swaps
}

proc kfit_threshold_swaps {block} {
  set swaps [kfit_slew_swaps $block]
  if {$swaps} {
    sta::find_timing_cmd 1
  }
  if {[sta::worst_slack -min] < $::env(KFIT_ECO_HOLD_MARGIN)} {
    incr swaps [kfit_hold_swaps $block]
  }
  if {[sta::worst_slack -min] < $::env(KFIT_ECO_HOLD_MARGIN)} {
    incr swaps [kfit_clock_swaps $block]
  }
  return $swaps
}
