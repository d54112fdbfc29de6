// Small stand-in tile for the self-tests of the layout checks
module correlator_tile (clk, rst_n, scan_en, sample_write, buffer_start, update_valid, dump_valid, scan_in, scan_out);
  input clk, rst_n, scan_en, sample_write, buffer_start, update_valid;
  output dump_valid;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire clock_trunk, clock_north, clock_south, enable_tree;
  wire [7:0] q;

  sg13g2_buf_4 u_clock_root (.A(clk), .X(clock_trunk));
  sg13g2_buf_4 u_clock_north (.A(clock_trunk), .X(clock_north));
  sg13g2_buf_4 u_clock_south (.A(clock_trunk), .X(clock_south));
  sg13g2_buf_4 u_scan_enable (.A(scan_en), .X(enable_tree));

  sg13g2_sdfrbp_1 u_flop0 (.CLK(clock_north), .D(sample_write), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(enable_tree), .Q(q[0]));
  sg13g2_sdfrbp_1 u_flop1 (.CLK(clock_north), .D(q[0]), .RESET_B(rst_n), .SCD(q[0]), .SCE(enable_tree), .Q(q[1]));
  sg13g2_sdfrbp_1 u_flop2 (.CLK(clock_north), .D(q[1]), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(enable_tree), .Q(q[2]));
  sg13g2_sdfrbp_1 u_flop3 (.CLK(clock_north), .D(q[2]), .RESET_B(rst_n), .SCD(q[2]), .SCE(enable_tree), .Q(q[3]));
  sg13g2_sdfrbp_1 u_flop4 (.CLK(clock_south), .D(q[3]), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(enable_tree), .Q(q[4]));
  sg13g2_sdfrbp_1 u_flop5 (.CLK(clock_south), .D(q[4]), .RESET_B(rst_n), .SCD(q[4]), .SCE(enable_tree), .Q(q[5]));
  sg13g2_sdfrbp_1 u_flop6 (.CLK(clock_south), .D(q[5]), .RESET_B(rst_n), .SCD(scan_in[3]), .SCE(enable_tree), .Q(q[6]));
  sg13g2_sdfrbp_1 u_flop7 (.CLK(clock_south), .D(q[6]), .RESET_B(rst_n), .SCD(q[6]), .SCE(enable_tree), .Q(q[7]));

  assign scan_out = {q[7], q[5], q[3], q[1]};
  assign dump_valid = q[7];

  RM_IHPSG13_1P_512x32_c2_bm_bist u_buffer_a (.A_CLK(clock_north));
  RM_IHPSG13_1P_512x32_c2_bm_bist u_buffer_b (.A_CLK(clock_north));
  RM_IHPSG13_1P_256x64_c2_bm_bist u_context (.A_CLK(clock_south));
endmodule
