module exu_shifter
  import exu_pkg::*;
(
  input  logic [DATA_W-1:0] a,
  input  logic [5:0]        amount,
  input  logic              shift_left,
  input  logic              shift_right,
  input  logic              shift_arith,
  input  logic              rotate_right,
  input  logic              rotate_left,
  output logic [DATA_W-1:0] result,
  output logic              zero
);

  logic left;
  logic right;
  logic rotate;
  logic [5:0] distance;
  logic [DATA_W-1:0] at_least;
  logic [6:0][DATA_W-1:0] stage_value;
  logic [DATA_W-1:0] rotated;
  logic [DATA_W-1:0] keep;
  logic [DATA_W-1:0] fill;
  logic [DATA_W-1:0] surviving;

  assign left = shift_left | rotate_left;
  assign right = shift_right | shift_arith;
  assign rotate = rotate_right | rotate_left;

  // left ops rotate right by the negated amount. Bit k of the negation is needed only after k
  // stages, so it adds no depth.
  assign distance[0] = amount[0];
  assign stage_value[0] = a;

  for (genvar stage = 0; stage < 6; stage++) begin : g_stage
    localparam int SPAN = 1 << stage;
    if (stage > 0) begin : g_distance
      assign distance[stage] = amount[stage] ^ (left & (|amount[stage-1:0]));
    end
    assign stage_value[stage+1] = distance[stage] ? {stage_value[stage][SPAN-1:0], stage_value[stage][DATA_W-1:SPAN]} : stage_value[stage];
  end

  assign rotated = stage_value[6];

  // at_least[i] is set for i >= amount
  always_comb begin
    for (int index = 0; index < DATA_W; index++) begin
      at_least[index] = 7'(index) >= {1'b0, amount};
    end
  end

  // keep the rotated bits that a shift moves in range, fill the rest with zero or the sign
  always_comb begin
    for (int index = 0; index < DATA_W; index++) begin
      keep[index] = rotate | (right & at_least[DATA_W-1-index]) | (shift_left & at_least[index]);
      fill[index] = shift_arith & a[DATA_W-1] & ~at_least[DATA_W-1-index];
      surviving[index] = rotate | (shift_left & at_least[DATA_W-1-index]) | (right & at_least[index]);
    end
  end

  assign result = (rotated & keep) | fill;

  // zero flag from the operand bits that survive the shift
  assign zero = ~(|(a & surviving));

endmodule
