# SCAN OUTPUTS
# Hold repair must be able to add delay ahead of the scan_out buffers, and
# stops with RSZ-3009 on a load that it may not touch, so the buffers that
# placement kept are released here.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_out_buffer* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# CLOCK GATES
source $::env(KFIT_GATES_TCL)
kfit_split_clock_gates $::env(KFIT_GATE_SINKS)
global_connect

# TABLES
# The tree builder would give the tables a macro tree of their own, clocked
# well ahead of the flops. Their clock pins are taken off the net here and
# hung on the register tree after it is built (post_cts.tcl).
set ::kfit_table_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  dict set ::kfit_table_clocks [$inst getName] [$net getName]
  $pin disconnect
}
utl::info FLW 930 "Took [dict size $::kfit_table_clocks] table clock pins off the tree."
