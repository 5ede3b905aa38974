# Usage: KFIT_ODB=3_place.odb [KFIT_SDC=flow/kfit_func.sdc] openroad -exit -no_splash scripts/report_timing.tcl
# Setup at SS and hold at FF, with the SDC's derates, on estimated parasitics
# (or on the routes' when the database has them).

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
  read_liberty -corner $corner $lib_dir/fakeram7_64x28.lib
}

read_db $::env(KFIT_ODB)
source $root/flow/set_rc.tcl
if {[info exists ::env(KFIT_CTS)]} {
  set ::clock_tree_built 1
}
read_sdc [expr {[info exists ::env(KFIT_SDC)] ? $::env(KFIT_SDC) : "$root/flow/kfit_func.sdc"}]
estimate_parasitics -placement

# SUMMARY
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# WORST PATHS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 10 -format end

# THRESHOLD FLAVOURS
set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(\w+)$} $master -> flavour]} continue
  if {[[$inst getMaster] getType] ne "CORE"} continue
  dict incr counts $flavour
  incr total
}
dict for {flavour count} $counts {
  puts [format "flavour %-3s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
