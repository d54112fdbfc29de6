// Shared multiply-add of the three loop filters
//
// The engine selects the error and gain two steps and the addend one step
// ahead of their sum, so every input comes from a register. The 16x16 product
// is split into two 16x8 partial products, which are registered with the
// addend, and the next cycle adds all three. The coarse estimate and the six
// filter products run through this one unit in turn.
module loop_filter (
  input  logic        clk,
  input  logic [15:0] error,
  input  logic [15:0] gain,
  input  logic [31:0] addend,
  output logic [31:0] sum
);

  logic signed [15:0] error_operand;
  logic [15:0]        gain_operand;
  logic signed [23:0] upper_partial;
  logic signed [24:0] lower_partial;
  logic [31:0]        addend_operand;

  always_ff @(posedge clk) begin
    error_operand <= error;
    gain_operand <= gain;
    upper_partial <= error_operand * signed'(gain_operand[15:8]);
    lower_partial <= error_operand * signed'({1'b0, gain_operand[7:0]});
    addend_operand <= addend;
  end

  assign sum = addend_operand + {upper_partial, 8'd0} + 32'(lower_partial);

endmodule
