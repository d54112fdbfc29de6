// Tile port events for the pacing cases bench, bound into every correlator_tile

module tile_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        sample_write,
  input logic        buffer_start,
  input logic        dump_valid,
  input logic        dump_ready,
  input logic [2:0]  dump_beat,
  input logic [13:0] report,
  input logic        update_valid,
  input logic        update_ready,
  input logic [2:0]  update_channel,
  input logic [4:0]  update_address,
  input logic        update_bit,
  input logic        swapping
);

  int tile;
  logic reset_before;

  // the tile's number from its instance name (u_tile0 to u_tile3)
  initial begin
    string path;
    path = $sformatf("%m");
    tile = -1;
    for (int index = 0; index + 6 < path.len(); index++)
      if (tile < 0 && path.substr(index, index + 5) == "u_tile" && path.getc(index + 6) inside {["0":"3"]})
        tile = path.getc(index + 6) - "0";
    if (tile < 0 || tile > 3)
      $display("BENCH FAIL tile probe cannot tell its tile from %s", path);
    reset_before = 1'b0;
  end

  // Signals are taken at the falling edge, for the rising edge that follows
  always @(negedge clk) begin
    longint taken;
    taken = pacing_cases_tb.edge_count + 1;
    if (rst_n === 1'b1 && reset_before !== 1'b1)
      pacing_cases_tb.note_release(tile, pacing_cases_tb.edge_count);
    reset_before = rst_n;
    if (rst_n === 1'b1) begin
      if (sample_write === 1'b1 && buffer_start === 1'b1)
        pacing_cases_tb.note_buffer_start(tile, taken);
      if (update_valid === 1'b1 && update_ready === 1'b1)
        pacing_cases_tb.note_beat(tile, taken, update_channel, update_address, update_bit, swapping === 1'b1);
      if (dump_valid === 1'b1 && dump_ready === 1'b1 && dump_beat == 3'd7)
        pacing_cases_tb.note_report(tile, taken, report[12:0], report[13]);
      else if (dump_valid === 1'b1 && dump_ready === 1'b1 && dump_beat == 3'd0)
        pacing_cases_tb.note_dump(tile, taken);
      pacing_cases_tb.swapping[tile] = swapping === 1'b1;
    end
  end

endmodule
