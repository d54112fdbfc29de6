// Pilot prompt scaling and two-quadrant arctangent
//
// A load scales the prompt pair by the smallest shift that brings both values
// into 16 bits, folds the left half plane onto the right by negating both, and
// clears the phase. Each iterate then runs two CORDIC vectoring iterations, so
// eight of them give the phase in 65,536ths of a cycle.
module arctangent (
  input  logic        clk,
  input  logic [25:0] in_phase,
  input  logic [25:0] quadrature,
  input  logic        load,
  input  logic        iterate,
  input  logic [2:0]  pair,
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
  logic [15:0]        phase_middle;
  logic [15:0]        phase_next;
  logic [3:0]         first;
  logic [3:0]         second;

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
    in_phase_scaled = 16'(signed'(in_phase) >>> smallest);
    quadrature_scaled = 16'(signed'(quadrature) >>> smallest);
    if (in_phase[25]) begin
      x_start = -20'(in_phase_scaled);
      y_start = -20'(quadrature_scaled);
    end else begin
      x_start = 20'(in_phase_scaled);
      y_start = 20'(quadrature_scaled);
    end
  end

  // two iterations
  assign first = {pair, 1'b0};
  assign second = {pair, 1'b1};

  always_comb begin
    if (!y[19]) begin
      x_middle = x + (y >>> first);
      y_middle = y - (x >>> first);
      phase_middle = phase + angle(first);
    end else begin
      x_middle = x - (y >>> first);
      y_middle = y + (x >>> first);
      phase_middle = phase - angle(first);
    end
    if (!y_middle[19]) begin
      x_next = x_middle + (y_middle >>> second);
      y_next = y_middle - (x_middle >>> second);
      phase_next = phase_middle + angle(second);
    end else begin
      x_next = x_middle - (y_middle >>> second);
      y_next = y_middle + (x_middle >>> second);
      phase_next = phase_middle - angle(second);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      shift <= smallest;
      x <= x_start;
      y <= y_start;
      phase <= '0;
    end else if (iterate) begin
      x <= x_next;
      y <= y_next;
      phase <= phase_next;
    end
  end

endmodule
