module exu_alu
  import exu_pkg::*;
(
  input  logic [DATA_W-1:0] a,
  input  logic [DATA_W-1:0] b,
  input  logic              b_carry,
  input  alu_control_t      control,
  output logic [DATA_W-1:0] result,
  output logic [FLAG_W-1:0] flags
);

  logic [DATA_W-1:0] adder_b;
  logic adder_carry_in;
  logic [DATA_W-1:0] sum;
  logic carry_out;
  logic overflow;
  logic sum_zero;
  logic [FLAG_W-1:0] adder_flags;

  logic [DATA_W-1:0] logic_result;
  logic [FLAG_W-1:0] logic_flags;

  logic [DATA_W-1:0] shift_result;
  logic shift_zero;
  logic [FLAG_W-1:0] shift_flags;

  logic less;
  logic [FLAG_W-1:0] compare_flags;

  // adder, shared by add, subtract and compare
  assign adder_b = b ^ {DATA_W{control.invert_b}};
  assign adder_carry_in = control.carry_one | (control.carry_flag & b_carry) | (control.carry_flag_inverted & ~b_carry);

  exu_adder #(
    .WIDTH(DATA_W)
  ) u_adder (
    .a(a),
    .b(adder_b),
    .carry_in(adder_carry_in),
    .sum(sum),
    .carry_out(carry_out),
    .overflow(overflow),
    .zero(sum_zero)
  );

  assign adder_flags[FLAG_N] = sum[DATA_W-1];
  assign adder_flags[FLAG_Z] = sum_zero;
  assign adder_flags[FLAG_C] = carry_out ^ control.borrow;
  assign adder_flags[FLAG_V] = overflow;

  // signed compare falls back to the borrow when the signs agree
  assign less = (control.compare_signed & (a[DATA_W-1] ^ b[DATA_W-1])) ? a[DATA_W-1] : ~carry_out;

  assign compare_flags[FLAG_N] = 1'b0;
  assign compare_flags[FLAG_Z] = ~less;
  assign compare_flags[FLAG_C] = 1'b0;
  assign compare_flags[FLAG_V] = 1'b0;

  // logic unit, move included
  assign logic_result = ({DATA_W{control.op_and}} & (a & b))
                      | ({DATA_W{control.op_or}} & (a | b))
                      | ({DATA_W{control.op_xor}} & (a ^ b))
                      | ({DATA_W{control.op_andn}} & (a & ~b))
                      | ({DATA_W{control.op_mov}} & b);

  assign logic_flags[FLAG_N] = logic_result[DATA_W-1];
  assign logic_flags[FLAG_Z] = ~(|logic_result);
  assign logic_flags[FLAG_C] = 1'b0;
  assign logic_flags[FLAG_V] = 1'b0;

  exu_shifter u_shifter (
    .a(a),
    .amount(b[5:0]),
    .shift_left(control.shift_left),
    .shift_right(control.shift_right),
    .shift_arith(control.shift_arith),
    .rotate_right(control.rotate_right),
    .rotate_left(control.rotate_left),
    .result(shift_result),
    .zero(shift_zero)
  );

  assign shift_flags[FLAG_N] = shift_result[DATA_W-1];
  assign shift_flags[FLAG_Z] = shift_zero;
  assign shift_flags[FLAG_C] = 1'b0;
  assign shift_flags[FLAG_V] = 1'b0;

  // result select
  assign result = ({DATA_W{control.adder}} & sum)
                | ({DATA_W{control.logic_unit}} & logic_result)
                | ({DATA_W{control.shifter}} & shift_result)
                | {{(DATA_W-1){1'b0}}, control.compare & less};

  assign flags = ({FLAG_W{control.adder}} & adder_flags)
               | ({FLAG_W{control.logic_unit}} & logic_flags)
               | ({FLAG_W{control.shifter}} & shift_flags)
               | ({FLAG_W{control.compare}} & compare_flags);

endmodule
