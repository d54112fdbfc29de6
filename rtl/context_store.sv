// Context SRAM of the tile's channels and its arbiter. Loop updates and
// set-up writes arrive on the update port and are written two cycles after
// they are taken. They take the SRAM port ahead of the swap engine, which is
// granted the port only in cycles without an update write, and update_ready
// stays high from reset on.
module context_store
  import tracker_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           update_valid,
  output logic                           update_ready,
  input  logic [2:0]                     update_channel,
  input  logic [4:0]                     update_address,
  input  logic [7:0]                     update_mask,
  input  logic [63:0]                    update_data,
  output logic                           swap_grant,
  input  logic                           swap_read,
  input  logic                           swap_write,
  input  logic [2:0]                     swap_channel,
  input  logic [4:0]                     swap_word,
  input  logic [SUMS*SUM_WIDTH-1:0]      sum_vector,
  input  logic [63:0]                    carrier_word,
  input  logic [63:0]                    code_word,
  input  logic [63:0]                    state_low_word,
  input  logic [63:0]                    state_high_word,
  input  logic                           applied,
  output logic [63:0]                    read_data,
  output logic                           control_write,
  output logic [2:0]                     control_channel,
  output logic                           control_enable
);

  // Update beat register
  logic update_pending;
  logic [2:0] pending_channel;
  logic [4:0] pending_address;
  logic [7:0] pending_mask;
  logic [63:0] pending_data;
  logic update_taken;

  assign update_taken = update_valid && update_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_ready <= 1'b0;
      update_pending <= 1'b0;
    end else begin
      update_ready <= 1'b1;
      update_pending <= update_taken;
    end
  end

  // The beat registers load in every cycle, which keeps update_valid off
  // their enables. A taken beat is used in the next cycle, before the next
  // load.
  always_ff @(posedge clk) begin
    pending_channel <= update_channel;
    pending_address <= update_address;
    pending_mask <= update_mask;
    pending_data <= update_data;
  end

  // Control word
  assign control_write = update_pending && pending_address == 5'(CTX_CONTROL);
  assign control_channel = pending_channel;
  assign control_enable = pending_data[0];

  // Saved words of the swap engine
  logic [1023:0] sum_words;
  logic [63:0] save_data;

  assign sum_words = {(1024 - SUMS*SUM_WIDTH)'(0), sum_vector};

  always_comb begin
    case (swap_word)
      5'(CTX_CARRIER):   save_data = carrier_word;
      5'(CTX_CODE):      save_data = code_word;
      5'(CTX_LFSR_LOW):  save_data = state_low_word;
      5'(CTX_LFSR_HIGH): save_data = state_high_word;
      5'(CTX_APPLIED):   save_data = {63'd0, applied};
      default:           save_data = sum_words[64*swap_word[3:0] +: 64];
    endcase
  end

  // SRAM inputs
  logic update_write;
  logic sram_select;
  logic sram_write;
  logic [7:0] sram_address;
  logic [63:0] sram_data;
  logic [63:0] sram_mask;

  assign update_write = update_pending && pending_address < 5'(CTX_INIT_CARRIER + 1);

  // The swap engine holds its access in a cycle with an update write. A load
  // that read the word before the update reached the port keeps the old value,
  // so the update is taken at the channel's next pass.
  assign swap_grant = !update_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_select <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_select <= update_write || swap_read || swap_write;
      sram_write <= update_write || swap_write;
    end
  end

  always_ff @(posedge clk) begin
    if (update_write) begin
      sram_address <= {pending_channel, pending_address};
      sram_data <= pending_data;
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        sram_mask[8*byte_index +: 8] <= {8{pending_mask[byte_index]}};
      end
    end else begin
      sram_address <= {swap_channel, swap_word};
      sram_data <= save_data;
      sram_mask <= 64'hffff_ffff_ffff_ffff;
    end
  end

  logic [63:0] sram_read_data;

  sram_256x64 u_sram (
    .clk        (clk),
    .select     (sram_select),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_data),
    .write_mask (sram_mask),
    .read_data  (sram_read_data)
  );

  // Read data goes straight into a flop beside the macro
  always_ff @(posedge clk) begin
    read_data <= sram_read_data;
  end

endmodule
