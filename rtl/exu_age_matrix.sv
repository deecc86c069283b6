module exu_age_matrix #(
  parameter int DEPTH = 19
) (
  input  logic             clk,
  input  logic [DEPTH-1:0] allocate,
  input  logic [DEPTH-1:0] request,
  output logic [DEPTH-1:0] oldest
);

  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  // one bit per pair of entries, set when the lower index is the older
  logic [PAIRS-1:0] lower_older;

  function automatic int pair(input int lower, input int upper);
    return lower * DEPTH - lower * (lower + 1) / 2 + upper - lower - 1;
  endfunction

  always_ff @(posedge clk) begin
    for (int lower = 0; lower < DEPTH; lower++) begin
      for (int upper = lower + 1; upper < DEPTH; upper++) begin
        if (allocate[upper]) begin
          lower_older[pair(lower, upper)] <= 1'b1;
        end else if (allocate[lower]) begin
          lower_older[pair(lower, upper)] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      logic blocked;
      blocked = 1'b0;
      for (int other = 0; other < entry; other++) begin
        blocked = blocked | (request[other] & lower_older[pair(other, entry)]);
      end
      for (int other = entry + 1; other < DEPTH; other++) begin
        blocked = blocked | (request[other] & ~lower_older[pair(entry, other)]);
      end
      oldest[entry] = request[entry] & ~blocked;
    end
  end

endmodule
