// The mismatch flag of high_check held at 0, the other side of the miter
module high_zero
  import tracker_pkg::*;
(
  input  logic                 clk,
  input  logic [LANES*8-1:0]   products,
  input  logic [LANES-1:0]     corrections,
  input  logic                 clear,
  input  logic                 load,
  input  logic [SUM_WIDTH-1:0] load_value,
  output logic                 mismatch
);

  assign mismatch = 1'b0;

endmodule
