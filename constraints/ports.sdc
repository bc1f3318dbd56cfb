# PORT ENVIRONMENT
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# FRAME-STORE DMA (WEST)
set west_inputs [get_ports {det_in_valid det_in_data* det_in_sof det_in_eol det_in_top
                            rec_in_valid rec_in_data* rec_in_sof rec_in_eol cmd_out_ready}]
set west_outputs [get_ports {det_in_ready rec_in_ready cmd_out_valid cmd_out_data*}]
set_input_delay {*}$core_outside -min 0.0 $west_inputs
set_input_delay {*}$core_outside -max $west_budget $west_inputs
set_output_delay {*}$core_outside -min 0.0 $west_outputs
set_output_delay {*}$core_outside -max $west_budget $west_outputs

# ENCODER (EAST)
set east_inputs [get_ports enc_out_ready]
set east_outputs [get_ports {enc_out_valid enc_out_data* enc_out_sof enc_out_eol}]
set_input_delay {*}$core_outside -min 0.0 $east_inputs
set_input_delay {*}$core_outside -max $east_budget $east_inputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs
set_output_delay {*}$core_outside -max $east_budget $east_outputs

# REGISTER RING (NORTH)
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs

# TEST (SOUTH)
# Scan chains 0 to 7 run on core_clk and chain 8 on ring_clk
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                 scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_test_inputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_test_outputs

set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_out[8]}]
