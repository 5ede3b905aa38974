source flow/kfit_func.sdc

# A bound on a port that the block does not have.
set_max_delay 1136.4 -ignore_clock_latency -from [get_ports rst_core_n]
