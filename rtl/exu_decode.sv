module exu_decode
  import exu_pkg::*;
(
  input  logic [OPCODE_W-2:0] opcode,
  output alu_control_t        control,
  output logic                b_flag_only
);

  logic [15:0] op;

  always_comb begin
    for (int code = 0; code < 16; code++) begin
      op[code] = opcode == 4'(code);
    end
  end

  assign control.adder = op[OP_ADD[3:0]] | op[OP_SUB[3:0]] | op[OP_ADC[3:0]] | op[OP_SBB[3:0]];
  assign control.logic_unit = op[OP_AND[3:0]] | op[OP_OR[3:0]] | op[OP_XOR[3:0]] | op[OP_ANDN[3:0]] | op[OP_MOV[3:0]];
  assign control.shifter = op[OP_SLL[3:0]] | op[OP_SRL[3:0]] | op[OP_SRA[3:0]] | op[OP_ROR[3:0]] | op[OP_ROL[3:0]];
  assign control.compare = op[OP_SLT[3:0]] | op[OP_SLTU[3:0]];

  // subtract-type ops add the inverted b
  assign control.invert_b = op[OP_SUB[3:0]] | op[OP_SBB[3:0]] | op[OP_SLT[3:0]] | op[OP_SLTU[3:0]];
  assign control.carry_one = op[OP_SUB[3:0]] | op[OP_SLT[3:0]] | op[OP_SLTU[3:0]];
  assign control.carry_flag = op[OP_ADC[3:0]];
  assign control.carry_flag_inverted = op[OP_SBB[3:0]];
  assign control.borrow = op[OP_SUB[3:0]] | op[OP_SBB[3:0]];
  assign b_flag_only = op[OP_ADC[3:0]] | op[OP_SBB[3:0]];

  assign control.op_and = op[OP_AND[3:0]];
  assign control.op_or = op[OP_OR[3:0]];
  assign control.op_xor = op[OP_XOR[3:0]];
  assign control.op_andn = op[OP_ANDN[3:0]];
  assign control.op_mov = op[OP_MOV[3:0]];

  assign control.shift_left = op[OP_SLL[3:0]];
  assign control.shift_right = op[OP_SRL[3:0]];
  assign control.shift_arith = op[OP_SRA[3:0]];
  assign control.rotate_right = op[OP_ROR[3:0]];
  assign control.rotate_left = op[OP_ROL[3:0]];

  assign control.compare_signed = op[OP_SLT[3:0]];

endmodule
