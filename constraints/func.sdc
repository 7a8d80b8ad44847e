# carrier_recovery, functional mode

# clocks
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name reg_clk -period 25.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# test_mode is tied low on the chip outside test, which selects the reset
# synchronizers and leaves the clock gates to their enables. The layout flow
# holds it too: it is static through every test, so no path starts at it.
set_case_analysis 0 [get_ports test_mode]

# scan_en is low whenever test_mode is low. A layout flow that sets
# scan_en_free before it reads this file leaves it free, so that the scan data
# pins stay timed there and the shift paths get hold repair.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk reg_clk}]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports out_*]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# symbol input from timing recovery
set_input_delay {*}$core_clock -max 3.1 [get_ports in_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports in_*]

# demapper output
set_output_delay {*}$core_clock -max 4.3 [get_ports out_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports out_*]

# register port
set_input_delay {*}$register_clock -max 10.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_clock -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register_clock -max 10.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {reg_ack reg_rdata*}]

# scan ports
# They carry nothing in this mode, and take the budgets of the functional
# ports on their clock and edge. Where scan_en is free it counts from clk alone
# and reaches the reg_clk flops as a crossing, under the bound below.
set_input_delay {*}$core_clock -max 3.1 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
set_input_delay {*}$core_clock -max 3.1 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_clock -max 4.3 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$register_clock -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$register_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_clock -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {scan_out[8]}]

# resets
# rst_n and reg_rst_n are asserted asynchronously and released through a
# synchronizer in their own domain, so they have no clock. One core cycle
# bounds their paths to the synchronizers.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Removal is checked on the synchronized reset, not at the port.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# crossings between clk and reg_clk
# The request and acknowledge levels pass two-stage synchronizers, and address,
# write data and read data are held stable until the synchronized level has
# been seen. One core cycle bounds every crossing path, so that held data
# settles before the synchronizer can release it.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
