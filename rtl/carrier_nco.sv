// Coupled centre carrier and subcarrier NCOs with per-lane E5a and E5b phases
module carrier_nco
  import tracker_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   advance,
  input  logic                   short_step,
  input  logic                   load_valid,
  input  logic [4:0]             load_word,
  input  logic [63:0]            load_data,
  output logic [LANES*16-1:0]    carrier,
  output logic [63:0]            phase_word
);

  // Rates, clocked only when the channel is loaded
  logic load_rates;
  logic rate_clk;

  assign load_rates = load_valid && (load_word == 5'(CTX_CARRIER_RATES));

  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (load_rates),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  localparam int PASS_STEPS = (SAMPLES_PER_BUFFER + LANES - 1) / LANES;
  localparam int SHORT_LANES = SAMPLES_PER_BUFFER - LANES * (PASS_STEPS - 1);

  // Rate bits that the step multiple shifts out of 32 bits are not kept
  localparam int RATE_WIDTH = (LANES == 4) ? 30 : (LANES == 2) ? 31 : 32;

  logic [RATE_WIDTH-1:0] rate_centre;
  logic [RATE_WIDTH-1:0] rate_sub;
  logic [31:0] rate_a;
  logic [31:0] rate_b;

  always_ff @(posedge rate_clk) begin
    rate_centre <= load_data[RATE_WIDTH-1:0];
    rate_sub <= load_data[32 +: RATE_WIDTH];
    rate_a <= load_data[31:0] - load_data[63:32];
    rate_b <= load_data[31:0] + load_data[63:32];
  end

  // Phase step of a whole step and of the short last step
  logic [31:0] step_centre;
  logic [31:0] step_sub;

  if (LANES == 4) begin : g_step_four
    assign step_centre = {rate_centre, 2'b00};
    assign step_sub = {rate_sub, 2'b00};
  end else if (LANES == 2) begin : g_step_two
    assign step_centre = {rate_centre, 1'b0};
    assign step_sub = {rate_sub, 1'b0};
  end else begin : g_step_three
    logic [31:0] triple_centre;
    logic [31:0] triple_sub;

    always_ff @(posedge clk) begin
      triple_centre <= rate_centre + {rate_centre[30:0], 1'b0};
      triple_sub <= rate_sub + {rate_sub[30:0], 1'b0};
    end

    assign step_centre = short_step ? 32'(rate_centre << (SHORT_LANES - 1)) : triple_centre;
    assign step_sub = short_step ? 32'(rate_sub << (SHORT_LANES - 1)) : triple_sub;
  end

  // Phase accumulators, one step per advance
  logic [31:0] phase_centre;
  logic [31:0] phase_sub;
  logic load_phase;
  logic phase_clk;

  assign load_phase = load_valid && load_word == 5'(CTX_CARRIER);

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (load_phase || advance),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (load_phase) begin
      phase_centre <= load_data[31:0];
      phase_sub <= load_data[63:32];
    end else begin
      phase_centre <= phase_centre + step_centre;
      phase_sub <= phase_sub + step_sub;
    end
  end

  assign phase_word = {phase_sub, phase_centre};

  // Sideband phases of lane 0
  logic [31:0] base_a;
  logic [31:0] base_b;

  always_ff @(posedge clk) begin
    base_a <= phase_centre - phase_sub;
    base_b <= phase_centre + phase_sub;
  end

  // Table index of every lane
  logic [31:0] offset_a [LANES];
  logic [31:0] offset_b [LANES];

  assign offset_a[0] = 32'd0;
  assign offset_a[1] = rate_a;
  assign offset_b[0] = 32'd0;
  assign offset_b[1] = rate_b;

  if (LANES >= 3) begin : g_offset_two
    assign offset_a[2] = {rate_a[30:0], 1'b0};
    assign offset_b[2] = {rate_b[30:0], 1'b0};
  end

  if (LANES == 4) begin : g_offset_three
    always_ff @(posedge clk) begin
      offset_a[3] <= rate_a + {rate_a[30:0], 1'b0};
      offset_b[3] <= rate_b + {rate_b[30:0], 1'b0};
    end
  end

  logic [31:0] lane_phase_a [LANES];
  logic [31:0] lane_phase_b [LANES];
  logic [3:0] index_a [LANES];
  logic [3:0] index_b [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_index
    assign lane_phase_a[lane] = base_a + offset_a[lane];
    assign lane_phase_b[lane] = base_b + offset_b[lane];

    always_ff @(posedge clk) begin
      index_a[lane] <= lane_phase_a[lane][31:28];
      index_b[lane] <= lane_phase_b[lane][31:28];
    end
  end

  // Cosine and sine tables
  function automatic logic [7:0] sine_cosine(input logic [3:0] index);
    case (index)
      4'd0:    return {4'sd1, 4'sd7};
      4'd1:    return {4'sd4, 4'sd6};
      4'd2:    return {4'sd6, 4'sd4};
      4'd3:    return {4'sd7, 4'sd1};
      4'd4:    return {4'sd7, -4'sd1};
      4'd5:    return {4'sd6, -4'sd4};
      4'd6:    return {4'sd4, -4'sd6};
      4'd7:    return {4'sd1, -4'sd7};
      4'd8:    return {-4'sd1, -4'sd7};
      4'd9:    return {-4'sd4, -4'sd6};
      4'd10:   return {-4'sd6, -4'sd4};
      4'd11:   return {-4'sd7, -4'sd1};
      4'd12:   return {-4'sd7, 4'sd1};
      4'd13:   return {-4'sd6, 4'sd4};
      4'd14:   return {-4'sd4, 4'sd6};
      default: return {-4'sd1, 4'sd7};
    endcase
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_table
    always_ff @(posedge clk) begin
      carrier[16*lane +: 8] <= sine_cosine(index_a[lane]);
      carrier[16*lane + 8 +: 8] <= sine_cosine(index_b[lane]);
    end
  end

endmodule
