# Usage: KFIT_VIEW=lef|verilog|SS|TT|FF|func|shift KFIT_ODB=6_final.odb KFIT_VIEWS=build/views
#   KFIT_SET_RC=flow/set_rc.tcl KFIT_RCX_RULES=rcx_patterns.rules [KFIT_SDC=...]
#   openroad -exit -no_splash scripts/views.tcl
# KFIT_VIEW=ports|read_lef|read_lib|check reads the written views back
# instead (scripts/views.sh).

if {[info commands suppress_message] ne ""} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
}
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
set view $::env(KFIT_VIEW)
set views $::env(KFIT_VIEWS)
set ports_file $views/logs/ports.txt

# The SS, TT and FF files carry the same release dates. The fakeram tables
# have a single view, characterized at 0.7 V and 25 C, so TT reads them as
# they are and SS and FF take them with the derates of the constraints.
proc read_corner {process args} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set cell_dir $lib_dir
  if {[info exists ::env(KFIT_LIB_DIR)] && $::env(KFIT_LIB_DIR) ne ""} {
    set cell_dir $::env(KFIT_LIB_DIR)
  }
  foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$args $cell_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$date.lib.gz
    }
    read_liberty {*}$args $cell_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
  }
  read_liberty {*}$args $lib_dir/fakeram7_256x32.lib
  read_liberty {*}$args $lib_dir/fakeram7_64x28.lib
}

# read_sdc and read_spef only warn about a name that matches nothing, and
# then drop what it names, so such a warning stops the view.
proc read_checked {args} {
  sta::redirect_string_begin
  set status [catch {{*}$args} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$status} {
    error "[lindex $args end]: $message"
  }
  foreach line [split $log "\n"] {
    if {[regexp {not found|matches no} $line]} {
      error "[lindex $args end]: $line"
    }
  }
}

proc read_constraints {sdc} {
  set ::clock_tree_built 1
  read_checked read_sdc $sdc
  set_propagated_clock [all_clocks]
  foreach scene [sta::scenes] {
    foreach path {max min} {
      set slack [sta::worst_slack_scene $scene $path]
      puts [format "worst slack %s %s %.2f" $scene $path [expr {$slack * 1e12}]]
    }
  }
}

proc routed {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Read-back checks print one line for each fault and stop at the end.
proc fault {message} {
  puts "VIEW FAULT: $message"
  incr ::faults
}

proc finish {what} {
  if {$::faults > 0} {
    error "$what: $::faults faults"
  }
  puts "VIEW READ: $what"
}

proc read_ports {file} {
  set ports {}
  set stream [open $file]
  foreach line [split [string trim [read $stream]] "\n"] {
    lassign $line direction name
    dict set ports $name $direction
  }
  close $stream
  if {[dict size $ports] == 0} {
    error "$file lists no ports"
  }
  return $ports
}

# compare_pins WHAT PORTS PINS [EXTRA]: PINS maps name to direction
proc compare_pins {what ports pins {extra {}}} {
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      fault "$what has no pin $name"
    } elseif {[dict get $pins $name] ne $direction} {
      fault "$what has $name as [dict get $pins $name], the netlist as $direction"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $ports $name] && $name ni $extra} {
      fault "$what has pin $name, which is no port of the netlist"
    }
  }
}

set faults 0

