# Sandbank-SRS 1.2 GHz grade, functional mode (times in ps, loads in fF)

# Grade figures
# They stand beside this file. The layout flow reads a copy of this file from its results
# folder, and PROJECT_DIR then leads back to them.
set grade [file join [file dirname [info script]] grade.tcl]
if {![file exists $grade]} {
  set grade $::env(PROJECT_DIR)/constraints/fast/grade.tcl
}
source $grade

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fake*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fake*]

# Scan held off
# The layout flow sets SDC_SCAN_FREE to leave the scan enable free, which times the shift
# paths too and gets them hold repair.
if {![info exists ::env(SDC_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Boundary drive and load
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# West: sample input (clk_core)
set outside [at_mean_arrival clk_core]
set west_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}]
set_input_delay {*}$outside -min 0 $west_in
set_input_delay {*}$outside -max $sample_budget $west_in
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]
set_output_delay {*}$outside -max $sample_budget [get_ports s_axis_tready]

# East: channel read port (clk_core)
set east_in [get_ports {chan_req_valid chan_req_addr[*]}]
set east_out [get_ports {chan_req_ready chan_rsp_valid chan_rsp_data[*]}]
set_input_delay {*}$outside -min 0 $east_in
set_input_delay {*}$outside -max $address_budget $east_in
set_output_delay {*}$outside -min 0 $east_out
set_output_delay {*}$outside -max $data_budget $east_out

# North: results (clk_core)
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_input_delay {*}$outside -max $results_budget [get_ports res_ready]
set north_out [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 $north_out
set_output_delay {*}$outside -max $results_budget $north_out

# South: register port (clk_reg)
set outside [at_mean_arrival clk_reg]
set south_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set south_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -min 0 $south_in
set_input_delay {*}$outside -max 2250 $south_in
set_output_delay {*}$outside -min 0 $south_out
set_output_delay {*}$outside -max 2250 $south_out

# Resets
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]

# Both resets are asserted asynchronously and released through a two-flop synchroniser,
# so the route to the synchroniser is bounded by one core period and has no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# No hold check on the asynchronous resets, as above.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Register port crossing
# Only the request and the acknowledge cross, each through a two-flop synchroniser, and
# address and data are captured with an enable taken from them. Each direction is bounded
# by one core period, so the held data settles before its enable, and has no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Core to front end: the acknowledge and the read data, bounded as above.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Front end to core: no hold check across the asynchronous clocks.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Core to front end: no hold check across the asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Scan ports
# The tester's figures bind only in shift mode. Here the ports get a delay against their
# chain's clock (chains 0 to 7 clk_core, chain 8 clk_reg), so that every port is timed and
# the flow, with the scan enable free, repairs hold on the chains.
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -min 0 $core_scan_in
set_input_delay {*}$outside -max 300 $core_scan_in
set_output_delay {*}$outside -min 0 $core_scan_out
set_output_delay {*}$outside -max 300 $core_scan_out
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[8]}]
set_input_delay {*}$outside -max 300 [get_ports {scan_in[8]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[8]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[8]}]
