module exu_pipe
  import exu_pkg::*;
#(
  parameter int QUEUE_DEPTH = 19
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [7:0]                     scan_in,
  output logic [7:0]                     scan_out,

  input  logic                           disp_valid,
  input  logic [UOP_W-1:0]               disp_uop,
  output logic                           disp_credit,
  input  logic                           mode_queue_disable,
  input  logic                           mode_in_order,

  output logic                           wake_out_valid,
  output logic [TAG_W-1:0]               wake_out_tag,
  output logic [LDM_W-1:0]               wake_out_mask,
  input  logic [OTHER_PIPES-1:0]         wake_in_valid,
  input  logic [OTHER_PIPES*TAG_W-1:0]   wake_in_tag,
  input  logic [OTHER_PIPES*LDM_W-1:0]   wake_in_mask,

  output logic [DATA_W-1:0]              res_out_data,
  output logic [FLAG_W-1:0]              res_out_flags,
  input  logic [OTHER_PIPES*DATA_W-1:0]  res_in_data,
  input  logic [OTHER_PIPES*FLAG_W-1:0]  res_in_flags,

  input  logic [LOAD_PORTS-1:0]          ld_wake_valid,
  input  logic [LOAD_PORTS*TAG_W-1:0]    ld_wake_tag,
  input  logic [LOAD_PORTS-1:0]          ld_miss,
  input  logic [LOAD_PORTS*DATA_W-1:0]   ld_data,

  output logic [1:0]                     rf_rd_valid,
  output logic [2*TAG_W-1:0]             rf_rd_tag,
  input  logic [2*DATA_W-1:0]            rf_rd_data,
  input  logic [2*FLAG_W-1:0]            rf_rd_flags,

  output logic                           rf_wb_valid,
  output logic [TAG_W-1:0]               rf_wb_tag,
  output logic [DATA_W-1:0]              rf_wb_data,
  output logic [FLAG_W-1:0]              rf_wb_flags
);

  logic [LOAD_PORTS-1:0] kill;
  logic read_valid;
  logic [TAG_W-1:0] read_dest;
  logic [OPCODE_W-2:0] read_opcode;
  logic read_use_imm;
  logic [IMM_W-1:0] read_imm;
  logic [2*TAG_W-1:0] read_src_tag;
  logic [2*PRODUCER_W-1:0] read_src_producer;
  logic [2*COUNT_W-1:0] read_src_count;
  logic [LDM_W-1:0] read_mask;
  logic issue_read;
  logic issue_operand;
  logic issue_execute;

  logic [OTHER_PIPES-1:0] res_in_carry;
  logic [DATA_W-1:0] operand_a;
  logic [DATA_W-1:0] operand_b;
  logic operand_b_carry;
  alu_control_t execute_control;
  logic [TAG_W-1:0] execute_dest;
  logic [DATA_W-1:0] alu_result;
  logic [FLAG_W-1:0] alu_flags;

  logic result_valid;
  logic [TAG_W-1:0] result_tag;
  logic [DATA_W-1:0] result_data;
  logic [FLAG_W-1:0] result_flags;

  // only the carry of the second operand is ever consumed, and the chains are stitched in layout.
  logic unused_inputs;
  assign unused_inputs = ^{scan_in, rf_rd_flags[FLAG_W+FLAG_N], rf_rd_flags[FLAG_W+FLAG_Z], rf_rd_flags[FLAG_W+FLAG_V], rf_rd_flags[FLAG_W-1:0], res_in_flags};

  assign scan_out = '0;

  exu_iq #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_iq (
    .clk(clk),
    .rst_n(rst_n),
    .disp_valid(disp_valid),
    .disp_uop(disp_uop),
    .disp_credit(disp_credit),
    .mode_queue_disable(mode_queue_disable),
    .mode_in_order(mode_in_order),
    .wake_in_valid(wake_in_valid),
    .wake_in_tag(wake_in_tag),
    .wake_in_mask(wake_in_mask),
    .ld_wake_valid(ld_wake_valid),
    .ld_wake_tag(ld_wake_tag),
    .kill(kill),
    .read_valid(read_valid),
    .read_dest(read_dest),
    .read_opcode(read_opcode),
    .read_use_imm(read_use_imm),
    .read_imm(read_imm),
    .read_src_tag(read_src_tag),
    .read_src_producer(read_src_producer),
    .read_src_count(read_src_count),
    .read_mask(read_mask)
  );

  // own wake, straight from the entry read
  assign wake_out_valid = read_valid;
  assign wake_out_tag = read_dest;
  assign wake_out_mask = read_mask;

  exu_kill u_kill (
    .clk(clk),
    .rst_n(rst_n),
    .ld_miss(ld_miss),
    .read_valid(read_valid),
    .read_mask(read_mask),
    .kill(kill),
    .issue_read(issue_read),
    .issue_operand(issue_operand),
    .issue_execute(issue_execute)
  );

  always_comb begin
    for (int pipe = 0; pipe < OTHER_PIPES; pipe++) begin
      res_in_carry[pipe] = res_in_flags[pipe*FLAG_W+FLAG_C];
    end
  end

  exu_operand u_operand (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .issue_read(issue_read),
    .issue_operand(issue_operand),
    .read_dest(read_dest),
    .read_opcode(read_opcode),
    .read_use_imm(read_use_imm),
    .read_imm(read_imm),
    .read_src_tag(read_src_tag),
    .read_src_producer(read_src_producer),
    .read_src_count(read_src_count),
    .rf_rd_valid(rf_rd_valid),
    .rf_rd_tag(rf_rd_tag),
    .rf_rd_data(rf_rd_data),
    .rf_rd_carry(rf_rd_flags[FLAG_W+FLAG_C]),
    .ld_wake_valid(ld_wake_valid),
    .ld_data(ld_data),
    .wake_in_valid(wake_in_valid),
    .res_in_data(res_in_data),
    .res_in_carry(res_in_carry),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_carry(result_flags[FLAG_C]),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .operand_b_carry(operand_b_carry),
    .execute_control(execute_control),
    .execute_dest(execute_dest)
  );

  exu_alu u_alu (
    .a(operand_a),
    .b(operand_b),
    .b_carry(operand_b_carry),
    .control(execute_control),
    .result(alu_result),
    .flags(alu_flags)
  );

  exu_result u_result (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue_execute(issue_execute),
    .execute_dest(execute_dest),
    .alu_result(alu_result),
    .alu_flags(alu_flags),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_data(result_data),
    .result_flags(result_flags)
  );

  assign res_out_data = result_data;
  assign res_out_flags = result_flags;

  assign rf_wb_valid = result_valid;
  assign rf_wb_tag = result_tag;
  assign rf_wb_data = result_data;
  assign rf_wb_flags = result_flags;

endmodule
