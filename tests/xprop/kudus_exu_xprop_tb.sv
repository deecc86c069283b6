`timescale 1ns/1ps

module kudus_exu_xprop_tb;

  localparam real PERIOD_NS = 1.111;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 48;

  logic clk;
  logic rst_n;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [7:0] disp_valid;
  logic [511:0] disp_uop;
  logic [7:0] disp_credit;
  logic [10:0] disp_wake_valid;
  logic [10:0] disp_wake_spec;
  logic [87:0] disp_wake_tag;
  logic [10:0] disp_done_valid;
  logic [87:0] disp_done_tag;
  logic [15:0] rf_rd_valid;
  logic [127:0] rf_rd_tag;
  logic [1023:0] rf_rd_data;
  logic [63:0] rf_rd_flags;
  logic [7:0] rf_wb_valid;
  logic [63:0] rf_wb_tag;
  logic [511:0] rf_wb_data;
  logic [31:0] rf_wb_flags;
  logic [2:0] ld_wake_valid;
  logic [23:0] ld_wake_tag;
  logic [2:0] ld_data_valid;
  logic [2:0] ld_miss;
  logic [191:0] ld_data;

  kudus_exu dut (.*);

  int errors;
  int cycle;
  int credits [8];

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  task automatic expect_known(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      $display("XPROP FAIL: %s = %b in cycle %0d (rst_n = %b)", name, value, cycle, rst_n);
      errors++;
    end
  endtask

  task automatic expect_idle(string name, logic [15:0] value);
    if (value !== '0) begin
      $display("XPROP FAIL: %s = %b in cycle %0d, must be 0 in reset", name, value, cycle);
      errors++;
    end
  endtask

  task automatic check_control();
    expect_known("disp_credit", 16'(disp_credit));
    expect_known("disp_wake_valid", 16'(disp_wake_valid));
    expect_known("disp_wake_spec", 16'(disp_wake_spec));
    expect_known("disp_done_valid", 16'(disp_done_valid));
    expect_known("rf_rd_valid", rf_rd_valid);
    expect_known("rf_wb_valid", 16'(rf_wb_valid));
  endtask

  task automatic check_reset_idle();
    expect_idle("disp_credit", 16'(disp_credit));
    expect_idle("disp_wake_valid", 16'(disp_wake_valid));
    expect_idle("disp_done_valid", 16'(disp_done_valid));
    expect_idle("rf_rd_valid", rf_rd_valid);
    expect_idle("rf_wb_valid", 16'(rf_wb_valid));
  endtask

  initial begin
    errors = 0;
    cycle = 0;

    // everything unknown but the clock, the reset and the test controls
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_clk = 1'bx;
    scan_in = 'x;
    disp_valid = 'x;
    disp_uop = 'x;
    rf_rd_data = 'x;
    rf_rd_flags = 'x;
    ld_wake_valid = 'x;
    ld_wake_tag = 'x;
    ld_data_valid = 'x;
    ld_miss = 'x;
    ld_data = 'x;

    // shortest reset allowed, outputs judged in its last cycle
    repeat (RESET_CYCLES) begin
      @(posedge clk);
      cycle++;
    end
    @(negedge clk);
    check_control();
    check_reset_idle();

    // Rename and the load unit keep their valids low after reset, and
    // every data input stays unknown.
    rst_n = 1'b1;
    disp_valid = '0;
    ld_wake_valid = '0;
    ld_data_valid = '0;

    repeat (RUN_CYCLES) begin
      @(negedge clk);
      cycle++;
      check_control();
      for (int q = 0; q < 8; q++) begin
        if (disp_credit[q] === 1'b1) begin
          credits[q]++;
        end
      end
    end

    // a design that never leaves reset would pass the checks above
    for (int q = 0; q < 8; q++) begin
      if (credits[q] == 0) begin
        $display("XPROP FAIL: queue %0d returned no credit after reset", q);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("XPROP PASS: control outputs known from the end of reset for %0d cycles", RUN_CYCLES);
      $finish;
    end else begin
      $display("XPROP FAIL: %0d checks failed", errors);
      $fatal(1);
    end
  end

endmodule
