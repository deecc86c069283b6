module exu_iq
  import exu_pkg::*;
#(
  parameter int QUEUE_DEPTH = 19
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          disp_valid,
  input  logic [UOP_W-1:0]              disp_uop,
  output logic                          disp_credit,
  input  logic                          mode_queue_disable,
  input  logic                          mode_in_order,

  input  logic [OTHER_PIPES-1:0]        wake_in_valid,
  input  logic [OTHER_PIPES*TAG_W-1:0]  wake_in_tag,
  input  logic [OTHER_PIPES*LDM_W-1:0]  wake_in_mask,
  input  logic [LOAD_PORTS-1:0]         ld_wake_valid,
  input  logic [LOAD_PORTS*TAG_W-1:0]   ld_wake_tag,
  input  logic [LOAD_PORTS-1:0]         kill,

  output logic                          read_valid,
  output logic [TAG_W-1:0]              read_dest,
  output logic [OPCODE_W-2:0]           read_opcode,
  output logic                          read_use_imm,
  output logic [IMM_W-1:0]              read_imm,
  output logic [2*TAG_W-1:0]            read_src_tag,
  output logic [2*PRODUCER_W-1:0]       read_src_producer,
  output logic [2*COUNT_W-1:0]          read_src_count,
  output logic [LDM_W-1:0]              read_mask
);

  logic [WAKES-1:0] wake_valid;
  logic [WAKES*TAG_W-1:0] wake_tag;
  logic [PIPES*LDM_W-1:0] wake_mask;
  logic [WAKES-1:0] wake_ok;

  logic [QUEUE_DEPTH-1:0] write;
  logic discard;
  logic [TAG_W-1:0] write_dest;
  logic [OPCODE_W-2:0] write_opcode;
  logic write_use_imm;
  logic [IMM_W-1:0] write_imm;
  logic [2*TAG_W-1:0] write_src_tag;
  logic [1:0] write_src_ready;
  logic [2*PRODUCER_W-1:0] write_src_producer;
  logic [2*COUNT_W-1:0] write_src_count;
  logic [2*LDM_W-1:0] write_src_mask;

  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [QUEUE_DEPTH-1:0] entry_waiting;
  logic [QUEUE_DEPTH-1:0] entry_ready;
  logic [QUEUE_DEPTH-1:0] entry_free_first;
  logic [QUEUE_DEPTH-1:0] entry_free_last;
  logic [QUEUE_DEPTH-1:0][TAG_W-1:0] entry_dest;
  logic [QUEUE_DEPTH-1:0][OPCODE_W-2:0] entry_opcode;
  logic [QUEUE_DEPTH-1:0] entry_use_imm;
  logic [QUEUE_DEPTH-1:0][IMM_W-1:0] entry_imm;
  logic [QUEUE_DEPTH-1:0][2*TAG_W-1:0] entry_src_tag;
  logic [QUEUE_DEPTH-1:0][2*PRODUCER_W-1:0] entry_src_producer;
  logic [QUEUE_DEPTH-1:0][2*COUNT_W-1:0] entry_src_count;
  logic [QUEUE_DEPTH-1:0][2*LDM_W-1:0] entry_src_mask;

  logic [QUEUE_DEPTH-1:0] request;
  logic [QUEUE_DEPTH-1:0] oldest;
  logic [QUEUE_DEPTH-1:0] grant;
  logic [QUEUE_DEPTH-1:0] grant_q;
  logic [QUEUE_DEPTH-1:0] wake_tag_grant_q;
  logic [QUEUE_DEPTH-1:0] wake_mask_grant_q;

  // wake bus: own pipe, other pipes, load ports
  assign wake_valid = {ld_wake_valid, wake_in_valid, read_valid};
  assign wake_tag = {ld_wake_tag, wake_in_tag, read_dest};
  assign wake_mask = {wake_in_mask, read_mask};

  // a wake from an op that the miss kills in this cycle wakes nothing
  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      wake_ok[pipe] = wake_valid[pipe] & ~(|(mask_oldest(wake_mask[pipe*LDM_W +: LDM_W]) & kill));
    end
    wake_ok[WAKE_LOAD +: LOAD_PORTS] = wake_valid[WAKE_LOAD +: LOAD_PORTS];
  end

  exu_dispatch #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_dispatch (
    .clk(clk),
    .rst_n(rst_n),
    .disp_valid(disp_valid),
    .disp_uop(disp_uop),
    .mode_queue_disable(mode_queue_disable),
    .wake_ok(wake_ok),
    .wake_tag(wake_tag),
    .wake_mask(wake_mask),
    .kill(kill),
    .entry_valid(entry_valid),
    .write(write),
    .discard(discard),
    .write_dest(write_dest),
    .write_opcode(write_opcode),
    .write_use_imm(write_use_imm),
    .write_imm(write_imm),
    .write_src_tag(write_src_tag),
    .write_src_ready(write_src_ready),
    .write_src_producer(write_src_producer),
    .write_src_count(write_src_count),
    .write_src_mask(write_src_mask)
  );

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    exu_iq_entry u_entry (
      .clk(clk),
      .rst_n(rst_n),
      .write(write[entry]),
      .write_dest(write_dest),
      .write_opcode(write_opcode),
      .write_use_imm(write_use_imm),
      .write_imm(write_imm),
      .write_src_tag(write_src_tag),
      .write_src_ready(write_src_ready),
      .write_src_producer(write_src_producer),
      .write_src_count(write_src_count),
      .write_src_mask(write_src_mask),
      .wake_ok(wake_ok),
      .wake_tag(wake_tag),
      .wake_mask(wake_mask),
      .kill(kill),
      .granted(grant_q[entry]),
      .valid(entry_valid[entry]),
      .waiting(entry_waiting[entry]),
      .ready(entry_ready[entry]),
      .free_first(entry_free_first[entry]),
      .free_last(entry_free_last[entry]),
      .dest(entry_dest[entry]),
      .opcode(entry_opcode[entry]),
      .use_imm(entry_use_imm[entry]),
      .imm(entry_imm[entry]),
      .src_tag(entry_src_tag[entry]),
      .src_producer(entry_src_producer[entry]),
      .src_count(entry_src_count[entry]),
      .src_mask(entry_src_mask[entry])
    );
  end

  // pick: oldest ready entry, or in order the oldest waiting entry once it is ready
  assign request = entry_ready | ({QUEUE_DEPTH{mode_in_order}} & entry_waiting);

  exu_age_matrix #(
    .DEPTH(QUEUE_DEPTH)
  ) u_age (
    .clk(clk),
    .allocate(write),
    .request(request),
    .oldest(oldest)
  );

  assign grant = oldest & entry_ready;

  // the wake tag and mask each read through their own copy of the grant.
  // a shared copy drove 17 mux inputs and needed a buffer on the wake_out path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      wake_tag_grant_q <= '0;
      wake_mask_grant_q <= '0;
    end else begin
      grant_q <= grant;
      wake_tag_grant_q <= grant;
      wake_mask_grant_q <= grant;
    end
  end

  // entry read
  always_comb begin
    read_dest = '0;
    read_opcode = '0;
    read_use_imm = 1'b0;
    read_imm = '0;
    read_src_tag = '0;
    read_src_producer = '0;
    read_src_count = '0;
    read_mask = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      read_dest = read_dest | ({TAG_W{wake_tag_grant_q[entry]}} & entry_dest[entry]);
      read_opcode = read_opcode | ({(OPCODE_W-1){grant_q[entry]}} & entry_opcode[entry]);
      read_use_imm = read_use_imm | (grant_q[entry] & entry_use_imm[entry]);
      read_imm = read_imm | ({IMM_W{grant_q[entry]}} & entry_imm[entry]);
      read_src_tag = read_src_tag | ({(2*TAG_W){grant_q[entry]}} & entry_src_tag[entry]);
      read_src_producer = read_src_producer | ({(2*PRODUCER_W){grant_q[entry]}} & entry_src_producer[entry]);
      read_src_count = read_src_count | ({(2*COUNT_W){grant_q[entry]}} & entry_src_count[entry]);
      read_mask = read_mask | ({LDM_W{wake_mask_grant_q[entry]}} & (entry_src_mask[entry][0 +: LDM_W] | entry_src_mask[entry][LDM_W +: LDM_W]));
    end
  end

  assign read_valid = |wake_tag_grant_q;

  exu_credit #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_credit (
    .clk(clk),
    .rst_n(rst_n),
    .free_first(|entry_free_first),
    .free_last(|entry_free_last),
    .discard(discard),
    .credit(disp_credit)
  );

endmodule
