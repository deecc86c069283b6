module kudus_reset
  import exu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic [PIPES-1:0] tile_rst_n,
  output logic top_rst_n
);

  logic sync_rst_n;

  sync_cell u_sync (
    .clk(clk),
    .d(rst_n),
    .q(sync_rst_n)
  );

  // These nine flops hold the same value on purpose. Each is placed beside
  // its own tile or strip, so synthesis must not merge them.
  always_ff @(posedge clk) begin
    tile_rst_n <= {PIPES{sync_rst_n}};
    top_rst_n <= sync_rst_n;
  end

endmodule
