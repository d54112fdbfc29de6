// The 24 running sums of the channel in its pass
module accumulator_bank
  import tracker_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic [LANES*SUMS*8-1:0]        lane_products,
  input  logic [LANES*SUMS-1:0]          lane_corrections,
  input  logic                           clear,
  input  logic                           load_valid,
  input  logic [4:0]                     load_word,
  input  logic [63:0]                    load_data,
  output logic [SUMS*SUM_WIDTH-1:0]      sum_vector
);

  for (genvar x = 0; x < SUMS; x++) begin : g_sum
    logic [LANES*8-1:0] products;
    logic [LANES-1:0] corrections;
    logic [SUM_WIDTH-1:0] load_enable;
    logic [SUM_WIDTH-1:0] load_value;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign products[8*lane +: 8] = lane_products[(lane*SUMS + x)*8 +: 8];
      assign corrections[lane] = lane_corrections[lane*SUMS + x];
    end

    // Saved sums are packed 26 bits apart across context words 0 to 9
    for (genvar j = 0; j < SUM_WIDTH; j++) begin : g_bit
      assign load_enable[j] = load_valid && (load_word == 5'((SUM_WIDTH*x + j) / 64));
      assign load_value[j] = load_data[(SUM_WIDTH*x + j) % 64];
    end

    sum_accumulator u_sum (
      .clk         (clk),
      .scan_en     (scan_en),
      .products    (products),
      .corrections (corrections),
      .clear       (clear),
      .load_enable (load_enable),
      .load_value  (load_value),
      .sum         (sum_vector[SUM_WIDTH*x +: SUM_WIDTH])
    );
  end

endmodule
