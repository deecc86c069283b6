`timescale 1ns/1ps

module kudus_exu_tb;

  import exu_pkg::*;
  import exu_model_pkg::*;

  logic clk;
  logic rst_n;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [PIPES-1:0] disp_valid;
  logic [PIPES*UOP_W-1:0] disp_uop;
  logic [PIPES-1:0] disp_credit;
  logic [WAKES-1:0] disp_wake_valid;
  logic [WAKES-1:0] disp_wake_spec;
  logic [WAKES*TAG_W-1:0] disp_wake_tag;
  logic [WAKES-1:0] disp_done_valid;
  logic [WAKES*TAG_W-1:0] disp_done_tag;
  logic [RF_READ_PORTS-1:0] rf_rd_valid;
  logic [RF_READ_PORTS*TAG_W-1:0] rf_rd_tag;
  logic [RF_READ_PORTS*DATA_W-1:0] rf_rd_data;
  logic [RF_READ_PORTS*FLAG_W-1:0] rf_rd_flags;
  logic [PIPES-1:0] rf_wb_valid;
  logic [PIPES*TAG_W-1:0] rf_wb_tag;
  logic [PIPES*DATA_W-1:0] rf_wb_data;
  logic [PIPES*FLAG_W-1:0] rf_wb_flags;
  logic [LOAD_PORTS-1:0] ld_wake_valid;
  logic [LOAD_PORTS*TAG_W-1:0] ld_wake_tag;
  logic [LOAD_PORTS-1:0] ld_data_valid;
  logic [LOAD_PORTS-1:0] ld_miss;
  logic [LOAD_PORTS*DATA_W-1:0] ld_data;

  kudus_exu dut (.*);

  logic cluster_clk;

  assign cluster_clk = test_mode ? scan_clk : clk;

  localparam logic [63:0] PATTERN_A = 64'h5555_5555_5555_5555;
  localparam logic [63:0] PATTERN_B = 64'haaaa_aaaa_aaaa_aaaa;
  localparam real SCAN_PERIOD_NS = 10.0;

  real period_ns;
  string test_name;
  int seed = 0;
  longint cycle;
  longint cycle_limit;
  longint reset_fall;
  longint reset_rise;
  bit reset_low;
  bit seen_reset;
  bit credit_run_check;
  int idle_inputs = 0;
  realtime window_start_time;
  realtime window_end_time;
  logic [PIPES*(TAG_W+DATA_W+FLAG_W)-1:0] last_write_back;

  regfile_model registers;
  load_unit_model loads;
  rename_model rename;
  scoreboard board;

  // clock
  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // test clock, only in the test-clock run
  initial begin
    wait (test_mode === 1'b1);
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // idle inputs: 0 random, 1 held, 2 inverted every cycle
  function automatic logic [63:0] idle_word(logic [63:0] previous);
    case (idle_inputs)
      1: return previous;
      2: return ~previous;
      default: return random64();
    endcase
  endfunction

  function automatic void end_of_cycle();
    logic [LOAD_PORTS-1:0] load_write;
    logic [LOAD_PORTS*TAG_W-1:0] load_tag;

    if (seen_reset && !reset_low && $isunknown({disp_credit, disp_wake_valid, disp_done_valid, rf_rd_valid, rf_wb_valid})) begin
      report_error("a valid output is unknown after reset");
    end
    if (reset_low && cycle >= reset_fall + 6
        && (disp_credit != 0 || disp_wake_valid != 0 || disp_done_valid != 0 || rf_rd_valid != 0 || rf_wb_valid != 0)) begin
      report_error("a valid output is asserted during reset");
    end

    // twenty credits in twenty cycles from the first one, every queue together
    if (credit_run_check && rename.first_credit_cycle >= 0) begin
      if (cycle < rename.first_credit_cycle + QUEUE_DEPTH && disp_credit != '1) begin
        report_error($sformatf("credits %b in cycle %0d after the first credit in %0d", disp_credit, cycle, rename.first_credit_cycle));
      end
      if (cycle >= rename.first_credit_cycle + QUEUE_DEPTH) begin
        credit_run_check = 0;
      end
    end

    // RS1 loads only for an op that writes back, so the write-back port holds otherwise
    // a reset cuts ops in flight, so the hold rule starts again once the cluster is out of reset
    if (cycle > 8 && !reset_low && cycle > reset_rise + 8) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (!rf_wb_valid[pipe] && {rf_wb_tag[TAG_W*pipe +: TAG_W], rf_wb_data[DATA_W*pipe +: DATA_W], rf_wb_flags[FLAG_W*pipe +: FLAG_W]}
            != last_write_back[(TAG_W+DATA_W+FLAG_W)*pipe +: TAG_W+DATA_W+FLAG_W]) begin
          report_error($sformatf("pipe %0d write-back port changed in a cycle without a write-back", pipe));
        end
      end
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      last_write_back[(TAG_W+DATA_W+FLAG_W)*pipe +: TAG_W+DATA_W+FLAG_W]
        = {rf_wb_tag[TAG_W*pipe +: TAG_W], rf_wb_data[DATA_W*pipe +: DATA_W], rf_wb_flags[FLAG_W*pipe +: FLAG_W]};
    end

    board.observe(cycle, disp_wake_valid, disp_wake_spec, disp_wake_tag, disp_done_valid, disp_done_tag,
                  rf_rd_valid, rf_rd_tag, rf_wb_valid, rf_wb_tag, rf_wb_data, rf_wb_flags, disp_credit);

    for (int port = 0; port < LOAD_PORTS; port++) begin
      load_write[port] = loads.write_valid[port];
      load_tag[TAG_W*port +: TAG_W] = TAG_W'(loads.write_tag[port]);
    end
    registers.end_cycle(rf_rd_valid, rf_rd_tag, rf_wb_valid, rf_wb_tag, rf_wb_data, rf_wb_flags, load_write, load_tag, ld_data);

    rename.observe(cycle, reset_low, disp_credit, disp_wake_valid, disp_wake_spec, disp_wake_tag, disp_done_valid, disp_done_tag);
  endfunction

  function automatic void drive_inputs();
    logic [PIPES-1:0] valid;
    logic [PIPES*UOP_W-1:0] uops;
    op_record group[PIPES];

    // register file answers in P+2 and nothing else is valid on its ports
    for (int port = 0; port < RF_READ_PORTS; port++) begin
      if (registers.response_valid[port]) begin
        rf_rd_data[DATA_W*port +: DATA_W] = registers.response[port].data;
        rf_rd_flags[FLAG_W*port +: FLAG_W] = registers.response[port].flags;
      end else begin
        rf_rd_data[DATA_W*port +: DATA_W] = idle_word(rf_rd_data[DATA_W*port +: DATA_W]);
        rf_rd_flags[FLAG_W*port +: FLAG_W] = 4'(idle_word(64'(rf_rd_flags[FLAG_W*port +: FLAG_W])));
      end
    end

    // load unit
    loads.drive(cycle);
    for (int port = 0; port < LOAD_PORTS; port++) begin
      ld_wake_valid[port] = loads.wake_valid[port];
      ld_wake_tag[TAG_W*port +: TAG_W] = TAG_W'(loads.wake_valid[port] ? loads.wake_tag[port] : int'($urandom));
      ld_data_valid[port] = loads.data_valid[port];
      ld_miss[port] = loads.data_valid[port] ? loads.miss[port] : 1'($urandom);
      ld_data[DATA_W*port +: DATA_W] = loads.data[port];
    end

    // dispatch: a configuration packet may come in the cycle of the first credit
    rename.config_allowed = !reset_low && disp_credit != 0;
    if (reset_low) begin
      rename.transfers_allowed = 0;
      rename.config_allowed = 0;
    end
    rename.present(cycle, valid, uops, group);
    disp_valid = valid;
    disp_uop = uops;
    for (int slot = 0; slot < PIPES; slot++) begin
      board.presented(group[slot]);
    end
  endfunction

  task automatic step();
    @(posedge cluster_clk);
    end_of_cycle();
    cycle++;
    current_cycle = cycle;
    if (cycle == board.window_start) begin
      window_start_time = $realtime;
    end
    if (cycle == board.window_end) begin
      window_end_time = $realtime;
    end
    if (cycle > cycle_limit) begin
      report_error("cycle limit reached");
      finish_bench();
    end
    @(negedge cluster_clk);
    drive_inputs();
  endtask

  task automatic finish_bench();
    $display("NOTE %0d picks, %0d write-backs, %0d kills, %0d load hits, %0d misses, %0d strays",
             board.picks, board.write_backs, board.kills, loads.hit_count, loads.miss_count, loads.stray_count);
    $display("NOTE operand paths: register file %0d, result 1 %0d, result 2 %0d, load return %0d; late register reads %0d",
             board.path_count[PATH_REGISTER_FILE], board.path_count[PATH_RESULT_1], board.path_count[PATH_RESULT_2],
             board.path_count[PATH_LOAD_RETURN], board.late_reads);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // reset

  task automatic reset_cluster(int low_cycles);
    reset_low = 1;
    rst_n = 1'b0;
    disp_valid = '0;
    reset_fall = cycle;
    board.relaxed = 1;
    rename.reset_begin();
    loads.drop_waiting();
    loads.halted = 1;
    repeat (5) begin
      step();
    end
    board.checking = 0;
    repeat (low_cycles - 5) begin
      step();
    end
    board.reset_end();
    rename.reset_end();
    loads.halted = 0;
    seen_reset = 1;
    reset_low = 0;
    rst_n = 1'b1;
    reset_rise = cycle;
    board.checking = 1;
    board.relaxed = 0;
    credit_run_check = 1;
  endtask

  // directed traffic tasks

  function automatic int constant_tag(logic [63:0] data, logic [3:0] flags, bit live = 1);
    int tag;
    tag = rename.allocate();
    registers.value[tag] = {flags, data};
    rename.value[tag] = {flags, data};
    rename.state[tag] = TAG_READY;
    rename.complete[tag] = 1;
    if (live) begin
      rename.make_live(tag);
    end
    return tag;
  endfunction

  function automatic op_record uop(int queue, logic [OPCODE_W-1:0] opcode, int src1, int src2, bit use_imm,
                                   logic [IMM_W-1:0] imm, longint not_before, bit live = 1);
    op_record op;
    int dst;
    dst = rename.allocate();
    if (dst < 0) begin
      report_error("bench ran out of tags");
      return null;
    end
    op = rename.new_uop(queue, opcode, dst, src1, src2, use_imm, imm);
    op.not_before = not_before;
    if (live) begin
      rename.make_live(dst);
    end
    return op;
  endfunction

  function automatic load_request load(logic [63:0] data, longint wake, int port, bit hit, int refill_delay, int wanted = -1);
    load_request request;
    value_t word;
    word.data = data;
    word.flags = '0;
    request = rename.new_load(word, wake, hit, refill_delay, wanted);
    if (request == null) begin
      report_error("bench ran out of tags for a load");
      return null;
    end
    request.port = port;
    rename.make_live(request.tag);
    loads.issue(request);
    return request;
  endfunction

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((board.unfinished() != 0 || rename.pending.size() != 0 || !loads.idle()) && waited < limit) begin
      step();
      waited++;
    end
    // the credit counter returns one credit a cycle
    repeat (QUEUE_DEPTH + 8) begin
      step();
    end
  endtask

  function automatic int enabled_queue();
    int queue;
    for (int attempt = 0; attempt < 32; attempt++) begin
      queue = random_range(0, PIPES - 1);
      if (!rename.mode_disable[queue]) begin
        return queue;
      end
    end
    return -1;
  endfunction

  // random traffic

  int load_percent = 0;
  int miss_percent = 0;
  int load_consumer_percent = 0;
  int uops_per_cycle = 0;
  int constant_percent = 15;

  function automatic logic [IMM_W-1:0] random_immediate();
    case (random_range(0, 3))
      0: return IMM_W'(random_range(0, 63));
      1: return (IMM_W'($urandom) & ~IMM_W'(63)) | IMM_W'(random_range(0, 63));
      2: return {1'b0, {(IMM_W-1){1'b1}}};
      default: return IMM_W'($urandom);
    endcase
  endfunction

  // corner values and sparse words, so that flags and shifts see single bits
  function automatic logic [63:0] interesting_value();
    case (random_range(0, 9))
      0: return '0;
      1: return 64'd1;
      2: return '1;
      3: return 64'h7fff_ffff_ffff_ffff;
      4: return 64'h8000_0000_0000_0000;
      5: return 64'd1 << random_range(0, 63);
      6: return ~(64'd1 << random_range(0, 63));
      7: return (64'd1 << random_range(0, 63)) | (64'd1 << random_range(0, 63));
      default: return random64();
    endcase
  endfunction

  function automatic int random_source(int recent_percent);
    if (chance(constant_percent) && rename.free_count() > 48) begin
      // a fresh constant for one reader is not made live, since that could retire a live tag
      // that the same uop has already taken as its other source
      return constant_tag(interesting_value(), 4'($urandom), 0);
    end
    if (chance(recent_percent)) begin
      return rename.recent_live(8);
    end
    return rename.random_live();
  endfunction

  function automatic void random_traffic(longint now);
    for (int port = 0; port < LOAD_PORTS; port++) begin
      if (chance(load_percent) && rename.free_count() > 40 && loads.waiting.size() < 12) begin
        void'(load(random64(), now + random_range(1, 4), -1, !chance(miss_percent), random_range(0, 30)));
      end
    end
    if (rename.pending.size() > 12) begin
      return;
    end
    for (int count = 0; count < uops_per_cycle; count++) begin
      int queue;
      logic [OPCODE_W-1:0] opcode;
      int src1;
      int src2;
      bit use_imm;
      if (rename.free_count() < 40) begin
        return;
      end
      queue = enabled_queue();
      if (queue < 0) begin
        return;
      end
      opcode = OPCODE_W'(random_range(0, 30));
      src1 = random_source(chance(load_consumer_percent) ? 90 : 50);
      src2 = random_source(60);
      use_imm = chance(30) && opcode[3:1] != 3'b001;
      void'(uop(queue, opcode, src1, src2, use_imm, random_immediate(), 0));
    end
  endfunction

  task automatic run_random(int cycles);
    repeat (cycles) begin
      random_traffic(cycle);
      step();
    end
  endtask

  // sustained workload and power virus: eight chains, op n of chain c in queue (c + n) mod 8

  int chain_tag[PIPES] = '{default: 0};
  int chain_step[PIPES] = '{default: 0};
  int constant[4] = '{default: 0};

  function automatic void chain_traffic(bit virus);
    if (rename.pending.size() > 16 || rename.free_count() < PIPES + 4) begin
      return;
    end
    for (int chain = 0; chain < PIPES; chain++) begin
      int n;
      int queue;
      op_record op;
      n = chain_step[chain];
      queue = (chain + n) % PIPES;
      if (virus) begin
        // values alternate between the two patterns and every operand toggles each cycle
        case (n % 4)
          0: op = uop(queue, OP_ADD, chain_tag[chain], constant[0], 0, '0, 0, 0);
          1: op = uop(queue, OP_ADD, chain_tag[chain], constant[1], 0, '0, 0, 0);
          2: op = uop(queue, OP_ROR, chain_tag[chain], constant[2], 0, '0, 0, 0);
          default: op = uop(queue, OP_ROR, chain_tag[chain], constant[3], 0, '0, 0, 0);
        endcase
      end else begin
        case (n % 8)
          0: op = uop(queue, OP_ADD, chain_tag[chain], 0, 1, IMM_W'(17 + chain), 0, 0);
          1: op = uop(queue, OP_XOR, chain_tag[chain], constant[chain % 2], 0, '0, 0, 0);
          2: op = uop(queue, OP_ADD, chain_tag[chain], 0, 1, IMM_W'(3), 0, 0);
          3: op = uop(queue, OP_AND, chain_tag[chain], 0, 1, IMM_W'(32'h00ff_ffff), 0, 0);
          4: op = uop(queue, OP_SUB, chain_tag[chain], 0, 1, IMM_W'(5), 0, 0);
          5: op = uop(queue, OP_OR, chain_tag[chain], 0, 1, IMM_W'(32'h0000_0100), 0, 0);
          6: op = uop(queue, OP_ROL, chain_tag[chain], 0, 1, IMM_W'(2), 0, 0);
          default: op = uop(queue, OP_ADD, chain_tag[chain], constant[2 + chain % 2], 0, '0, 0, 0);
        endcase
      end
      chain_tag[chain] = op.dst;
      chain_step[chain] = n + 1;
    end
  endfunction

  task automatic run_chains(bit virus);
    longint stop;
    logic [63:0] load_pattern;
    real figure;

    while (rename.live_list.size() > 4) begin
      rename.retire(rename.live_list[0]);
    end
    if (virus) begin
      constant[0] = constant_tag(PATTERN_A, 4'b0000);
      constant[1] = constant_tag(64'haaaa_aaaa_aaaa_aaab, 4'b1000);
      constant[2] = constant_tag(64'h5555_5555_5555_5541, 4'b0000);
      constant[3] = constant_tag(64'haaaa_aaaa_aaaa_aa81, 4'b1000);
    end else begin
      constant[0] = constant_tag(64'h0000_0000_00f0_0f00, 4'b0000);
      constant[1] = constant_tag(64'h0000_0000_0000_ff00, 4'b0000);
      constant[2] = constant_tag(64'h0000_0000_0000_0040, 4'b0000);
      constant[3] = constant_tag(64'h0000_0000_0001_0000, 4'b0000);
    end
    for (int chain = 0; chain < PIPES; chain++) begin
      chain_tag[chain] = constant_tag(virus ? PATTERN_A : 64'(chain * 64'h1_0001), 4'b0000);
      chain_step[chain] = 0;
    end
    board.window_start = cycle + 200;
    board.window_end = board.window_start + 1000;
    stop = board.window_end + 20;
    load_pattern = PATTERN_A;
    while (cycle < stop) begin
      chain_traffic(virus);
      // the virus keeps all three load ports busy with hits as well
      if (virus) begin
        load_pattern = ~load_pattern;
        for (int port = 0; port < LOAD_PORTS; port++) begin
          load_request request;
          request = load(load_pattern, cycle + 1, port, 1, 0);
          if (request != null) begin
            rename.retire(request.tag);
          end
        end
      end
      step();
    end
    drain(400);
    figure = real'(board.window_ops) / real'(board.window_end - board.window_start);
    $display("FIGURE alu_ops_per_cycle %0.3f", figure);
    $display("FIGURE window_start_ns %0.3f", window_start_time);
    $display("FIGURE window_end_ns %0.3f", window_end_time);
    if (figure < 7.95) begin
      report_error($sformatf("%0.3f ALU ops a cycle over the window, at least 7.95 needed", figure));
    end
  endtask

  // directed cases

  // R1: dependents sent to empty queues around the cycle of their producer's wake
  task automatic case_empty_queue_window(int producer_queue);
    op_record producer;
    op_record consumer[PIPES];
    longint start;
    int source;
    int covered;
    source = constant_tag(random64(), 4'b0000);
    start = cycle + 2;
    producer = uop(producer_queue, OP_ADD, source, 0, 1, IMM_W'(5), start);
    for (int offset = 1; offset < PIPES; offset++) begin
      consumer[offset] = uop((producer_queue + offset) % PIPES, OP_XOR, producer.dst, 0, 1, IMM_W'(offset), start + offset);
    end
    drain(200);
    covered = 0;
    for (int offset = 1; offset < PIPES; offset++) begin
      if (consumer[offset].presented == producer.wake_cycle || consumer[offset].presented == producer.wake_cycle - 1) begin
        covered++;
      end
    end
    $display("NOTE empty-queue window: producer woken in %0d, %0d dependents presented in the wake cycle or the one before",
             producer.wake_cycle, covered);
    if (covered == 0) begin
      report_error("no dependent reached an empty queue beside its producer's wake");
    end
  endtask

  // R3: a consumer that loses the pick in P+1 and P+2
  task automatic case_lost_pick();
    op_record producer;
    op_record first;
    op_record second;
    op_record late;
    longint start;
    start = cycle + 2;
    producer = uop(0, OP_SUB, constant_tag(random64(), 4'b0010), constant_tag(random64(), 4'b0000), 0, '0, start);
    first = uop(2, OP_ADD, producer.dst, 0, 1, IMM_W'(1), start);
    second = uop(2, OP_SLL, producer.dst, 0, 1, IMM_W'(4), start + 1);
    late = uop(2, OP_ADC, constant_tag(random64(), 4'b0000), producer.dst, 0, '0, start + 2);
    drain(200);
    $display("NOTE lost pick: producer woken in %0d, consumers picked in %0d, %0d and %0d",
             producer.wake_cycle, first.wake_cycle - 1, second.wake_cycle - 1, late.wake_cycle - 1);
    if (late.wake_cycle - 1 < producer.wake_cycle + 3) begin
      report_error("the third consumer was not pushed to a register read");
    end
  endtask

  // R4: dispatches around the kill cycle whose sources come from a missing load
  task automatic case_kill_window(bit hit);
    load_request missing;
    op_record first;
    op_record second;
    longint wake;
    int source;
    wake = cycle + 6;
    source = constant_tag(random64(), 4'b0000);
    missing = load(random64(), wake, 0, hit, 6);
    first = uop(0, OP_ADD, missing.tag, source, 0, '0, wake - 4);
    second = uop(1, OP_XOR, first.dst, source, 0, '0, wake - 3);
    void'(uop(2, OP_SUB, missing.tag, source, 0, '0, wake - 1));
    void'(uop(3, OP_OR, missing.tag, 0, 1, IMM_W'(9), wake));
    void'(uop(4, OP_AND, missing.tag, source, 0, '0, wake + 1));
    void'(uop(5, OP_ADD, first.dst, 0, 1, IMM_W'(3), wake + 1));
    void'(uop(6, OP_ROR, first.dst, 0, 1, IMM_W'(7), wake + 2));
    void'(uop(7, OP_SRA, second.dst, 0, 1, IMM_W'(2), wake + 2));
    void'(uop(2, OP_ADC, source, second.dst, 0, '0, wake + 3));
    void'(uop(3, OP_MOV, second.dst, second.dst, 0, '0, wake + 3));
    drain(300);
  endtask

  // An op caught live at dispatch from an ALU wake with no load behind it, in the cycle
  // that every other pipe wakes a consumer of a load, takes none of their masks.
  // The consumers are picked in W+1 or, with late set, in W+2 from a live catch at dispatch.
  task automatic case_independent_beside_shadow(int queue, int position, int port, bit late, bit hit);
    load_request request;
    op_record consumer[PIPES];
    op_record producer;
    op_record independent;
    longint wake;
    longint pick;
    int constant;
    wake = cycle + 8;
    pick = wake + 1 + late;
    request = load(random64(), wake, port, hit, 4);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      consumer[pipe] = null;
      if (pipe != queue) begin
        consumer[pipe] = uop(pipe, OP_ADD, request.tag, 0, 1, IMM_W'(pipe), late ? wake : wake - 5);
      end
    end
    constant = constant_tag(random64(), 4'b0000);
    producer = uop(queue, OP_XOR, constant_tag(random64(), 4'b0000), 0, 1, IMM_W'(queue + 1), pick - 2);
    if (position == 0) begin
      independent = uop(queue, OP_SUB, producer.dst, constant, 0, '0, pick);
    end else begin
      independent = uop(queue, OP_SUB, constant, producer.dst, 0, '0, pick);
    end

    // setup timing, before any replay
    while (cycle <= wake + 3) begin
      step();
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (consumer[pipe] != null && consumer[pipe].wake_cycle != pick + 1) begin
        report_error($sformatf("shadow case: load consumer in queue %0d woken in %0d, expected %0d",
                               pipe, consumer[pipe].wake_cycle, pick + 1));
      end
    end
    if (producer.wake_cycle != pick + 1 || independent.presented != pick || independent.src_ready[position]) begin
      report_error($sformatf("shadow case: producer woken in %0d, independent op presented in %0d, expected %0d and %0d",
                             producer.wake_cycle, independent.presented, pick + 1, pick));
    end
    drain(200);

    if (independent.wake_cycle != pick + 3 || independent.wake_spec) begin
      report_error($sformatf("load port %0d, queue %0d source %0d: independent tag %0d woken in %0d spec %0d, expected %0d spec 0",
                             port, queue, position + 1, independent.dst, independent.wake_cycle, independent.wake_spec, pick + 3));
    end
    if (!independent.done || independent.kills != 0 || independent.done_cycle != pick + 6) begin
      report_error($sformatf("load port %0d, queue %0d source %0d: independent tag %0d killed %0d times, done %0d in %0d, expected in %0d",
                             port, queue, position + 1, independent.dst, independent.kills, independent.done,
                             independent.done_cycle, pick + 6));
    end
  endtask

  // Each entry above the first waits for the wake of a producer picked in W+1 from a load that
  // misses, so the kill reaches it only through the mask it caught. The producer's pipe turns with
  // the entry and the rotation, so eight rotations give every entry every pipe's wake.
  task automatic case_shadow_entries(int rotation, int position);
    load_request request[LOAD_PORTS];
    op_record producer[PIPES];
    op_record consumer[PIPES][QUEUE_DEPTH];
    longint start;
    longint wake;
    int constant;
    start = cycle + 2;
    wake = start + QUEUE_DEPTH + 3;
    constant = constant_tag(random64(), 4'b0000);
    for (int port = 0; port < LOAD_PORTS; port++) begin
      request[port] = load(random64(), wake, port, 0, 2);
      if (request[port] == null) begin
        return;
      end
    end

    // producers at entry 0, then one consumer a cycle per queue into entries 1 and up
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      producer[pipe] = uop(pipe, OP_ADD, request[pipe % LOAD_PORTS].tag, 0, 1, IMM_W'(pipe + 1), start, 0);
    end
    for (int entry = 1; entry < QUEUE_DEPTH; entry++) begin
      for (int queue = 0; queue < PIPES; queue++) begin
        int source;
        logic [OPCODE_W-1:0] opcode;
        source = producer[(queue + entry + rotation) % PIPES].dst;
        case (entry % 3)
          0: opcode = OP_XOR;
          1: opcode = OP_SUB;
          default: opcode = OP_ADD;
        endcase
        if (position == 0) begin
          consumer[queue][entry] = uop(queue, opcode, source, constant, 0, '0, start, 0);
        end else begin
          consumer[queue][entry] = uop(queue, opcode, constant, source, 0, '0, start, 0);
        end
      end
    end

    // setup timing, before any replay
    while (cycle <= wake + 3) begin
      step();
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (producer[pipe].wake_cycle != wake + 2) begin
        report_error($sformatf("shadow entries: producer in pipe %0d woken in %0d, expected %0d",
                               pipe, producer[pipe].wake_cycle, wake + 2));
      end
    end
    for (int queue = 0; queue < PIPES; queue++) begin
      for (int entry = 1; entry < QUEUE_DEPTH; entry++) begin
        if (consumer[queue][entry].presented < 0 || consumer[queue][entry].presented > wake) begin
          report_error($sformatf("shadow entries: queue %0d entry %0d presented in %0d, after the load wake in %0d",
                                 queue, entry, consumer[queue][entry].presented, wake));
        end
      end
    end
    drain(300);

    // a killed source waits for the replay of its producer
    for (int queue = 0; queue < PIPES; queue++) begin
      for (int entry = 1; entry < QUEUE_DEPTH; entry++) begin
        op_record source;
        source = producer[(queue + entry + rotation) % PIPES];
        if (!consumer[queue][entry].done || consumer[queue][entry].wake_cycle <= source.wake_cycle) begin
          report_error($sformatf("shadow entries: queue %0d entry %0d source %0d (tag %0d) picked in %0d, producer in pipe %0d picked again in %0d",
                                 queue, entry, position + 1, consumer[queue][entry].dst, consumer[queue][entry].wake_cycle - 1,
                                 source.queue, source.wake_cycle - 1));
        end
      end
    end
  endtask

  // R6: add-carry and subtract-borrow chains across the pipes
  task automatic case_carry_chain();
    int previous;
    int ones;
    int zero;
    int largest;
    int smallest;
    longint start;
    ones = constant_tag('1, 4'b0000);
    zero = constant_tag('0, 4'b0100);
    largest = constant_tag(64'h7fff_ffff_ffff_ffff, 4'b0000);
    smallest = constant_tag(64'h8000_0000_0000_0000, 4'b1000);
    start = cycle + 1;
    previous = uop(0, OP_ADD, ones, 0, 1, IMM_W'(1), start).dst;
    for (int n = 1; n < 40; n++) begin
      int base;
      logic [OPCODE_W-1:0] opcode;
      case (random_range(0, 4))
        0: base = ones;
        1: base = zero;
        2: base = largest;
        3: base = smallest;
        default: base = constant_tag(random64(), 4'(random_range(0, 15)));
      endcase
      opcode = (n % 2) ? OP_ADC : OP_SBB;
      if (n % 5 == 0) begin
        opcode = opcode | 5'b10000;
      end
      previous = uop(n % PIPES, opcode, base, previous, 0, '0, start).dst;
    end
    void'(uop(3, OP_ADC, largest, 0, 1, IMM_W'(1), start));
    drain(300);
  endtask

  // ADC and SBB on every pipe take the carry from RS1 and RS2 of every pipe,
  // from the register file, the immediate and the load return
  task automatic case_carry_sources(bit carry);
    for (int shift = 0; shift < PIPES; shift++) begin
      op_record producer[PIPES];
      op_record direct[PIPES];
      op_record copy[PIPES];
      longint start;
      start = cycle + 2;
      for (int consumer = 0; consumer < PIPES; consumer++) begin
        logic [63:0] low;
        logic [63:0] high;
        int base;
        low = {1'b0, random64() >> 1};
        high = {1'b1, random64() >> 1};
        base = constant_tag(interesting_value(), 4'($urandom));
        // a borrow sets C
        if (carry) begin
          producer[consumer] = uop((consumer + shift) % PIPES, OP_SUB, constant_tag(low, 4'b0000), constant_tag(high, 4'b0000), 0, '0, start);
        end else begin
          producer[consumer] = uop((consumer + shift) % PIPES, OP_SUB, constant_tag(high, 4'b0010), constant_tag(low, 4'b0010), 0, '0, start);
        end
        direct[consumer] = uop(consumer, (consumer % 2) ? OP_ADC : OP_SBB, base, producer[consumer].dst, 0, '0, start + 1);
        copy[consumer] = uop(consumer, (consumer % 2) ? OP_SBB : OP_ADC | 5'b10000, base, producer[consumer].dst, 0, '0, start + 2);
        void'(uop(consumer, OP_ADC, base, producer[consumer].dst, 0, '0, start + 12));
        void'(uop(consumer, OP_SBB, base, 0, 1, random_immediate(), start + 13));
      end
      drain(100);
      for (int consumer = 0; consumer < PIPES; consumer++) begin
        if (direct[consumer].wake_cycle != producer[consumer].wake_cycle + 1
            || copy[consumer].wake_cycle != producer[consumer].wake_cycle + 2) begin
          report_error($sformatf("carry of pipe %0d into pipe %0d: picks in %0d and %0d after the producer in %0d, expected one and two cycles after",
                                 (consumer + shift) % PIPES, consumer, direct[consumer].wake_cycle - 1, copy[consumer].wake_cycle - 1,
                                 producer[consumer].wake_cycle - 1));
        end
      end
    end

    // load return on every pipe
    for (int consumer = 0; consumer < PIPES; consumer++) begin
      load_request request;
      op_record first;
      request = load(interesting_value(), cycle + 4, consumer % LOAD_PORTS, 1, 0);
      first = uop(consumer, OP_ADC, constant_tag(random64(), 4'b0010), request.tag, 0, '0, cycle + 1);
      drain(60);
      if (first.wake_cycle != request.wake_cycle + 2) begin
        report_error($sformatf("ADC in pipe %0d was not picked from the load return", consumer));
      end
    end
  endtask

  // every opcode on every pipe: shifts by every amount of dense and one-hot words, then
  // the other opcodes on corner values
  task automatic case_alu_sweep();
    logic [OPCODE_W-1:0] shifts[5];
    shifts = '{OP_SLL, OP_SRL, OP_SRA, OP_ROR, OP_ROL};

    for (int pass = 0; pass < 2; pass++) begin
      for (int n = 0; n < 5 * 64; n++) begin
        logic [63:0] word;
        int source;
        while (rename.free_count() < 40 || rename.pending.size() > 16) begin
          step();
        end
        word = pass == 0 ? random64() : 64'd1 << (n % 64);
        if (pass == 0 && chance(50)) begin
          word[63] = 1'b1;
        end
        source = constant_tag(word, 4'($urandom));
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          logic [IMM_W-1:0] amount;
          amount = IMM_W'($urandom) & ~IMM_W'(63);
          amount[5:0] = pass == 0 ? 6'(n % 64) : 6'($urandom);
          void'(uop(pipe, shifts[(n / 64 + pipe) % 5] | (chance(20) ? 5'b10000 : 5'b00000), source, 0, 1, amount, 0, 0));
        end
        step();
      end
    end

    for (int n = 0; n < 4 * 31; n++) begin
      int first;
      int second;
      while (rename.free_count() < 40 || rename.pending.size() > 16) begin
        step();
      end
      first = constant_tag(interesting_value(), 4'($urandom));
      second = constant_tag(chance(30) ? rename.value[first].data : interesting_value(), 4'($urandom));
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        logic [OPCODE_W-1:0] opcode;
        opcode = OPCODE_W'((n + 4 * pipe) % 31);
        if (chance(25) && opcode[3:1] != 3'b001) begin
          void'(uop(pipe, opcode, first, 0, 1, random_immediate(), 0, 0));
        end else begin
          void'(uop(pipe, opcode, first, second, 0, '0, 0, 0));
        end
      end
      step();
    end
    drain(200);
  endtask

  // a consumer of a missed load enters its queue not ready, and younger ops go on
  task automatic case_miss_consumer();
    load_request missing;
    op_record consumer;
    op_record independent[10];
    longint wake;
    wake = cycle + 3;
    missing = load(random64(), wake, 1, 0, 40);
    consumer = uop(3, OP_ADD, missing.tag, 0, 1, IMM_W'(11), wake + 2);
    for (int n = 0; n < 10; n++) begin
      independent[n] = uop(3, OP_XOR, constant_tag(random64(), 4'b0000), 0, 1, IMM_W'(n), wake + 5 + n);
    end
    drain(300);
    $display("NOTE missed-load consumer presented in %0d (load wake %0d), picked in %0d", consumer.presented, wake, consumer.wake_cycle - 1);
    if (consumer.presented > wake + 5) begin
      report_error("rename held the consumer of a missed load past its due cycle");
    end
    for (int n = 0; n < 10; n++) begin
      if (independent[n].done_cycle > consumer.wake_cycle) begin
        report_error($sformatf("independent tag %0d waited behind the consumer of a missed load", independent[n].dst));
      end
    end
  endtask

  // load results carry zero flags whichever path the consumer takes
  task automatic case_load_flags();
    op_record writer;
    op_record late;
    load_request request;
    int base;
    int reused;
    longint wake;
    base = constant_tag(64'h0123_4567_89ab_cdef, 4'b0000);
    writer = uop(4, OP_ADD, constant_tag('1, 4'b0000), 0, 1, IMM_W'(1), cycle + 1, 0);
    drain(100);
    reused = writer.dst;
    if (rename.allocated[reused]) begin
      report_error("tag of the flag writer was not freed");
    end
    if (registers.value[reused].flags[FLAG_C] != 1'b1) begin
      report_error("flag writer left no carry in the register file");
    end
    wake = cycle + 6;
    request = load(64'h0000_0000_0000_0042, wake, 2, 1, 0, reused);
    void'(uop(4, OP_ADC, base, reused, 0, '0, wake - 4));
    void'(uop(5, OP_SBB, base, reused, 0, '0, wake));
    void'(uop(6, OP_MOV, base, reused, 0, '0, wake - 3));
    late = uop(7, OP_ADC, base, reused, 0, '0, wake + 5);
    drain(100);
    if (!late.src_ready[1]) begin
      report_error("late consumer of the load was not sent ready");
    end
  endtask

  // disabling a queue leaves its waiting ops to run
  task automatic case_disable_waiting(int queue);
    load_request request;
    op_record waiting;
    op_record dependent;
    op_record dropped;
    op_record packet;
    longint start;
    start = cycle + 1;
    request = load(random64(), start + 30, 2, 1, 0);
    waiting = uop(queue, OP_SUB, request.tag, 0, 1, IMM_W'(100), start);
    dependent = uop((queue + 2) % PIPES, OP_XOR, waiting.dst, 0, 1, IMM_W'(7), start + 1);
    packet = rename.new_config(8'(1 << queue), rename.mode_in_order, -1);
    packet.not_before = start + 5;
    dropped = uop(queue, OP_ADD, constant_tag(random64(), 4'b0000), 0, 1, IMM_W'(1), start + 8, 0);
    dropped.expect_discard = 1;
    repeat (45) begin
      step();
    end
    void'(rename.new_config(8'h00, rename.mode_in_order, -1));
    drain(200);
    if (!dropped.discarded) begin
      report_error("the uop for the disabled queue was not sent while it was disabled");
    end
    if (!dependent.done) begin
      report_error("the dependent of an op in a disabled queue did not complete");
    end
  endtask

  // reset in mid-traffic, then a configuration packet in the cycle of the first credit
  // and uops in the first cycle the credit allows
  task automatic case_reset_first_cycle(int low_cycles, bit with_config);
    op_record config_packet;
    op_record first[3];
    reset_cluster(low_cycles);
    config_packet = null;
    if (with_config) begin
      config_packet = rename.new_config(8'h20, 8'h02, 3);
    end
    first[0] = uop(0, OP_ADD, constant_tag(random64(), 4'b0000), 0, 1, IMM_W'(1), 0);
    first[1] = uop(5, OP_OR, constant_tag(random64(), 4'b0000), 0, 1, IMM_W'(2), 0, 0);
    first[1].expect_discard = with_config;
    first[2] = uop(6, OP_SUB, constant_tag(random64(), 4'b0000), 0, 1, IMM_W'(3), 0);
    while (rename.first_credit_cycle < 0 && cycle < reset_rise + 40) begin
      step();
    end
    step();
    step();
    if (with_config && config_packet.presented != rename.first_credit_cycle) begin
      report_error($sformatf("configuration packet presented in %0d, first credit in %0d", config_packet.presented, rename.first_credit_cycle));
    end
    for (int n = 0; n < 3; n++) begin
      if (first[n].presented != rename.first_credit_cycle + 1) begin
        report_error($sformatf("uop for queue %0d presented in %0d, first credit in %0d", first[n].queue, first[n].presented, rename.first_credit_cycle));
      end
    end
    $display("NOTE reset: rst_n rose in %0d, first credit in %0d, %0d credits ignored while low",
             reset_rise, rename.first_credit_cycle, rename.ignored_credits);
    if (with_config) begin
      void'(rename.new_config(8'h00, 8'h00, -1));
    end
    drain(100);
    if (with_config && !first[1].discarded) begin
      report_error("uop for the queue disabled in the first cycle was not dropped");
    end
  endtask

  // credits

  task automatic case_full_queues();
    load_request request;
    longint wake;
    wake = cycle + 60;
    request = load(random64(), wake, 0, 1, 0);
    for (int queue = 0; queue < PIPES; queue++) begin
      for (int n = 0; n < QUEUE_DEPTH + 1; n++) begin
        void'(uop(queue, OPCODE_W'(random_range(0, 15)), request.tag, 0, 1, random_immediate(), 0, 0));
      end
    end
    while (cycle < wake) begin
      step();
    end
    for (int queue = 0; queue < PIPES; queue++) begin
      if (rename.credits[queue] != 0) begin
        report_error($sformatf("queue %0d not full before the wake: %0d credits left", queue, rename.credits[queue]));
      end
    end
    drain(300);
  endtask

  task automatic case_two_frees();
    int base;
    base = constant_tag(random64(), 4'b0000);
    for (int n = 0; n < 60; n++) begin
      if (n % 2 == 0) begin
        load_request request;
        request = load(random64(), cycle + 4, 1, !chance(20), 3);
        void'(uop(4, OP_ADD, request.tag, base, 0, '0, 0, 0));
      end
      void'(uop(4, OP_XOR, base, 0, 1, IMM_W'(n), 0, 0));
      step();
    end
    drain(300);
  endtask

  task automatic case_slot_collision();
    op_record lower;
    op_record upper;
    longint start;
    start = cycle + 1;
    lower = uop(6, OP_ADD, constant_tag(random64(), 4'b0000), 0, 1, IMM_W'(1), start, 0);
    upper = uop(6, OP_SUB, constant_tag(random64(), 4'b0000), 0, 1, IMM_W'(1), start, 0);
    lower.slot = 1;
    lower.share_queue = 1;
    upper.slot = 5;
    upper.share_queue = 1;
    drain(100);
    if (!lower.credit_lost || lower.presented != upper.presented) begin
      report_error("slot collision was not presented in one cycle");
    end
  endtask

  // modes

  task automatic run_modes();
    op_record packet;
    load_percent = 20;
    miss_percent = 0;
    load_consumer_percent = 30;
    uops_per_cycle = 6;
    run_random(100);

    // in-order pick on four queues, packet beside uops
    packet = rename.new_config(8'h00, 8'h0f, 6);
    run_random(300);
    if (packet.presented < 0) begin
      report_error("configuration packet was not presented");
    end

    // two packets in one group, the higher slot wins
    packet = rename.new_config(8'hff, 8'h00, 2);
    packet.not_before = cycle + 2;
    packet = rename.new_config(8'h00, 8'hf0, 6);
    packet.not_before = cycle + 2;
    run_random(200);

    case_disable_waiting(3);
    run_random(100);

    // uop beside a packet that names its queue in the queue field
    packet = rename.new_config(8'h00, 8'h00, 0);
    void'(uop(0, OP_XOR, rename.random_live(), 0, 1, IMM_W'(3), 0));
    run_random(200);
    drain(300);
  endtask

  // miss storm

  // a load and a chain of dependents behind it, all presented before the load wakes
  function automatic void dependent_chain(longint now);
    load_request request;
    int previous;
    request = load(interesting_value(), now + random_range(3, 6), -1, !chance(miss_percent), random_range(0, 12));
    if (request == null) begin
      return;
    end
    previous = request.tag;
    for (int depth = random_range(1, 4); depth > 0; depth--) begin
      logic [OPCODE_W-1:0] opcode;
      op_record op;
      int queue;
      queue = enabled_queue();
      if (queue < 0 || rename.free_count() < 24) begin
        return;
      end
      opcode = OPCODE_W'(random_range(0, 30));
      if (chance(50)) begin
        op = uop(queue, opcode, random_source(30), previous, 0, '0, 0, 0);
      end else if (chance(50) && opcode[3:1] != 3'b001) begin
        op = uop(queue, opcode, previous, 0, 1, random_immediate(), 0, 0);
      end else begin
        op = uop(queue, opcode, previous, random_source(30), 0, '0, 0, 0);
      end
      previous = op.dst;
    end
  endfunction

  // Each round first parks ops on a late load in low entries, a different number in
  // each queue, so that the storm behind them runs in the deep entries.
  task automatic run_miss_storm(int rounds);
    int full_cycles;
    load_consumer_percent = 70;
    uops_per_cycle = 3;
    loads.stray_percent = 2;
    full_cycles = 0;
    for (int round = 0; round < rounds; round++) begin
      load_request late;
      late = load(random64(), cycle + 110, -1, 1, 0);
      for (int queue = 0; queue < PIPES; queue++) begin
        int parked;
        parked = (queue + round) % 2 ? random_range(10, 17) : random_range(0, 5);
        for (int n = 0; n < parked; n++) begin
          void'(uop(queue, OPCODE_W'(random_range(0, 15)), late.tag, 0, 1, random_immediate(), 0, 0));
        end
      end
      repeat (120) begin
        load_percent = 40;
        miss_percent = 50;
        random_traffic(cycle);
        miss_percent = 60;
        if (chance(70)) begin
          dependent_chain(cycle);
        end
        if (chance(40)) begin
          dependent_chain(cycle);
        end
        for (int queue = 0; queue < PIPES; queue++) begin
          if (rename.credits[queue] == 0) begin
            full_cycles++;
          end
        end
        step();
      end
      drain(300);
    end
    loads.stray_percent = 0;
    $display("NOTE miss storm: %0d queue cycles with every credit spent", full_cycles);
    if (full_cycles == 0) begin
      report_error("no queue filled during the miss storm");
    end
  endtask

  // the cluster on the test clock
  task automatic run_test_clock();
    load_percent = 30;
    miss_percent = 30;
    load_consumer_percent = 50;
    uops_per_cycle = 8;
    run_random(300);
    drain(300);
    if (board.write_backs < 1000) begin
      report_error($sformatf("only %0d write-backs on the test clock", board.write_backs));
    end
  endtask

  // main

  initial begin
    // gate-level runs start every variable at random, so the bench sets its own state first
    cycle = 0;
    reset_fall = 0;
    reset_rise = 0;
    reset_low = 0;
    seen_reset = 0;
    credit_run_check = 0;
    last_write_back = '0;
    window_start_time = 0;
    window_end_time = 0;
    rst_n = 1'b0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    disp_valid = '0;
    disp_uop = '0;
    rf_rd_data = '0;
    rf_rd_flags = '0;
    ld_wake_valid = '0;
    ld_wake_tag = '0;
    ld_data_valid = '0;
    ld_miss = '0;
    ld_data = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    test_mode = test_name == "test_clock";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace_enable = $test$plusargs("trace");
    void'($urandom(seed));
    cycle_limit = 12000;

    registers = new();
    loads = new();
    rename = new(registers, 96);
    board = new(rename, loads);
    idle_inputs = 0;
    if (test_name == "workload") begin
      idle_inputs = 1;
      loads.quiet_idle = 1;
      rename.quiet_filler = 1;
    end
    if (test_name == "virus") begin
      idle_inputs = 2;
      loads.toggle_idle = 1;
    end

    @(negedge cluster_clk);
    reset_low = 1;
    reset_fall = 0;
    repeat (10) begin
      step();
    end
    board.reset_end();
    rename.reset_end();
    seen_reset = 1;
    reset_low = 0;
    rst_n = 1'b1;
    reset_rise = cycle;
    board.checking = 1;
    credit_run_check = 1;
    while (rename.first_credit_cycle < 0 && cycle < 60) begin
      step();
    end
    if (rename.first_credit_cycle < 0) begin
      report_error("no credit after reset");
    end
    repeat (QUEUE_DEPTH + 4) begin
      step();
    end

    case (test_name)
      "workload": run_chains(0);
      "virus": run_chains(1);
      "random": begin
        load_percent = 30;
        miss_percent = 25;
        load_consumer_percent = 40;
        uops_per_cycle = 8;
        case_alu_sweep();
        run_random(1500);
        drain(500);
      end
      "miss_storm": run_miss_storm(6);
      "test_clock": run_test_clock();
      "modes": run_modes();
      "reset": begin
        case_reset_first_cycle(8, 1);
        load_percent = 30;
        miss_percent = 30;
        load_consumer_percent = 50;
        uops_per_cycle = 8;
        // queues 5 and 6 disabled before the reset must be enabled after it
        void'(rename.new_config(8'h60, 8'h00, -1));
        run_random(300);
        case_reset_first_cycle(8, 0);
        run_random(300);
        case_reset_first_cycle(12, 1);
        run_random(200);
        drain(500);
      end
      "credits": begin
        case_full_queues();
        case_two_frees();
        case_slot_collision();
        load_percent = 20;
        miss_percent = 20;
        load_consumer_percent = 40;
        uops_per_cycle = 8;
        run_random(300);
        drain(400);
      end
      "directed": begin
        for (int queue = 0; queue < PIPES; queue += 3) begin
          case_empty_queue_window(queue);
        end
        case_lost_pick();
        case_kill_window(0);
        case_kill_window(1);
        for (int port = 0; port < LOAD_PORTS; port++) begin
          for (int position = 0; position < 2; position++) begin
            case_independent_beside_shadow((2 * port + position) % PIPES, position, port, 0, 1);
            case_independent_beside_shadow((2 * port + position + 3) % PIPES, position, port, 0, 0);
            case_independent_beside_shadow((2 * port + position + 6) % PIPES, position, port, 1, 0);
          end
        end
        for (int rotation = 0; rotation < PIPES; rotation++) begin
          case_shadow_entries(rotation, 0);
          case_shadow_entries(rotation, 1);
        end
        case_carry_chain();
        case_carry_sources(1);
        case_carry_sources(0);
        case_miss_consumer();
        case_load_flags();
        case_disable_waiting(3);
        load_percent = 20;
        miss_percent = 30;
        load_consumer_percent = 40;
        uops_per_cycle = 6;
        run_random(100);
        case_reset_first_cycle(8, 1);
        run_random(100);
        drain(300);
      end
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    board.final_check();
    finish_bench();
  end

  // watchdog on simulated time, beside the cycle limit in step
  initial begin
    #(1.0);
    #(real'(cycle_limit + 2000) * (test_mode ? SCAN_PERIOD_NS : period_ns));
    report_error("watchdog expired");
    finish_bench();
  end

endmodule
