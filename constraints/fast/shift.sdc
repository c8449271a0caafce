# Sandbank-SRS 1.2 GHz grade, scan shift mode (times in ps, loads in fF)

# Grade figures
# They stand beside this file. The layout flow reads a copy of this file from its results
# folder, and PROJECT_DIR then leads back to them.
set grade [file join [file dirname [info script]] grade.tcl]
if {![file exists $grade]} {
  set grade $::env(PROJECT_DIR)/constraints/fast/grade.tcl
}
source $grade

# Clocks
# The tester drives both clock ports at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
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

# Shift
# The scan enable is held at 1 for the whole mode, so every scan flop loads its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Boundary drive and load
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# Scan chains 0 to 7 (clk_core)
set outside [at_mean_arrival clk_core]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -min 0 $core_scan_in
set_input_delay {*}$outside -max 3000 $core_scan_in
set_output_delay {*}$outside -min 0 $core_scan_out
set_output_delay {*}$outside -max 3000 $core_scan_out

# Functional ports on clk_core
# They keep the block's shift-mode budgets, the longest of the 943 ps functional ones,
# which the 10 ns shift clock meets easily.
set core_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast chan_req_valid chan_req_addr[*] res_ready}]
set core_out [get_ports {s_axis_tready chan_req_ready chan_rsp_valid chan_rsp_data[*] res_valid res_data[*]}]
set_input_delay {*}$outside -min 0 $core_in
set_input_delay {*}$outside -max 425 $core_in
set_output_delay {*}$outside -min 0 $core_out
set_output_delay {*}$outside -max 470 $core_out

# Scan chain 8 (clk_reg)
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[8]}]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[8]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[8]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[8]}]

# Functional ports on clk_reg
set south_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set south_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -min 0 $south_in
set_input_delay {*}$outside -max 2250 $south_in
set_output_delay {*}$outside -min 0 $south_out
set_output_delay {*}$outside -max 2250 $south_out

# Resets
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]

# The tester holds both resets inactive while shifting. They stay asynchronous inputs,
# bounded by one core period of the grade as in functional mode.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# No hold check on the asynchronous resets, as above.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Clock crossing
# No chain crosses between the clocks. The functional crossings, front end to core and
# back, keep their bound of one core period in this mode too.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Core to front end, bounded as above.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Front end to core: no hold check across the clocks, which the tester runs apart.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Core to front end: no hold check, as above.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
