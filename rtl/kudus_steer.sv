module kudus_steer
  import exu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [PIPES-1:0] disp_valid,
  input  logic [PIPES-1:0][UOP_W-1:0] disp_uop,
  output logic [PIPES-1:0] queue_valid,
  output logic [PIPES-1:0][UOP_W-1:0] queue_uop
);

  logic [PIPES-1:0][PIPES-1:0] request;
  logic [PIPES-1:0][PIPES-1:0] grant;
  logic [PIPES-1:0][PIPES-1:0] grant_q;
  logic [PIPES-1:0][UOP_W-1:0] slot_uop;

  // queue requests by slot, config packets excluded
  always_comb begin
    for (int q = 0; q < PIPES; q++) begin
      for (int s = 0; s < PIPES; s++) begin
        request[q][s] = disp_valid[s]
                     && disp_uop[s][UOP_OPCODE_LSB +: OPCODE_W] != OP_CONFIG
                     && disp_uop[s][UOP_QUEUE_LSB +: QUEUE_W] == QUEUE_W'(q);
      end
    end
  end

  // highest slot wins each queue
  always_comb begin
    for (int q = 0; q < PIPES; q++) begin
      for (int s = 0; s < PIPES; s++) begin
        grant[q][s] = request[q][s] && (request[q] >> (s + 1)) == '0;
      end
    end
  end

  // The grants are registered with the uops, so the next cycle holds
  // only the one-hot switch and the wire to the tile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      for (int q = 0; q < PIPES; q++) begin
        queue_valid[q] <= |request[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    grant_q <= grant;
    slot_uop <= disp_uop;
  end

  // one-hot switch
  always_comb begin
    queue_uop = '0;
    for (int q = 0; q < PIPES; q++) begin
      for (int s = 0; s < PIPES; s++) begin
        queue_uop[q] = queue_uop[q] | ({UOP_W{grant_q[q][s]}} & slot_uop[s]);
      end
    end
  end

endmodule
