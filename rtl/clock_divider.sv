// AXI clock at half the core clock, from a clock gate enabled every other cycle
module clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic axi_clk,
  output logic axi_edge
);

  logic enable;

  // The gate latches enable in the low phase, so a high enable lets the next clk edge through.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= ~enable;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  // high in the clk cycle that ends on an axi_clk edge
  assign axi_edge = enable;

endmodule
