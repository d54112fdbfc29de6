// Sample word fan-out to the tiles, with the buffer start of every 512th word
module sample_broadcast
  import tracker_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 word_valid,
  input  logic [31:0]          word_data,
  output logic [TILES*32-1:0]  sample_word,
  output logic [TILES-1:0]     sample_write,
  output logic [TILES-1:0]     buffer_start,
  output logic [15:0]          buffer_count
);

  logic [$clog2(WORDS_PER_BUFFER)-1:0] word_count;

  // The buffer count steps with the last word of a buffer, a word ahead of the
  // next buffer start, so it never lags the tiles, which sample their channel
  // enables two cycles after buffer_start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      buffer_count <= '0;
    end else if (word_valid) begin
      word_count <= word_count + 1'b1;
      if (word_count == '1) begin
        buffer_count <= buffer_count + 16'd1;
      end
    end
  end

  // One register set per tile, placed near its tile, because the tiles sit at the far ends
  // of the two columns and their inputs have only half a cycle.
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_write[t] <= 1'b0;
        buffer_start[t] <= 1'b0;
      end else begin
        sample_write[t] <= word_valid;
        buffer_start[t] <= word_valid && word_count == '0;
      end
    end

    always_ff @(posedge clk) begin
      sample_word[t*32 +: 32] <= word_data;
    end
  end

endmodule
