// Context SRAM of the tile's channels and its arbiter. The swap engine has
// the SRAM port whenever it asks. An update or setup beat is written two
// cycles after it is taken when the port is free in its write cycle and no
// earlier beat waits, and otherwise waits in a hold and is written in the
// first cycles without a swap access, in the order in which beats were taken.
module context_store
  import tracker_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           update_valid,
  output logic                           update_ready,
  input  logic [2:0]                     update_channel,
  input  logic [4:0]                     update_address,
  input  logic [7:0]                     update_mask,
  input  logic [63:0]                    update_data,
  input  logic                           update_setup,
  output logic                           setup_ready,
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
  logic pending_setup;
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
    pending_setup <= update_setup;
  end

  // Beat order
  // A beat goes straight to the port only when the swap engine leaves it free
  // and nothing is held, and otherwise joins the holds. The loop update hold
  // has a slot per word (14, 15 and 16, written in that order), and the setup
  // hold a context write and a control write. setup_first tells which of the
  // two holds was filled first.
  logic port_free;
  logic [2:0] loop_held;
  logic setup_context_held;
  logic setup_control_held;
  logic setup_first;
  logic loop_any;
  logic setup_any;
  logic from_setup;
  logic issue_held;
  logic issue_pending;
  logic hold_pending;

  assign port_free = !swap_read && !swap_write;
  assign loop_any = |loop_held;
  assign setup_any = setup_context_held || setup_control_held;
  assign from_setup = setup_any && (setup_first || !loop_any);
  assign issue_held = port_free && (loop_any || setup_any);
  assign issue_pending = port_free && !loop_any && !setup_any && update_pending;
  assign hold_pending = update_pending && !issue_pending;

  // Hold loads
  logic loop_rates_load;
  logic loop_code_rate_load;
  logic loop_adjust_load;
  logic setup_context_load;
  logic setup_control_load;
  logic pending_control;

  assign pending_control = pending_address == 5'(CTX_CONTROL);
  assign loop_rates_load = hold_pending && !pending_setup && pending_address == 5'(CTX_CARRIER_RATES);
  assign loop_code_rate_load = hold_pending && !pending_setup && pending_address == 5'(CTX_CODE_RATE);
  assign loop_adjust_load = hold_pending && !pending_setup && !loop_rates_load && !loop_code_rate_load;
  assign setup_context_load = hold_pending && pending_setup && !pending_control;
  assign setup_control_load = hold_pending && pending_setup && pending_control;

  // Hold releases
  logic [2:0] loop_release;
  logic setup_context_release;
  logic setup_control_release;

  always_comb begin
    loop_release = 3'b000;
    setup_context_release = 1'b0;
    setup_control_release = 1'b0;
    if (issue_held && from_setup) begin
      setup_context_release = setup_context_held;
      setup_control_release = !setup_context_held;
    end else if (issue_held) begin
      if (loop_held[0]) begin
        loop_release = 3'b001;
      end else if (loop_held[1]) begin
        loop_release = 3'b010;
      end else begin
        loop_release = 3'b100;
      end
    end
  end

  // Hold flags
  logic [2:0] loop_held_next;
  logic setup_context_next;
  logic setup_control_next;
  logic [2:0] loop_left;
  logic setup_left;

  assign loop_left = loop_held & ~loop_release;
  assign setup_left = (setup_context_held && !setup_context_release) || (setup_control_held && !setup_control_release);
  assign loop_held_next = loop_left | {loop_adjust_load, loop_code_rate_load, loop_rates_load};
  assign setup_context_next = (setup_context_held && !setup_context_release) || setup_context_load;
  assign setup_control_next = (setup_control_held && !setup_control_release) || setup_control_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_held <= 3'b000;
      setup_context_held <= 1'b0;
      setup_control_held <= 1'b0;
      setup_first <= 1'b0;
      setup_ready <= 1'b0;
    end else begin
      loop_held <= loop_held_next;
      setup_context_held <= setup_context_next;
      setup_control_held <= setup_control_next;
      if ((setup_context_load || setup_control_load) && !setup_left) begin
        setup_first <= loop_left == 3'b000;
      end else if ((loop_rates_load || loop_code_rate_load || loop_adjust_load) && loop_left == 3'b000) begin
        setup_first <= setup_left;
      end
      setup_ready <= !setup_context_next && !setup_control_next;
    end
  end

  // Loop update hold
  logic loop_rates_clk;
  logic loop_code_rate_clk;
  logic loop_adjust_clk;
  logic [2:0] loop_channel;
  logic [63:0] loop_rates;
  logic [31:0] loop_code_rate;
  logic [39:0] loop_adjust;

  clock_gate u_loop_rates_gate (
    .clk         (clk),
    .enable      (loop_rates_load),
    .test_enable (scan_en),
    .gated_clk   (loop_rates_clk)
  );

  clock_gate u_loop_code_rate_gate (
    .clk         (clk),
    .enable      (loop_code_rate_load),
    .test_enable (scan_en),
    .gated_clk   (loop_code_rate_clk)
  );

  clock_gate u_loop_adjust_gate (
    .clk         (clk),
    .enable      (loop_adjust_load),
    .test_enable (scan_en),
    .gated_clk   (loop_adjust_clk)
  );

  always_ff @(posedge loop_rates_clk) begin
    loop_rates <= pending_data;
  end

  always_ff @(posedge loop_code_rate_clk) begin
    loop_code_rate <= pending_data[31:0];
  end

  always_ff @(posedge loop_adjust_clk) begin
    loop_adjust <= pending_data[39:0];
  end

  always_ff @(posedge clk) begin
    if (loop_rates_load || loop_code_rate_load || loop_adjust_load) begin
      loop_channel <= pending_channel;
    end
  end

  // Setup hold
  logic setup_context_clk;
  logic [2:0] setup_channel;
  logic [4:0] setup_address;
  logic [7:0] setup_mask;
  logic [63:0] setup_data;
  logic [2:0] setup_control_channel;
  logic setup_control_enable;

  clock_gate u_setup_context_gate (
    .clk         (clk),
    .enable      (setup_context_load),
    .test_enable (scan_en),
    .gated_clk   (setup_context_clk)
  );

  always_ff @(posedge setup_context_clk) begin
    setup_channel <= pending_channel;
    setup_address <= pending_address;
    setup_mask <= pending_mask;
    setup_data <= pending_data;
  end

  always_ff @(posedge clk) begin
    if (setup_control_load) begin
      setup_control_channel <= pending_channel;
      setup_control_enable <= pending_data[0];
    end
  end

  // Beat to the port
  logic beat_valid;
  logic [2:0] beat_channel;
  logic [4:0] beat_address;
  logic [7:0] beat_mask;
  logic [63:0] beat_data;

  always_comb begin
    beat_valid = issue_held || issue_pending;
    beat_channel = pending_channel;
    beat_address = pending_address;
    beat_mask = pending_mask;
    beat_data = pending_data;
    if (issue_held && from_setup && setup_context_held) begin
      beat_channel = setup_channel;
      beat_address = setup_address;
      beat_mask = setup_mask;
      beat_data = setup_data;
    end else if (issue_held && from_setup) begin
      beat_channel = setup_control_channel;
      beat_address = 5'(CTX_CONTROL);
      beat_mask = 8'h01;
      beat_data = {63'd0, setup_control_enable};
    end else if (issue_held && loop_held[0]) begin
      beat_channel = loop_channel;
      beat_address = 5'(CTX_CARRIER_RATES);
      beat_mask = 8'hff;
      beat_data = loop_rates;
    end else if (issue_held && loop_held[1]) begin
      beat_channel = loop_channel;
      beat_address = 5'(CTX_CODE_RATE);
      beat_mask = 8'h0f;
      beat_data = {32'd0, loop_code_rate};
    end else if (issue_held) begin
      beat_channel = loop_channel;
      beat_address = 5'(CTX_ADJUST);
      beat_mask = 8'h1f;
      beat_data = {24'd0, loop_adjust};
    end
  end

  // Control word
  assign control_write = beat_valid && beat_address == 5'(CTX_CONTROL);
  assign control_channel = beat_channel;
  assign control_enable = beat_data[0];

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

  assign update_write = beat_valid && beat_address < 5'(CTX_INIT_CARRIER + 1);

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
      sram_address <= {beat_channel, beat_address};
      sram_data <= beat_data;
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        sram_mask[8*byte_index +: 8] <= {8{beat_mask[byte_index]}};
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
