// Scan shift testbench for a level's final netlist
`timescale 1ns / 1ps
module scan_shift_tb;

  // Chain count and lengths, written by scan_shift_sim
  `include "scan_lengths.svh"

  localparam int EXTRA = 64;

  logic                  clk = 1'b0;
  logic [CHAINS-1:0]     scan_in = '0;
  wire  [CHAINS-1:0]     scan_out;
  logic [CHAINS-1:0]     stream [$];

  `SCAN_DUT dut (
    .clk          (clk),
    .rst_n        (1'b1),
`ifdef SCAN_TOP_PORTS
    .sample_clk   (clk),
    .sample_rst_n (1'b1),
    .axi_aresetn  (1'b1),
    .test_mode    (1'b1),
`endif
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Shift mode runs every clock at 25 MHz.
  always #20 clk = ~clk;

  int longest;
  int errors = 0;
  int compared = 0;

  initial begin
    longest = 0;
    foreach (LENGTHS[chain]) begin
      longest = (LENGTHS[chain] > longest) ? LENGTHS[chain] : longest;
    end

    // A bit driven at falling edge n must be on scan_out at falling edge
    // n + length, after one rising edge per flop.
    for (int cycle = 0; cycle <= longest + EXTRA; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int sent = cycle - LENGTHS[chain];
        if (sent >= 0 && sent < EXTRA) begin
          compared++;
          if (scan_out[chain] !== stream[sent][chain]) begin
            errors++;
            if (errors <= 10) begin
              $display("chain %0d: bit %0d came out as %b after %0d cycles, sent %b",
                       chain, sent, scan_out[chain], LENGTHS[chain], stream[sent][chain]);
            end
          end
        end
      end
      scan_in = CHAINS'($urandom());
      stream.push_back(scan_in);
    end
    @(negedge clk);

    if (errors > 0 || compared == 0) begin
      $error("scan_shift: %0d of %0d bits wrong", errors, compared);
    end else begin
      $display("scan_shift: PASS, %0d bits through %0d chains", compared, CHAINS);
    end
    $finish;
  end

endmodule
