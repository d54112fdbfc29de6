// The original and the mutated sum on the same inputs, in functional mode
module high_check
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

  logic [SUM_WIDTH-1:0] gold_sum;
  logic [SUM_WIDTH-1:0] gate_sum;

  // Sum 23 lies in context word 9 alone, so a load writes all of its bits at once.
  sum_accumulator u_gold (
    .clk         (clk),
    .scan_en     (1'b0),
    .products    (products),
    .corrections (corrections),
    .clear       (clear),
    .load_enable ({SUM_WIDTH{load}}),
    .load_value  (load_value),
    .sum         (gold_sum)
  );

  sum_accumulator_mutant u_gate (
    .clk         (clk),
    .scan_en     (1'b0),
    .products    (products),
    .corrections (corrections),
    .clear       (clear),
    .load_enable ({SUM_WIDTH{load}}),
    .load_value  (load_value),
    .sum         (gate_sum)
  );

  assign mismatch = gold_sum != gate_sum;

endmodule
