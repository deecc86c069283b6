source /opt/signoff/sdc.tcl

# test clock on the core clock pin
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable is high while shifting, so every flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival scan_clk]

# scan chains
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 20 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports, held by the tester while shifting
set functional_inputs [get_ports {rst_n mode_* disp_valid disp_uop[*] wake_in_* res_in_* ld_* rf_rd_data[*] rf_rd_flags[*]}]
set_input_delay {*}$outside -max 5000 $functional_inputs
set_input_delay {*}$outside -min 20 $functional_inputs
set functional_outputs [get_ports {disp_credit wake_out_* res_out_* rf_rd_valid[*] rf_rd_tag[*] rf_wb_*}]
set_output_delay {*}$outside -max 5000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
