module exu_dispatch
  import exu_pkg::*;
#(
  parameter int QUEUE_DEPTH = 19
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     disp_valid,
  input  logic [UOP_W-1:0]         disp_uop,
  input  logic                     mode_queue_disable,

  input  logic [WAKES-1:0]         wake_ok,
  input  logic [WAKES*TAG_W-1:0]   wake_tag,
  input  logic [PIPES*LDM_W-1:0]   wake_mask,
  input  logic [LOAD_PORTS-1:0]    kill,

  input  logic [QUEUE_DEPTH-1:0]   entry_valid,

  output logic [QUEUE_DEPTH-1:0]   write,
  output logic                     discard,
  output logic [TAG_W-1:0]         write_dest,
  output logic [OPCODE_W-2:0]      write_opcode,
  output logic                     write_use_imm,
  output logic [IMM_W-1:0]         write_imm,
  output logic [2*TAG_W-1:0]       write_src_tag,
  output logic [1:0]               write_src_ready,
  output logic [2*PRODUCER_W-1:0]  write_src_producer,
  output logic [2*COUNT_W-1:0]     write_src_count,
  output logic [2*LDM_W-1:0]       write_src_mask
);

  logic [WAKES-1:0] copy_valid;
  logic [WAKES*TAG_W-1:0] copy_tag;
  logic [PIPES*LDM_W-1:0] copy_mask;
  logic [WAKES-1:0] copy_ok;
  logic [1:0] rename_ready;
  logic [QUEUE_DEPTH-1:0] first_free;
  logic accept;

  // wake copy, aged into the write cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= '0;
    end else begin
      copy_valid <= wake_ok;
    end
  end

  always_ff @(posedge clk) begin
    copy_tag <= wake_tag;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      copy_mask[pipe*LDM_W +: LDM_W] <= mask_age(wake_mask[pipe*LDM_W +: LDM_W]);
    end
  end

  // the miss kill reaches the copy as it reaches the queue
  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      copy_ok[pipe] = copy_valid[pipe] & ~(|(mask_oldest(copy_mask[pipe*LDM_W +: LDM_W]) & kill));
    end
    copy_ok[WAKE_LOAD +: LOAD_PORTS] = copy_valid[WAKE_LOAD +: LOAD_PORTS];
  end

  // uop fields
  assign write_dest = disp_uop[UOP_DST_LSB +: TAG_W];
  assign write_opcode = disp_uop[UOP_OPCODE_LSB +: OPCODE_W-1];
  assign write_use_imm = disp_uop[UOP_USE_IMM];
  assign write_imm = disp_uop[UOP_IMM_LSB +: IMM_W];
  assign write_src_tag = {disp_uop[UOP_SRC2_LSB +: TAG_W], disp_uop[UOP_SRC1_LSB +: TAG_W]};
  assign rename_ready[0] = disp_uop[UOP_SRC1_READY];
  assign rename_ready[1] = disp_uop[UOP_SRC2_READY] | disp_uop[UOP_USE_IMM];

  // window compare against this cycle's wakes and the copy of the last cycle's
  for (genvar source = 0; source < 2; source++) begin : g_source
    logic [WAKES-1:0] live_match;
    logic [WAKES-1:0] copy_match;
    logic [PRODUCER_W-1:0] live_producer;
    logic [PRODUCER_W-1:0] copy_producer;
    logic [LDM_W-1:0] live_pipe_mask;
    logic [LDM_W-1:0] copy_pipe_mask;
    logic live_hit;
    logic copy_hit;

    exu_wake_match u_live (
      .tag(write_src_tag[source*TAG_W +: TAG_W]),
      .enable(~rename_ready[source]),
      .wake_ok(wake_ok),
      .wake_tag(wake_tag),
      .match(live_match),
      .producer(live_producer)
    );

    exu_wake_match u_copy (
      .tag(write_src_tag[source*TAG_W +: TAG_W]),
      .enable(~rename_ready[source]),
      .wake_ok(copy_ok),
      .wake_tag(copy_tag),
      .match(copy_match),
      .producer(copy_producer)
    );

    always_comb begin
      live_pipe_mask = '0;
      copy_pipe_mask = '0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        live_pipe_mask = live_pipe_mask | ({LDM_W{live_match[pipe]}} & wake_mask[pipe*LDM_W +: LDM_W]);
        copy_pipe_mask = copy_pipe_mask | ({LDM_W{copy_match[pipe]}} & copy_mask[pipe*LDM_W +: LDM_W]);
      end
    end

    assign live_hit = |live_match;
    assign copy_hit = |copy_match;

    // a source caught in the copy was woken a cycle before the write, so it enters one count and one age older.
    always_comb begin
      write_src_ready[source] = rename_ready[source] | live_hit | copy_hit;
      if (live_hit) begin
        write_src_producer[source*PRODUCER_W +: PRODUCER_W] = live_producer;
        write_src_count[source*COUNT_W +: COUNT_W] = COUNT_W'(1);
        write_src_mask[source*LDM_W +: LDM_W] = mask_age(live_pipe_mask) | mask_youngest(live_match[WAKE_LOAD +: LOAD_PORTS]);
      end else if (copy_hit) begin
        write_src_producer[source*PRODUCER_W +: PRODUCER_W] = copy_producer;
        write_src_count[source*COUNT_W +: COUNT_W] = COUNT_W'(2);
        write_src_mask[source*LDM_W +: LDM_W] = mask_age(copy_pipe_mask | mask_youngest(copy_match[WAKE_LOAD +: LOAD_PORTS]));
      end else begin
        write_src_producer[source*PRODUCER_W +: PRODUCER_W] = '0;
        write_src_count[source*COUNT_W +: COUNT_W] = '1;
        write_src_mask[source*LDM_W +: LDM_W] = '0;
      end
    end
  end

  // entry allocation, lowest free index first
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      first_free[entry] = ~entry_valid[entry] & ~taken;
      taken = taken | ~entry_valid[entry];
    end
  end

  // a uop that finds no free entry has come without a credit and is dropped.
  assign accept = disp_valid & ~mode_queue_disable;
  assign write = first_free & {QUEUE_DEPTH{accept}};
  assign discard = disp_valid & mode_queue_disable;

endmodule
