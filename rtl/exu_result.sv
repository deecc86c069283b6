module exu_result
  import exu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              issue_execute,
  input  logic [TAG_W-1:0]  execute_dest,
  input  logic [DATA_W-1:0] alu_result,
  input  logic [FLAG_W-1:0] alu_flags,

  output logic              result_valid,
  output logic [TAG_W-1:0]  result_tag,
  output logic [DATA_W-1:0] result_data,
  output logic [FLAG_W-1:0] result_flags
);

  logic result_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= issue_execute;
    end
  end

  // a killed op leaves result stage 1 as it was
  clock_gate u_result_gate (
    .clk(clk),
    .enable(issue_execute),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_tag <= execute_dest;
    result_data <= alu_result;
    result_flags <= alu_flags;
  end

endmodule
