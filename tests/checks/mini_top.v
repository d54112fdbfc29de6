// Small stand-in top with four stand-in tiles
module tracker (clk, rst_n, sample_clk, sample_rst_n, sample_valid, axi_aclk, axi_aresetn,
                axi_awvalid, axi_wvalid, axi_rvalid, epoch_strobe, irq, test_mode, scan_en,
                scan_in, scan_out);
  input clk, rst_n, sample_clk, sample_rst_n, sample_valid, axi_aresetn;
  input axi_awvalid, axi_wvalid, epoch_strobe, test_mode, scan_en;
  output axi_aclk, axi_rvalid, irq;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire clock_root, clock_spine, clock_core, axi_clk, axi_tree, enable_tree;
  wire [3:0] chain_0, chain_1, chain_2, dump_valid;

  sg13g2_buf_4 u_clock_root (.A(clk), .X(clock_root));
  sg13g2_buf_8 u_clock_spine (.A(clock_root), .X(clock_spine));
  sg13g2_buf_4 u_clock_core (.A(clock_spine), .X(clock_core));
  sg13g2_buf_4 u_scan_enable (.A(scan_en), .X(enable_tree));
  sg13g2_slgcp_1 u_clock_divider_u_gate_u_cell (.CLK(clock_spine), .GATE(scan_out[4]), .SCE(test_mode), .GCLK(axi_clk));
  sg13g2_buf_4 u_axi_tree (.A(axi_clk), .X(axi_tree));
  sg13g2_buf_4 u_axi_clock (.A(axi_clk), .X(axi_aclk));

  sg13g2_sdfrbp_1 u_core_flop (.CLK(clock_core), .D(epoch_strobe), .RESET_B(rst_n), .SCD(scan_in[4]), .SCE(enable_tree), .Q(scan_out[4]));
  sg13g2_sdfrbp_1 u_irq_flop (.CLK(clock_core), .D(scan_out[4]), .RESET_B(rst_n), .SCD(scan_in[5]), .SCE(enable_tree), .Q(scan_out[5]));
  sg13g2_sdfrbp_1 u_axi_flop (.CLK(axi_tree), .D(axi_awvalid), .RESET_B(axi_aresetn), .SCD(scan_in[6]), .SCE(enable_tree), .Q(scan_out[6]));
  sg13g2_sdfrbp_1 u_sample_flop (.CLK(sample_clk), .D(sample_valid), .RESET_B(sample_rst_n), .SCD(scan_in[7]), .SCE(enable_tree), .Q(scan_out[7]));
  assign irq = scan_out[5];
  assign axi_rvalid = scan_out[6];

  correlator_tile u_tile0 (.clk(clock_spine), .rst_n(rst_n), .scan_en(scan_en), .sample_write(sample_valid),
                          .buffer_start(epoch_strobe), .update_valid(axi_wvalid), .dump_valid(dump_valid[0]), .scan_in(scan_in[3:0]), .scan_out(chain_0));
  correlator_tile u_tile1 (.clk(clock_spine), .rst_n(rst_n), .scan_en(scan_en), .sample_write(sample_valid),
                          .buffer_start(epoch_strobe), .update_valid(axi_wvalid), .dump_valid(dump_valid[1]), .scan_in(chain_0), .scan_out(chain_1));
  correlator_tile u_tile2 (.clk(clock_spine), .rst_n(rst_n), .scan_en(scan_en), .sample_write(sample_valid),
                          .buffer_start(epoch_strobe), .update_valid(axi_wvalid), .dump_valid(dump_valid[2]), .scan_in(chain_1), .scan_out(chain_2));
  correlator_tile u_tile3 (.clk(clock_spine), .rst_n(rst_n), .scan_en(scan_en), .sample_write(sample_valid),
                          .buffer_start(epoch_strobe), .update_valid(axi_wvalid), .dump_valid(dump_valid[3]), .scan_in(chain_2), .scan_out(scan_out[3:0]));

  RM_IHPSG13_1P_512x32_c2_bm_bist u_result_store_bank0 (.A_CLK(clock_spine));
  RM_IHPSG13_1P_512x32_c2_bm_bist u_result_store_bank1 (.A_CLK(clock_spine));
  RM_IHPSG13_1P_256x32_c2_bm_bist u_loop_state_macro (.A_CLK(clock_spine));
endmodule
