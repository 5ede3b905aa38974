# Usage: KFIT_ODB=4_cts.odb openroad -exit -no_splash scripts/ir_drop.tcl
# Static drop at TT (0.7 V) on the grid, fed over the M9 block pins, with
# the tables at the power that the specification counts for them.

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram7_64x28.lib

read_db $::env(KFIT_ODB)
source $root/flow/set_rc.tcl
set ::clock_tree_built 1
read_sdc $root/flow/kfit_func.sdc
estimate_parasitics -placement

# Logic toggles at 10% of the core clock, the tables count as specified.
set_power_activity -global -activity 0.1
set table_mw {fakeram7_256x32 2.0 fakeram7_64x28 0.8}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $table_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $table_mw $master] * 1e-3}]
  }
}
report_power

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
if {[info exists ::env(KFIT_IR_FILE)]} {
  analyze_power_grid -net VDD -voltage_file $::env(KFIT_IR_FILE)
} else {
  analyze_power_grid -net VDD
}
analyze_power_grid -net VSS
