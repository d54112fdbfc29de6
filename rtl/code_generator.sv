// Code generator for the four primary codes of one channel. Each code is the
// exclusive OR of two 14-bit LFSRs, and the registers hold the state at chip
// n of the step's first sample. Chips n-1 to n+2 form a window from which
// every lane picks its early, prompt and late chips, because a step crosses
// at most one chip boundary while the code rate stays below 2^30.
module code_generator
  import tracker_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   advance,
  input  logic                   short_step,
  input  logic                   starting,
  input  logic                   clear,
  input  logic                   load_valid,
  input  logic [4:0]             load_word,
  input  logic [63:0]            load_data,
  output logic                   epoch_found,
  output logic [1:0]             epoch_lane,
  output logic [LANES*12-1:0]    chips,
  output logic [63:0]            phase_word,
  output logic [63:0]            state_low_word,
  output logic [63:0]            state_high_word,
  output logic                   applied
);

  localparam logic [13:0] LAST_CHIP = 14'(CODE_LENGTH - 1);
  localparam int PASS_STEPS = (SAMPLES_PER_BUFFER + LANES - 1) / LANES;
  localparam int SHORT_LANES = SAMPLES_PER_BUFFER - LANES * (PASS_STEPS - 1);

  function automatic logic [13:0] feedback_mask(input int code, input int register);
    if (code < 2) begin
      return (register == 0) ? TAPS_E5A_REG1 : TAPS_E5A_REG2;
    end
    return (register == 0) ? TAPS_E5B_REG1 : TAPS_E5B_REG2;
  endfunction

  function automatic logic [13:0] step(input logic [13:0] state, input logic [13:0] mask);
    return {state[12:0], ^(state & mask)};
  endfunction

  logic load_start_values;
  logic start_clk;

  assign load_start_values = load_valid && (load_word == 5'(CTX_START_LOW) || load_word == 5'(CTX_START_HIGH));

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (load_start_values),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  // Start values, two registers per code
  logic [13:0] start_value [4][2];

  always_ff @(posedge start_clk) begin
    for (int code = 0; code < 4; code++) begin
      if (load_word[0] == code[1]) begin
        start_value[code][0] <= load_data[32*(code % 2) +: 14];
        start_value[code][1] <= load_data[32*(code % 2) + 16 +: 14];
      end
    end
  end

  // Code rate and the adjustment
  // The rate register first takes the adjustment (or zero when none is due)
  // from word 16, then word 15 adds the base rate to it. The signed 33-bit
  // sum is saturated to 0 .. 2^30 - 1, so bits 31:30 are clear in a pass.
  logic [31:0] rate;
  logic [32:0] rate_sum;
  logic [31:0] rate_limited;

  assign rate_sum = {rate[31], rate} + {load_data[31], load_data[31:0]};

  always_comb begin
    if (rate_sum[32]) begin
      rate_limited = 32'd0;
    end else if (rate_sum[31:30] != 2'b00) begin
      rate_limited = 32'h3fff_ffff;
    end else begin
      rate_limited = rate_sum[31:0];
    end
  end

  // Rate, clocked only at its two context words
  logic load_rate;
  logic rate_clk;

  assign load_rate = load_valid && (load_word == 5'(CTX_ADJUST) || load_word == 5'(CTX_CODE_RATE));

  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (load_rate),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    if (load_valid && load_word == 5'(CTX_ADJUST)) begin
      rate <= (starting || load_data[32] == applied) ? 32'd0 : load_data[31:0];
    end else begin
      rate <= rate_limited;
    end
  end

  // Multiples of the rate, one for each sample of a step
  logic [31:0] rate_multiple [LANES + 1];

  assign rate_multiple[0] = 32'd0;
  assign rate_multiple[1] = {2'b00, rate[29:0]};
  assign rate_multiple[2] = {1'b0, rate[29:0], 1'b0};

  if (LANES >= 3) begin : g_triple
    always_ff @(posedge clk) begin
      rate_multiple[3] <= {2'b00, rate[29:0]} + {1'b0, rate[29:0], 1'b0};
    end
  end

  if (LANES == 4) begin : g_quadruple
    assign rate_multiple[4] = {rate[29:0], 2'b00};
  end

  always_ff @(posedge clk) begin
    if (load_valid && load_word == 5'(CTX_APPLIED)) begin
      applied <= load_data[0];
    end else if (load_valid && load_word == 5'(CTX_ADJUST)) begin
      applied <= load_data[32];
    end
  end

  // Code phase and register states
  logic [31:0] fraction;
  logic [13:0] chip_index;
  logic [3:0] chip_previous;
  logic [13:0] lfsr [4][2];
  logic wrap_pending;

  logic last_chip;
  logic next_to_last_chip;

  assign last_chip = chip_index == LAST_CHIP;
  assign next_to_last_chip = chip_index == LAST_CHIP - 14'd1;

  // Window chips n-1 to n+2, taken across the epoch
  logic [3:0] window [4];

  for (genvar code = 0; code < 4; code++) begin : g_window
    logic start_chip_0;
    logic start_chip_1;

    assign start_chip_0 = start_value[code][0][13] ^ start_value[code][1][13];
    assign start_chip_1 = start_value[code][0][12] ^ start_value[code][1][12];
    assign window[code][0] = chip_previous[code];
    assign window[code][1] = lfsr[code][0][13] ^ lfsr[code][1][13];
    assign window[code][2] = last_chip ? start_chip_0 : lfsr[code][0][12] ^ lfsr[code][1][12];
    assign window[code][3] = last_chip ? start_chip_1 : next_to_last_chip ? start_chip_0 : lfsr[code][0][11] ^ lfsr[code][1][11];
  end

  // Fraction of every lane and its chip offset
  logic [32:0] lane_fraction [LANES];
  logic [LANES-1:0] lane_carry;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_fraction
    assign lane_fraction[lane] = {1'b0, fraction} + {1'b0, rate_multiple[lane]};
    assign lane_carry[lane] = lane_fraction[lane][32];
  end

  // Code epoch
  // An epoch in lane 0 means that the previous advance wrapped the chip index
  // between two steps. Carries grow with the lane, so the last lane of the
  // step tells whether any lane crossed.
  logic step_carry;
  logic [1:0] first_carry;

  assign step_carry = short_step ? lane_carry[SHORT_LANES-1] : lane_carry[LANES-1];

  always_comb begin
    first_carry = 2'(LANES - 1);
    for (int lane = LANES - 2; lane > 0; lane--) begin
      if (lane_carry[lane]) begin
        first_carry = 2'(lane);
      end
    end
  end

  assign epoch_found = wrap_pending || (last_chip && step_carry);
  assign epoch_lane = wrap_pending ? 2'd0 : first_carry;

  // Advance by one step
  logic [32:0] next_fraction;

  assign next_fraction = {1'b0, fraction} + {1'b0, short_step ? rate_multiple[SHORT_LANES] : rate_multiple[LANES]};

  logic load_fraction;
  logic fraction_clk;

  assign load_fraction = load_valid && load_word == 5'(CTX_CODE);

  clock_gate u_fraction_gate (
    .clk         (clk),
    .enable      (load_fraction || advance),
    .test_enable (scan_en),
    .gated_clk   (fraction_clk)
  );

  always_ff @(posedge fraction_clk) begin
    if (load_fraction) begin
      fraction <= load_data[31:0];
    end else begin
      fraction <= next_fraction[31:0];
    end
  end

  // Chip index and registers, clocked only at their context words and at a
  // chip boundary
  logic chip_boundary;
  logic chip_enable;
  logic chip_clk;

  assign chip_boundary = advance && next_fraction[32];
  assign chip_enable = (load_valid && load_word == 5'(CTX_CODE)) || chip_boundary;

  clock_gate u_chip_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (chip_clk)
  );

  always_ff @(posedge chip_clk) begin
    if (load_valid && load_word == 5'(CTX_CODE)) begin
      chip_index <= load_data[45:32];
      chip_previous <= load_data[51:48];
    end else begin
      chip_index <= last_chip ? 14'd0 : chip_index + 14'd1;
      for (int code = 0; code < 4; code++) begin
        chip_previous[code] <= window[code][1];
      end
    end
  end

  // All four codes share one gate. A gate for each context word would write
  // the lfsr array on two clocks, which the formal tools cannot map to flops.
  logic lfsr_enable;
  logic lfsr_clk;

  assign lfsr_enable = (load_valid && (load_word == 5'(CTX_LFSR_LOW) || load_word == 5'(CTX_LFSR_HIGH))) || chip_boundary;

  clock_gate u_lfsr_gate (
    .clk         (clk),
    .enable      (lfsr_enable),
    .test_enable (scan_en),
    .gated_clk   (lfsr_clk)
  );

  always_ff @(posedge lfsr_clk) begin
    for (int code = 0; code < 4; code++) begin
      for (int register = 0; register < 2; register++) begin
        if (load_valid && load_word == 5'(CTX_LFSR_LOW + code / 2)) begin
          lfsr[code][register] <= load_data[32*(code % 2) + 16*register +: 14];
        end else if (advance && next_fraction[32]) begin
          lfsr[code][register] <= last_chip ? start_value[code][register] : step(lfsr[code][register], feedback_mask(code, register));
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap_pending <= 1'b0;
    end else if (load_valid && load_word == 5'(CTX_CODE)) begin
      wrap_pending <= 1'b0;
    end else if (advance) begin
      wrap_pending <= next_fraction[32] && last_chip && !step_carry;
    end else if (clear) begin
      wrap_pending <= 1'b0;
    end
  end

  // Saved state
  // A wrap on the last addition of a pass is dumped in that pass, so the
  // flag is never saved
  assign phase_word = {12'd0, chip_previous, 2'b00, chip_index, fraction};
  assign state_low_word = {2'b00, lfsr[1][1], 2'b00, lfsr[1][0], 2'b00, lfsr[0][1], 2'b00, lfsr[0][0]};
  assign state_high_word = {2'b00, lfsr[3][1], 2'b00, lfsr[3][0], 2'b00, lfsr[2][1], 2'b00, lfsr[2][0]};

  // Window and lane offsets, delayed to meet the samples
  localparam int STAGES = 4;

  logic [15:0] window_stage [STAGES];
  logic [LANES-1:1] offset_stage [STAGES];
  logic [LANES-1:0] half_stage [STAGES];

  always_ff @(posedge clk) begin
    window_stage[0] <= {window[3], window[2], window[1], window[0]};
    for (int lane = 0; lane < LANES; lane++) begin
      half_stage[0][lane] <= lane_fraction[lane][31];
    end
    for (int lane = 1; lane < LANES; lane++) begin
      offset_stage[0][lane] <= lane_carry[lane];
    end
    for (int stage = 1; stage < STAGES; stage++) begin
      window_stage[stage] <= window_stage[stage - 1];
      offset_stage[stage] <= offset_stage[stage - 1];
      half_stage[stage] <= half_stage[stage - 1];
    end
  end

  // Early, prompt and late chips of every lane
  // Bits 4t + c of a lane hold tap t (prompt, early, late) of code c.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar code = 0; code < 4; code++) begin : g_code
      logic [3:0] code_window;
      logic [2:0] near;
      logic offset;
      logic half;

      assign code_window = window_stage[STAGES-1][4*code +: 4];
      if (lane == 0) begin : g_first
        assign offset = 1'b0;
      end else begin : g_other
        assign offset = offset_stage[STAGES-1][lane];
      end
      assign half = half_stage[STAGES-1][lane];
      assign near = offset ? code_window[3:1] : code_window[2:0];
      assign chips[12*lane + code] = near[1];
      assign chips[12*lane + 4 + code] = half ? near[2] : near[1];
      assign chips[12*lane + 8 + code] = half ? near[1] : near[0];
    end
  end

endmodule
