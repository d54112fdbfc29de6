// Carrier wipe-off and code multiplication of one sample
module lane
  import tracker_pkg::*;
(
  input  logic                   clk,
  input  logic [7:0]             sample,
  input  logic                   enable,
  input  logic [15:0]            carrier,
  input  logic [11:0]            chips,
  output logic [SUMS*8-1:0]      products,
  output logic [SUMS-1:0]        corrections
);

  logic signed [8:0] sample_i;
  logic signed [8:0] sample_q;

  assign sample_i = 9'(signed'(sample[3:0]));
  assign sample_q = 9'(signed'(sample[7:4]));

  // Wipe-off of both sidebands
  // The carrier input holds cosine and sine of E5a in bits 7:0 and of E5b in
  // bits 15:8.
  logic signed [8:0] wiped [4];

  for (genvar band = 0; band < 2; band++) begin : g_band
    logic signed [8:0] cosine;
    logic signed [8:0] sine;

    assign cosine = 9'(signed'(carrier[8*band +: 4]));
    assign sine = 9'(signed'(carrier[8*band + 4 +: 4]));
    assign wiped[2*band] = sample_i * cosine + sample_q * sine;
    assign wiped[2*band + 1] = sample_q * cosine - sample_i * sine;
  end

  // Wiped samples stay within -112 to 112, so bit 8 is a copy of bit 7 and
  // is not stored. A masked lane holds zeros and adds nothing.
  logic [7:0] wiped_q [4];
  logic [11:0] chips_q;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      wiped_q[index] <= enable ? wiped[index][7:0] : 8'd0;
    end
    chips_q <= enable ? chips : 12'd0;
  end

  // Code multiplication
  // Sum x = 8t + 4b + 2d + r takes component r of sideband b times the chip
  // of tap t of code 2b + d. A chip of 1 negates in ones' complement, and the
  // missing +1 goes to the accumulator as a correction bit.
  for (genvar x = 0; x < SUMS; x++) begin : g_product
    localparam int TAP = x / 8;
    localparam int BAND = (x / 4) % 2;
    localparam int CODE = 2*BAND + (x / 2) % 2;
    localparam int COMPONENT = x % 2;

    logic chip;

    assign chip = chips_q[4*TAP + CODE];
    assign products[8*x +: 8] = wiped_q[2*BAND + COMPONENT] ^ {8{chip}};
    assign corrections[x] = chip;
  end

endmodule
