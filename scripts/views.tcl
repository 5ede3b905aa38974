# Usage: KFIT_VIEW=lef|verilog|SS|FF|func|shift KFIT_ODB=6_final.odb KFIT_VIEWS=build/views
#   [KFIT_SDC=...] openroad -exit -no_splash scripts/views.tcl
# KFIT_VIEW=check reads the written views back in sta instead (scripts/views.sh).

if {[info commands suppress_message] ne ""} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
}
set root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
set view $::env(KFIT_VIEW)
set views $::env(KFIT_VIEWS)

proc read_corner {process args} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$args $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$date.lib.gz
    }
    read_liberty {*}$args $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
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
  report_worst_slack -max
  report_worst_slack -min
}

proc routed {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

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
  FF {
    # With several corners loaded, write_timing_model gives the fast view the
    # slow clock to output, so each corner has a session of its own.
    read_corner $view
    read_db $::env(KFIT_ODB)
    source $root/flow/set_rc.tcl

    # PARASITICS
    set spef $views/kfit_$view.spef
    if {[routed [ord::get_db_block]]} {
      # The kit's rules hold a single model, so the max RC of SS and the min
      # RC of FF are both its index 0, as in the flow's final report.
      define_process_corner -ext_model_index 0 $view
      extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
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
    source $root/flow/set_rc.tcl
    read_checked read_spef -corner slow $views/kfit_SS.spef
    read_checked read_spef -corner fast $views/kfit_FF.spef

    read_constraints $::env(KFIT_SDC)
    write_sdc -no_timestamp $views/kfit_$view.sdc
  }

  check {
    # Netlist, SPEF and written constraints alone, as an integrator reads
    # them.
    define_corners slow fast
    read_corner SS -corner slow
    read_corner FF -corner fast
    read_verilog $views/kfit.v
    link_design kfit
    read_checked read_spef -corner slow $views/kfit_SS.spef
    read_checked read_spef -corner fast $views/kfit_FF.spef

    read_constraints $::env(KFIT_SDC)
  }

  default {
    error "unknown view $view"
  }
}
