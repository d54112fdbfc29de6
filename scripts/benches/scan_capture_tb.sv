// Scan capture testbench for chosen clock gates of a level's final netlist
`timescale 1ns / 1ps
module scan_capture_tb;

  // Chains, gates and their flops, written by scan_capture_sim
  `include "scan_capture_setup.svh"

  logic              clk = 1'b0;
  logic              sample_clk = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_capture_dut.svh"

  logic pattern  [CHAINS][LONGEST];
  logic unloaded [CHAINS][LONGEST];
  logic before_d [FLOPS];
  logic before_q [FLOPS];

  int trials = 200;
  int seed = 1;
  int failures = 0;
  int passes = 0;

  // One shift cycle of every clock at 25 MHz
  task automatic shift_cycle();
    #20 clk = 1'b1;
    sample_clk = 1'b1;
    #20 clk = 1'b0;
    sample_clk = 1'b0;
  endtask

  // A bit driven at falling edge n sits LONGEST - 1 - n flops along its chain
  // after the last shift, so the far end of each chain is driven first.
  task automatic load();
    scan_en = 1'b1;
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = LONGEST - 1 - cycle;
        scan_in[chain] = (index < LENGTHS[chain]) ? pattern[chain][index] : 1'b0;
      end
      shift_cycle();
    end
  endtask

  task automatic unload();
    scan_en = 1'b1;
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < LENGTHS[chain]) begin
          unloaded[chain][LENGTHS[chain] - 1 - cycle] = scan_out[chain];
        end
      end
      #15 clk = 1'b1;
      sample_clk = 1'b1;
      #20 clk = 1'b0;
      sample_clk = 1'b0;
    end
  endtask

  // Loads random patterns until the gate's enable has the wanted value. With
  // the enable high, at least one flop's D must differ from its Q, so that a
  // load is seen. With it low the same is sought for a few patterns, but an
  // enable whose flops keep their own conditions inside holds every D equal
  // to its Q, and then the last pattern is taken.
  task automatic capture(input int gate, input logic want);
    automatic int first = GATE_FIRST[gate];
    automatic int last = GATE_FIRST[gate] + GATE_FLOPS[gate];
    automatic int lows = 0;
    automatic int found = 0;
    automatic int tried = 0;
    automatic int differ = 0;
    automatic int unknown = 0;
    automatic int changed = 0;
    automatic int wrong = 0;
    automatic logic enable;
    automatic logic test_enable;

    for (tried = 1; tried <= trials && !found; tried++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int index = 0; index < LENGTHS[chain]; index++) begin
          pattern[chain][index] = 1'($urandom());
        end
      end
      load();
      scan_en = 1'b0;
      scan_in = '0;
      #10;
      enable = gate_enable(gate);
      differ = 0;
      unknown = 0;
      for (int flop = first; flop < last; flop++) begin
        before_d[flop] = flop_d(flop);
        before_q[flop] = flop_q(flop);
        if (before_q[flop] !== pattern[FLOP_CHAIN[flop]][FLOP_POSITION[flop]]) begin
          $error("scan_capture: %s holds %b after the load, loaded %b", FLOP_NAMES[flop],
                 before_q[flop], pattern[FLOP_CHAIN[flop]][FLOP_POSITION[flop]]);
          $finish;
        end
        if ($isunknown(before_d[flop])) begin
          unknown++;
        end else if (before_d[flop] !== before_q[flop]) begin
          differ++;
        end
      end
      if (enable === want) begin
        lows += !want;
        found = want ? (differ > 0 && unknown == 0) : (differ > 0 || lows >= 8);
      end
    end
    tried--;
    test_enable = gate_test_enable(gate);

    if (!found) begin
      failures++;
      $display("capture %s enable %b: FAIL, no pattern in %0d loads", GATE_NAMES[gate], want, tried);
      scan_en = 1'b1;
      return;
    end

    // capture pulse
    #10 clk = 1'b1;
    #20 clk = 1'b0;
    #5 scan_en = 1'b1;
    unload();

    for (int flop = first; flop < last; flop++) begin
      automatic logic after = unloaded[FLOP_CHAIN[flop]][FLOP_POSITION[flop]];
      automatic logic expected = want ? before_d[flop] : before_q[flop];
      changed += (after !== before_q[flop]);
      if (after !== expected) begin
        wrong++;
        if (wrong <= 3) begin
          $display("flop %s: loaded %b, D %b, unloaded %b", FLOP_NAMES[flop], before_q[flop],
                   before_d[flop], after);
        end
      end
    end

    $write("capture %s enable %b: ", GATE_NAMES[gate], want);
    if (wrong > 0) begin
      failures++;
      $write("FAIL, %0d of %0d flops %s", wrong, last - first, want ? "missed their D" : "did not hold");
    end else if (want && changed == 0) begin
      failures++;
      $write("FAIL, no flop changed");
    end else begin
      passes++;
      $write("%s", (!want && differ == 0) ? "PASS, hold not observable" : "PASS");
    end
    $display(" (pattern %0d, test enable %b, %0d flops, %0d D differ, %0d changed)", tried, test_enable,
             last - first, differ, changed);
  endtask

  initial begin
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    for (int gate = 0; gate < GATES; gate++) begin
      capture(gate, 1'b0);
      capture(gate, 1'b1);
    end

    if (failures > 0) begin
      $error("scan_capture: %0d of %0d captures failed", failures, 2 * GATES);
    end else begin
      $display("scan_capture: PASS, %0d captures through %0d gates", passes, GATES);
    end
    $finish;
  end

endmodule
