module kudus_config
  import exu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [PIPES-1:0] disp_valid,
  input  logic [PIPES-1:0][UOP_W-1:0] disp_uop,
  output logic [PIPES-1:0] queue_disable,
  output logic [PIPES-1:0] in_order_pick
);

  logic [PIPES-1:0] packet;
  logic [PIPES-1:0] packet_disable;
  logic [PIPES-1:0] packet_in_order;
  logic pending_valid;
  logic [PIPES-1:0] pending_disable;
  logic [PIPES-1:0] pending_in_order;

  // config packets, highest slot wins
  always_comb begin
    packet_disable = '0;
    packet_in_order = '0;
    for (int s = 0; s < PIPES; s++) begin
      packet[s] = disp_valid[s] && disp_uop[s][UOP_OPCODE_LSB +: OPCODE_W] == OP_CONFIG;
      if (packet[s]) begin
        packet_disable = disp_uop[s][CFG_QUEUE_DISABLE_LSB +: PIPES];
        packet_in_order = disp_uop[s][CFG_IN_ORDER_LSB +: PIPES];
      end
    end
  end

  // The packet waits one cycle, so uops of its own group are written
  // under the old modes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= |packet;
    end
  end

  always_ff @(posedge clk) begin
    pending_disable <= packet_disable;
    pending_in_order <= packet_in_order;
  end

  // mode registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_disable <= '0;
      in_order_pick <= '0;
    end else if (pending_valid) begin
      queue_disable <= pending_disable;
      in_order_pick <= pending_in_order;
    end
  end

endmodule
