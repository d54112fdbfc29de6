// Correlator tile: sample buffer, pass scheduler, NCOs, lanes and sums
module correlator_tile
  import tracker_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [31:0]            sample_word,
  input  logic                   sample_write,
  input  logic                   buffer_start,
  output logic                   dump_valid,
  input  logic                   dump_ready,
  output logic [2:0]             dump_channel,
  output logic [2:0]             dump_beat,
  output logic [DUMP_WIDTH-1:0]  dump_data,
  input  logic                   update_valid,
  output logic                   update_ready,
  input  logic [2:0]             update_channel,
  input  logic [4:0]             update_address,
  input  logic [7:0]             update_mask,
  input  logic [63:0]            update_data,
  input  logic                   update_setup,
  output logic                   setup_ready,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = 4'd0;

  logic buffer_complete;
  logic [LANES*8-1:0] replay_samples;
  logic read_request;
  logic read_restart;
  logic [10:0] read_sample;
  logic advance;
  logic short_step;
  logic carrier_advance;
  logic carrier_short;
  logic [LANES-1:0] lane_enable;
  logic swap_read;
  logic swap_write;
  logic [2:0] swap_channel;
  logic [4:0] swap_word;
  logic load_valid;
  logic [4:0] load_word;
  logic [63:0] context_data;
  logic starting;
  logic clear_sums;
  logic dump_request;
  logic report_request;
  logic [13:0] report;
  logic port_idle;
  logic dump_done;
  logic control_write;
  logic [2:0] control_channel;
  logic control_enable;
  logic epoch_found;
  logic [1:0] epoch_lane;
  logic [LANES*16-1:0] carrier;
  logic [LANES*12-1:0] chips;
  logic [63:0] carrier_word;
  logic [63:0] code_word;
  logic [63:0] state_low_word;
  logic [63:0] state_high_word;
  logic applied;
  logic [LANES*SUMS*8-1:0] lane_products;
  logic [LANES*SUMS-1:0] lane_corrections;
  logic [SUMS*SUM_WIDTH-1:0] sum_vector;

  sample_buffer u_sample_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sample_word     (sample_word),
    .sample_write    (sample_write),
    .buffer_start    (buffer_start),
    .read_request    (read_request),
    .read_restart    (read_restart),
    .read_sample     (read_sample),
    .buffer_complete (buffer_complete),
    .replay_samples  (replay_samples)
  );

  pass_scheduler u_pass_scheduler (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .buffer_complete (buffer_complete),
    .control_write   (control_write),
    .control_channel (control_channel),
    .control_enable  (control_enable),
    .epoch_found     (epoch_found),
    .epoch_lane      (epoch_lane),
    .port_idle       (port_idle),
    .dump_done       (dump_done),
    .read_request    (read_request),
    .read_restart    (read_restart),
    .read_sample     (read_sample),
    .advance         (advance),
    .short_step      (short_step),
    .carrier_advance (carrier_advance),
    .carrier_short   (carrier_short),
    .lane_enable     (lane_enable),
    .swap_read       (swap_read),
    .swap_write      (swap_write),
    .swap_channel    (swap_channel),
    .swap_word       (swap_word),
    .load_valid      (load_valid),
    .load_word       (load_word),
    .starting        (starting),
    .clear_sums      (clear_sums),
    .dump_request    (dump_request),
    .report_request  (report_request),
    .report          (report)
  );

  context_store u_context_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .update_valid    (update_valid),
    .update_ready    (update_ready),
    .update_channel  (update_channel),
    .update_address  (update_address),
    .update_mask     (update_mask),
    .update_data     (update_data),
    .update_setup    (update_setup),
    .setup_ready     (setup_ready),
    .swap_read       (swap_read),
    .swap_write      (swap_write),
    .swap_channel    (swap_channel),
    .swap_word       (swap_word),
    .sum_vector      (sum_vector),
    .carrier_word    (carrier_word),
    .code_word       (code_word),
    .state_low_word  (state_low_word),
    .state_high_word (state_high_word),
    .applied         (applied),
    .read_data       (context_data),
    .control_write   (control_write),
    .control_channel (control_channel),
    .control_enable  (control_enable)
  );

  carrier_nco u_carrier_nco (
    .clk        (clk),
    .scan_en    (scan_en),
    .advance    (carrier_advance),
    .short_step (carrier_short),
    .load_valid (load_valid),
    .load_word  (load_word),
    .load_data  (context_data),
    .carrier    (carrier),
    .phase_word (carrier_word)
  );

  code_generator u_code_generator (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .short_step      (short_step),
    .starting        (starting),
    .clear           (clear_sums),
    .load_valid      (load_valid),
    .load_word       (load_word),
    .load_data       (context_data),
    .epoch_found     (epoch_found),
    .epoch_lane      (epoch_lane),
    .chips           (chips),
    .phase_word      (code_word),
    .state_low_word  (state_low_word),
    .state_high_word (state_high_word),
    .applied         (applied)
  );

  for (genvar index = 0; index < LANES; index++) begin : g_lane
    lane u_lane (
      .clk         (clk),
      .sample      (replay_samples[8*index +: 8]),
      .enable      (lane_enable[index]),
      .carrier     (carrier[16*index +: 16]),
      .chips       (chips[12*index +: 12]),
      .products    (lane_products[SUMS*8*index +: SUMS*8]),
      .corrections (lane_corrections[SUMS*index +: SUMS])
    );
  end

  accumulator_bank u_accumulator_bank (
    .clk              (clk),
    .scan_en          (scan_en),
    .lane_products    (lane_products),
    .lane_corrections (lane_corrections),
    .clear            (clear_sums),
    .load_valid       (load_valid),
    .load_word        (load_word),
    .load_data        (context_data),
    .sum_vector       (sum_vector)
  );

  dump_port u_dump_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sum_vector     (sum_vector),
    .dump_request   (dump_request),
    .channel        (swap_channel),
    .report_request (report_request),
    .report         (report),
    .port_idle      (port_idle),
    .dump_done      (dump_done),
    .dump_valid     (dump_valid),
    .dump_ready     (dump_ready),
    .dump_channel   (dump_channel),
    .dump_beat      (dump_beat),
    .dump_data      (dump_data)
  );

endmodule