switch $view {
  lef {
    read_db $::env(KFIT_ODB)
    write_abstract_lef -bloat_occupied_layers $views/kfit.lef
  }

  verilog {
    read_db $::env(KFIT_ODB)

    # PHYSICAL-ONLY CELLS
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set type [$master getType]
        set signal 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
          }
        }
        if {!$signal || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
          lappend physical [$master getName]
        }
      }
    }
    set kept 0
    set dropped 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] in $physical} {
        incr dropped
      } else {
        incr kept
      }
    }
    utl::info FLW 951 "Netlist keeps $kept instances and leaves out $dropped fill, decap and tap cells."
    write_verilog -remove_cells $physical $views/kfit.v
  }

  SS -
  TT -
  FF {
    # With several corners loaded, write_timing_model gives the fast view the
    # slow clock to output, so each corner has a session of its own.
    read_corner $view
    read_db $::env(KFIT_ODB)
    source $::env(KFIT_SET_RC)

    # PARASITICS
    set spef $views/kfit_$view.spef
    if {[routed [ord::get_db_block]]} {
      # The kit's rules hold a single model, so every corner takes its
      # index 0, as in the flow's final report.
      define_process_corner -ext_model_index 0 $view
      extract_parasitics -ext_model_file $::env(KFIT_RCX_RULES)
      write_spef $spef
    } else {
      utl::warn FLW 952 "The database has no routes, so kfit_$view.spef is a placement estimate."
      estimate_parasitics -placement -spef_file $spef
    }
    read_checked read_spef $spef

    # TIMING MODEL
    read_constraints $::env(KFIT_SDC)
    write_timing_model -library_name kfit_$view -cell_name kfit $views/kfit_$view.lib
  }

  func -
  shift {
    # Port delays refer to the register nearest the mean clock arrival at
    # both corners, as in sign-off, so both are loaded with their SPEF.
    define_corners slow fast
    read_corner SS -corner slow
    read_corner FF -corner fast
    read_db $::env(KFIT_ODB)
    source $::env(KFIT_SET_RC)
    read_checked read_spef -corner slow $views/kfit_SS.spef
    read_checked read_spef -corner fast $views/kfit_FF.spef

    read_constraints $::env(KFIT_SDC)
    write_sdc -no_timestamp $views/kfit_$view.sdc
  }

  ports {
    # Every instance must find its cell in the kit, and the ports found here
    # are what the LEF and the timing models are held to.
    read_corner SS
    read_verilog $views/kfit.v
    link_design -no_black_boxes kfit
    if {![sta::network_is_linked]} {
      fault "kfit.v does not link on the kit's cells"
      finish kfit.v
    }
    set stream [open $ports_file w]
    foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
      puts $stream "[get_property $port direction] [get_full_name $port]"
    }
    close $stream
    puts "VIEW READ: kfit.v with [llength [get_ports *]] ports and [llength [get_cells *]] instances"
  }

  read_lef {
    # A fresh session with the kit's technology, as the integrator reads it
    read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
    read_lef $views/kfit.lef
    set master [[ord::get_db] findMaster kfit]
    if {$master eq "NULL"} {
      fault "kfit.lef has no macro kfit"
      finish kfit.lef
    }
    set pins {}
    set supplies 0
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[llength [$mterm getMPins]] == 0} {
        fault "pin $name of kfit.lef has no shapes"
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        incr supplies
        continue
      }
      dict set pins $name [string tolower [$mterm getIoType]]
    }
    compare_pins kfit.lef [read_ports $ports_file] $pins
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    puts "kfit.lef: [dict size $pins] signal and $supplies supply pins, $width by $height um"
    finish kfit.lef
  }

  read_lib {
    set corner $::env(KFIT_CORNER)
    set file kfit_$corner.lib
    read_liberty $views/$file
    if {[sta::find_liberty kfit_$corner] eq "NULL"} {
      fault "$file has no library kfit_$corner"
      finish $file
    }
    set cell [get_lib_cells -quiet kfit_$corner/kfit]
    if {$cell eq ""} {
      fault "$file has no cell kfit"
      finish $file
    }

    # write_timing_model keeps the supply terminals as plain inputs.
    set pins {}
    foreach pin [get_lib_pins kfit_$corner/kfit/*] {
      if {![$pin is_bus]} {
        dict set pins [get_name $pin] [get_property $pin direction]
      }
    }
    compare_pins $file [read_ports $ports_file] $pins {VDD VSS}

    # CLOCK TO OUTPUT
    set outputs {}
    foreach arcs [$cell timing_arc_sets] {
      set from [$arcs from]
      set to [$arcs to]
      if {$from ne "NULL" && $to ne "NULL" && [get_name $from] eq "clk"
          && [get_property $to direction] eq "output"} {
        lappend outputs [get_name $to]
      }
    }
    if {[llength $outputs] == 0} {
      fault "$file has no arc from clk to an output"
    }
    puts "$file: [dict size $pins] pins, [llength [$cell timing_arc_sets]] arc sets, [llength [lsort -unique $outputs]] outputs timed from clk"
    finish $file
  }

  check {
    # Netlist, SPEF and written constraints alone, as an integrator reads
    # them.
    define_corners slow typical fast
    read_corner SS -corner slow
    read_corner TT -corner typical
    read_corner FF -corner fast
    read_verilog $views/kfit.v
    link_design kfit
    read_checked read_spef -corner slow $views/kfit_SS.spef
    read_checked read_spef -corner typical $views/kfit_TT.spef
    read_checked read_spef -corner fast $views/kfit_FF.spef

    read_constraints $::env(KFIT_SDC)
  }

  default {
    error "unknown view $view"
  }
}
