// Round-robin arbiter over the tiles' dump ports
module dump_arbiter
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
  input  logic         allow,
  output logic         take,
  output logic [1:0]   tile,
  output logic [2:0]   channel,
  output logic [2:0]   beat,
  output logic [103:0] data,
  output logic         serving,
  input  logic         clear_latency,
  input  logic         clear_schedule_overrun,
  output logic [12:0]  schedule_max,
  output logic         schedule_overrun
);

  logic [1:0] pick;
  logic       requested;
  logic       last_beat;
  logic       report;
  logic       schedule_raise;
  logic       schedule_clk;

  // next tile after the one served last
  always_comb begin
    pick = tile;
    requested = 1'b0;
    for (int offset = 4; offset >= 1; offset--) begin
      if (dump_valid[2'(tile + 2'(offset))]) begin
        pick = 2'(tile + 2'(offset));
        requested = 1'b1;
      end
    end
  end

  assign serving = |dump_ready;
  assign take = |(dump_valid & dump_ready);
  assign channel = dump_channel[tile*3 +: 3];
  assign beat = dump_beat[tile*3 +: 3];
  assign data = dump_data[tile*DUMP_WIDTH +: DUMP_WIDTH];
  assign last_beat = (beat == 3'(DUMP_BEATS - 1)) || (beat == REPORT_BEAT);
  assign report = take && (beat == REPORT_BEAT);

  // grant and release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_ready <= '0;
      tile <= 2'd3;
    end else if (!serving && allow && requested) begin
      dump_ready <= 4'b0001 << pick;
      tile <= pick;
    end else if (take && last_beat) begin
      dump_ready <= '0;
    end
  end

  // schedule reports
  // A report in the same cycle as a clear is kept, as if the clear came first.
  assign schedule_raise = report && (clear_latency || data[12:0] > schedule_max);

  // The gate is also open in reset, so that the maximum takes its reset at a clock edge.
  clock_gate u_schedule_gate (
    .clk         (clk),
    .enable      (schedule_raise || clear_latency || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (schedule_clk)
  );

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_max <= '0;
    end else if (schedule_raise) begin
      schedule_max <= data[12:0];
    end else begin
      schedule_max <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_overrun <= 1'b0;
    end else if (report && data[13]) begin
      schedule_overrun <= 1'b1;
    end else if (clear_schedule_overrun) begin
      schedule_overrun <= 1'b0;
    end
  end

endmodule
