`timescale 1ns/10ps

module kudus_exu_scan_tb;

  logic scan_clock;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  scan_shift_check #(.CHAINS(16), .MAX_LENGTH(4096), .LEVEL("kudus_exu")) u_check (
    .scan_clock(scan_clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift mode: test_mode selects scan_clk at the clock mux, clk stays low
  kudus_exu u_dut (
    .clk(1'b0),
    .rst_n(1'b0),
    .scan_clk(scan_clock),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .disp_valid('0),
    .disp_uop('0),
    .disp_credit(),
    .disp_wake_valid(),
    .disp_wake_spec(),
    .disp_wake_tag(),
    .disp_done_valid(),
    .disp_done_tag(),
    .rf_rd_valid(),
    .rf_rd_tag(),
    .rf_rd_data('0),
    .rf_rd_flags('0),
    .rf_wb_valid(),
    .rf_wb_tag(),
    .rf_wb_data(),
    .rf_wb_flags(),
    .ld_wake_valid('0),
    .ld_wake_tag('0),
    .ld_data_valid('0),
    .ld_miss('0),
    .ld_data('0)
  );

endmodule
