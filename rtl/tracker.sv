// Top level of the Galileo E5 tracker
module tracker
  import tracker_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic        sample_valid,
  input  logic [3:0]  sample_i,
  input  logic [3:0]  sample_q,
  output logic        axi_aclk,
  input  logic        axi_aresetn,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  input  logic        epoch_strobe,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic         core_synced_n;
  logic         flush_synced_n;
  logic         sample_synced_n;
  logic         divider_synced_n;
  logic         axi_synced_n;
  logic         core_rst_n;
  logic         flush_rst_n;
  logic         sample_side_rst_n;
  logic         divider_rst_n;
  logic         axi_rst_n;
  logic         core_alive;
  logic         axi_clk;
  logic         axi_edge;

  logic         word_valid;
  logic [31:0]  word_data;
  logic         sample_overflow;
  logic [127:0] sample_word;
  logic [3:0]   sample_write;
  logic [3:0]   buffer_start;
  logic [15:0]  buffer_count;

  logic [3:0]   dump_valid;
  logic [3:0]   dump_ready;
  logic [11:0]  dump_channel;
  logic [11:0]  dump_beat;
  logic [415:0] dump_data;
  logic [3:0]   update_valid;
  logic [3:0]   update_ready;
  logic [2:0]   update_channel;
  logic [4:0]   update_address;
  logic [7:0]   update_mask;
  logic [63:0]  update_data;
  logic         update_setup;
  logic [3:0]   setup_ready;
  logic [3:0]   tile_scan_out [4];

  logic         record_write;
  logic [8:0]   record_address;
  logic [31:0]  record_data;
  logic         record_open;
  logic         record_repeat;
  logic         strobe_absorbed;
  logic [15:0]  epoch_count;
  logic         read_bank;
  logic         result_overrun;
  logic         early_swap;
  logic         record_dropped;
  logic         result_request;
  logic         result_bank;
  logic [8:0]   result_address;
  logic         result_done;
  logic [31:0]  result_data;

  logic [15:0]  k_c1;
  logic [15:0]  k_c2;
  logic [15:0]  k_s1;
  logic [15:0]  k_s2;
  logic [15:0]  k_d1;
  logic [15:0]  k_d2;
  logic [3:0]   code_shift;
  logic [15:0]  k_res;
  logic [31:0]  adj_step;
  logic         setup_request;
  logic [4:0]   setup_word;
  logic [4:0]   setup_channel;
  logic [1:0]   setup_target;
  logic [63:0]  setup_data;
  logic [7:0]   setup_mask;
  logic         setup_done;
  logic [23:0]  channel_enable;
  logic [7:0]   loop_latency;
  logic [12:0]  schedule_max;
  logic         schedule_overrun;
  logic         clear_irq;
  logic         clear_result_overrun;
  logic         clear_sample_overflow;
  logic         clear_schedule_overrun;
  logic         clear_early_swap;
  logic         clear_record_dropped;
  logic         clear_latency;

  // reset synchronizers
  reset_sync u_divider_reset (
    .clk       (clk),
    .rst_in_n  (rst_n || axi_aresetn),
    .rst_out_n (divider_synced_n)
  );

  // The core and AXI-side resets are released two clk cycles after the divider starts. Every
  // axi_clk register then sees an edge in reset even when both resets held the divider, and
  // the core side never reads an AXI register that has not yet been reset. They take the
  // divider reset after its test-mode bypass, so shifted data never resets them.
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n && divider_rst_n),
    .rst_out_n (core_synced_n)
  );

  reset_sync u_flush_reset (
    .clk       (clk),
    .rst_in_n  (rst_n && sample_rst_n),
    .rst_out_n (flush_synced_n)
  );

  reset_sync u_sample_reset (
    .clk       (sample_clk),
    .rst_in_n  (rst_n && sample_rst_n),
    .rst_out_n (sample_synced_n)
  );

  reset_sync u_axi_reset (
    .clk       (clk),
    .rst_in_n  (axi_aresetn && divider_rst_n),
    .rst_out_n (axi_synced_n)
  );

  assign core_alive = core_synced_n;

  // The reset pins take the raw resets in test mode, to keep scan shift free of resets
  // launched by the synchronizer flops.
  reset_select u_core_select (
    .test_mode    (test_mode),
    .raw_rst_n    (rst_n),
    .synced_rst_n (core_synced_n),
    .rst_out_n    (core_rst_n)
  );

  reset_select u_flush_select (
    .test_mode    (test_mode),
    .raw_rst_n    (rst_n),
    .synced_rst_n (flush_synced_n),
    .rst_out_n    (flush_rst_n)
  );

  reset_select u_sample_select (
    .test_mode    (test_mode),
    .raw_rst_n    (sample_rst_n),
    .synced_rst_n (sample_synced_n),
    .rst_out_n    (sample_side_rst_n)
  );

  reset_select u_divider_select (
    .test_mode    (test_mode),
    .raw_rst_n    (rst_n),
    .synced_rst_n (divider_synced_n),
    .rst_out_n    (divider_rst_n)
  );

  reset_select u_axi_select (
    .test_mode    (test_mode),
    .raw_rst_n    (axi_aresetn),
    .synced_rst_n (axi_synced_n),
    .rst_out_n    (axi_rst_n)
  );

  // clocks
  clock_divider u_clock_divider (
    .clk       (clk),
    .rst_n     (divider_rst_n),
    .scan_en   (scan_en),
    .axi_clk   (axi_clk),
    .axi_edge  (axi_edge)
  );

  assign axi_aclk = axi_clk;

  // sample path
  sample_crossing u_sample_crossing (
    .sample_clk     (sample_clk),
    .sample_rst_n   (sample_side_rst_n),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .flush_rst_n    (flush_rst_n),
    .clear_overflow (clear_sample_overflow),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .overflow       (sample_overflow)
  );

  sample_broadcast u_sample_broadcast (
    .clk          (clk),
    .rst_n        (flush_rst_n),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .sample_word  (sample_word),
    .sample_write (sample_write),
    .buffer_start (buffer_start),
    .buffer_count (buffer_count)
  );

  // correlator tiles
  correlator_tile u_tile0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .sample_word    (sample_word[0 +: 32]),
    .sample_write   (sample_write[0]),
    .buffer_start   (buffer_start[0]),
    .dump_valid     (dump_valid[0]),
    .dump_ready     (dump_ready[0]),
    .dump_channel   (dump_channel[0 +: 3]),
    .dump_beat      (dump_beat[0 +: 3]),
    .dump_data      (dump_data[0 +: 104]),
    .update_valid   (update_valid[0]),
    .update_ready   (update_ready[0]),
    .update_channel (update_channel),
    .update_address (update_address),
    .update_mask    (update_mask),
    .update_data    (update_data),
    .update_setup   (update_setup),
    .setup_ready    (setup_ready[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (tile_scan_out[0])
  );

  correlator_tile u_tile1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .sample_word    (sample_word[32 +: 32]),
    .sample_write   (sample_write[1]),
    .buffer_start   (buffer_start[1]),
    .dump_valid     (dump_valid[1]),
    .dump_ready     (dump_ready[1]),
    .dump_channel   (dump_channel[3 +: 3]),
    .dump_beat      (dump_beat[3 +: 3]),
    .dump_data      (dump_data[104 +: 104]),
    .update_valid   (update_valid[1]),
    .update_ready   (update_ready[1]),
    .update_channel (update_channel),
    .update_address (update_address),
    .update_mask    (update_mask),
    .update_data    (update_data),
    .update_setup   (update_setup),
    .setup_ready    (setup_ready[1]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_out[0]),
    .scan_out       (tile_scan_out[1])
  );

  correlator_tile u_tile2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .sample_word    (sample_word[64 +: 32]),
    .sample_write   (sample_write[2]),
    .buffer_start   (buffer_start[2]),
    .dump_valid     (dump_valid[2]),
    .dump_ready     (dump_ready[2]),
    .dump_channel   (dump_channel[6 +: 3]),
    .dump_beat      (dump_beat[6 +: 3]),
    .dump_data      (dump_data[208 +: 104]),
    .update_valid   (update_valid[2]),
    .update_ready   (update_ready[2]),
    .update_channel (update_channel),
    .update_address (update_address),
    .update_mask    (update_mask),
    .update_data    (update_data),
    .update_setup   (update_setup),
    .setup_ready    (setup_ready[2]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_out[1]),
    .scan_out       (tile_scan_out[2])
  );

  correlator_tile u_tile3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .sample_word    (sample_word[96 +: 32]),
    .sample_write   (sample_write[3]),
    .buffer_start   (buffer_start[3]),
    .dump_valid     (dump_valid[3]),
    .dump_ready     (dump_ready[3]),
    .dump_channel   (dump_channel[9 +: 3]),
    .dump_beat      (dump_beat[9 +: 3]),
    .dump_data      (dump_data[312 +: 104]),
    .update_valid   (update_valid[3]),
    .update_ready   (update_ready[3]),
    .update_channel (update_channel),
    .update_address (update_address),
    .update_mask    (update_mask),
    .update_data    (update_data),
    .update_setup   (update_setup),
    .setup_ready    (setup_ready[3]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_out[2]),
    .scan_out       (tile_scan_out[3])
  );

  // Chains 4 to 7 of the top are stitched after placement from scan_in[7:4].
  assign scan_out = {4'd0, tile_scan_out[3]};

  // loops
  loop_engine u_loop_engine (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .dump_valid             (dump_valid),
    .dump_ready             (dump_ready),
    .dump_channel           (dump_channel),
    .dump_beat              (dump_beat),
    .dump_data              (dump_data),
    .update_valid           (update_valid),
    .update_ready           (update_ready),
    .update_channel         (update_channel),
    .update_address         (update_address),
    .update_mask            (update_mask),
    .update_data            (update_data),
    .update_setup           (update_setup),
    .setup_ready            (setup_ready),
    .record_write           (record_write),
    .record_address         (record_address),
    .record_data            (record_data),
    .record_open            (record_open),
    .record_repeat          (record_repeat),
    .epoch_count            (epoch_count),
    .strobe_absorbed        (strobe_absorbed),
    .k_c1                   (k_c1),
    .k_c2                   (k_c2),
    .k_s1                   (k_s1),
    .k_s2                   (k_s2),
    .k_d1                   (k_d1),
    .k_d2                   (k_d2),
    .code_shift             (code_shift),
    .k_res                  (k_res),
    .adj_step               (adj_step),
    .setup_request          (setup_request),
    .setup_word             (setup_word),
    .setup_channel          (setup_channel),
    .setup_target           (setup_target),
    .setup_data             (setup_data),
    .setup_mask             (setup_mask),
    .setup_done             (setup_done),
    .channel_enable         (channel_enable),
    .loop_latency           (loop_latency),
    .schedule_max           (schedule_max),
    .schedule_overrun       (schedule_overrun),
    .clear_latency          (clear_latency),
    .clear_schedule_overrun (clear_schedule_overrun),
    .buffer_start           (buffer_start[0])
  );

  // results
  result_store u_result_store (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .axi_rst_n            (axi_rst_n),
    .scan_en              (scan_en),
    .axi_edge             (axi_edge),
    .epoch_strobe         (epoch_strobe),
    .irq                  (irq),
    .record_write         (record_write),
    .record_address       (record_address),
    .record_data          (record_data),
    .record_open          (record_open),
    .record_repeat        (record_repeat),
    .strobe_absorbed      (strobe_absorbed),
    .epoch_count          (epoch_count),
    .read_bank            (read_bank),
    .result_overrun       (result_overrun),
    .early_swap           (early_swap),
    .record_dropped       (record_dropped),
    .clear_irq            (clear_irq),
    .clear_overrun        (clear_result_overrun),
    .clear_early_swap     (clear_early_swap),
    .clear_record_dropped (clear_record_dropped),
    .read_request         (result_request),
    .read_request_bank    (result_bank),
    .read_request_address (result_address),
    .read_done            (result_done),
    .read_data            (result_data)
  );

  // software interface
  axi_slave u_axi_slave (
    .axi_clk                (axi_clk),
    .axi_rst_n              (axi_rst_n),
    .core_alive             (core_alive),
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .axi_edge               (axi_edge),
    .axi_awvalid            (axi_awvalid),
    .axi_awready            (axi_awready),
    .axi_awaddr             (axi_awaddr),
    .axi_wvalid             (axi_wvalid),
    .axi_wready             (axi_wready),
    .axi_wdata              (axi_wdata),
    .axi_bvalid             (axi_bvalid),
    .axi_bready             (axi_bready),
    .axi_bresp              (axi_bresp),
    .axi_arvalid            (axi_arvalid),
    .axi_arready            (axi_arready),
    .axi_araddr             (axi_araddr),
    .axi_rvalid             (axi_rvalid),
    .axi_rready             (axi_rready),
    .axi_rdata              (axi_rdata),
    .axi_rresp              (axi_rresp),
    .k_c1                   (k_c1),
    .k_c2                   (k_c2),
    .k_s1                   (k_s1),
    .k_s2                   (k_s2),
    .k_d1                   (k_d1),
    .k_d2                   (k_d2),
    .code_shift             (code_shift),
    .k_res                  (k_res),
    .adj_step               (adj_step),
    .setup_request          (setup_request),
    .setup_word             (setup_word),
    .setup_channel          (setup_channel),
    .setup_target           (setup_target),
    .setup_data             (setup_data),
    .setup_mask             (setup_mask),
    .setup_done             (setup_done),
    .irq                    (irq),
    .result_overrun         (result_overrun),
    .sample_overflow        (sample_overflow),
    .schedule_overrun       (schedule_overrun),
    .early_swap             (early_swap),
    .record_dropped         (record_dropped),
    .read_bank              (read_bank),
    .epoch_count            (epoch_count),
    .loop_latency           (loop_latency),
    .schedule_max           (schedule_max),
    .channel_enable         (channel_enable),
    .buffer_count           (buffer_count),
    .clear_irq              (clear_irq),
    .clear_result_overrun   (clear_result_overrun),
    .clear_sample_overflow  (clear_sample_overflow),
    .clear_schedule_overrun (clear_schedule_overrun),
    .clear_early_swap       (clear_early_swap),
    .clear_record_dropped   (clear_record_dropped),
    .clear_latency          (clear_latency),
    .result_request         (result_request),
    .result_bank            (result_bank),
    .result_address         (result_address),
    .result_done            (result_done),
    .result_data            (result_data)
  );

endmodule
