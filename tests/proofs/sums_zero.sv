// The mismatch flag of sums_check held at 0, the other side of the miter
module sums_zero
  import tracker_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      buffer_complete,
  input  logic                      control_write,
  input  logic [2:0]                control_channel,
  input  logic                      control_enable,
  input  logic                      epoch_found,
  input  logic [1:0]                epoch_lane,
  input  logic                      port_idle,
  input  logic                      dump_done,
  input  logic [LANES*SUMS*8-1:0]   lane_products,
  input  logic [LANES*SUMS-1:0]     lane_corrections,
  input  logic [63:0]               load_data,
  output logic                      mismatch
);

  assign mismatch = 1'b0;

endmodule
