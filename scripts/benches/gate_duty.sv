// Enable duty of every clock gate in one testbench run. Bound into the
// clock_gate wrapper by make gate-duty; not part of the design. At the end of
// the run each gate prints the clk cycles in which its enable was high, and
// all clk cycles, which scripts/gate_duty.py turns into the duty table.
module gate_duty (
  input logic clk,
  input logic enable
);

  longint unsigned cycles = 0;
  longint unsigned enabled = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable === 1'b1) begin
      enabled <= enabled + 1;
    end
  end

  final begin
    $display("GATE DUTY %m %0d %0d", enabled, cycles);
  end

endmodule

bind clock_gate gate_duty u_gate_duty (.clk(clk), .enable(enable));
