# carrier_recovery, scan shift mode

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# The tester drives test_mode high for the whole test, so the clock gates
# pass the clock and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
# scan_en is high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets released while it shifts, because a reset
# would clear the chains through the synchronizer bypass.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk reg_clk}]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports out_*]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# ports on clk, with scan chains 0 to 7
set core_inputs [get_ports {in_* rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# ports on reg_clk, with scan chain 8
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_rst_n scan_in[8]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[8]}]
set_input_delay {*}$register_clock -max 10.0 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 10.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# crossings between clk and reg_clk
# No chain crosses, but the data pins of the scan flops stay timed while scan_en
# is high, so the functional crossings keep the bound of the functional mode.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
