// Ping-pong sample buffer: one SRAM is written while the other is replayed
module sample_buffer
  import tracker_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [31:0]            sample_word,
  input  logic                   sample_write,
  input  logic                   buffer_start,
  input  logic                   read_request,
  input  logic                   read_restart,
  input  logic [10:0]            read_sample,
  output logic                   buffer_complete,
  output logic [LANES*8-1:0]     replay_samples
);

  // Write side
  // A buffer counts as complete only when all 512 words were written since
  // its first word, so a partial buffer after a FIFO flush is rewritten.
  logic write_bank;
  logic [8:0] write_address;
  logic buffer_full;
  logic bank_switch;
  logic [8:0] address_next;

  assign bank_switch = sample_write && buffer_start && buffer_full;
  assign address_next = (sample_write && buffer_start) ? 9'd0 : write_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_complete <= 1'b0;
    end else begin
      buffer_complete <= bank_switch;
    end
  end

  // Write position, clocked only on a sample word
  // The gate is also open while rst_n is asserted, so that the reset acts at a
  // clock edge as it did on the free clock.
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (sample_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      write_address <= 9'd0;
      buffer_full <= 1'b0;
    end else begin
      if (bank_switch) begin
        write_bank <= ~write_bank;
      end
      write_address <= address_next + 9'd1;
      buffer_full <= (address_next == 9'd511);
    end
  end

  // Word that holds the last sample of the step
  logic [8:0] read_address;

  assign read_address = 9'((12'(read_sample) + 12'(LANES - 1)) >> 2);

  // SRAM inputs, registered beside each macro
  logic [31:0] write_data;
  logic [1:0] bank_select;
  logic [1:0] bank_write;
  logic [8:0] bank_address [2];

  always_ff @(posedge clk) begin
    write_data <= sample_word;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic writing;
    logic reading;
    logic [31:0] read_data;
    logic [31:0] read_data_q;

    assign writing = sample_write && ((bank_switch ? ~write_bank : write_bank) == 1'(bank));
    assign reading = read_request && (write_bank != 1'(bank));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_select[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
      end else begin
        bank_select[bank] <= writing || reading;
        bank_write[bank] <= writing;
      end
    end

    always_ff @(posedge clk) begin
      bank_address[bank] <= writing ? address_next : read_address;
    end

    sram_512x32 u_sram (
      .clk        (clk),
      .select     (bank_select[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (write_data),
      .write_mask (32'hffff_ffff),
      .read_data  (read_data)
    );

    // Read data goes straight into a flop beside the macro
    always_ff @(posedge clk) begin
      read_data_q <= read_data;
    end
  end

  // Replay word, from the bank that was read
  // The bank follows the read, so reads in flight when a buffer completes
  // still take their own bank.
  logic [2:0] read_bank;
  logic [31:0] replay_word;

  always_ff @(posedge clk) begin
    read_bank <= {read_bank[1:0], ~write_bank};
  end

  assign replay_word = read_bank[2] ? g_bank[1].read_data_q : g_bank[0].read_data_q;

  if (LANES == 4) begin : g_direct
    assign replay_samples = replay_word;
  end else begin : g_gearbox
    // A step of two or three samples takes them from a window of the last
    // two words read. A step that needs a new word shifts it in, and the
    // replay of a step after an epoch shifts nothing.
    logic [8:0] last_address;
    logic shift;
    logic [2:0] offset;
    logic shift_stage [3];
    logic [2:0] offset_stage [3];
    logic [63:0] window;
    logic [63:0] window_next;

    assign shift = read_restart || read_address != last_address;
    assign offset = {!(read_sample[1:0] + 2'(LANES - 1) < read_sample[1:0]), read_sample[1:0]};

    always_ff @(posedge clk) begin
      if (read_request) begin
        last_address <= read_address;
      end
      shift_stage[0] <= read_request && shift;
      offset_stage[0] <= offset;
      for (int stage = 1; stage < 3; stage++) begin
        shift_stage[stage] <= shift_stage[stage - 1];
        offset_stage[stage] <= offset_stage[stage - 1];
      end
    end

    // Window, clocked only when a word shifts in
    logic window_clk;

    clock_gate u_window_gate (
      .clk         (clk),
      .enable      (shift_stage[2]),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
      window <= {replay_word, window[63:32]};
    end

    assign window_next = shift_stage[2] ? {replay_word, window[63:32]} : window;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [2:0] position;

      assign position = offset_stage[2] + 3'(lane);
      assign replay_samples[8*lane +: 8] = window_next[8*position +: 8];
    end
  end

endmodule
