module exu_wake_match
  import exu_pkg::*;
(
  input  logic [TAG_W-1:0]       tag,
  input  logic                   enable,
  input  logic [WAKES-1:0]       wake_ok,
  input  logic [WAKES*TAG_W-1:0] wake_tag,
  output logic [WAKES-1:0]       match,
  output logic [PRODUCER_W-1:0]  producer
);

  always_comb begin
    for (int wake = 0; wake < WAKES; wake++) begin
      match[wake] = enable & wake_ok[wake] & (wake_tag[wake*TAG_W +: TAG_W] == tag);
    end
  end

  // one-hot match to wake index
  always_comb begin
    producer = '0;
    for (int wake = 0; wake < WAKES; wake++) begin
      producer = producer | ({PRODUCER_W{match[wake]}} & PRODUCER_W'(wake));
    end
  end

endmodule
