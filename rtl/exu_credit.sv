module exu_credit #(
  parameter int QUEUE_DEPTH = 19
) (
  input  logic clk,
  input  logic rst_n,
  input  logic free_first,
  input  logic free_last,
  input  logic discard,
  output logic credit
);

  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

  logic [COUNT_W-1:0] pending;
  logic [COUNT_W-1:0] returned;
  logic send;

  // reset fills the counter, so the first QUEUE_DEPTH credits leave one a cycle like any other.
  // a credit returned to an empty counter goes out at once.
  assign returned = COUNT_W'(free_first) + COUNT_W'(free_last) + COUNT_W'(discard);
  assign send = (pending != '0) | (returned != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= COUNT_W'(QUEUE_DEPTH);
      credit <= 1'b0;
    end else begin
      pending <= pending + returned - COUNT_W'(send);
      credit <= send;
    end
  end

endmodule
