`timescale 1ns/10ps

module exu_pipe_scan_tb;

  logic scan_clock;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scan_shift_check #(.CHAINS(8), .MAX_LENGTH(2048), .LEVEL("exu_pipe")) u_check (
    .scan_clock(scan_clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift mode: the test clock on clk, scan_en high, functional inputs low
  exu_pipe u_dut (
    .clk(scan_clock),
    .rst_n(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .disp_valid(1'b0),
    .disp_uop('0),
    .disp_credit(),
    .mode_in_order(1'b0),
    .mode_queue_disable(1'b0),
    .ld_data('0),
    .ld_miss('0),
    .ld_wake_tag('0),
    .ld_wake_valid('0),
    .res_in_data('0),
    .res_in_flags('0),
    .res_out_data(),
    .res_out_flags(),
    .rf_rd_data('0),
    .rf_rd_flags('0),
    .rf_rd_tag(),
    .rf_rd_valid(),
    .rf_wb_valid(),
    .rf_wb_data(),
    .rf_wb_flags(),
    .rf_wb_tag(),
    .wake_in_mask('0),
    .wake_in_tag('0),
    .wake_in_valid('0),
    .wake_out_valid(),
    .wake_out_mask(),
    .wake_out_tag()
  );

endmodule
