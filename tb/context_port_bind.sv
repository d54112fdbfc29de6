// Context port monitors in the tiles, for the pacing checks

`ifdef PACING_RELEASE_1_2_1
// release 1.2.1's tile has no setup hold, so only its context writes are followed
bind correlator_tile context_port_monitor #(.SETUP_HOLD(1'b0)) u_context_port_monitor (
  .clk            (clk),
  .rst_n          (rst_n),
  .update_valid   (update_valid),
  .update_ready   (update_ready),
  .update_channel (update_channel),
  .update_address (update_address),
  .update_setup   (1'b0),
  .setup_ready    (1'b0),
  .sram_select    (u_context_store.u_sram.select),
  .sram_write     (u_context_store.u_sram.write),
  .sram_address   (u_context_store.u_sram.address)
);
`else
bind correlator_tile context_port_monitor u_context_port_monitor (
  .clk            (clk),
  .rst_n          (rst_n),
  .update_valid   (update_valid),
  .update_ready   (update_ready),
  .update_channel (update_channel),
  .update_address (update_address),
  .update_setup   (update_setup),
  .setup_ready    (setup_ready),
  .sram_select    (u_context_store.u_sram.select),
  .sram_write     (u_context_store.u_sram.write),
  .sram_address   (u_context_store.u_sram.address)
);
`endif
