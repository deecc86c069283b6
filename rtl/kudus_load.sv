module kudus_load
  import exu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [LOAD_PORTS-1:0] ld_wake_valid,
  input  logic [LOAD_PORTS-1:0][TAG_W-1:0] ld_wake_tag,
  input  logic [LOAD_PORTS-1:0] ld_data_valid,
  input  logic [LOAD_PORTS-1:0] ld_miss,
  input  logic [LOAD_PORTS-1:0][DATA_W-1:0] ld_data,
  output logic [LOAD_PORTS-1:0] wake_valid,
  output logic [LOAD_PORTS-1:0][TAG_W-1:0] wake_tag,
  output logic [LOAD_PORTS-1:0] miss,
  output logic [LOAD_PORTS-1:0][DATA_W-1:0] data,
  output logic [LOAD_PORTS-1:0] done_valid,
  output logic [LOAD_PORTS-1:0][TAG_W-1:0] done_tag
);

  logic [LOAD_PORTS-1:0] return_valid;
  logic [LOAD_PORTS-1:0][TAG_W-1:0] return_tag;

  // wake, broadcast in W+1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_valid <= '0;
    end else begin
      wake_valid <= ld_wake_valid;
    end
  end

  always_ff @(posedge clk) begin
    wake_tag <= ld_wake_tag;
  end

  // wake held for its data in W+2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= wake_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_tag <= wake_tag;
  end

  // Hit and miss go to the tiles in W+3. A miss that no wake of W
  // announced kills nothing, because no op carries its mask bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss <= '0;
      done_valid <= '0;
    end else begin
      miss <= ld_data_valid & ld_miss;
      done_valid <= return_valid & ld_data_valid & ~ld_miss;
    end
  end

  always_ff @(posedge clk) begin
    done_tag <= return_tag;
    data <= ld_data;
  end

endmodule
