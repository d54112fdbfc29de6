// Dump beats of the sums and the schedule report, held until taken
module dump_port
  import tracker_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [SUMS*SUM_WIDTH-1:0]      sum_vector,
  input  logic                           dump_request,
  input  logic [2:0]                     channel,
  input  logic                           report_request,
  input  logic [13:0]                    report,
  output logic                           port_idle,
  output logic                           dump_done,
  output logic                           dump_valid,
  input  logic                           dump_ready,
  output logic [2:0]                     dump_channel,
  output logic [2:0]                     dump_beat,
  output logic [DUMP_WIDTH-1:0]          dump_data
);

  logic beat_taken;
  logic final_beat;
  logic [2:0] next_beat;
  logic [8*DUMP_WIDTH-1:0] beats;

  assign beats = {(2*DUMP_WIDTH)'(0), sum_vector};
  assign beat_taken = dump_valid && dump_ready;
  assign final_beat = dump_beat == 3'(DUMP_BEATS - 1) || dump_beat == REPORT_BEAT;
  assign next_beat = dump_beat + 3'd1;
  assign port_idle = !dump_valid;

  // Handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_done <= 1'b0;
    end else begin
      dump_done <= beat_taken && dump_beat == 3'(DUMP_BEATS - 1);
      if (!dump_valid) begin
        dump_valid <= dump_request || report_request;
      end else if (dump_ready && final_beat) begin
        dump_valid <= 1'b0;
      end
    end
  end

  // Clock the beat registers through a gate to keep dump_ready off the
  // enables of some 110 flops. The gate opens when a beat is taken or a new
  // dump or report is loaded.
  logic beat_enable;
  logic beat_clk;

  assign beat_enable = dump_valid ? dump_ready : (dump_request || report_request);

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // Beat registers
  // After the last beat the data returns to zero, which keeps unknown sums
  // off the port.
  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_channel <= 3'd0;
      dump_beat <= 3'd0;
      dump_data <= '0;
    end else if (!dump_valid) begin
      dump_channel <= dump_request ? channel : 3'd0;
      dump_beat <= dump_request ? 3'd0 : REPORT_BEAT;
      dump_data <= dump_request ? sum_vector[DUMP_WIDTH-1:0] : DUMP_WIDTH'(report);
    end else begin
      dump_beat <= next_beat;
      dump_data <= final_beat ? '0 : beats[DUMP_WIDTH*next_beat +: DUMP_WIDTH];
    end
  end

endmodule
