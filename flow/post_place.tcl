# SCAN OUTPUTS
# The port buffering of global placement leaves the scan outputs out, so
# each gets a buffer of its own here, kept from removal by later repair.
set block [ord::get_db_block]
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    utl::error FLW 940 "No port scan_out\[$chain\]."
  }
  set net [$port getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "" && [string match "scan_out_buffer*" [$driver getName]]} continue
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {[$box yMax] / 1000.0 + 2.5}]
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list $x $y] -buffer_name "scan_out_buffer_$chain"]
  [sta::sta_to_db_inst $buffer] setDoNotTouch 1
}

# REPAIR
# Setup repair on the legal placement, so that placement is judged on
# repaired paths; hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
global_connect
report_worst_slack -max
report_tns -max
