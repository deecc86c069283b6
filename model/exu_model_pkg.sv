package exu_model_pkg;

  import exu_pkg::*;

  localparam int TAGS = 1 << TAG_W;
  localparam int QUEUE_DEPTH = 19;
  localparam int HISTORY = 8;

  typedef struct packed {
    logic [FLAG_W-1:0] flags;
    logic [DATA_W-1:0] data;
  } value_t;

  typedef enum int {
    TAG_NOT_BROADCAST,
    TAG_SPECULATIVE,
    TAG_READY
  } tag_state_e;

  typedef enum int {
    PATH_REGISTER_FILE,
    PATH_RESULT_1,
    PATH_RESULT_2,
    PATH_LOAD_RETURN,
    PATH_HELD,
    PATH_NOT_WOKEN,
    PATH_COUNT
  } operand_path_e;

  int error_count;
  longint current_cycle;
  bit trace_enable;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 25) begin
      $display("ERROR cycle %0d: %s", current_cycle, message);
    end
  endfunction

  function automatic logic [DATA_W-1:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // alu

  function automatic value_t alu_execute(logic [OPCODE_W-1:0] opcode, value_t a, value_t b);
    logic [DATA_W:0] wide;
    logic [DATA_W-1:0] result;
    logic carry;
    logic overflow;
    logic carry_in;
    int unsigned amount;
    value_t out;

    amount = int'(b.data[5:0]);
    carry_in = b.flags[FLAG_C];
    carry = 1'b0;
    overflow = 1'b0;
    wide = '0;
    result = '0;

    case (opcode[3:0])
      4'd0: begin
        wide = {1'b0, a.data} + {1'b0, b.data};
        result = wide[DATA_W-1:0];
        carry = wide[DATA_W];
        overflow = (a.data[63] == b.data[63]) && (result[63] != a.data[63]);
      end
      4'd1: begin
        result = a.data - b.data;
        carry = a.data < b.data;
        overflow = (a.data[63] != b.data[63]) && (result[63] != a.data[63]);
      end
      4'd2: begin
        wide = {1'b0, a.data} + {{DATA_W{1'b0}}, carry_in};
        result = wide[DATA_W-1:0];
        carry = wide[DATA_W];
        overflow = carry_in && (a.data == 64'h7fff_ffff_ffff_ffff);
      end
      4'd3: begin
        result = a.data - {{(DATA_W-1){1'b0}}, carry_in};
        carry = carry_in && (a.data == '0);
        overflow = carry_in && (a.data == 64'h8000_0000_0000_0000);
      end
      4'd4: result = a.data & b.data;
      4'd5: result = a.data | b.data;
      4'd6: result = a.data ^ b.data;
      4'd7: result = a.data & ~b.data;
      4'd8: result = a.data << amount;
      4'd9: result = a.data >> amount;
      4'd10: result = $signed(a.data) >>> amount;
      4'd11: result = (a.data >> amount) | (a.data << (DATA_W - amount));
      4'd12: result = (a.data << amount) | (a.data >> (DATA_W - amount));
      4'd13: result = {63'd0, $signed(a.data) < $signed(b.data)};
      4'd14: result = {63'd0, a.data < b.data};
      default: result = b.data;
    endcase

    // a rotate by zero shifts by the full width above, which gives zero
    if ((opcode[3:0] == 4'd11 || opcode[3:0] == 4'd12) && amount == 0) begin
      result = a.data;
    end

    out.data = result;
    out.flags[FLAG_N] = result[63];
    out.flags[FLAG_Z] = result == '0;
    out.flags[FLAG_C] = carry;
    out.flags[FLAG_V] = overflow;
    return out;
  endfunction

  function automatic value_t immediate_value(logic [IMM_W-1:0] imm);
    value_t out;
    out.data = {{(DATA_W-IMM_W){imm[IMM_W-1]}}, imm};
    out.flags = '0;
    return out;
  endfunction

  // one uop or configuration packet, from generation to write-back

  class op_record;
    int id = '0;
    bit is_config = '0;
    int queue = '0;
    logic [OPCODE_W-1:0] opcode = '0;
    int dst = '0;
    int src[2] = '{default: '0};
    bit src_used[2] = '{default: '0};
    bit src_ready[2] = '{default: '0};
    bit use_imm = '0;
    logic [IMM_W-1:0] imm = '0;
    value_t expected = '0;
    logic [7:0] config_disable = '0;
    logic [7:0] config_in_order = '0;
    int slot = -1;
    longint not_before = '0;
    bit share_queue = '0;
    bit expect_discard = '0;
    logic [UOP_W-1:0] uop = '0;
    longint presented = -1;
    int presented_slot = -1;
    bit discarded = '0;
    bit credit_lost = '0;
    bit lost = '0;
    bit done = '0;
    longint done_cycle = -1;
    bit in_flight = '0;
    longint wake_cycle = -1;
    bit wake_spec = '0;
    int picks = '0;
    int kills = '0;

    function logic [UOP_W-1:0] encode();
      logic [UOP_W-1:0] word;
      word = {$urandom, $urandom};
      if (is_config) begin
        word[UOP_OPCODE_LSB +: OPCODE_W] = OP_CONFIG;
        word[CFG_QUEUE_DISABLE_LSB +: 8] = config_disable;
        word[CFG_IN_ORDER_LSB +: 8] = config_in_order;
        word[UOP_QUEUE_LSB +: QUEUE_W] = queue[QUEUE_W-1:0];
        return word;
      end
      word[UOP_QUEUE_LSB +: QUEUE_W] = queue[QUEUE_W-1:0];
      word[UOP_OPCODE_LSB +: OPCODE_W] = opcode;
      word[UOP_DST_LSB +: TAG_W] = dst[TAG_W-1:0];
      word[UOP_SRC1_LSB +: TAG_W] = src[0][TAG_W-1:0];
      word[UOP_SRC1_READY] = src_ready[0];
      word[UOP_USE_IMM] = use_imm;
      // with an immediate, source 2 tag and ready bit are left random
      if (!use_imm) begin
        word[UOP_SRC2_LSB +: TAG_W] = src[1][TAG_W-1:0];
        word[UOP_SRC2_READY] = src_ready[1];
      end
      word[UOP_IMM_LSB +: IMM_W] = imm;
      return word;
    endfunction
  endclass

  // register file neighbour

  class regfile_model;
    value_t value[TAGS] = '{default: '0};
    bit response_valid[RF_READ_PORTS] = '{default: '0};
    value_t response[RF_READ_PORTS] = '{default: '0};

    function new();
      foreach (value[tag]) begin
        value[tag].data = random64();
        value[tag].flags = 4'($urandom);
      end
    endfunction

    // Reads presented in a cycle see only writes presented in earlier cycles,
    // so every read is answered before that cycle's writes land.
    function void end_cycle(
      logic [RF_READ_PORTS-1:0] read_valid,
      logic [RF_READ_PORTS*TAG_W-1:0] read_tag,
      logic [PIPES-1:0] write_valid,
      logic [PIPES*TAG_W-1:0] write_tag,
      logic [PIPES*DATA_W-1:0] write_data,
      logic [PIPES*FLAG_W-1:0] write_flags,
      logic [LOAD_PORTS-1:0] load_valid,
      logic [LOAD_PORTS*TAG_W-1:0] load_tag,
      logic [LOAD_PORTS*DATA_W-1:0] load_data
    );
      for (int port = 0; port < RF_READ_PORTS; port++) begin
        response_valid[port] = read_valid[port];
        response[port] = value[read_tag[TAG_W*port +: TAG_W]];
      end
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (write_valid[pipe]) begin
          value[write_tag[TAG_W*pipe +: TAG_W]] = {write_flags[FLAG_W*pipe +: FLAG_W], write_data[DATA_W*pipe +: DATA_W]};
        end
      end
      // load writes clear the flags
      for (int port = 0; port < LOAD_PORTS; port++) begin
        if (load_valid[port]) begin
          value[load_tag[TAG_W*port +: TAG_W]] = {4'b0000, load_data[DATA_W*port +: DATA_W]};
        end
      end
    endfunction
  endclass

  // load unit neighbour

  class load_request;
    int tag = '0;
    value_t value = '0;
    longint earliest = '0;
    int port = -1;
    bit hit = 1;
    int refill_delay = 8;
    longint wake_cycle = -1;
    int wake_port = '0;
    int attempts = '0;
    bit finished = '0;
  endclass

  class load_unit_model;
    load_request waiting[$];
    load_request issued[$];
    bit wake_valid[LOAD_PORTS] = '{default: '0};
    int wake_tag[LOAD_PORTS] = '{default: '0};
    bit data_valid[LOAD_PORTS] = '{default: '0};
    bit miss[LOAD_PORTS] = '{default: '0};
    logic [DATA_W-1:0] data[LOAD_PORTS] = '{default: '0};
    bit write_valid[LOAD_PORTS] = '{default: '0};
    int write_tag[LOAD_PORTS] = '{default: '0};
    load_request wake_history[LOAD_PORTS][HISTORY];
    bit hit_history[LOAD_PORTS][HISTORY] = '{default: '{default: 1'b0}};
    bit miss_history[LOAD_PORTS][HISTORY] = '{default: '{default: 1'b0}};
    int stray_percent = '0;
    bit halted = '0;
    bit quiet_idle = '0;
    bit toggle_idle = '0;
    int miss_count = '0;
    int hit_count = '0;
    int stray_count = '0;
    longint last_miss_cycle = -100;

    function void issue(load_request request);
      waiting.push_back(request);
    endfunction

    function bit idle();
      return waiting.size() == 0 && issued.size() == 0;
    endfunction

    function void drop_waiting();
      waiting.delete();
    endfunction

    function void drive(longint cycle);
      bit port_busy[LOAD_PORTS];
      int index;

      for (int port = 0; port < LOAD_PORTS; port++) begin
        wake_valid[port] = 0;
        data_valid[port] = 0;
        miss[port] = 0;
        write_valid[port] = 0;
        port_busy[port] = 0;
        wake_history[port][cycle % HISTORY] = null;
        hit_history[port][cycle % HISTORY] = 0;
        miss_history[port][cycle % HISTORY] = 0;
        if (toggle_idle) begin
          data[port] = data[port] ^ 64'hffff_ffff_ffff_ffff;
        end else if (!quiet_idle) begin
          data[port] = random64();
        end
      end

      // wakes
      index = 0;
      while (!halted && index < waiting.size()) begin
        load_request request;
        int chosen;
        request = waiting[index];
        chosen = -1;
        if (request.earliest <= cycle) begin
          for (int port = 0; port < LOAD_PORTS; port++) begin
            if (chosen < 0 && !port_busy[port] && (request.port < 0 || request.port == port)) begin
              chosen = port;
            end
          end
        end
        if (chosen >= 0) begin
          port_busy[chosen] = 1;
          wake_valid[chosen] = 1;
          wake_tag[chosen] = request.tag;
          request.wake_cycle = cycle;
          request.wake_port = chosen;
          request.attempts++;
          wake_history[chosen][cycle % HISTORY] = request;
          issued.push_back(request);
          waiting.delete(index);
        end else begin
          index++;
        end
      end

      // data, hit or miss, two cycles after the wake
      index = 0;
      while (index < issued.size()) begin
        load_request request;
        request = issued[index];
        if (request.wake_cycle == cycle - 2) begin
          data_valid[request.wake_port] = 1;
          if (trace_enable) begin
            $display("TRACE %0d load data tag %0d port %0d hit %0d", cycle, request.tag, request.wake_port, request.hit);
          end
          if (request.hit) begin
            data[request.wake_port] = request.value.data;
            write_valid[request.wake_port] = 1;
            write_tag[request.wake_port] = request.tag;
            hit_history[request.wake_port][cycle % HISTORY] = 1;
            request.finished = 1;
            hit_count++;
          end else begin
            miss[request.wake_port] = 1;
            data[request.wake_port] = random64();
            miss_history[request.wake_port][cycle % HISTORY] = 1;
            miss_count++;
            last_miss_cycle = cycle;
            // the refill wakes the tag again, no earlier than W+4 on any port
            request.earliest = cycle + 2 + request.refill_delay;
            request.port = -1;
            request.hit = 1;
            if (!halted) begin
              waiting.push_back(request);
            end
          end
          issued.delete(index);
        end else begin
          index++;
        end
      end

      // hit or miss with no wake two cycles before
      for (int port = 0; port < LOAD_PORTS; port++) begin
        if (!data_valid[port] && wake_history[port][(cycle - 2) % HISTORY] == null && stray_percent > 0 && chance(stray_percent)) begin
          data_valid[port] = 1;
          miss[port] = 1'($urandom);
          stray_count++;
        end
      end
    endfunction
  endclass

  // rename: tag states from the reports, credits, modes as dispatch sees them

  class rename_model;
    regfile_model registers;
    tag_state_e state[TAGS] = '{default: TAG_NOT_BROADCAST};
    longint due[TAGS] = '{default: '0};
    bit allocated[TAGS] = '{default: '0};
    bit complete[TAGS] = '{default: '0};
    bit live[TAGS] = '{default: '0};
    bit is_load[TAGS] = '{default: '0};
    int readers[TAGS] = '{default: '0};
    value_t value[TAGS] = '{default: '0};
    op_record producer[TAGS];
    longint release_cycle[TAGS] = '{default: '0};
    int free_list[$];
    int live_list[$];
    int delayed_free[$];
    op_record pending[$];
    int credits[PIPES] = '{default: '0};
    int lost_credits[PIPES] = '{default: '0};
    bit transfers_allowed = '0;
    bit config_allowed = '0;
    bit in_reset = '0;
    logic [7:0] mode_disable = '0;
    logic [7:0] mode_in_order = '0;
    longint in_order_since[PIPES] = '{default: '0};
    longint first_credit_cycle = -1;
    int ignored_credits = '0;
    int next_id = '0;
    bit quiet_filler = '0;
    logic [PIPES*UOP_W-1:0] filler = '0;
    int live_limit = 48;

    function new(regfile_model registers_in, int initial_live);
      registers = registers_in;
      for (int tag = 0; tag < TAGS; tag++) begin
        state[tag] = TAG_NOT_BROADCAST;
        if (tag < initial_live) begin
          allocated[tag] = 1;
          complete[tag] = 1;
          live[tag] = 1;
          state[tag] = TAG_READY;
          value[tag] = registers.value[tag];
          live_list.push_back(tag);
        end else begin
          free_list.push_back(tag);
        end
      end
    endfunction

    function int free_count();
      return free_list.size();
    endfunction

    function int allocate();
      int index;
      int tag;
      if (free_list.size() == 0) begin
        return -1;
      end
      index = random_range(0, free_list.size() - 1);
      tag = free_list[index];
      free_list.delete(index);
      allocated[tag] = 1;
      complete[tag] = 0;
      live[tag] = 0;
      is_load[tag] = 0;
      readers[tag] = 0;
      producer[tag] = null;
      state[tag] = TAG_NOT_BROADCAST;
      return tag;
    endfunction

    function int allocate_tag(int tag);
      foreach (free_list[index]) begin
        if (free_list[index] == tag) begin
          free_list.delete(index);
          allocated[tag] = 1;
          complete[tag] = 0;
          live[tag] = 0;
          is_load[tag] = 0;
          readers[tag] = 0;
          producer[tag] = null;
          state[tag] = TAG_NOT_BROADCAST;
          return tag;
        end
      end
      return -1;
    endfunction

    function void try_free(int tag);
      if (allocated[tag] && complete[tag] && readers[tag] == 0 && !live[tag]) begin
        allocated[tag] = 0;
        producer[tag] = null;
        free_list.push_back(tag);
      end
    endfunction

    function void make_live(int tag);
      if (!live[tag]) begin
        live[tag] = 1;
        live_list.push_back(tag);
      end
      while (live_list.size() > live_limit) begin
        retire(live_list[0]);
      end
    endfunction

    function void retire(int tag);
      foreach (live_list[index]) begin
        if (live_list[index] == tag) begin
          live_list.delete(index);
          break;
        end
      end
      live[tag] = 0;
      try_free(tag);
    endfunction

    function int random_live();
      if (live_list.size() == 0) begin
        return -1;
      end
      return live_list[random_range(0, live_list.size() - 1)];
    endfunction

    function int recent_live(int window);
      int size;
      size = live_list.size();
      if (size == 0) begin
        return -1;
      end
      if (window > size) begin
        window = size;
      end
      return live_list[size - 1 - random_range(0, window - 1)];
    endfunction

    function op_record new_uop(
      int queue,
      logic [OPCODE_W-1:0] opcode,
      int dst,
      int src1,
      int src2,
      bit use_imm,
      logic [IMM_W-1:0] imm
    );
      op_record op;
      value_t operand_b;
      op = new();
      op.id = next_id++;
      op.queue = queue;
      op.opcode = opcode;
      op.dst = dst;
      op.src[0] = src1;
      op.src[1] = use_imm ? int'($urandom % TAGS) : src2;
      op.src_used[0] = 1;
      op.src_used[1] = !use_imm;
      op.use_imm = use_imm;
      op.imm = imm;
      operand_b = use_imm ? immediate_value(imm) : value[src2];
      op.expected = alu_execute(opcode, value[src1], operand_b);
      readers[src1]++;
      if (!use_imm) begin
        readers[src2]++;
      end
      value[dst] = op.expected;
      producer[dst] = op;
      pending.push_back(op);
      return op;
    endfunction

    function op_record new_config(logic [7:0] disable_bits, logic [7:0] in_order_bits, int slot);
      op_record op;
      op = new();
      op.id = next_id++;
      op.is_config = 1;
      op.config_disable = disable_bits;
      op.config_in_order = in_order_bits;
      op.slot = slot;
      pending.push_back(op);
      return op;
    endfunction

    function load_request new_load(value_t data, longint earliest, bit hit, int refill_delay, int wanted = -1);
      load_request request;
      int tag;
      tag = wanted < 0 ? allocate() : allocate_tag(wanted);
      if (tag < 0) begin
        return null;
      end
      request = new();
      request.tag = tag;
      request.value = data;
      request.value.flags = '0;
      request.earliest = earliest;
      request.hit = hit;
      request.refill_delay = refill_delay;
      is_load[tag] = 1;
      value[tag] = request.value;
      return request;
    endfunction

    function bit can_present(op_record op, longint cycle);
      for (int k = 0; k < 2; k++) begin
        if (op.src_used[k]) begin
          if (state[op.src[k]] == TAG_SPECULATIVE) begin
            return 0;
          end
          if (producer[op.src[k]] != null && producer[op.src[k]].presented < 0) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    function void present(longint cycle, output logic [PIPES-1:0] valid, output logic [PIPES*UOP_W-1:0] uops, output op_record group[PIPES]);
      bit slot_used[PIPES];
      bit queue_used[PIPES];
      int index;
      int slots;
      logic [7:0] next_disable;
      logic [7:0] next_in_order;
      int config_slot;

      valid = '0;
      if (!quiet_filler) begin
        for (int word = 0; word < PIPES * UOP_W / 32; word++) begin
          filler[32*word +: 32] = $urandom;
        end
      end
      uops = filler;
      foreach (slot_used[slot]) begin
        slot_used[slot] = 0;
        queue_used[slot] = 0;
        group[slot] = null;
      end
      slots = 0;
      config_slot = -1;
      index = 0;

      // requests for a fixed slot first, then the others in order
      for (int pass = 0; pass < 2; pass++) begin
      index = 0;
      while (index < pending.size() && slots < PIPES) begin
        op_record op;
        int slot;
        bit eligible;
        op = pending[index];
        slot = -1;
        if ((op.slot >= 0) != (pass == 0)) begin
          eligible = 0;
        end else if (op.not_before > cycle) begin
          eligible = 0;
        end else if (op.is_config) begin
          eligible = config_allowed || transfers_allowed;
        end else begin
          eligible = transfers_allowed && credits[op.queue] > 0 && can_present(op, cycle)
                     && (!queue_used[op.queue] || op.share_queue)
                     && (mode_disable[op.queue] == op.expect_discard);
        end
        if (eligible) begin
          if (op.slot >= 0) begin
            slot = slot_used[op.slot] ? -1 : op.slot;
          end else begin
            for (int candidate = PIPES - 1; candidate >= 0; candidate--) begin
              if (!slot_used[candidate]) begin
                slot = candidate;
              end
            end
          end
        end
        if (slot >= 0) begin
          slot_used[slot] = 1;
          slots++;
          op.presented = cycle;
          op.presented_slot = slot;
          group[slot] = op;
          if (!op.is_config) begin
            queue_used[op.queue] = 1;
            credits[op.queue]--;
            for (int k = 0; k < 2; k++) begin
              op.src_ready[k] = op.src_used[k] && state[op.src[k]] == TAG_READY;
            end
          end
          op.uop = op.encode();
          valid[slot] = 1;
          uops[UOP_W*slot +: UOP_W] = op.uop;
          pending.delete(index);
        end else begin
          index++;
        end
      end
      end

      // slot collisions: the highest slot of a queue is written
      for (int slot = 0; slot < PIPES; slot++) begin
        if (group[slot] != null && !group[slot].is_config) begin
          for (int higher = slot + 1; higher < PIPES; higher++) begin
            if (group[higher] != null && !group[higher].is_config && group[higher].queue == group[slot].queue) begin
              group[slot].credit_lost = 1;
            end
          end
        end
      end

      next_disable = mode_disable;
      next_in_order = mode_in_order;
      for (int slot = 0; slot < PIPES; slot++) begin
        op_record op;
        op = group[slot];
        if (op != null && op.is_config) begin
          next_disable = op.config_disable;
          next_in_order = op.config_in_order;
        end else if (op != null) begin
          if (op.credit_lost) begin
            lost_credits[op.queue]++;
            release_op(op, cycle);
          end else if (mode_disable[op.queue]) begin
            op.discarded = 1;
            release_op(op, cycle);
          end
        end
      end

      // configuration applies to uops from the next cycle on
      for (int queue = 0; queue < PIPES; queue++) begin
        if (next_in_order[queue] != mode_in_order[queue]) begin
          in_order_since[queue] = cycle;
        end
      end
      mode_disable = next_disable;
      mode_in_order = next_in_order;
    endfunction

    // a dropped uop reads nothing and its tag never becomes ready
    function void release_op(op_record op, longint cycle);
      for (int k = 0; k < 2; k++) begin
        if (op.src_used[k]) begin
          readers[op.src[k]]--;
          try_free(op.src[k]);
        end
      end
      if (live[op.dst]) begin
        retire(op.dst);
      end
      release_cycle[op.dst] = cycle + 32;
      delayed_free.push_back(op.dst);
    endfunction

    function void completed(op_record op);
      complete[op.dst] = 1;
      for (int k = 0; k < 2; k++) begin
        if (op.src_used[k]) begin
          readers[op.src[k]]--;
          try_free(op.src[k]);
        end
      end
      try_free(op.dst);
    endfunction

    function void observe(
      longint cycle,
      bit reset_low,
      logic [PIPES-1:0] credit,
      logic [WAKES-1:0] wake_valid,
      logic [WAKES-1:0] wake_spec,
      logic [WAKES*TAG_W-1:0] wake_tag,
      logic [WAKES-1:0] done_valid,
      logic [WAKES*TAG_W-1:0] done_tag
    );
      int index;

      // credits count only while rst_n is high
      for (int queue = 0; queue < PIPES; queue++) begin
        if (credit[queue]) begin
          if (reset_low) begin
            ignored_credits++;
          end else begin
            credits[queue]++;
            if (!transfers_allowed) begin
              first_credit_cycle = cycle;
            end
            transfers_allowed = 1;
            if (credits[queue] > QUEUE_DEPTH) begin
              report_error($sformatf("queue %0d holds %0d credits", queue, credits[queue]));
            end
          end
        end
      end

      if (reset_low) begin
        return;
      end

      // wakes, then done reports, then timeouts
      for (int i = 0; i < WAKES; i++) begin
        if (wake_valid[i]) begin
          int tag;
          tag = int'(wake_tag[TAG_W*i +: TAG_W]);
          if (wake_spec[i]) begin
            state[tag] = TAG_SPECULATIVE;
            due[tag] = cycle + (i < PIPES ? 3 : 2);
          end else begin
            state[tag] = TAG_READY;
          end
        end
      end
      for (int i = 0; i < WAKES; i++) begin
        if (done_valid[i]) begin
          state[int'(done_tag[TAG_W*i +: TAG_W])] = TAG_READY;
        end
      end
      for (int tag = 0; tag < TAGS; tag++) begin
        if (state[tag] == TAG_SPECULATIVE && due[tag] <= cycle) begin
          state[tag] = TAG_NOT_BROADCAST;
        end
      end

      index = 0;
      while (index < delayed_free.size()) begin
        int tag;
        tag = delayed_free[index];
        if (release_cycle[tag] <= cycle) begin
          complete[tag] = 1;
          try_free(tag);
          delayed_free.delete(index);
        end else begin
          index++;
        end
      end
    endfunction

    // Everything in the cluster is lost at reset. Tags whose values reached
    // the register file stay ready, every other tag is freed.
    function void reset_begin();
      in_reset = 1;
      transfers_allowed = 0;
      config_allowed = 0;
      first_credit_cycle = -1;
      foreach (credits[queue]) begin
        credits[queue] = 0;
        lost_credits[queue] = 0;
      end
      mode_disable = '0;
      mode_in_order = '0;
      foreach (pending[index]) begin
        op_record op;
        op = pending[index];
        op.lost = 1;
      end
      pending.delete();
    endfunction

    function void reset_end();
      live_list.delete();
      free_list.delete();
      delayed_free.delete();
      for (int tag = 0; tag < TAGS; tag++) begin
        readers[tag] = 0;
        producer[tag] = null;
        live[tag] = 0;
        if (allocated[tag] && complete[tag] && !is_load[tag]) begin
          state[tag] = TAG_READY;
          value[tag] = registers.value[tag];
          live_list.push_back(tag);
          live[tag] = 1;
        end else begin
          allocated[tag] = 0;
          state[tag] = TAG_NOT_BROADCAST;
          free_list.push_back(tag);
        end
      end
      while (live_list.size() > live_limit) begin
        retire(live_list[0]);
      end
      in_reset = 0;
    endfunction
  endclass

  // checks on every output of the cluster

  class scoreboard;
    rename_model rename;
    load_unit_model loads;
    longint last_wake[TAGS] = '{default: '0};
    int last_wake_index[TAGS] = '{default: '0};
    bit last_wake_killed[TAGS] = '{default: '0};
    op_record in_flight[$];
    op_record queue_ops[PIPES][$];
    op_record outstanding[$];
    int first_picks[PIPES] = '{default: '0};
    int returned[PIPES] = '{default: '0};
    int discards[PIPES] = '{default: '0};
    bit checking = '0;
    bit relaxed = '0;
    longint window_start = -1;
    longint window_end = -1;
    int window_ops = '0;
    int write_backs = '0;
    int picks = '0;
    int kills = '0;
    int path_count[PATH_COUNT] = '{default: '0};
    int late_reads = '0;
    int hold_covered = '0;
    int held_register_reads = '0;

    function new(rename_model rename_in, load_unit_model loads_in);
      rename = rename_in;
      loads = loads_in;
      foreach (last_wake[tag]) begin
        last_wake[tag] = -100;
      end
    endfunction

    function void presented(op_record op);
      if (op == null || op.is_config) begin
        return;
      end
      if (op.credit_lost || op.discarded) begin
        if (op.discarded) begin
          discards[op.queue]++;
        end
        outstanding.push_back(op);
        return;
      end
      outstanding.push_back(op);
      queue_ops[op.queue].push_back(op);
      last_wake[op.dst] = -100;
      if (trace_enable) begin
        $display("TRACE %0d present tag %0d queue %0d op %0d sources %0d/%0d ready %0d/%0d imm %0d",
                 op.presented, op.dst, op.queue, op.opcode, op.src[0], op.src[1], op.src_ready[0], op.src_ready[1], op.use_imm);
      end
    endfunction

    function operand_path_e operand_path(op_record op, int k, longint pick);
      int tag;
      longint distance;
      tag = op.src[k];
      if (op.src_ready[k]) begin
        return PATH_REGISTER_FILE;
      end
      if (last_wake[tag] < op.presented) begin
        return PATH_NOT_WOKEN;
      end
      distance = pick - last_wake[tag];
      if (last_wake_index[tag] >= PIPES) begin
        return distance == 0 ? PATH_LOAD_RETURN : PATH_REGISTER_FILE;
      end
      if (distance == 0) begin
        return PATH_RESULT_1;
      end
      if (distance == 1) begin
        return PATH_RESULT_2;
      end
      if (distance == 2) begin
        return PATH_HELD;
      end
      return PATH_REGISTER_FILE;
    endfunction

    // an older entry whose sources are surely in the register file by now
    function bit surely_ready(op_record op, longint pick);
      if (op.in_flight || op.done || op.presented < 0 || op.presented + 4 > pick) begin
        return 0;
      end
      for (int k = 0; k < 2; k++) begin
        if (op.src_used[k] && !op.src_ready[k]) begin
          op_record source;
          int tag;
          tag = op.src[k];
          source = rename.producer[tag];
          if (!rename.complete[tag]) begin
            return 0;
          end
          if (source != null && source.done_cycle + 2 > pick) begin
            return 0;
          end
          if (rename.is_load[tag] && last_wake[tag] + 5 > pick) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    function void check_pick(int pipe, op_record op, longint cycle, bit spec,
                             logic [1:0] read_valid, logic [2*TAG_W-1:0] read_tag);
      longint pick;
      bit load_shadow;
      pick = cycle - 1;
      load_shadow = 0;

      for (int k = 0; k < 2; k++) begin
        operand_path_e path;
        bit expect_read;
        if (!op.src_used[k]) begin
          if (read_valid[k]) begin
            report_error($sformatf("pipe %0d reads the register file for the immediate of tag %0d", pipe, op.dst));
          end
          continue;
        end
        path = operand_path(op, k, pick);
        path_count[path]++;
        if (path == PATH_NOT_WOKEN) begin
          report_error($sformatf("tag %0d picked in %0d by pipe %0d before source %0d woke (presented %0d)",
                                 op.dst, pick, pipe, op.src[k], op.presented));
        end
        if (path == PATH_HELD) begin
          report_error($sformatf("tag %0d picked in %0d by pipe %0d, two cycles after the wake of source %0d",
                                 op.dst, pick, pipe, op.src[k]));
        end
        if (!op.src_ready[k] && last_wake_killed[op.src[k]] && pick > last_wake[op.src[k]] + 4) begin
          report_error($sformatf("tag %0d picked in %0d from the killed wake of source %0d in %0d",
                                 op.dst, pick, op.src[k], last_wake[op.src[k]]));
        end
        if (path == PATH_LOAD_RETURN || (path == PATH_REGISTER_FILE && !op.src_ready[k]
            && last_wake_index[op.src[k]] >= PIPES && pick == last_wake[op.src[k]] + 1)) begin
          load_shadow = 1;
        end
        if (path == PATH_REGISTER_FILE && !op.src_ready[k] && last_wake_index[op.src[k]] < PIPES) begin
          late_reads++;
          if (op.presented + 2 <= last_wake[op.src[k]]) begin
            held_register_reads++;
          end
        end
        expect_read = path == PATH_REGISTER_FILE;
        if (read_valid[k] != expect_read) begin
          report_error($sformatf("pipe %0d source %0d of tag %0d picked in %0d: register read %0d, expected %0d",
                                 pipe, k + 1, op.dst, pick, read_valid[k], expect_read));
        end else if (expect_read && int'(read_tag[TAG_W*k +: TAG_W]) != op.src[k]) begin
          report_error($sformatf("pipe %0d source %0d of tag %0d reads tag %0d, expected %0d",
                                 pipe, k + 1, op.dst, read_tag[TAG_W*k +: TAG_W], op.src[k]));
        end
      end

      if (load_shadow && !spec) begin
        report_error($sformatf("tag %0d picked in %0d in a load shadow is woken without the speculative bit", op.dst, pick));
      end

      // oldest ready entry first, and only the oldest one in in-order mode
      foreach (queue_ops[pipe][index]) begin
        op_record older;
        older = queue_ops[pipe][index];
        if (older == op) begin
          break;
        end
        if (older.presented < op.presented && !older.done && !older.in_flight) begin
          if (surely_ready(older, pick) && !relaxed) begin
            report_error($sformatf("pipe %0d picked tag %0d in %0d ahead of older ready tag %0d (presented %0d, picks %0d, kills %0d, last wake %0d, sources %0d/%0d ready %0d/%0d woken %0d/%0d)",
                                   pipe, op.dst, pick, older.dst, older.presented, older.picks, older.kills, older.wake_cycle,
                                   older.src[0], older.src_used[1] ? older.src[1] : -1, older.src_ready[0], older.src_ready[1],
                                   last_wake[older.src[0]], last_wake[older.src[1]]));
          end
          if (rename.mode_in_order[pipe] && rename.in_order_since[pipe] + 4 <= pick
              && older.presented > rename.in_order_since[pipe] && older.picks == 0 && older.kills == 0 && op.kills == 0) begin
            report_error($sformatf("in-order pipe %0d picked tag %0d in %0d ahead of older tag %0d",
                                   pipe, op.dst, pick, older.dst));
          end
        end
      end
    endfunction

    function void observe(
      longint cycle,
      logic [WAKES-1:0] wake_valid,
      logic [WAKES-1:0] wake_spec,
      logic [WAKES*TAG_W-1:0] wake_tag,
      logic [WAKES-1:0] done_valid,
      logic [WAKES*TAG_W-1:0] done_tag,
      logic [RF_READ_PORTS-1:0] read_valid,
      logic [RF_READ_PORTS*TAG_W-1:0] read_tag,
      logic [PIPES-1:0] wb_valid,
      logic [PIPES*TAG_W-1:0] wb_tag,
      logic [PIPES*DATA_W-1:0] wb_data,
      logic [PIPES*FLAG_W-1:0] wb_flags,
      logic [PIPES-1:0] credit
    );
      int index;

      if (!checking) begin
        return;
      end

      // load wakes in W+1, done reports of hits in W+3
      for (int port = 0; port < LOAD_PORTS; port++) begin
        load_request woken;
        load_request finished;
        bit expect_done;
        woken = loads.wake_history[port][(cycle - 1) % HISTORY];
        if (wake_valid[PIPES + port] != (woken != null)) begin
          report_error($sformatf("load port %0d wake report %0d, expected %0d", port, wake_valid[PIPES + port], woken != null));
        end else if (woken != null) begin
          if (int'(wake_tag[TAG_W*(PIPES + port) +: TAG_W]) != woken.tag || !wake_spec[PIPES + port]) begin
            report_error($sformatf("load port %0d wake report tag %0d spec %0d, expected tag %0d spec 1",
                                   port, wake_tag[TAG_W*(PIPES + port) +: TAG_W], wake_spec[PIPES + port], woken.tag));
          end
        end
        finished = loads.wake_history[port][(cycle - 3) % HISTORY];
        expect_done = finished != null && loads.hit_history[port][(cycle - 1) % HISTORY];
        if (done_valid[PIPES + port] != expect_done) begin
          report_error($sformatf("load port %0d done report %0d, expected %0d", port, done_valid[PIPES + port], expect_done));
        end else if (expect_done && int'(done_tag[TAG_W*(PIPES + port) +: TAG_W]) != finished.tag) begin
          report_error($sformatf("load port %0d done tag %0d, expected %0d", port, done_tag[TAG_W*(PIPES + port) +: TAG_W], finished.tag));
        end
        if (expect_done) begin
          rename.complete[finished.tag] = 1;
          rename.try_free(finished.tag);
        end
      end

      // write-backs and done reports in P+4
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (wb_valid[pipe] != done_valid[pipe]
            || (wb_valid[pipe] && wb_tag[TAG_W*pipe +: TAG_W] != done_tag[TAG_W*pipe +: TAG_W])) begin
          report_error($sformatf("pipe %0d write-back and done report differ", pipe));
        end
        if (wb_valid[pipe]) begin
          int tag;
          op_record op;
          value_t seen;
          tag = int'(wb_tag[TAG_W*pipe +: TAG_W]);
          op = rename.producer[tag];
          seen.data = wb_data[DATA_W*pipe +: DATA_W];
          seen.flags = wb_flags[FLAG_W*pipe +: FLAG_W];
          write_backs++;
          if (cycle >= window_start && cycle < window_end) begin
            window_ops++;
          end
          if (op == null || op.discarded || op.credit_lost || op.presented < 0) begin
            report_error($sformatf("pipe %0d writes back tag %0d, which no dispatched uop owns", pipe, tag));
          end else if (op.done) begin
            report_error($sformatf("pipe %0d writes back tag %0d a second time", pipe, tag));
          end else if (!op.in_flight || op.wake_cycle != cycle - 3 || op.queue != pipe) begin
            report_error($sformatf("pipe %0d writes back tag %0d in %0d, woken in %0d", pipe, tag, cycle, op.wake_cycle));
          end else begin
            if (seen != op.expected) begin
              report_error($sformatf("tag %0d op %0d: wrote %h flags %b, expected %h flags %b",
                                     tag, op.opcode, seen.data, seen.flags, op.expected.data, op.expected.flags));
            end
            op.done = 1;
            op.done_cycle = cycle;
            if (trace_enable) begin
              $display("TRACE %0d write-back tag %0d pipe %0d", cycle, tag, pipe);
            end
            op.in_flight = 0;
            rename.completed(op);
          end
        end
      end

      // an op woken without the speculative bit must write back in P+4
      index = 0;
      while (index < in_flight.size()) begin
        op_record op;
        op = in_flight[index];
        if (op.done) begin
          in_flight.delete(index);
        end else if (op.wake_cycle <= cycle - 3) begin
          if (!op.wake_spec && !relaxed) begin
            report_error($sformatf("tag %0d woken in %0d without the speculative bit never wrote back", op.dst, op.wake_cycle));
          end
          if (cycle - loads.last_miss_cycle > 12 && !relaxed) begin
            report_error($sformatf("tag %0d woken in %0d was killed with no load miss near", op.dst, op.wake_cycle));
          end
          op.in_flight = 0;
          op.kills++;
          kills++;
          if (trace_enable) begin
            $display("TRACE %0d killed tag %0d woken in %0d", cycle, op.dst, op.wake_cycle);
          end
          last_wake_killed[op.dst] = 1;
          in_flight.delete(index);
        end else begin
          index++;
        end
      end

      // picks, seen as wakes in P+1
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (wake_valid[pipe]) begin
          int tag;
          op_record op;
          tag = int'(wake_tag[TAG_W*pipe +: TAG_W]);
          op = rename.producer[tag];
          picks++;
          if (op == null || op.presented < 0 || op.discarded || op.credit_lost) begin
            report_error($sformatf("pipe %0d wakes tag %0d, which no dispatched uop owns", pipe, tag));
          end else if (op.queue != pipe) begin
            report_error($sformatf("pipe %0d wakes tag %0d of queue %0d", pipe, tag, op.queue));
          end else if (op.done || (op.in_flight && !op.wake_spec)) begin
            report_error($sformatf("pipe %0d picks tag %0d again (done %0d, last wake %0d)", pipe, tag, op.done, op.wake_cycle));
          end else if (cycle < op.presented + 3) begin
            report_error($sformatf("pipe %0d picks tag %0d in %0d, presented in %0d", pipe, tag, cycle - 1, op.presented));
          end else begin
            // A speculative pick may be killed in P+1 and its entry picked again
            // at once when the refill wake is early, so the new pick ends the old one.
            if (op.in_flight) begin
              op.kills++;
              kills++;
              if (trace_enable) begin
                $display("TRACE %0d killed tag %0d woken in %0d", cycle, op.dst, op.wake_cycle);
              end
              if (cycle - loads.last_miss_cycle > 12) begin
                report_error($sformatf("tag %0d woken in %0d was killed with no load miss near", op.dst, op.wake_cycle));
              end
            end else begin
              in_flight.push_back(op);
            end
            check_pick(pipe, op, cycle, wake_spec[pipe], read_valid[2*pipe +: 2], read_tag[2*TAG_W*pipe +: 2*TAG_W]);
            if (op.picks == 0) begin
              first_picks[pipe]++;
            end
            op.picks++;
            op.in_flight = 1;
            op.wake_cycle = cycle;
            op.wake_spec = wake_spec[pipe];
          end
        end else if (read_valid[2*pipe +: 2] != 0) begin
          report_error($sformatf("pipe %0d reads the register file without a pick", pipe));
        end
      end

      // credits never run ahead of picks and discards
      for (int queue = 0; queue < PIPES; queue++) begin
        if (credit[queue]) begin
          returned[queue]++;
          if (returned[queue] > QUEUE_DEPTH + first_picks[queue] + discards[queue]) begin
            report_error($sformatf("queue %0d returned %0d credits after %0d picks and %0d discards",
                                   queue, returned[queue], first_picks[queue], discards[queue]));
          end
        end
      end

      // wake history for the operand rules
      for (int i = 0; i < WAKES; i++) begin
        if (wake_valid[i]) begin
          int tag;
          tag = int'(wake_tag[TAG_W*i +: TAG_W]);
          if (trace_enable) begin
            $display("TRACE %0d wake %0d tag %0d spec %0d", cycle, i, tag, wake_spec[i]);
          end
          last_wake[tag] = cycle;
          last_wake_index[tag] = i;
          last_wake_killed[tag] = 0;
        end
      end
      for (int port = 0; port < LOAD_PORTS; port++) begin
        load_request missed;
        missed = loads.wake_history[port][(cycle - 2) % HISTORY];
        if (missed != null && loads.miss_history[port][cycle % HISTORY]) begin
          last_wake_killed[missed.tag] = 1;
        end
      end

      foreach (queue_ops[queue]) begin
        index = 0;
        while (index < queue_ops[queue].size()) begin
          if (queue_ops[queue][index].done) begin
            queue_ops[queue].delete(index);
          end else begin
            index++;
          end
        end
      end
    endfunction

    // reset drops every uop that had not written back
    function void reset_end();
      foreach (outstanding[index]) begin
        if (!outstanding[index].done) begin
          outstanding[index].lost = 1;
        end
      end
      outstanding.delete();
      in_flight.delete();
      foreach (queue_ops[queue]) begin
        queue_ops[queue].delete();
        first_picks[queue] = 0;
        returned[queue] = 0;
        discards[queue] = 0;
      end
      foreach (last_wake[tag]) begin
        last_wake[tag] = -100;
        last_wake_killed[tag] = 0;
      end
    endfunction

    function int unfinished();
      int count;
      int index;
      count = 0;
      index = 0;
      while (index < outstanding.size()) begin
        op_record op;
        op = outstanding[index];
        if (op.done || op.discarded || op.credit_lost) begin
          outstanding.delete(index);
        end else begin
          count++;
          index++;
        end
      end
      return count;
    endfunction

    function void final_check();
      int shown;
      shown = 0;
      foreach (outstanding[index]) begin
        op_record op;
        op = outstanding[index];
        if (!op.done && !op.discarded && !op.credit_lost) begin
          if (shown < 8) begin
            report_error($sformatf("tag %0d (queue %0d, presented %0d, picks %0d, kills %0d) never wrote back",
                                   op.dst, op.queue, op.presented, op.picks, op.kills));
          end
          shown++;
        end
      end
      for (int queue = 0; queue < PIPES; queue++) begin
        if (rename.credits[queue] != QUEUE_DEPTH - rename.lost_credits[queue]) begin
          report_error($sformatf("queue %0d ends with %0d credits, expected %0d",
                                 queue, rename.credits[queue], QUEUE_DEPTH - rename.lost_credits[queue]));
        end
      end
    endfunction
  endclass

endpackage
