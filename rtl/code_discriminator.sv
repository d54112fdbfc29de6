// Envelopes of the prompt, early and late pilots and the code error
//
// Every dump beat brings one pilot pair (S[4b+2], S[4b+3]), which passes
// through absolute value, ordering and the envelope sum in three stages. Beats
// 0 and 1 add up to the prompt, 2 and 3 to the early and 4 and 5 to the late
// envelope. Once the late one is in, the engine forms the code error in two
// further steps.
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
  output logic [15:0] code_error
);

  logic               pair_valid;
  logic               absolute_valid;
  logic               ordered_valid;
  logic [2:0]         pair_beat;
  logic [2:0]         absolute_beat;
  logic [2:0]         ordered_beat;
  logic [25:0]        first_value;
  logic [25:0]        second_value;
  logic [25:0]        first_absolute;
  logic [25:0]        second_absolute;
  logic [25:0]        larger;
  logic [25:0]        smaller;
  logic [26:0]        envelope;
  logic [26:0]        held_envelope;
  logic signed [27:0] difference;
  logic signed [27:0] shifted;

  // stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      absolute_valid <= 1'b0;
      ordered_valid <= 1'b0;
    end else begin
      pair_valid <= beat_valid;
      absolute_valid <= pair_valid;
      ordered_valid <= absolute_valid;
    end
  end

  // pair, absolute values, ordering
  always_ff @(posedge clk) begin
    pair_beat <= beat;
    first_value <= pair[25:0];
    second_value <= pair[51:26];
    absolute_beat <= pair_beat;
    first_absolute <= first_value[25] ? -first_value : first_value;
    second_absolute <= second_value[25] ? -second_value : second_value;
    ordered_beat <= absolute_beat;
    if (first_absolute > second_absolute) begin
      larger <= first_absolute;
      smaller <= second_absolute;
    end else begin
      larger <= second_absolute;
      smaller <= first_absolute;
    end
  end

  // envelope sums
  assign envelope = 27'(larger) + 27'(smaller >> 1);

  always_ff @(posedge clk) begin
    if (ordered_valid) begin
      case (ordered_beat)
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
    end else if (ordered_valid && ordered_beat == 3'd5) begin
      late_ready <= 1'b1;
    end
  end

  // code error
  assign difference = signed'({1'b0, early}) - signed'({1'b0, late});

  always_ff @(posedge clk) begin
    if (difference_load) begin
      shifted <= difference >>> code_shift;
    end
    if (error_load) begin
      if (shifted > 28'sd32767) begin
        code_error <= 16'h7fff;
      end else if (shifted < -28'sd32768) begin
        code_error <= 16'h8000;
      end else begin
        code_error <= shifted[15:0];
      end
    end
  end

endmodule
