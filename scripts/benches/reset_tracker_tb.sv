// Reset testbench of the top, driving clocks and resets only
`timescale 1ns / 1ps
module reset_tracker_tb;

  logic        clk = 1'b0;
  logic        sample_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axi_aresetn = 1'b1;
  logic        sample_rst_n = 1'b1;
  logic        axi_aclk;
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        irq;
  logic [7:0]  scan_out;

  tracker dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_clk   (sample_clk),
    .sample_rst_n (sample_rst_n),
    .sample_valid (1'b0),
    .sample_i     (4'd0),
    .sample_q     (4'd0),
    .axi_aclk     (axi_aclk),
    .axi_aresetn  (axi_aresetn),
    .axi_awvalid  (1'b0),
    .axi_awready  (axi_awready),
    .axi_awaddr   (16'd0),
    .axi_wvalid   (1'b0),
    .axi_wready   (axi_wready),
    .axi_wdata    (32'd0),
    .axi_wstrb    (4'd0),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (1'b0),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (1'b0),
    .axi_arready  (axi_arready),
    .axi_araddr   (16'd0),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (1'b0),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .epoch_strobe (1'b0),
    .irq          (irq),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  always #4.1665 clk = ~clk;
  always #8.146 sample_clk = ~sample_clk;

  // Control outputs, checked 1 ns after every edge of clk
  bit checking = 1'b0;
  int checks = 0;
  int unknown = 0;
  string phase = "first reset";

  always @(clk) begin
    #1;
    if (checking) begin
      checks++;
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready,
                      axi_rvalid, axi_rresp, irq, axi_aclk, scan_out})) begin
        unknown++;
        if (unknown <= 10) begin
          $display("unknown at %0t (%s): awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b irq %b axi_aclk %b scan_out %b",
                   $time, phase, axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready,
                   axi_rvalid, axi_rresp, irq, axi_aclk, scan_out);
        end
      end
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  initial $timeformat(-9, 1, " ns", 1);

  // Power-up reset falls just after time 0. A flop behind a closed clock gate
  // sees no clock edge during reset, and the RTL's asynchronous reset acts on
  // the falling edge, as the reset pin of the cell does on its level.
  initial begin
    #1;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    sample_rst_n = 1'b0;
  end

  initial begin
    // Resets are asserted from time 0 and act at once, so outputs are known
    // within a few cycles while the resets are still asserted.
    cycles(4);
    checking = 1'b1;
    cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    sample_rst_n = 1'b1;
    phase = "after release";
    cycles(200);

    // Each reset alone, then released
    phase = "rst_n alone";
    rst_n = 1'b0;
    cycles(20);
    rst_n = 1'b1;
    cycles(100);
    phase = "axi_aresetn alone";
    axi_aresetn = 1'b0;
    cycles(20);
    axi_aresetn = 1'b1;
    cycles(100);
    phase = "sample_rst_n alone";
    sample_rst_n = 1'b0;
    cycles(20);
    sample_rst_n = 1'b1;
    cycles(100);

    if (unknown > 0 || checks == 0) begin
      $error("reset_xcheck tracker: %0d of %0d checks found an unknown control output", unknown, checks);
    end else begin
      $display("reset_xcheck tracker: PASS, %0d checks", checks);
    end
    $finish;
  end

endmodule
