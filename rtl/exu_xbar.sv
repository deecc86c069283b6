module exu_xbar #(
  parameter int SOURCES = 21,
  parameter int WIDTH = 64
) (
  input  logic [SOURCES*WIDTH-1:0] source,
  input  logic [SOURCES-1:0]       select,
  output logic [WIDTH-1:0]         out
);

  always_comb begin
    out = '0;
    for (int index = 0; index < SOURCES; index++) begin
      out = out | ({WIDTH{select[index]}} & source[index*WIDTH +: WIDTH]);
    end
  end

endmodule
