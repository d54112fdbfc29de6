// One pass scheduler feeding the original and the mutated sum bank
module sums_check
  import tracker_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      buffer_complete,
  input  logic                      control_write,
  input  logic [2:0]                control_channel,
  input  logic                      control_enable,
  input  logic                      epoch_found,
  input  logic [1:0]                epoch_lane,
  input  logic                      port_idle,
  input  logic                      dump_done,
  input  logic [LANES*SUMS*8-1:0]   lane_products,
  input  logic [LANES*SUMS-1:0]     lane_corrections,
  input  logic [63:0]               load_data,
  output logic                      mismatch
);

  logic [SUMS*SUM_WIDTH-1:0] gold_sums;
  logic [SUMS*SUM_WIDTH-1:0] gate_sums;

  logic clear_sums;
  logic swap_write;
  logic dump_request;
  logic dirty;
  logic load_valid;
  logic [4:0] load_word;

  pass_scheduler u_pass_scheduler (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .buffer_complete (buffer_complete),
    .control_write   (control_write),
    .control_channel (control_channel),
    .control_enable  (control_enable),
    .epoch_found     (epoch_found),
    .epoch_lane      (epoch_lane),
    .port_idle       (port_idle),
    .dump_done       (dump_done),
    .read_request    (),
    .read_restart    (),
    .read_sample     (),
    .advance         (),
    .short_step      (),
    .carrier_advance (),
    .carrier_short   (),
    .lane_enable     (),
    .swap_read       (),
    .swap_write      (swap_write),
    .swap_channel    (),
    .swap_word       (),
    .load_valid      (load_valid),
    .load_word       (load_word),
    .starting        (),
    .clear_sums      (clear_sums),
    .dump_request    (dump_request),
    .report_request  (),
    .report          ()
  );

  accumulator_bank u_gold (
    .clk              (clk),
    .scan_en          (1'b0),
    .lane_products    (lane_products),
    .lane_corrections (lane_corrections),
    .clear            (clear_sums),
    .load_valid       (load_valid),
    .load_word        (load_word),
    .load_data        (load_data),
    .sum_vector       (gold_sums)
  );

  accumulator_bank_mutant u_gate (
    .clk              (clk),
    .scan_en          (1'b0),
    .lane_products    (lane_products),
    .lane_corrections (lane_corrections),
    .clear            (clear_sums),
    .load_valid       (load_valid),
    .load_word        (load_word),
    .load_data        (load_data),
    .sum_vector       (gate_sums)
  );

  // A core reset leaves the sums dirty until a start pass clears them. The
  // sums must agree whenever they are clean, and the tile must not read them
  // (dump or save) while they are dirty.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty <= 1'b1;
    end else if (clear_sums) begin
      dirty <= 1'b0;
    end
  end

  assign mismatch = (!dirty && gold_sums != gate_sums) || (dirty && (dump_request || swap_write));

endmodule
