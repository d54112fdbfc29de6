// One running correlation sum with its carry-save update
module sum_accumulator
  import tracker_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic [LANES*8-1:0]             products,
  input  logic [LANES-1:0]               corrections,
  input  logic                           clear,
  input  logic [SUM_WIDTH-1:0]           load_enable,
  input  logic [SUM_WIDTH-1:0]           load_value,
  output logic [SUM_WIDTH-1:0]           sum
);

  localparam int LOW_WIDTH = 13;
  localparam int HIGH_WIDTH = SUM_WIDTH - 11;

  // Rows of the low part
  // Each product is taken with its sign bit inverted and the offsets of -128
  // are added back as one constant, so every row is unsigned.
  localparam logic [LOW_WIDTH-1:0] OFFSET = LOW_WIDTH'(-128 * LANES);

  logic [LOW_WIDTH-1:0] sum_row;
  logic [LOW_WIDTH-1:0] product_row [LANES];

  assign sum_row = {2'b00, sum[10:0]};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_row
    assign product_row[lane] = {5'b00000, ~products[8*lane + 7], products[8*lane +: 7]};
  end

  // Carry-save tree of full adders
  // After "UFO-MAC: A Unified Framework for Optimization of High-Performance
  // Multipliers and Multiply-Accumulators", section 3 (Optimization of
  // Compressor Tree): the sum and product rows go into the first level and
  // the carry vectors, which are ready later, into the later levels. The +1 of
  // each negated product goes into the empty bit 0 of a carry vector, after
  // "Multiplier Optimization by Exploring
  // Logical Correlations Among Partial Products", section 3.1 (Adder
  // Simplification based on IVCs of PPs).
  function automatic logic [2*LOW_WIDTH-1:0] compress(input logic [LOW_WIDTH-1:0] a, input logic [LOW_WIDTH-1:0] b, input logic [LOW_WIDTH-1:0] c, input logic carry_in);
    logic [LOW_WIDTH-1:0] majority;

    majority = (a & b) | (a & c) | (b & c);
    return {majority[LOW_WIDTH-2:0], carry_in, a ^ b ^ c};
  endfunction

  logic [LOW_WIDTH-1:0] final_sum;
  logic [LOW_WIDTH-1:0] final_carry;

  if (LANES == 4) begin : g_four
    logic [LOW_WIDTH-1:0] sum_1a;
    logic [LOW_WIDTH-1:0] carry_1a;
    logic [LOW_WIDTH-1:0] sum_1b;
    logic [LOW_WIDTH-1:0] carry_1b;
    logic [LOW_WIDTH-1:0] sum_2;
    logic [LOW_WIDTH-1:0] carry_2;

    assign {carry_1a, sum_1a} = compress(sum_row, product_row[0], product_row[1], corrections[0]);
    assign {carry_1b, sum_1b} = compress(product_row[2], product_row[3], OFFSET, corrections[1]);
    assign {carry_2, sum_2} = compress(sum_1a, carry_1a, sum_1b, corrections[2]);
    assign {final_carry, final_sum} = compress(sum_2, carry_2, carry_1b, corrections[3]);
  end else if (LANES == 3) begin : g_three
    logic [LOW_WIDTH-1:0] sum_1;
    logic [LOW_WIDTH-1:0] carry_1;
    logic [LOW_WIDTH-1:0] sum_2;
    logic [LOW_WIDTH-1:0] carry_2;

    assign {carry_1, sum_1} = compress(sum_row, product_row[0], product_row[1], corrections[0]);
    assign {carry_2, sum_2} = compress(sum_1, carry_1, product_row[2], corrections[1]);
    assign {final_carry, final_sum} = compress(sum_2, carry_2, OFFSET, corrections[2]);
  end else begin : g_two
    logic [LOW_WIDTH-1:0] sum_1;
    logic [LOW_WIDTH-1:0] carry_1;

    assign {carry_1, sum_1} = compress(sum_row, product_row[0], product_row[1], corrections[0]);
    assign {final_carry, final_sum} = compress(sum_1, carry_1, OFFSET, corrections[1]);
  end

  // Arrival-aware final adder
  // After "UFO-MAC", section 4 (Optimization of Carry Propagate Adder):
  // only the 13 low bits wait for the tree. The high bits come straight from
  // the register, so their increment and decrement are formed in parallel and
  // the low part's carry (-1, 0 or +1 in bits 12:11) selects one.
  logic [LOW_WIDTH-1:0] low;
  logic [HIGH_WIDTH-1:0] high_plus;
  logic [HIGH_WIDTH-1:0] high_minus;
  logic [HIGH_WIDTH-1:0] high;

  assign low = final_sum + final_carry;
  assign high_plus = sum[SUM_WIDTH-1:11] + 1'b1;
  assign high_minus = sum[SUM_WIDTH-1:11] - 1'b1;

  always_comb begin
    case (low[12:11])
      2'b01:   high = high_plus;
      2'b11:   high = high_minus;
      default: high = sum[SUM_WIDTH-1:11];
    endcase
  end

  // Sum register
  logic [10:0] sum_low;
  logic [HIGH_WIDTH-1:0] sum_high;

  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      if (load_enable[bit_index]) begin
        sum_low[bit_index] <= load_value[bit_index];
      end else if (clear) begin
        sum_low[bit_index] <= 1'b0;
      end else begin
        sum_low[bit_index] <= low[bit_index];
      end
    end
  end

  // High part, clocked at a load, a clear or a carry or borrow out of the low part
  logic high_enable;
  logic high_clk;

  assign high_enable = (|load_enable[SUM_WIDTH-1:11]) || clear || low[11];

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_enable),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    for (int bit_index = 0; bit_index < HIGH_WIDTH; bit_index++) begin
      if (load_enable[11 + bit_index]) begin
        sum_high[bit_index] <= load_value[11 + bit_index];
      end else if (clear) begin
        sum_high[bit_index] <= 1'b0;
      end else begin
        sum_high[bit_index] <= high[bit_index];
      end
    end
  end

  assign sum = {sum_high, sum_low};

endmodule
