// The original and the mutated dump port on the same inputs, compared as the dump arbiter reads them
module beats_check
  import tracker_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [SUMS*SUM_WIDTH-1:0] sum_vector,
  input  logic                      dump_request,
  input  logic [2:0]                channel,
  input  logic                      report_request,
  input  logic [13:0]               report,
  input  logic                      dump_ready,
  output logic                      mismatch
);

  logic                  gold_idle;
  logic                  gold_done;
  logic                  gold_valid;
  logic [2:0]            gold_channel;
  logic [2:0]            gold_beat;
  logic [DUMP_WIDTH-1:0] gold_data;
  logic                  gate_idle;
  logic                  gate_done;
  logic                  gate_valid;
  logic [2:0]            gate_channel;
  logic [2:0]            gate_beat;
  logic [DUMP_WIDTH-1:0] gate_data;

  dump_port u_gold (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sum_vector     (sum_vector),
    .dump_request   (dump_request),
    .channel        (channel),
    .report_request (report_request),
    .report         (report),
    .port_idle      (gold_idle),
    .dump_done      (gold_done),
    .dump_valid     (gold_valid),
    .dump_ready     (dump_ready),
    .dump_channel   (gold_channel),
    .dump_beat      (gold_beat),
    .dump_data      (gold_data)
  );

  dump_port_mutant u_gate (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sum_vector     (sum_vector),
    .dump_request   (dump_request),
    .channel        (channel),
    .report_request (report_request),
    .report         (report),
    .port_idle      (gate_idle),
    .dump_done      (gate_done),
    .dump_valid     (gate_valid),
    .dump_ready     (dump_ready),
    .dump_channel   (gate_channel),
    .dump_beat      (gate_beat),
    .dump_data      (gate_data)
  );

  // The arbiter and the loop engine act on a tile's channel, beat and data
  // only for a beat that they take, so only while dump_valid is high.
  assign mismatch = gold_idle != gate_idle || gold_done != gate_done || gold_valid != gate_valid
                    || (gold_valid && {gold_channel, gold_beat, gold_data} != {gate_channel, gate_beat, gate_data});

endmodule
