// Shared multiply-add of the three loop filters
//
// The 16x16 product is split into two 16x8 partial products, which are
// registered, and the next cycle adds them to the addend. The engine runs the
// coarse estimate and the six filter products through this one unit in turn.
module loop_filter (
  input  logic        clk,
  input  logic [15:0] error,
  input  logic [15:0] gain,
  input  logic        multiply,
  input  logic [31:0] addend,
  output logic [31:0] sum
);

  logic signed [23:0] upper_partial;
  logic signed [24:0] lower_partial;

  always_ff @(posedge clk) begin
    if (multiply) begin
      upper_partial <= signed'(error) * signed'(gain[15:8]);
      lower_partial <= signed'(error) * signed'({1'b0, gain[7:0]});
    end
  end

  assign sum = addend + {upper_partial, 8'd0} + 32'(lower_partial);

endmodule
