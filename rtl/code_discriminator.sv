// Envelopes of the prompt, early and late pilots and the code error
//
// Every dump beat brings one pilot pair (S[4b+2], S[4b+3]), which passes
// through absolute value, envelope and the sum of two envelopes in three
// stages. Beats 0 and 1 add up to the prompt, 2 and 3 to the early and 4 and 5
// to the late envelope. Once the late one is in, the engine forms the code
// error in two further steps.
module code_discriminator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        beat_valid,
  input  logic [2:0]  beat,
  input  logic [51:0] pair,
  input  logic [3:0]  code_shift,
  input  logic        difference_load,
  input  logic        error_load,
  output logic        late_ready,
  output logic [26:0] prompt,
  output logic [26:0] early,
  output logic [26:0] late,
  output logic [15:0] next_code_error,
  output logic [15:0] code_error
);

  logic               pair_valid;
  logic               absolute_valid;
  logic               envelope_valid;
  logic [2:0]         pair_beat;
  logic [2:0]         absolute_beat;
  logic [2:0]         envelope_beat;
  logic [25:0]        first_value;
  logic [25:0]        second_value;
  logic [25:0]        first_absolute;
  logic [25:0]        second_absolute;
  logic [26:0]        first_envelope;
  logic [26:0]        second_envelope;
  logic [26:0]        envelope;
  logic [26:0]        held_envelope;
  logic signed [27:0] difference;
  logic signed [27:0] shifted;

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

  // pair and absolute values
  always_ff @(posedge clk) begin
    pair_beat <= beat;
    first_value <= pair[25:0];
    second_value <= pair[51:26];
    absolute_beat <= pair_beat;
    first_absolute <= first_value[25] ? -first_value : first_value;
    second_absolute <= second_value[25] ? -second_value : second_value;
  end

  // envelope of the pair
  // Both orders are summed beside the comparison, which then only selects.
  assign first_envelope = 27'(first_absolute) + 27'(second_absolute >> 1);
  assign second_envelope = 27'(second_absolute) + 27'(first_absolute >> 1);

  always_ff @(posedge clk) begin
    envelope_beat <= absolute_beat;
    if (first_absolute > second_absolute) begin
      envelope <= first_envelope;
    end else begin
      envelope <= second_envelope;
    end
  end

  // envelope sums
  always_ff @(posedge clk) begin
    if (envelope_valid) begin
      case (envelope_beat)
        3'd1:    prompt <= held_envelope + envelope;
        3'd3:    early <= held_envelope + envelope;
        3'd5:    late <= held_envelope + envelope;
        default: held_envelope <= envelope;
      endcase
    end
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
  always_ff @(posedge clk) begin
    if (difference_load) begin
      difference <= signed'({1'b0, early}) - signed'({1'b0, late});
    end
  end

  assign shifted = difference >>> code_shift;

  always_comb begin
    if (shifted > 28'sd32767) begin
      next_code_error = 16'h7fff;
    end else if (shifted < -28'sd32768) begin
      next_code_error = 16'h8000;
    end else begin
      next_code_error = shifted[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (error_load) begin
      code_error <= next_code_error;
    end
  end

endmodule
