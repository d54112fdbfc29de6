// Stand-in top of the reset crossing check: a core counter read on a divided clock
module tracker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axi_aresetn,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       read_valid,
  output logic       read_ready,
  output logic [3:0] read_data
);

  logic       core_synced_n;
  logic       axi_synced_n;
  logic       core_rst_n;
  logic       flush_rst_n;
  logic       axi_rst_n;
  logic       enable;
  logic       axi_clk;
  logic       alive;
  logic [3:0] count;
  logic       flushed;

  // resets
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_synced_n)
  );

  reset_sync u_axi_reset (
    .clk       (clk),
    .rst_in_n  (axi_aresetn),
    .rst_out_n (axi_synced_n)
  );

  assign core_rst_n = test_mode ? rst_n : core_synced_n;
  assign flush_rst_n = test_mode ? rst_n : core_synced_n;
  assign axi_rst_n = test_mode ? axi_aresetn : axi_synced_n;

  // divided clock
  always_ff @(posedge clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= ~enable;
    end
  end

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (axi_clk)
  );

  // core side
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count <= 4'd0;
    end else begin
      count <= count + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge flush_rst_n) begin
    if (!flush_rst_n) begin
      flushed <= 1'b1;
    end else if (&count) begin
      flushed <= 1'b0;
    end
  end

  // AXI side
  sync_cell u_alive_sync (
    .clk      (axi_clk),
    .rst_n    (axi_rst_n),
    .data_in  (core_synced_n),
    .data_out (alive)
  );

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      read_ready <= 1'b0;
      read_data <= 4'd0;
    end else begin
      read_ready <= alive && !(read_valid && read_ready);
      if (read_valid && read_ready) begin
        read_data <= alive ? {count[3:1], flushed} : 4'd0;
      end
    end
  end

endmodule
