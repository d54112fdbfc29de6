// Pilot prompt scaling and two-quadrant arctangent
//
// The smallest shift that brings both prompt values into 16 bits is kept in a
// register, and a start scales the pair by it, folds the left half plane onto
// the right by negating both, and clears the phase. Each iterate then runs
// two CORDIC vectoring iterations, so eight of them give the phase in 65,536ths
// of a cycle. The pair is one-hot, so the shifts are plain selects. The
// iteration registers run on cordic_clk, which the engine's clock gate lets
// through only at a start or an iterate.
module arctangent (
  input  logic        clk,
  input  logic        cordic_clk,
  input  logic [25:0] in_phase,
  input  logic [25:0] quadrature,
  input  logic        start,
  input  logic [7:0]  pair,
  output logic [3:0]  shift,
  output logic [15:0] phase
);

  logic [10:0]        fits;
  logic [25:0]        in_phase_folded;
  logic [25:0]        quadrature_folded;
  logic [3:0]         smallest;
  logic signed [15:0] in_phase_scaled;
  logic signed [15:0] quadrature_scaled;
  logic signed [19:0] x_start;
  logic signed [19:0] y_start;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic signed [19:0] x_middle;
  logic signed [19:0] y_middle;
  logic signed [19:0] x_next;
  logic signed [19:0] y_next;
  logic signed [19:0] x_first;
  logic signed [19:0] y_first;
  logic signed [19:0] x_second;
  logic signed [19:0] y_second;
  logic signed [19:0] x_plus;
  logic signed [19:0] x_minus;
  logic signed [19:0] y_plus;
  logic signed [19:0] y_minus;
  logic [15:0]        phase_plus;
  logic [15:0]        phase_minus;
  logic [15:0]        angle_first;
  logic [15:0]        angle_second;
  logic [15:0]        phase_middle;
  logic [15:0]        phase_next;

  function automatic logic [15:0] angle(input logic [3:0] iteration);
    case (iteration)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      4'd11:   angle = 16'd5;
      4'd12:   angle = 16'd3;
      4'd13:   angle = 16'd1;
      4'd14:   angle = 16'd1;
      default: angle = 16'd0;
    endcase
  endfunction

  // smallest shift that fits both values
  assign in_phase_folded = in_phase ^ {26{in_phase[25]}};
  assign quadrature_folded = quadrature ^ {26{quadrature[25]}};

  always_comb begin
    for (int h = 0; h <= 10; h++) begin
      fits[h] = ((in_phase_folded | quadrature_folded) >> (15 + h)) == '0;
    end
  end

  always_comb begin
    smallest = 4'd10;
    for (int h = 9; h >= 0; h--) begin
      if (fits[h]) begin
        smallest = 4'(h);
      end
    end
  end

  // scale and fold
  always_comb begin
    in_phase_scaled = 16'(signed'(in_phase) >>> shift);
    quadrature_scaled = 16'(signed'(quadrature) >>> shift);
    if (in_phase[25]) begin
      x_start = -20'(in_phase_scaled);
      y_start = -20'(quadrature_scaled);
    end else begin
      x_start = 20'(in_phase_scaled);
      y_start = 20'(quadrature_scaled);
    end
  end

  // two iterations
  always_comb begin
    x_first = '0;
    y_first = '0;
    angle_first = '0;
    for (int k = 0; k < 8; k++) begin
      if (pair[k]) begin
        x_first |= x >>> (2 * k);
        y_first |= y >>> (2 * k);
        angle_first |= angle(4'(2 * k));
      end
    end
    if (!y[19]) begin
      x_middle = x + y_first;
      y_middle = y - x_first;
      phase_middle = phase + angle_first;
    end else begin
      x_middle = x - y_first;
      y_middle = y + x_first;
      phase_middle = phase - angle_first;
    end
  end

  // Both directions of the second iteration are summed before the sign of
  // y_middle is known, because that sign comes last out of the first one.
  always_comb begin
    x_second = '0;
    y_second = '0;
    angle_second = '0;
    for (int k = 0; k < 8; k++) begin
      if (pair[k]) begin
        x_second |= x_middle >>> (2 * k + 1);
        y_second |= y_middle >>> (2 * k + 1);
        angle_second |= angle(4'(2 * k + 1));
      end
    end
    x_plus = x_middle + y_second;
    x_minus = x_middle - y_second;
    y_plus = y_middle + x_second;
    y_minus = y_middle - x_second;
    phase_plus = phase_middle + angle_second;
    phase_minus = phase_middle - angle_second;
    if (!y_middle[19]) begin
      x_next = x_plus;
      y_next = y_minus;
      phase_next = phase_plus;
    end else begin
      x_next = x_minus;
      y_next = y_plus;
      phase_next = phase_minus;
    end
  end

  // The prompts hold from their beat to the next dump, so the shift needs no enable.
  always_ff @(posedge clk) begin
    shift <= smallest;
  end

  always_ff @(posedge cordic_clk) begin
    if (start) begin
      x <= x_start;
      y <= y_start;
      phase <= '0;
    end else begin
      x <= x_next;
      y <= y_next;
      phase <= phase_next;
    end
  end

endmodule
