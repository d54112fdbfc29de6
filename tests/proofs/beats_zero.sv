// The mismatch flag of beats_check held at 0, the other side of the miter
module beats_zero
  import tracker_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [SUMS*SUM_WIDTH-1:0] sum_vector,
  input  logic                      dump_request,
  input  logic [2:0]                channel,
  input  logic                      report_request,
  input  logic [13:0]               report,
  input  logic                      dump_ready,
  output logic                      mismatch
);

  assign mismatch = 1'b0;

endmodule
