module exu_operand
  import exu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            read_valid,
  input  logic                            issue_read,
  input  logic                            issue_operand,
  input  logic [TAG_W-1:0]                read_dest,
  input  logic [OPCODE_W-2:0]             read_opcode,
  input  logic                            read_use_imm,
  input  logic [IMM_W-1:0]                read_imm,
  input  logic [2*TAG_W-1:0]              read_src_tag,
  input  logic [2*PRODUCER_W-1:0]         read_src_producer,
  input  logic [2*COUNT_W-1:0]            read_src_count,

  output logic [1:0]                      rf_rd_valid,
  output logic [2*TAG_W-1:0]              rf_rd_tag,
  input  logic [2*DATA_W-1:0]             rf_rd_data,
  input  logic                            rf_rd_carry,

  input  logic [LOAD_PORTS-1:0]           ld_wake_valid,
  input  logic [LOAD_PORTS*DATA_W-1:0]    ld_data,

  input  logic [OTHER_PIPES-1:0]          wake_in_valid,
  input  logic [OTHER_PIPES*DATA_W-1:0]   res_in_data,
  input  logic [OTHER_PIPES-1:0]          res_in_carry,
  input  logic                            result_valid,
  input  logic [DATA_W-1:0]               result_data,
  input  logic                            result_carry,

  output logic [DATA_W-1:0]               operand_a,
  output logic [DATA_W-1:0]               operand_b,
  output logic                            operand_b_carry,
  output alu_control_t                    execute_control,
  output logic [TAG_W-1:0]                execute_dest
);

  logic [1:0][XBAR_SOURCES-1:0] read_select;
  logic [1:0][XBAR_SOURCES-1:0] operand_select;
  logic [OPCODE_W-2:0] operand_opcode;
  logic [IMM_W-1:0] operand_imm;
  logic [TAG_W-1:0] operand_dest;
  alu_control_t operand_control;
  logic operand_b_flag_only;

  logic [XBAR_SOURCES-1:0] execute_select_a;
  logic [XBAR_SOURCES-1:0] execute_select_b;
  logic [XBAR_SOURCES-1:0] execute_select_carry;
  logic [IMM_W-1:0] execute_imm;
  logic [DATA_W-1:0] execute_imm_value;
  logic [DATA_W-1:0] register_a;
  logic [DATA_W-1:0] register_b;
  logic register_b_carry;

  logic [LOAD_PORTS-1:0] load_arriving;
  logic [LOAD_PORTS-1:0] load_due;
  logic [LOAD_PORTS-1:0][DATA_W-1:0] load_return;

  logic [OTHER_PIPES-1:0] result_due_1;
  logic [OTHER_PIPES-1:0] result_due_2;
  logic [OTHER_PIPES-1:0] result_due_3;
  logic [PIPES-1:0] bypass_load;
  logic [PIPES-1:0][DATA_W-1:0] stage2_data;
  logic [PIPES-1:0] stage2_carry;
  logic [PIPES*DATA_W-1:0] stage1_data;
  logic [PIPES-1:0] stage1_carry;

  logic [XBAR_SOURCES*DATA_W-1:0] source_a;
  logic [XBAR_SOURCES*DATA_W-1:0] source_b;
  logic [XBAR_SOURCES-1:0] source_carry;

  logic read_clk;
  logic operand_clk;
  logic register_a_clk;
  logic register_b_clk;

  // one-hot operand selects from producer and cycles since wake
  for (genvar source = 0; source < 2; source++) begin : g_select
    logic [PRODUCER_W-1:0] producer;
    logic [COUNT_W-1:0] count;
    logic immediate;
    logic from_load;
    logic stage1;
    logic stage2;
    logic load_return_now;

    assign producer = read_src_producer[source*PRODUCER_W +: PRODUCER_W];
    assign count = read_src_count[source*COUNT_W +: COUNT_W];
    assign immediate = (source == 1) & read_use_imm;
    assign from_load = producer[PRODUCER_W-1];
    assign stage1 = ~immediate & ~from_load & (count == COUNT_W'(1));
    assign stage2 = ~immediate & ~from_load & (count == COUNT_W'(2));
    assign load_return_now = ~immediate & from_load & (count == COUNT_W'(1));

    always_comb begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        read_select[source][SEL_RS1+pipe] = stage1 & (producer[2:0] == 3'(pipe));
        read_select[source][SEL_RS2+pipe] = stage2 & (producer[2:0] == 3'(pipe));
      end
      for (int port = 0; port < LOAD_PORTS; port++) begin
        read_select[source][SEL_LOAD+port] = load_return_now & (producer[1:0] == 2'(port));
      end
      read_select[source][SEL_RF] = ~immediate & ~stage1 & ~stage2 & ~load_return_now;
      read_select[source][SEL_IMM] = immediate;
    end

    assign rf_rd_valid[source] = read_valid & read_select[source][SEL_RF];
  end

  assign rf_rd_tag = read_src_tag;

  // operand stage registers
  always_ff @(posedge clk) begin
    for (int source = 0; source < 2; source++) begin
      operand_select[source] <= issue_read ? read_select[source] : '0;
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(issue_read),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    operand_opcode <= read_opcode;
    operand_imm <= read_imm;
    operand_dest <= read_dest;
  end

  exu_decode u_decode (
    .opcode(operand_opcode),
    .control(operand_control),
    .b_flag_only(operand_b_flag_only)
  );

  // execute stage registers
  always_ff @(posedge clk) begin
    if (issue_operand) begin
      execute_control <= operand_control;
      execute_select_a <= operand_select[0];
      execute_select_b <= operand_select[1] & {XBAR_SOURCES{~operand_b_flag_only}};
      execute_select_carry <= operand_select[1] & {XBAR_SOURCES{operand_b_flag_only}};
    end else begin
      execute_control <= '0;
      execute_select_a <= '0;
      execute_select_b <= '0;
      execute_select_carry <= '0;
    end
  end

  clock_gate u_operand_gate (
    .clk(clk),
    .enable(issue_operand),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    execute_imm <= operand_imm;
    execute_dest <= operand_dest;
  end

  assign execute_imm_value = {{(DATA_W-IMM_W){execute_imm[IMM_W-1]}}, execute_imm};

  // register read data, registered as it arrives
  clock_gate u_register_a_gate (
    .clk(clk),
    .enable(issue_operand & operand_select[0][SEL_RF]),
    .test_enable(scan_en),
    .gated_clk(register_a_clk)
  );

  clock_gate u_register_b_gate (
    .clk(clk),
    .enable(issue_operand & operand_select[1][SEL_RF]),
    .test_enable(scan_en),
    .gated_clk(register_b_clk)
  );

  always_ff @(posedge register_a_clk) begin
    register_a <= rf_rd_data[0 +: DATA_W];
  end

  always_ff @(posedge register_b_clk) begin
    register_b <= rf_rd_data[DATA_W +: DATA_W];
    register_b_carry <= rf_rd_carry;
  end

  // load return, loaded two cycles after the wake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_arriving <= '0;
      load_due <= '0;
    end else begin
      load_arriving <= ld_wake_valid;
      load_due <= load_arriving;
    end
  end

  for (genvar port = 0; port < LOAD_PORTS; port++) begin : g_load
    logic load_clk;

    clock_gate u_load_gate (
      .clk(clk),
      .enable(load_due[port]),
      .test_enable(scan_en),
      .gated_clk(load_clk)
    );

    logic [DATA_W-1:0] data;

    always_ff @(posedge load_clk) begin
      data <= ld_data[port*DATA_W +: DATA_W];
    end

    assign load_return[port] = data;
  end

  // result stage 2, a copy of every pipe's result stage 1, loaded three cycles after that pipe's wake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_due_1 <= '0;
      result_due_2 <= '0;
      result_due_3 <= '0;
    end else begin
      result_due_1 <= wake_in_valid;
      result_due_2 <= result_due_1;
      result_due_3 <= result_due_2;
    end
  end

  assign stage1_data = {res_in_data, result_data};
  assign stage1_carry = {res_in_carry, result_carry};
  assign bypass_load = {result_due_3, result_valid};

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_stage2
    logic stage2_clk;

    clock_gate u_stage2_gate (
      .clk(clk),
      .enable(bypass_load[pipe]),
      .test_enable(scan_en),
      .gated_clk(stage2_clk)
    );

    logic [DATA_W-1:0] data;
    logic carry;

    always_ff @(posedge stage2_clk) begin
      data <= stage1_data[pipe*DATA_W +: DATA_W];
      carry <= stage1_carry[pipe];
    end

    assign stage2_data[pipe] = data;
    assign stage2_carry[pipe] = carry;
  end

  // crossbar sources in select order
  assign source_a = {execute_imm_value, register_a, load_return, stage2_data, stage1_data};
  assign source_b = {execute_imm_value, register_b, load_return, stage2_data, stage1_data};
  assign source_carry = {1'b0, register_b_carry, {LOAD_PORTS{1'b0}}, stage2_carry, stage1_carry};

  exu_xbar #(
    .SOURCES(XBAR_SOURCES),
    .WIDTH(DATA_W)
  ) u_xbar_a (
    .source(source_a),
    .select(execute_select_a),
    .out(operand_a)
  );

  exu_xbar #(
    .SOURCES(XBAR_SOURCES),
    .WIDTH(DATA_W)
  ) u_xbar_b (
    .source(source_b),
    .select(execute_select_b),
    .out(operand_b)
  );

  exu_xbar #(
    .SOURCES(XBAR_SOURCES),
    .WIDTH(1)
  ) u_xbar_carry (
    .source(source_carry),
    .select(execute_select_carry),
    .out(operand_b_carry)
  );

endmodule
