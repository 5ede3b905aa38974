# Times in ps, loads in fF.

# CLOCKS
set clk_period 10000.0
set pclk_period 10000.0

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 300 [get_clocks pclk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The tables have only a typical view, so they take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# TEST MODE
# Test mode on: tables disabled, scan_out driven by the chain tails.
set_case_analysis 1 [get_ports scan_mode]
# Shift on: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# CORE CLOCK: OBJECT AND CANDIDATE STREAMS
set_input_delay {*}$core_edge -max 5000 [get_ports {obj_valid obj_sof obj_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {obj_valid obj_sof obj_data[*]}]
set_output_delay {*}$core_edge -max 5000 [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {cand_valid cand_data[*]}]

# CORE CLOCK: SCAN CHAINS 0 TO 6
set_input_delay {*}$core_edge -max 5000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_edge -max 5000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# CORE CLOCK: RESET
# rst_n is asynchronous. It starts at the clock edge only so that the timer
# traces it; the bound below stands in for a budget.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
# rst_n enters only its two-flop synchronizer. One core period bounds it, so
# that the reset reaches the first stage well within its minimum length.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# No hold check on rst_n: the first stage samples it with no fixed phase.
set_false_path -hold -from [get_ports rst_n]

# APB CLOCK: BUS
set_input_delay {*}$apb_edge -max 5000 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_output_delay {*}$apb_edge -max 5000 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_edge -min 0 [get_ports {prdata[*] pready pslverr}]

# APB CLOCK: SCAN CHAIN 7
set_input_delay {*}$apb_edge -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[7]}]

# APB CLOCK: RESET
# presetn is asynchronous, traced from the clock edge like rst_n.
set_input_delay {*}$apb_edge 0 [get_ports presetn]
# presetn enters only its two-flop synchronizer and has the same bound.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports presetn]
# No hold check on presetn: the first stage samples it with no fixed phase.
set_false_path -hold -from [get_ports presetn]

# CROSSINGS
# No chain mixes the clocks, so shift moves nothing between them. The
# functional crossings stay timed, with the bound of one core period of
# this mode. APB to core: request synchronizer and held address, data and
# direction.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# APB to core: no hold check, the clocks have no fixed phase.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Core to APB: acknowledge and core-in-reset synchronizers and held read data.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Core to APB: no hold check, the clocks have no fixed phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
