// Envelopes of the prompt, early and late correlators and the code error
//
// Every dump beat brings a data pair (S[4b], S[4b+1]) and a pilot pair
// (S[4b+2], S[4b+3]), and both pass side by side through absolute value and
// envelope. A last stage adds each beat's envelopes to those held from the
// beat before, so beats 0 and 1 give the prompt from their pilots alone, and
// beats 2 and 3 the early and 4 and 5 the late from all four pairs. Once the
// late one is in, the engine forms the code error in two further steps.
module code_discriminator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         beat_valid,
  input  logic [2:0]   beat,
  input  logic [103:0] sums,
  input  logic [3:0]   code_shift,
  input  logic         difference_load,
  input  logic         error_load,
  output logic         late_ready,
  output logic [26:0]  prompt,
  output logic [27:0]  early,
  output logic [27:0]  late,
  output logic [15:0]  next_code_error,
  output logic [15:0]  code_error
);

  logic               pair_valid;
  logic               absolute_valid;
  logic               envelope_valid;
  logic [2:0]         pair_beat;
  logic [2:0]         absolute_beat;
  logic [2:0]         envelope_beat;
  logic [25:0]        values [4];
  logic [25:0]        absolutes [4];
  logic [25:0]        data_envelope;
  logic [25:0]        pilot_envelope;
  logic [26:0]        held_operand;
  logic [25:0]        data_operand;
  logic [27:0]        total;
  logic [26:0]        held;
  logic signed [28:0] difference;
  logic signed [28:0] shifted;
  logic               prompt_load;
  logic               early_load;
  logic               late_load;
  logic               held_load;
  logic               prompt_clk;
  logic               late_clk;
  logic               held_clk;
  logic               difference_clk;
  logic               code_error_clk;

  // The largest envelope is 1.5 * 2^25, so 26 bits hold it without a carry.
  function automatic logic [25:0] envelope_of(input logic [25:0] first, input logic [25:0] second);
    if (first > second) begin
      return first + (second >> 1);
    end
    return second + (first >> 1);
  endfunction

  // stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      absolute_valid <= 1'b0;
      envelope_valid <= 1'b0;
    end else begin
      pair_valid <= beat_valid;
      absolute_valid <= pair_valid;
      envelope_valid <= absolute_valid;
    end
  end

  // pairs and absolute values
  always_ff @(posedge clk) begin
    pair_beat <= beat;
    absolute_beat <= pair_beat;
    for (int i = 0; i < 4; i++) begin
      values[i] <= sums[26*i +: 26];
      absolutes[i] <= values[i][25] ? -values[i] : values[i];
    end
  end

  // data and pilot envelopes
  always_ff @(posedge clk) begin
    envelope_beat <= absolute_beat;
    data_envelope <= envelope_of(absolutes[0], absolutes[1]);
    pilot_envelope <= envelope_of(absolutes[2], absolutes[3]);
  end

  // envelope sums
  assign held_operand = envelope_beat[0] ? held : '0;
  assign data_operand = (envelope_beat[2:1] != 2'd0) ? data_envelope : '0;
  assign total = 28'(held_operand) + 28'(pilot_envelope) + 28'(data_operand);

  assign prompt_load = envelope_valid && envelope_beat == 3'd1;
  assign early_load = envelope_valid && envelope_beat == 3'd3;
  assign late_load = envelope_valid && envelope_beat == 3'd5;
  assign held_load = envelope_valid && !(envelope_beat inside {3'd1, 3'd3, 3'd5});

  clock_gate u_prompt_gate (
    .clk         (clk),
    .enable      (prompt_load),
    .test_enable (scan_en),
    .gated_clk   (prompt_clk)
  );

  clock_gate u_late_gate (
    .clk         (clk),
    .enable      (late_load),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge prompt_clk) begin
    prompt <= total[26:0];
  end

  // The early envelope stays on clk. Behind its own gate its registers came
  // 0.31 ns after the main tree, over the 0.3 ns skew rule.
  always_ff @(posedge clk) begin
    if (early_load) begin
      early <= total;
    end
  end

  always_ff @(posedge late_clk) begin
    late <= total;
  end

  always_ff @(posedge held_clk) begin
    held <= total[26:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_ready <= 1'b0;
    end else if (start) begin
      late_ready <= 1'b0;
    end else if (envelope_valid && envelope_beat == 3'd5) begin
      late_ready <= 1'b1;
    end
  end

  // code error
  clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (difference_load),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference <= signed'({1'b0, early}) - signed'({1'b0, late});
  end

  assign shifted = difference >>> code_shift;

  always_comb begin
    if (shifted > 29'sd32767) begin
      next_code_error = 16'h7fff;
    end else if (shifted < -29'sd32768) begin
      next_code_error = 16'h8000;
    end else begin
      next_code_error = shifted[15:0];
    end
  end

  clock_gate u_code_error_gate (
    .clk         (clk),
    .enable      (error_load),
    .test_enable (scan_en),
    .gated_clk   (code_error_clk)
  );

  always_ff @(posedge code_error_clk) begin
    code_error <= next_code_error;
  end

endmodule
