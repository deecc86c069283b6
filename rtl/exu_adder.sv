module exu_adder #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out,
  output logic             overflow,
  output logic             zero
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] carry_generate;
  logic [WIDTH:0] carry;
  logic [WIDTH-1:0] zero_term;

  assign propagate = a ^ b;

  // Kogge-Stone prefix with the carry-in folded into bit 0
  always_comb begin
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;
    logic [WIDTH-1:0] next_generate;
    logic [WIDTH-1:0] next_propagate;
    group_generate = a & b;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    group_propagate = propagate;
    for (int level = 0; level < LEVELS; level++) begin
      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int index = 1 << level; index < WIDTH; index++) begin
        next_generate[index] = group_generate[index] | (group_propagate[index] & group_generate[index-(1<<level)]);
        next_propagate[index] = group_propagate[index] & group_propagate[index-(1<<level)];
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    carry_generate = group_generate;
  end

  assign carry = {carry_generate, carry_in};
  assign sum = propagate ^ carry[WIDTH-1:0];
  assign carry_out = carry[WIDTH];
  assign overflow = carry[WIDTH] ^ carry[WIDTH-1];

  // a sum is zero exactly when each propagate bit equals the OR of the operand bits below it
  // (the carry-in for bit 0), so the flag needs no carry.
  assign zero_term = propagate ^ {a[WIDTH-2:0] | b[WIDTH-2:0], carry_in};
  assign zero = ~(|zero_term);

endmodule
