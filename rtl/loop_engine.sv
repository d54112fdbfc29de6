// Loop engine: closes the carrier, subcarrier and code loops of every channel
//
// Dumps are taken one at a time from the tiles, and a step counter runs each
// one through the pilot arctangents, the discriminators and a shared
// multiply-add that serves all three loop filters, with the integrators read
// from the loop state while the arctangents run. The new rates go to the tile
// as update beats while the record goes to the result store and the next dump
// comes in. Setup commands wait until no dump is in the steps or on the update
// port, until their tile's setup hold is empty, and until the tile has a share
// of setup beats left in the buffer.
module loop_engine
  import tracker_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   dump_valid,
  output logic [3:0]   dump_ready,
  input  logic [11:0]  dump_channel,
  input  logic [11:0]  dump_beat,
  input  logic [415:0] dump_data,
  output logic [3:0]   update_valid,
  input  logic [3:0]   update_ready,
  output logic [2:0]   update_channel,
  output logic [4:0]   update_address,
  output logic [7:0]   update_mask,
  output logic [63:0]  update_data,
  output logic         update_setup,
  input  logic [3:0]   setup_ready,
  output logic         record_write,
  output logic [8:0]   record_address,
  output logic [31:0]  record_data,
  output logic         record_open,
  output logic         record_repeat,
  input  logic [15:0]  epoch_count,
  input  logic         strobe_absorbed,
  input  logic [15:0]  k_c1,
  input  logic [15:0]  k_c2,
  input  logic [15:0]  k_s1,
  input  logic [15:0]  k_s2,
  input  logic [15:0]  k_d1,
  input  logic [15:0]  k_d2,
  input  logic [3:0]   code_shift,
  input  logic [15:0]  k_res,
  input  logic [31:0]  adj_step,
  input  logic         setup_request,
  input  logic [4:0]   setup_word,
  input  logic [4:0]   setup_channel,
  input  logic [1:0]   setup_target,
  input  logic [63:0]  setup_data,
  input  logic [7:0]   setup_mask,
  output logic         setup_done,
  output logic [23:0]  channel_enable,
  output logic [7:0]   loop_latency,
  output logic [12:0]  schedule_max,
  output logic         schedule_overrun,
  input  logic         clear_latency,
  input  logic         clear_schedule_overrun,
  input  logic         buffer_start
);

  // front steps, counted from the first beat
  localparam logic [4:0] STEP_START = 5'd2;
  localparam logic [4:0] STEP_JOIN = 5'd8;
  localparam logic [4:0] STEP_OPERANDS = 5'd9;
  localparam logic [4:0] STEP_ERRORS = 5'd11;
  localparam logic [4:0] STEP_COMMIT = 5'd17;
  localparam logic [4:0] STEP_LAST = 5'd19;

  localparam logic [4:0] WORD_RATES = 5'(CTX_CARRIER_RATES);
  localparam logic [4:0] WORD_CODE_RATE = 5'(CTX_CODE_RATE);
  localparam logic [4:0] WORD_ADJUST = 5'(CTX_ADJUST);
  localparam logic [4:0] WORD_CONTROL = 5'(CTX_CONTROL);

  logic         take;
  logic [1:0]   tile;
  logic [2:0]   channel;
  logic [2:0]   beat;
  logic [103:0] data;
  logic         serving;
  logic         first_beat;
  logic         second_beat;

  logic         front_busy;
  logic [4:0]   step;
  logic         advance;
  logic [7:0]   elapsed;

  logic [1:0]   dump_tile;
  logic [2:0]   dump_local;
  logic [4:0]   dump_global;
  logic [207:0] prompts;
  logic [15:0]  gain_c1;
  logic [15:0]  gain_c2;
  logic [15:0]  gain_s1;
  logic [15:0]  gain_s2;
  logic [15:0]  gain_d1;
  logic [15:0]  gain_d2;
  logic [3:0]   dump_code_shift;
  logic [15:0]  gain_res;
  logic [31:0]  dump_adj_step;

  logic [31:0]  carrier_integrator;
  logic [31:0]  subcarrier_integrator;
  logic [31:0]  code_integrator;
  logic [15:0]  dump_count;
  logic         adjust_bit;

  logic [7:0]   cordic_pair;
  logic         cordic_start;
  logic         cordic_iterate;
  logic [3:0]   shift_a;
  logic [3:0]   shift_b;
  logic [15:0]  phase_a;
  logic [15:0]  phase_b;
  logic [16:0]  phase_sum;
  logic [16:0]  phase_difference;
  logic [15:0]  next_carrier_error;
  logic [15:0]  next_subcarrier_error;
  logic [15:0]  carrier_error;
  logic [15:0]  subcarrier_error;

  logic         late_ready;
  logic [26:0]  prompt_envelope;
  logic [27:0]  early_envelope;
  logic [27:0]  late_envelope;
  logic [15:0]  next_code_error;
  logic [15:0]  code_error;
  logic [15:0]  coarse;
  logic signed [16:0] difference;
  logic [1:0]   cycle_step;

  logic [31:0]  carrier_rate;
  logic [31:0]  subcarrier_rate;
  logic [31:0]  code_rate;
  logic [15:0]  filter_error;
  logic [15:0]  filter_gain;
  logic [31:0]  filter_addend;
  logic [31:0]  filter_sum;

  logic [31:0]  adjustment;
  logic         new_adjust_bit;
  logic [15:0]  next_count;
  logic         commit;
  logic         record_busy;

  logic         update_busy;
  logic         update_taken;
  logic         sending_rates;
  logic         adjust_pending;
  logic         sent_adjust_bit;
  logic         rates_done;
  logic [7:0]   latency_count;

  logic         setup_armed;
  logic         setup_pending;
  logic         setup_running;
  logic         setup_start;
  logic         setup_enabling;
  logic         setup_cleared;
  logic         setup_state_write;
  logic         setup_complete;
  logic [1:0]   setup_tile;
  logic [2:0]   setup_local;
  logic [1:0]   setup_beats;
  logic         setup_share_ok;

  // setup pacing (Setup pacing in the interface specification)
  localparam logic [3:0] SETUP_SHARE = 4'd6;
  logic [3:0]   share_used [TILES];
  logic [TILES-1:0] share_active;
  logic [TILES-1:0] tile_enabled;
  logic [TILES-1:0] setup_beat_taken;
  logic [TILES-1:0] share_step;
  logic [11:0]  share_age;
  logic         share_renew;

  logic         state_access;
  logic         state_write;
  logic [7:0]   state_address;
  logic [31:0]  state_write_data;
  logic [3:0]   state_byte_mask;
  logic [31:0]  state_read_data;

  logic         front_clk;
  logic         capture_clk;
  logic         prompt_clk;
  logic         carrier_integrator_load;
  logic         carrier_integrator_clk;
  logic         subcarrier_integrator_load;
  logic         subcarrier_integrator_clk;
  logic         code_integrator_load;
  logic         code_integrator_clk;
  logic         status_load;
  logic         status_clk;
  logic         cordic_clk;
  logic         errors_load;
  logic         errors_clk;
  logic         adjustment_load;
  logic         adjustment_clk;
  logic         code_rate_load;
  logic         code_rate_clk;
  logic         carrier_rate_load;
  logic         carrier_rate_clk;
  logic         subcarrier_rate_load;
  logic         subcarrier_rate_clk;
  logic         share_clk;
  logic         enable_load;
  logic         enable_clk;
  logic         update_load;
  logic         update_clk;
  logic         latency_clk;

  // dump ports
  // The next dump is granted only in the last step, because the record of this one still reads the prompts until step 16.
  // A setup command under way does not hold a dump back, so that commands never lengthen a schedule's waits.
  dump_arbiter u_dump_arbiter (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .dump_valid             (dump_valid),
    .dump_ready             (dump_ready),
    .dump_channel           (dump_channel),
    .dump_beat              (dump_beat),
    .dump_data              (dump_data),
    .allow                  (!front_busy || step == STEP_LAST),
    .take                   (take),
    .tile                   (tile),
    .channel                (channel),
    .beat                   (beat),
    .data                   (data),
    .serving                (serving),
    .clear_latency          (clear_latency),
    .clear_schedule_overrun (clear_schedule_overrun),
    .schedule_max           (schedule_max),
    .schedule_overrun       (schedule_overrun)
  );

  assign first_beat = take && beat == 3'd0;
  assign second_beat = take && beat == 3'd1;

  // front sequence
  // Step 8 is where a dump waits for its last beat, for the update port and for the previous record.
  always_comb begin
    case (step)
      5'd0:      advance = second_beat;
      STEP_JOIN: advance = late_ready && !update_busy && !record_busy;
      default:   advance = 1'b1;
    endcase
  end

  // The gates of registers with a reset are also open while it is asserted, so
  // that those registers take their reset at a clock edge as they did on clk. A
  // simulation whose reset is low from time zero has no falling edge to reset
  // them otherwise.
  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (first_beat || front_busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_busy <= 1'b0;
      step <= '0;
      elapsed <= '0;
    end else if (first_beat) begin
      front_busy <= 1'b1;
      step <= '0;
      elapsed <= 8'd1;
    end else begin
      elapsed <= elapsed + 8'd1;
      if (advance) begin
        front_busy <= step != STEP_LAST;
        step <= step + 5'd1;
      end
    end
  end

  // dump capture and settings
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (first_beat),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    dump_tile <= tile;
    dump_local <= channel;
    dump_global <= 5'(tile * CHANNELS_PER_TILE) + 5'(channel);
    gain_c1 <= k_c1;
    gain_c2 <= k_c2;
    gain_s1 <= k_s1;
    gain_s2 <= k_s2;
    gain_d1 <= k_d1;
    gain_d2 <= k_d2;
    dump_code_shift <= code_shift;
    gain_res <= k_res;
    dump_adj_step <= adj_step;
  end

  // Both halves stay under one gate, because one vector is not written on two clocks.
  clock_gate u_prompt_gate (
    .clk         (clk),
    .enable      (first_beat || second_beat),
    .test_enable (scan_en),
    .gated_clk   (prompt_clk)
  );

  always_ff @(posedge prompt_clk) begin
    if (first_beat) begin
      prompts[103:0] <= data;
    end
    if (second_beat) begin
      prompts[207:104] <= data;
    end
  end

  // integrators from the loop state, then updated in place
  assign carrier_integrator_load = front_busy && (step == 5'd4 || step == 5'd13);
  assign subcarrier_integrator_load = front_busy && (step == 5'd5 || step == 5'd14);
  assign code_integrator_load = front_busy && (step == 5'd6 || step == 5'd12);
  assign status_load = front_busy && step == 5'd7;

  clock_gate u_carrier_integrator_gate (
    .clk         (clk),
    .enable      (carrier_integrator_load),
    .test_enable (scan_en),
    .gated_clk   (carrier_integrator_clk)
  );

  clock_gate u_subcarrier_integrator_gate (
    .clk         (clk),
    .enable      (subcarrier_integrator_load),
    .test_enable (scan_en),
    .gated_clk   (subcarrier_integrator_clk)
  );

  clock_gate u_code_integrator_gate (
    .clk         (clk),
    .enable      (code_integrator_load),
    .test_enable (scan_en),
    .gated_clk   (code_integrator_clk)
  );

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge carrier_integrator_clk) begin
    carrier_integrator <= (step == 5'd4) ? state_read_data : filter_sum;
  end

  always_ff @(posedge subcarrier_integrator_clk) begin
    subcarrier_integrator <= (step == 5'd5) ? state_read_data : filter_sum;
  end

  always_ff @(posedge code_integrator_clk) begin
    code_integrator <= (step == 5'd6) ? state_read_data : filter_sum;
  end

  always_ff @(posedge status_clk) begin
    dump_count <= state_read_data[31:16];
    adjust_bit <= state_read_data[0];
  end

  // pilot arctangents
  assign cordic_start = front_busy && step == STEP_START;
  assign cordic_iterate = front_busy && advance && step > STEP_START && step < STEP_ERRORS;

  // The pair and both arctangents' iteration registers share one gate.
  clock_gate u_cordic_gate (
    .clk         (clk),
    .enable      (cordic_start || cordic_iterate),
    .test_enable (scan_en),
    .gated_clk   (cordic_clk)
  );

  // A one-hot pair of its own keeps the step decode off the iteration path.
  always_ff @(posedge cordic_clk) begin
    if (cordic_start) begin
      cordic_pair <= 8'd1;
    end else begin
      cordic_pair <= cordic_pair << 1;
    end
  end

  arctangent u_arctangent_a (
    .clk        (clk),
    .cordic_clk (cordic_clk),
    .in_phase   (prompts[2*SUM_WIDTH +: SUM_WIDTH]),
    .quadrature (prompts[3*SUM_WIDTH +: SUM_WIDTH]),
    .start      (cordic_start),
    .pair       (cordic_pair),
    .shift      (shift_a),
    .phase      (phase_a)
  );

  arctangent u_arctangent_b (
    .clk        (clk),
    .cordic_clk (cordic_clk),
    .in_phase   (prompts[6*SUM_WIDTH +: SUM_WIDTH]),
    .quadrature (prompts[7*SUM_WIDTH +: SUM_WIDTH]),
    .start      (cordic_start),
    .pair       (cordic_pair),
    .shift      (shift_b),
    .phase      (phase_b)
  );

  // carrier and subcarrier errors
  assign phase_sum = 17'(signed'(phase_a)) + 17'(signed'(phase_b));
  assign phase_difference = 17'(signed'(phase_b)) - 17'(signed'(phase_a));
  assign next_carrier_error = 16'(phase_sum >> 1);
  assign next_subcarrier_error = 16'(phase_difference >> 1);

  assign errors_load = front_busy && step == STEP_ERRORS;

  clock_gate u_errors_gate (
    .clk         (clk),
    .enable      (errors_load),
    .test_enable (scan_en),
    .gated_clk   (errors_clk)
  );

  always_ff @(posedge errors_clk) begin
    carrier_error <= next_carrier_error;
    subcarrier_error <= next_subcarrier_error;
  end

  // envelopes and code error
  code_discriminator u_code_discriminator (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (first_beat),
    .beat_valid      (take && beat != REPORT_BEAT),
    .beat            (beat),
    .sums            (data),
    .code_shift      (dump_code_shift),
    .difference_load (front_busy && advance && step == STEP_JOIN),
    .error_load      (front_busy && step == STEP_JOIN + 5'd1),
    .late_ready      (late_ready),
    .prompt          (prompt_envelope),
    .early           (early_envelope),
    .late            (late_envelope),
    .next_code_error (next_code_error),
    .code_error      (code_error)
  );

  // loop filters: coarse product, then K2 and K1 of each loop
  // Each operand pair is selected one step before its product and each addend
  // one step before its sum. The code error and the carrier error are taken
  // from their registers' inputs, because those are written in the same step.
  always_comb begin
    case (step)
      STEP_OPERANDS: begin
        filter_error = next_code_error;
        filter_gain = gain_res;
      end
      5'd10: begin
        filter_error = code_error;
        filter_gain = gain_d2;
      end
      5'd11: begin
        filter_error = next_carrier_error;
        filter_gain = gain_c2;
      end
      5'd12: begin
        filter_error = subcarrier_error;
        filter_gain = gain_s2;
      end
      5'd13: begin
        filter_error = code_error;
        filter_gain = gain_d1;
      end
      5'd14: begin
        filter_error = carrier_error;
        filter_gain = gain_c1;
      end
      default: begin
        filter_error = subcarrier_error;
        filter_gain = gain_s1;
      end
    endcase
  end

  always_comb begin
    case (step)
      5'd11, 5'd14: filter_addend = code_integrator;
      5'd12, 5'd15: filter_addend = carrier_integrator;
      5'd13, 5'd16: filter_addend = subcarrier_integrator;
      default:      filter_addend = '0;
    endcase
  end

  loop_filter u_loop_filter (
    .clk      (clk),
    .error    (filter_error),
    .gain     (filter_gain),
    .addend   (filter_addend),
    .sum      (filter_sum)
  );

  // new rates
  assign code_rate_load = front_busy && step == 5'd15;
  assign carrier_rate_load = front_busy && step == 5'd16;
  assign subcarrier_rate_load = front_busy && step == STEP_COMMIT;

  clock_gate u_code_rate_gate (
    .clk         (clk),
    .enable      (code_rate_load),
    .test_enable (scan_en),
    .gated_clk   (code_rate_clk)
  );

  clock_gate u_carrier_rate_gate (
    .clk         (clk),
    .enable      (carrier_rate_load),
    .test_enable (scan_en),
    .gated_clk   (carrier_rate_clk)
  );

  clock_gate u_subcarrier_rate_gate (
    .clk         (clk),
    .enable      (subcarrier_rate_load),
    .test_enable (scan_en),
    .gated_clk   (subcarrier_rate_clk)
  );

  always_ff @(posedge code_rate_clk) begin
    if (filter_sum[31]) begin
      code_rate <= '0;
    end else if (filter_sum[30]) begin
      code_rate <= 32'h3fffffff;
    end else begin
      code_rate <= filter_sum;
    end
  end

  always_ff @(posedge carrier_rate_clk) begin
    carrier_rate <= filter_sum;
  end

  always_ff @(posedge subcarrier_rate_clk) begin
    subcarrier_rate <= filter_sum;
  end

  // coarse estimate, cycle step and adjustment
  assign difference = 17'(signed'(coarse)) - 17'(signed'(subcarrier_error));

  // The coarse estimate is taken in the step of the errors, so it shares their gate.
  always_ff @(posedge errors_clk) begin
    if (signed'(filter_sum) > 32'sh007fffff) begin
      coarse <= 16'h7fff;
    end else if (signed'(filter_sum) < -32'sh00800000) begin
      coarse <= 16'h8000;
    end else begin
      coarse <= filter_sum[23:8];
    end
  end

  // The cycle step is taken in step 12, one of the code integrator's two steps.
  always_ff @(posedge code_integrator_clk) begin
    if (front_busy && step == 5'd12) begin
      if (difference >= 17'sd8192) begin
        cycle_step <= 2'b01;
      end else if (difference < -17'sd8192) begin
        cycle_step <= 2'b11;
      end else begin
        cycle_step <= 2'b00;
      end
    end
  end

  assign adjustment_load = front_busy && step == 5'd13;

  clock_gate u_adjustment_gate (
    .clk         (clk),
    .enable      (adjustment_load),
    .test_enable (scan_en),
    .gated_clk   (adjustment_clk)
  );

  always_ff @(posedge adjustment_clk) begin
    case (cycle_step)
      2'b01:   adjustment <= dump_adj_step;
      2'b11:   adjustment <= -dump_adj_step;
      default: adjustment <= '0;
    endcase
  end

  assign new_adjust_bit = adjust_bit ^ (cycle_step != 2'b00);
  assign next_count = dump_count + 16'd1;
  assign commit = front_busy && step == STEP_COMMIT;

  // result record
  record_writer u_record_writer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (front_busy && advance && step == STEP_JOIN),
    .channel          (dump_global),
    .cycle_step       (cycle_step),
    .prompts          (prompts),
    .phase_a          (phase_a),
    .phase_b          (phase_b),
    .carrier_error    (carrier_error),
    .subcarrier_error (subcarrier_error),
    .code_error       (code_error),
    .coarse           (coarse),
    .carrier_rate     (carrier_rate),
    .subcarrier_rate  (subcarrier_rate),
    .code_rate        (code_rate),
    .early            (early_envelope),
    .late             (late_envelope),
    .prompt           (prompt_envelope),
    .shift_a          (shift_a),
    .shift_b          (shift_b),
    .dump_count       (next_count),
    .adjustment       (adjustment),
    .epoch_count      (epoch_count),
    .strobe_absorbed  (strobe_absorbed),
    .busy             (record_busy),
    .record_repeat    (record_repeat),
    .record_write     (record_write),
    .record_address   (record_address),
    .record_data      (record_data)
  );

  assign record_open = record_write;

  // setup commands
  // An enable first clears context word 16 and loop state word 3, so the adjustment bits of tile and engine agree.
  assign setup_pending = setup_request && setup_armed;
  // A waiting dump goes ahead of a command, so commands add nothing to a
  // tile's schedule.
  assign setup_start = setup_pending && !setup_running && !serving && !front_busy && !update_busy && !(|dump_valid)
                       && setup_share_ok && setup_ready[setup_tile];
  assign setup_enabling = setup_target == 2'd2 && setup_data[0];
  assign setup_state_write = setup_start && (setup_target == 2'd1 || setup_enabling);
  assign setup_cleared = update_taken && !sending_rates && setup_enabling && update_address == WORD_ADJUST;
  assign setup_complete = (setup_start && setup_target == 2'd1) || (update_taken && !sending_rates && !setup_cleared);

  always_comb begin
    if (setup_channel >= 5'(3 * CHANNELS_PER_TILE)) begin
      setup_tile = 2'd3;
    end else if (setup_channel >= 5'(2 * CHANNELS_PER_TILE)) begin
      setup_tile = 2'd2;
    end else if (setup_channel >= 5'(CHANNELS_PER_TILE)) begin
      setup_tile = 2'd1;
    end else begin
      setup_tile = 2'd0;
    end
  end

  assign setup_local = 3'(setup_channel - 5'(setup_tile * CHANNELS_PER_TILE));

  // Setup pacing
  // A running tile takes at most SETUP_SHARE setup beats per buffer. Beats no
  // longer hold a swap, and the share is kept so that drivers see the command
  // timing of earlier releases. The shares renew at each buffer start, or
  // 4,096 cycles after the last renewal when the sample stream has stopped. A
  // tile runs while one of its channels is enabled or was enabled at the last
  // renewal, since the schedule of that buffer may still run. Beats are
  // counted when the tile takes them, also into a tile that is not running,
  // and the count saturates. A count can so pass the share, and a loop state
  // write, which has no beat, must still go at once.
  assign setup_beats = (setup_target == 2'd1) ? 2'd0 : setup_enabling ? 2'd2 : 2'd1;
  assign share_renew = buffer_start || share_age == 12'hfff;

  clock_gate u_share_gate (
    .clk         (clk),
    .enable      (share_renew || (|share_step) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (share_clk)
  );

  for (genvar t = 0; t < TILES; t++) begin : g_share
    assign tile_enabled[t] = |channel_enable[t * CHANNELS_PER_TILE +: CHANNELS_PER_TILE];
    assign setup_beat_taken[t] = update_valid[t] && update_ready[t] && !sending_rates;
    assign share_step[t] = setup_beat_taken[t] && share_used[t] != 4'hf;

    always_ff @(posedge share_clk or negedge rst_n) begin
      if (!rst_n) begin
        share_used[t] <= '0;
        share_active[t] <= 1'b0;
      end else begin
        if (share_renew) begin
          share_used[t] <= {3'd0, setup_beat_taken[t]};
          share_active[t] <= tile_enabled[t];
        end else if (share_step[t]) begin
          share_used[t] <= share_used[t] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      share_age <= '0;
    end else if (share_renew) begin
      share_age <= '0;
    end else begin
      share_age <= share_age + 12'd1;
    end
  end

  // The share check is registered to keep it off the start path. The command
  // and the counts are steady for cycles before a command can start, and a
  // renewal only frees a share, so the old check is never too generous.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_share_ok <= 1'b0;
    end else begin
      setup_share_ok <= !(tile_enabled[setup_tile] || share_active[setup_tile])
                        || setup_beats == 2'd0
                        || 5'(share_used[setup_tile]) + 5'(setup_beats) <= 5'(SETUP_SHARE);
    end
  end

  // A request stays high until the interface sees setup_done, so a finished command is not taken again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_armed <= 1'b1;
      setup_running <= 1'b0;
      setup_done <= 1'b0;
    end else begin
      setup_done <= setup_complete;
      if (setup_complete) begin
        setup_running <= 1'b0;
      end else if (setup_start) begin
        setup_running <= 1'b1;
      end
      if (setup_complete) begin
        setup_armed <= 1'b0;
      end else if (!setup_request) begin
        setup_armed <= 1'b1;
      end
    end
  end

  // channel enables
  assign enable_load = setup_complete && setup_target == 2'd2;

  clock_gate u_enable_gate (
    .clk         (clk),
    .enable      (enable_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (enable_clk)
  );

  always_ff @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= '0;
    end else begin
      channel_enable[setup_channel] <= setup_data[0];
    end
  end

  // loop state accesses: reads in steps 1 to 4, writes in steps 15 to 18
  always_comb begin
    state_access = 1'b0;
    state_write = 1'b0;
    state_address = {dump_global, 1'b0, 2'(step[1:0] - 2'd1)};
    state_write_data = {next_count, 15'd0, new_adjust_bit};
    state_byte_mask = 4'hf;
    if (front_busy) begin
      case (step)
        5'd1, 5'd2, 5'd3, 5'd4: begin
          state_access = 1'b1;
        end
        5'd15: begin
          state_access = 1'b1;
          state_write = 1'b1;
          state_address = {dump_global, 3'd0};
          state_write_data = carrier_integrator;
        end
        5'd16: begin
          state_access = 1'b1;
          state_write = 1'b1;
          state_address = {dump_global, 3'd1};
          state_write_data = subcarrier_integrator;
        end
        5'd17: begin
          state_access = 1'b1;
          state_write = 1'b1;
          state_address = {dump_global, 3'd2};
          state_write_data = code_integrator;
        end
        5'd18: begin
          state_access = 1'b1;
          state_write = 1'b1;
          state_address = {dump_global, 3'd3};
        end
        default: ;
      endcase
    end else if (setup_state_write && setup_enabling) begin
      state_access = 1'b1;
      state_write = 1'b1;
      state_address = {setup_channel, 3'(LS_STATUS)};
      state_write_data = '0;
    end else if (setup_state_write) begin
      state_access = 1'b1;
      state_write = 1'b1;
      state_address = {setup_channel, setup_word[2:0]};
      state_write_data = setup_data[31:0];
      state_byte_mask = setup_mask[3:0];
    end
  end

  loop_state u_loop_state (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .access     (state_access),
    .write      (state_write),
    .address    (state_address),
    .write_data (state_write_data),
    .byte_mask  (state_byte_mask),
    .read_data  (state_read_data)
  );

  // update port
  assign update_busy = |update_valid;
  assign update_taken = |(update_valid & update_ready);
  assign rates_done = update_taken && sending_rates && !(update_address == WORD_RATES) && !(update_address == WORD_CODE_RATE && adjust_pending);
  assign update_load = commit || (setup_start && setup_target != 2'd1) || update_taken;

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= '0;
      update_channel <= '0;
      update_address <= '0;
      update_mask <= '0;
      update_data <= '0;
      update_setup <= 1'b0;
      sending_rates <= 1'b0;
      adjust_pending <= 1'b0;
      sent_adjust_bit <= 1'b0;
    end else if (commit) begin
      update_valid <= 4'b0001 << dump_tile;
      update_channel <= dump_local;
      update_address <= WORD_RATES;
      update_mask <= 8'hff;
      update_data <= {filter_sum, carrier_rate};
      update_setup <= 1'b0;
      sending_rates <= 1'b1;
      adjust_pending <= cycle_step != 2'b00;
      sent_adjust_bit <= new_adjust_bit;
    end else if (setup_start && setup_target != 2'd1) begin
      update_valid <= 4'b0001 << setup_tile;
      update_channel <= setup_local;
      update_setup <= 1'b1;
      if (setup_enabling) begin
        update_address <= WORD_ADJUST;
        update_mask <= 8'h1f;
        update_data <= '0;
      end else if (setup_target == 2'd2) begin
        update_address <= WORD_CONTROL;
        update_mask <= 8'h01;
        update_data <= setup_data;
      end else begin
        update_data <= setup_data;
        update_address <= setup_word;
        update_mask <= setup_mask;
      end
    end else if (update_taken && sending_rates && update_address == WORD_RATES) begin
      update_address <= WORD_CODE_RATE;
      update_mask <= 8'h0f;
      update_data <= {32'd0, code_rate};
    end else if (update_taken && sending_rates && update_address == WORD_CODE_RATE && adjust_pending) begin
      update_address <= WORD_ADJUST;
      update_mask <= 8'h1f;
      update_data <= {31'd0, sent_adjust_bit, adjustment};
    end else if (setup_cleared) begin
      update_address <= WORD_CONTROL;
      update_mask <= 8'h01;
      update_data <= setup_data;
    end else if (update_taken) begin
      update_valid <= '0;
      sending_rates <= 1'b0;
    end
  end

  // loop latency
  // rates_done comes only while rates are sent, so the enable leaves it out.
  clock_gate u_latency_gate (
    .clk         (clk),
    .enable      (commit || sending_rates || clear_latency || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (latency_clk)
  );

  always_ff @(posedge latency_clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_count <= '0;
      loop_latency <= '0;
    end else begin
      if (commit) begin
        latency_count <= elapsed + 8'd1;
      end else if (sending_rates) begin
        latency_count <= latency_count + 8'd1;
      end
      if (rates_done && (clear_latency || latency_count > loop_latency)) begin
        loop_latency <= latency_count;
      end else if (clear_latency) begin
        loop_latency <= '0;
      end
    end
  end

endmodule
