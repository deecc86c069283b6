module exu_kill
  import exu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LOAD_PORTS-1:0] ld_miss,

  input  logic                  read_valid,
  input  logic [LDM_W-1:0]      read_mask,

  output logic [LOAD_PORTS-1:0] kill,
  output logic                  issue_read,
  output logic                  issue_operand,
  output logic                  issue_execute
);

  // load ports whose miss would fall in the operand or execute stage of the op
  logic [LOAD_PORTS-1:0] operand_due;
  logic [LOAD_PORTS-1:0] operand_later;
  logic [LOAD_PORTS-1:0] execute_due;
  logic operand_valid;
  logic execute_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kill <= '0;
    end else begin
      kill <= ld_miss;
    end
  end

  assign issue_read = read_valid & ~(|(mask_oldest(read_mask) & kill));
  assign issue_operand = operand_valid & ~(|(operand_due & kill));
  assign issue_execute = execute_valid & ~(|(execute_due & kill));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      execute_valid <= 1'b0;
    end else begin
      operand_valid <= issue_read;
      execute_valid <= issue_operand;
    end
  end

  always_ff @(posedge clk) begin
    operand_due <= mask_oldest(mask_age(read_mask));
    operand_later <= mask_oldest(mask_age(mask_age(read_mask)));
    execute_due <= operand_later;
  end

endmodule
