// Reset testbench of the correlator tile, driving clock and reset only
`timescale 1ns / 1ps
module reset_tile_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         dump_valid;
  logic [2:0]   dump_channel;
  logic [2:0]   dump_beat;
  logic [103:0] dump_data;
  logic         update_ready;
  logic         setup_ready;
  logic [3:0]   scan_out;

  correlator_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_word    (32'd0),
    .sample_write   (1'b0),
    .buffer_start   (1'b0),
    .dump_valid     (dump_valid),
    .dump_ready     (1'b0),
    .dump_channel   (dump_channel),
    .dump_beat      (dump_beat),
    .dump_data      (dump_data),
    .update_valid   (1'b0),
    .update_ready   (update_ready),
    .update_channel (3'd0),
    .update_address (5'd0),
    .update_mask    (8'd0),
    .update_data    (64'd0),
    .update_setup   (1'b0),
    .setup_ready    (setup_ready),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  always #4.1665 clk = ~clk;

  bit checking = 1'b0;
  int checks = 0;
  int unknown = 0;

  always @(posedge clk) begin
    #1;
    if (checking) begin
      checks++;
      if ($isunknown({dump_valid, update_ready, setup_ready, dump_beat, dump_channel})) begin
        unknown++;
        if (unknown <= 10) begin
          $display("unknown at %0t: dump_valid %b update_ready %b setup_ready %b dump_beat %b dump_channel %b",
                   $time, dump_valid, update_ready, setup_ready, dump_beat, dump_channel);
        end
      end
    end
  end

  initial $timeformat(-9, 1, " ns", 1);

  // Power-up reset falls just after time 0. A flop behind a closed clock gate
  // sees no clock edge during reset, and the RTL's asynchronous reset acts on
  // the falling edge, as the reset pin of the cell does on its level.
  initial begin
    #1;
    rst_n = 1'b0;
  end

  initial begin
    repeat (4) @(posedge clk);
    checking = 1'b1;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (300) @(posedge clk);
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    repeat (100) @(posedge clk);

    if (unknown > 0 || checks == 0) begin
      $error("reset_xcheck correlator_tile: %0d of %0d checks found an unknown control output", unknown, checks);
    end else begin
      $display("reset_xcheck correlator_tile: PASS, %0d checks", checks);
    end
    $finish;
  end

endmodule
