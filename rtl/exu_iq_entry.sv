module exu_iq_entry
  import exu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     write,
  input  logic [TAG_W-1:0]         write_dest,
  input  logic [OPCODE_W-2:0]      write_opcode,
  input  logic                     write_use_imm,
  input  logic [IMM_W-1:0]         write_imm,
  input  logic [2*TAG_W-1:0]       write_src_tag,
  input  logic [1:0]               write_src_ready,
  input  logic [2*PRODUCER_W-1:0]  write_src_producer,
  input  logic [2*COUNT_W-1:0]     write_src_count,
  input  logic [2*LDM_W-1:0]       write_src_mask,

  input  logic [WAKES-1:0]         wake_ok,
  input  logic [WAKES*TAG_W-1:0]   wake_tag,
  input  logic [PIPES*LDM_W-1:0]   wake_mask,
  input  logic [LOAD_PORTS-1:0]    kill,

  input  logic                     granted,

  output logic                     valid,
  output logic                     waiting,
  output logic                     ready,
  output logic                     free_first,
  output logic                     free_last,

  output logic [TAG_W-1:0]         dest,
  output logic [OPCODE_W-2:0]      opcode,
  output logic                     use_imm,
  output logic [IMM_W-1:0]         imm,
  output logic [2*TAG_W-1:0]       src_tag,
  output logic [2*PRODUCER_W-1:0]  src_producer,
  output logic [2*COUNT_W-1:0]     src_count,
  output logic [2*LDM_W-1:0]       src_mask
);

  logic issued;
  logic [1:0] issue_age;
  logic [1:0] src_pickable;
  logic [1:0] src_killed;
  logic killed;
  logic speculative;

  for (genvar source = 0; source < 2; source++) begin : g_source
    exu_iq_source u_source (
      .clk(clk),
      .write(write),
      .write_tag(write_src_tag[source*TAG_W +: TAG_W]),
      .write_ready(write_src_ready[source]),
      .write_producer(write_src_producer[source*PRODUCER_W +: PRODUCER_W]),
      .write_count(write_src_count[source*COUNT_W +: COUNT_W]),
      .write_mask(write_src_mask[source*LDM_W +: LDM_W]),
      .wake_ok(wake_ok),
      .wake_tag(wake_tag),
      .wake_mask(wake_mask),
      .kill(kill),
      .pickable(src_pickable[source]),
      .killed(src_killed[source]),
      .tag(src_tag[source*TAG_W +: TAG_W]),
      .producer(src_producer[source*PRODUCER_W +: PRODUCER_W]),
      .count(src_count[source*COUNT_W +: COUNT_W]),
      .mask(src_mask[source*LDM_W +: LDM_W])
    );
  end

  // the entry is marked issued from the registered grant, so the pick does not load entry state.
  // it stays out of the pick in the read cycle through the grant itself.
  assign waiting = valid & ~issued & ~granted;
  assign ready = waiting & (&src_pickable);
  assign killed = |src_killed;
  assign speculative = |src_mask;

  // release in the read cycle, or once the kill shadow has passed
  assign free_first = granted & ~speculative;
  assign free_last = issued & (issue_age == 2'd3) & ~killed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      issued <= 1'b0;
    end else if (write) begin
      valid <= 1'b1;
      issued <= 1'b0;
    end else if (free_first | free_last) begin
      valid <= 1'b0;
      issued <= 1'b0;
    end else if (killed) begin
      issued <= 1'b0;
    end else if (granted) begin
      issued <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      issue_age <= 2'd2;
    end else if (issued) begin
      issue_age <= issue_age + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      dest <= write_dest;
      opcode <= write_opcode;
      use_imm <= write_use_imm;
      imm <= write_imm;
    end
  end

endmodule
