// The sample side packs four samples into a word and writes it into a four-word FIFO whose
// Gray-coded pointers cross into the core clock through synchronizers. A word that finds the
// FIFO full is dropped and raises a flag that is held until the core side has seen it, so a
// drop is not lost while the core clock is stopped. Both sides are reset when either domain
// is reset, which flushes the FIFO.
module sample_crossing (
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic        sample_valid,
  input  logic [3:0]  sample_i,
  input  logic [3:0]  sample_q,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush_rst_n,
  input  logic        clear_overflow,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        overflow
);

  logic        valid_in;
  logic [7:0]  sample_in;
  logic [1:0]  sample_count;
  logic [23:0] partial_word;
  logic        word_done;
  logic [31:0] memory [4];
  logic [2:0]  write_gray;
  logic [2:0]  write_binary;
  logic [2:0]  write_binary_next;
  logic [2:0]  write_gray_synced;
  logic [2:0]  read_gray;
  logic [2:0]  read_binary;
  logic [2:0]  read_binary_next;
  logic [2:0]  read_gray_synced;
  logic        full;
  logic        empty;
  logic        dropped;
  logic        dropped_synced;
  logic        drop_seen;
  logic        read_clk;

  // input registers
  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      valid_in <= 1'b0;
    end else begin
      valid_in <= sample_valid;
    end
  end

  always_ff @(posedge sample_clk) begin
    sample_in <= {sample_q, sample_i};
  end

  // packing
  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      sample_count <= 2'd0;
    end else if (valid_in) begin
      sample_count <= sample_count + 2'd1;
    end
  end

  always_ff @(posedge sample_clk) begin
    if (valid_in) begin
      partial_word <= {sample_in, partial_word[23:8]};
    end
  end

  assign word_done = valid_in && sample_count == 2'd3;

  // write side
  assign write_binary = {write_gray[2], write_gray[2] ^ write_gray[1], ^write_gray};
  assign write_binary_next = write_binary + 3'd1;
  assign full = write_gray == {~read_gray_synced[2:1], read_gray_synced[0]};

  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      write_gray <= 3'd0;
    end else if (word_done && !full) begin
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge sample_clk) begin
    if (word_done && !full) begin
      memory[write_binary[1:0]] <= {sample_in, partial_word};
    end
  end

  // pointer synchronizers
  for (genvar b = 0; b < 3; b++) begin : g_pointer_sync
    sync_cell u_write_sync (
      .clk      (clk),
      .rst_n    (flush_rst_n),
      .data_in  (write_gray[b]),
      .data_out (write_gray_synced[b])
    );

    sync_cell u_read_sync (
      .clk      (sample_clk),
      .rst_n    (sample_rst_n),
      .data_in  (read_gray[b]),
      .data_out (read_gray_synced[b])
    );
  end

  // read side
  assign read_binary = {read_gray[2], read_gray[2] ^ read_gray[1], ^read_gray};
  assign read_binary_next = read_binary + 3'd1;
  assign empty = read_gray == write_gray_synced;

  always_ff @(posedge clk or negedge flush_rst_n) begin
    if (!flush_rst_n) begin
      read_gray <= 3'd0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= !empty;
      if (!empty) begin
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

  // The read word is qualified by the synchronized pointer at the gate's enable.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (!empty),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    word_data <= memory[read_binary[1:0]];
  end

  // overflow flag
  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      dropped <= 1'b0;
    end else if (word_done && full) begin
      dropped <= 1'b1;
    end else if (drop_seen) begin
      dropped <= 1'b0;
    end
  end

  sync_cell u_drop_sync (
    .clk      (clk),
    .rst_n    (flush_rst_n),
    .data_in  (dropped),
    .data_out (dropped_synced)
  );

  sync_cell u_seen_sync (
    .clk      (sample_clk),
    .rst_n    (sample_rst_n),
    .data_in  (dropped_synced),
    .data_out (drop_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (dropped_synced) begin
      overflow <= 1'b1;
    end else if (clear_overflow) begin
      overflow <= 1'b0;
    end
  end

endmodule
