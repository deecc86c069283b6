# core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode
# test_mode low selects clk at clock_mux, so scan_clk reaches no register in this mode
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects the data input of every scan flop and leaves the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# dispatch
set dispatch_in [get_ports {disp_valid[*] disp_uop[*]}]
set dispatch_out [get_ports {disp_credit[*] disp_wake_valid[*] disp_wake_spec[*] disp_wake_tag[*] disp_done_valid[*] disp_done_tag[*]}]
set_input_delay {*}$outside -max 445 $dispatch_in
set_input_delay {*}$outside -min 0 $dispatch_in
set_output_delay {*}$outside -max 445 $dispatch_out
set_output_delay {*}$outside -min 0 $dispatch_out

# register file
set register_in [get_ports {rf_rd_data[*] rf_rd_flags[*]}]
set register_out [get_ports {rf_rd_valid[*] rf_rd_tag[*] rf_wb_valid[*] rf_wb_tag[*] rf_wb_data[*] rf_wb_flags[*]}]
set_input_delay {*}$outside -max 500 $register_in
set_input_delay {*}$outside -min 0 $register_in
set_output_delay {*}$outside -max 500 $register_out
set_output_delay {*}$outside -min 0 $register_out

# load unit
set load_in [get_ports {ld_wake_valid[*] ld_wake_tag[*] ld_data_valid[*] ld_miss[*] ld_data[*]}]
set_input_delay {*}$outside -max 610 $load_in
set_input_delay {*}$outside -min 0 $load_in

# scan ports
# The chains carry no functional data, but scan_in still reaches flops and scan_out is driven by tile
# registers in this mode. A loose budget keeps these paths timed without steering the layout. The
# layout flow lifts the case analysis on scan_en to repair shift paths too, and its delay then keeps
# the scan enable tree timed.
set_input_delay {*}$outside -max 200 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# reset
# rst_n is asynchronous at the pin and enters a two-flop synchronizer beside it. The input delay
# only gives the path a start, and it takes no reference pin, which would add the tree's latency
# to a bound that leaves latency out. The bound keeps the wire to the first stage short, and hold
# is not checked because the synchronizer resolves an arrival in either cycle.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 400 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
