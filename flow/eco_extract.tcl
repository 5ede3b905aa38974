source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(KFIT_ECO_DB) $::env(KFIT_ECO_SDC)

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(KFIT_SDC_FUNC)
set_propagated_clock [all_clocks]

# PARASITICS
# This session writes no database, because extraction drops the router's
# patches from the one in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(KFIT_ECO_SPEF)

# FIGURES
# The rules have one process corner, so both timing corners read the same file.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(KFIT_ECO_SPEF)
}
foreach corner $::env(CORNERS) {
  set setup [sta::worst_slack -max -corner $corner]
  set setup_tns [sta::total_negative_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  set hold_tns [sta::total_negative_slack -min -corner $corner]
  puts [format "%s corner: setup ws %.2f tns %.2f, hold ws %.2f tns %.2f" \
    $corner $setup $setup_tns $hold $hold_tns]
}
