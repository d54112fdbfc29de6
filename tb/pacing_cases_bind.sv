// Tile probes of the pacing cases bench

bind correlator_tile tile_probe u_tile_probe (
  .clk            (clk),
  .rst_n          (rst_n),
  .sample_write   (sample_write),
  .buffer_start   (buffer_start),
  .dump_valid     (dump_valid),
  .dump_ready     (dump_ready),
  .dump_beat      (dump_beat),
  .report         (dump_data[13:0]),
  .update_valid   (update_valid),
  .update_ready   (update_ready),
  .update_channel (update_channel),
  .update_address (update_address),
  .update_bit     (update_data[0]),
  .swapping       (u_pass_scheduler.state == 3'd1 || u_pass_scheduler.state == 3'd6)
);
