source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable is low in functional mode, so every scan flop takes its D input
set_case_analysis 0 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# dispatch, after the top's input register and steering switch
set_input_delay {*}$outside -max 450 [get_ports {disp_valid disp_uop[*]}]
set_input_delay {*}$outside -min 20 [get_ports {disp_valid disp_uop[*]}]
set_output_delay {*}$outside -max 650 [get_ports disp_credit]
set_output_delay {*}$outside -min 0 [get_ports disp_credit]

# mode bits and reset from top registers
set_input_delay {*}$outside -max 300 [get_ports {mode_queue_disable mode_in_order rst_n}]
set_input_delay {*}$outside -min 20 [get_ports {mode_queue_disable mode_in_order rst_n}]

# wake broadcast
set_input_delay {*}$outside -max 500 [get_ports {wake_in_valid[*] wake_in_tag[*] wake_in_mask[*]}]
set_input_delay {*}$outside -min 20 [get_ports {wake_in_valid[*] wake_in_tag[*] wake_in_mask[*]}]
set_output_delay {*}$outside -max 861 [get_ports {wake_out_valid wake_out_tag[*] wake_out_mask[*]}]
set_output_delay {*}$outside -min 0 [get_ports {wake_out_valid wake_out_tag[*] wake_out_mask[*]}]

# result broadcast
set_input_delay {*}$outside -max 350 [get_ports {res_in_data[*] res_in_flags[*]}]
set_input_delay {*}$outside -min 20 [get_ports {res_in_data[*] res_in_flags[*]}]
set_output_delay {*}$outside -max 961 [get_ports {res_out_data[*] res_out_flags[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_out_data[*] res_out_flags[*]}]

# load unit, from the top's north registers
set_input_delay {*}$outside -max 300 [get_ports {ld_wake_valid[*] ld_wake_tag[*]}]
set_input_delay {*}$outside -max 400 [get_ports {ld_miss[*]}]
set_input_delay {*}$outside -max 500 [get_ports {ld_data[*]}]
set_input_delay {*}$outside -min 20 [get_ports {ld_wake_valid[*] ld_wake_tag[*] ld_miss[*] ld_data[*]}]

# register file
set_output_delay {*}$outside -max 590 [get_ports {rf_rd_valid[*] rf_rd_tag[*]}]
set_input_delay {*}$outside -max 600 [get_ports {rf_rd_data[*] rf_rd_flags[*]}]
set_input_delay {*}$outside -min 20 [get_ports {rf_rd_data[*] rf_rd_flags[*]}]
set_output_delay {*}$outside -max 650 [get_ports {rf_wb_valid rf_wb_tag[*]}]
set_output_delay {*}$outside -max 590 [get_ports {rf_wb_data[*] rf_wb_flags[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rf_rd_valid[*] rf_rd_tag[*] rf_wb_valid rf_wb_tag[*] rf_wb_data[*] rf_wb_flags[*]}]

# scan ports, quiet in this mode
set_input_delay {*}$outside -max 500 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 20 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
