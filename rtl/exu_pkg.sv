package exu_pkg;

  // cluster shape
  localparam int PIPES = 8;
  localparam int OTHER_PIPES = PIPES - 1;
  localparam int LOAD_PORTS = 3;
  localparam int WAKES = PIPES + LOAD_PORTS;
  localparam int RF_READ_PORTS = 2 * PIPES;

  // data and tags
  localparam int TAG_W = 8;
  localparam int DATA_W = 64;
  localparam int FLAG_W = 4;
  localparam int RES_W = DATA_W + FLAG_W;
  localparam int UOP_W = 64;
  localparam int IMM_W = 29;
  localparam int QUEUE_W = 3;
  localparam int OPCODE_W = 5;

  // load-dependency mask, bit LOAD_AGES * port + age
  // every stored mask is aged to the cycle in which it is read, the wake copy included, so three ages cover the shadow.
  localparam int LOAD_AGES = 3;
  localparam int LDM_W = LOAD_PORTS * LOAD_AGES;

  // uop fields
  localparam int UOP_QUEUE_LSB = 0;
  localparam int UOP_OPCODE_LSB = 3;
  localparam int UOP_DST_LSB = 8;
  localparam int UOP_SRC1_LSB = 16;
  localparam int UOP_SRC2_LSB = 24;
  localparam int UOP_SRC1_READY = 32;
  localparam int UOP_SRC2_READY = 33;
  localparam int UOP_USE_IMM = 34;
  localparam int UOP_IMM_LSB = 35;

  // configuration packet fields
  localparam int CFG_QUEUE_DISABLE_LSB = 8;
  localparam int CFG_IN_ORDER_LSB = 16;

  // flags
  localparam int FLAG_V = 0;
  localparam int FLAG_C = 1;
  localparam int FLAG_Z = 2;
  localparam int FLAG_N = 3;

  // wake index: own pipe, other pipes in rotation order, then load ports
  localparam int WAKE_LOAD = PIPES;
  localparam int PRODUCER_W = 4;
  localparam int COUNT_W = 2;

  // operand crossbar sources
  localparam int XBAR_SOURCES = 2 * PIPES + LOAD_PORTS + 2;
  localparam int SEL_RS1 = 0;
  localparam int SEL_RS2 = PIPES;
  localparam int SEL_LOAD = 2 * PIPES;
  localparam int SEL_RF = 2 * PIPES + LOAD_PORTS;
  localparam int SEL_IMM = SEL_RF + 1;

  // opcodes; bit 4 is ignored except in OP_CONFIG
  localparam logic [OPCODE_W-1:0] OP_ADD = 5'd0;
  localparam logic [OPCODE_W-1:0] OP_SUB = 5'd1;
  localparam logic [OPCODE_W-1:0] OP_ADC = 5'd2;
  localparam logic [OPCODE_W-1:0] OP_SBB = 5'd3;
  localparam logic [OPCODE_W-1:0] OP_AND = 5'd4;
  localparam logic [OPCODE_W-1:0] OP_OR = 5'd5;
  localparam logic [OPCODE_W-1:0] OP_XOR = 5'd6;
  localparam logic [OPCODE_W-1:0] OP_ANDN = 5'd7;
  localparam logic [OPCODE_W-1:0] OP_SLL = 5'd8;
  localparam logic [OPCODE_W-1:0] OP_SRL = 5'd9;
  localparam logic [OPCODE_W-1:0] OP_SRA = 5'd10;
  localparam logic [OPCODE_W-1:0] OP_ROR = 5'd11;
  localparam logic [OPCODE_W-1:0] OP_ROL = 5'd12;
  localparam logic [OPCODE_W-1:0] OP_SLT = 5'd13;
  localparam logic [OPCODE_W-1:0] OP_SLTU = 5'd14;
  localparam logic [OPCODE_W-1:0] OP_MOV = 5'd15;
  localparam logic [OPCODE_W-1:0] OP_CONFIG = 5'd31;

  // execute controls, decoded in the operand stage
  typedef struct packed {
    logic adder;
    logic logic_unit;
    logic shifter;
    logic compare;
    logic invert_b;
    logic carry_one;
    logic carry_flag;
    logic carry_flag_inverted;
    logic borrow;
    logic op_and;
    logic op_or;
    logic op_xor;
    logic op_andn;
    logic op_mov;
    logic shift_left;
    logic shift_right;
    logic shift_arith;
    logic rotate_right;
    logic rotate_left;
    logic compare_signed;
  } alu_control_t;

  // mask functions
  function automatic logic [LDM_W-1:0] mask_age(input logic [LDM_W-1:0] mask);
    logic [LDM_W-1:0] aged;
    for (int port = 0; port < LOAD_PORTS; port++) begin
      aged[port*LOAD_AGES] = 1'b0;
      for (int age = 1; age < LOAD_AGES; age++) begin
        aged[port*LOAD_AGES+age] = mask[port*LOAD_AGES+age-1];
      end
    end
    return aged;
  endfunction

  function automatic logic [LOAD_PORTS-1:0] mask_oldest(input logic [LDM_W-1:0] mask);
    logic [LOAD_PORTS-1:0] oldest;
    for (int port = 0; port < LOAD_PORTS; port++) begin
      oldest[port] = mask[port*LOAD_AGES+LOAD_AGES-1];
    end
    return oldest;
  endfunction

  function automatic logic [LDM_W-1:0] mask_youngest(input logic [LOAD_PORTS-1:0] ports);
    logic [LDM_W-1:0] mask;
    mask = '0;
    for (int port = 0; port < LOAD_PORTS; port++) begin
      mask[port*LOAD_AGES] = ports[port];
    end
    return mask;
  endfunction

endpackage
