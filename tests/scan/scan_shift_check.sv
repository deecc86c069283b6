`timescale 1ns/10ps

module scan_shift_check #(
  parameter int CHAINS = 8,
  parameter int MAX_LENGTH = 1024,
  parameter string LEVEL = "exu_pipe"
) (
  output logic scan_clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // walking one, alternating bits, walking zero, then bits that differ by chain
  localparam int WALK_BITS = 64;
  localparam int ALTERNATE_BITS = 32;
  localparam int RANDOM_BITS = 64;
  localparam int PATTERN_BITS = 2 * WALK_BITS + ALTERNATE_BITS + RANDOM_BITS;

  function automatic logic pattern_bit(int chain, int index);
    logic [31:0] hash;
    if (index < WALK_BITS)
      return (index % 8) == (index / 8);
    if (index < WALK_BITS + ALTERNATE_BITS)
      return index % 2 == 0;
    if (index < 2 * WALK_BITS + ALTERNATE_BITS)
      return (index % 8) != ((index - WALK_BITS - ALTERNATE_BITS) / 8);
    hash = index * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca6b;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b3c6d;
    hash = hash ^ (hash >> 12);
    return hash[7];
  endfunction

  // 100 MHz test clock
  initial begin
    scan_clock = 1'b0;
    forever #5 scan_clock = ~scan_clock;
  end

  int length [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int expected_flops;
  int total_length;
  int failures;
  int cycle;
  logic expected;

  // Every flop starts unknown, so the first known value at a scan output
  // marks the chain length. Shifting then continues until every chain has
  // shown the whole pattern or the length limit is passed.
  initial begin
    failures = 0;
    if (!$value$plusargs("scan_flops=%d", expected_flops))
      expected_flops = -1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern_bit(chain, 0);

    cycle = 0;
    forever begin
      bit finished;
      @(negedge scan_clock);
      cycle++;
      finished = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        if (length[chain] == 0 && !$isunknown(scan_out[chain]))
          length[chain] = cycle;
        index = cycle - length[chain];
        if (length[chain] > 0 && index < PATTERN_BITS) begin
          expected = pattern_bit(chain, index) ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = index;
          end
        end
        if (length[chain] == 0 ? cycle <= MAX_LENGTH : index < PATTERN_BITS - 1)
          finished = 1'b0;
      end
      if (finished)
        break;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < PATTERN_BITS ? pattern_bit(chain, cycle) : 1'b0;
    end

    // chain results
    total_length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total_length += length[chain];
      if (length[chain] == 0) begin
        $display("chain %0d: no known value at scan_out after %0d cycles FAIL", chain, MAX_LENGTH);
        failures++;
      end else if (mismatches[chain] > 0) begin
        $display("chain %0d: length %0d, %s, %0d of %0d pattern bits wrong, first at bit %0d FAIL",
                 chain, length[chain], length[chain][0] ? "inverting" : "non-inverting",
                 mismatches[chain], PATTERN_BITS, first_mismatch[chain]);
        failures++;
      end else begin
        $display("chain %0d: length %0d, %s, %0d pattern bits ok", chain, length[chain],
                 length[chain][0] ? "inverting" : "non-inverting", PATTERN_BITS);
      end
    end

    // every scan flop on exactly one chain
    if (expected_flops < 0) begin
      $display("scan flop count not given (+scan_flops=N) FAIL");
      failures++;
    end else if (total_length != expected_flops) begin
      $display("chains hold %0d flops, the netlist has %0d FAIL", total_length, expected_flops);
      failures++;
    end else begin
      $display("chains hold all %0d scan flops", total_length);
    end

    if (failures > 0) begin
      $display("SCAN FAIL %s: %0d of %0d checks failed", LEVEL, failures, CHAINS + 1);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS %s: %0d chains, %0d flops", LEVEL, CHAINS, total_length);
    $finish;
  end

endmodule
