module exu_iq_source
  import exu_pkg::*;
(
  input  logic                   clk,

  input  logic                   write,
  input  logic [TAG_W-1:0]       write_tag,
  input  logic                   write_ready,
  input  logic [PRODUCER_W-1:0]  write_producer,
  input  logic [COUNT_W-1:0]     write_count,
  input  logic [LDM_W-1:0]       write_mask,

  input  logic [WAKES-1:0]       wake_ok,
  input  logic [WAKES*TAG_W-1:0] wake_tag,
  input  logic [PIPES*LDM_W-1:0] wake_mask,
  input  logic [LOAD_PORTS-1:0]  kill,

  output logic                   pickable,
  output logic                   killed,
  output logic [TAG_W-1:0]       tag,
  output logic [PRODUCER_W-1:0]  producer,
  output logic [COUNT_W-1:0]     count,
  output logic [LDM_W-1:0]       mask
);

  logic ready;
  logic [WAKES-1:0] match;
  logic [PRODUCER_W-1:0] match_producer;
  logic woken;
  logic hole;
  logic [LDM_W-1:0] pipe_mask;
  logic [LDM_W-1:0] woken_mask;

  exu_wake_match u_match (
    .tag(tag),
    .enable(~ready),
    .wake_ok(wake_ok),
    .wake_tag(wake_tag),
    .match(match),
    .producer(match_producer)
  );

  assign woken = |match;

  // the producer's mask is inherited at wakeup
  always_comb begin
    pipe_mask = '0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipe_mask = pipe_mask | ({LDM_W{match[pipe]}} & wake_mask[pipe*LDM_W +: LDM_W]);
    end
  end

  assign woken_mask = mask_age(pipe_mask) | mask_youngest(match[WAKE_LOAD +: LOAD_PORTS]);

  // an ALU result two cycles after its wake is in neither result stage nor the register file yet.
  assign hole = ~producer[PRODUCER_W-1] & (count == COUNT_W'(2));

  assign killed = ready & (|(mask_oldest(mask) & kill));
  assign pickable = (ready & ~killed & ~hole) | woken;

  always_ff @(posedge clk) begin
    if (write) begin
      tag <= write_tag;
      ready <= write_ready;
      producer <= write_producer;
      count <= write_count;
      mask <= write_mask;
    end else begin
      ready <= (ready & ~killed) | woken;
      if (woken) begin
        producer <= match_producer;
      end
      if (woken) begin
        count <= COUNT_W'(1);
      end else if (count != '1) begin
        count <= count + COUNT_W'(1);
      end
      if (killed) begin
        mask <= '0;
      end else if (woken) begin
        mask <= woken_mask;
      end else begin
        mask <= mask_age(mask);
      end
    end
  end

endmodule
