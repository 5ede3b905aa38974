source $::env(KFIT_SCAN_TCL)

# SCAN CHAINS
kfit_scan_stitch $::env(RESULTS_DIR)/scan_chains.txt

# SUPPLIES
# Buffers from timing-driven placement join no supply net on their own.
global_connect
