// The AXI4-Lite slave and register file handle one write and one read at a time. Register
// reads answer in the cycle after the address is taken, and RESULT reads wait for the result
// store in the core clock domain. The core-side flags at the end run on clk, which is
// synchronous to axi_clk, and axi_edge marks the clk cycles that end on an axi_clk edge.
// While the core is in reset the address channels stay closed, and a RESULT read that was
// already taken completes with zero. The core reset is asserted asynchronously, so the slave
// takes the core's state through one synchronizer and every flop here sees it change at the
// same edge. Only the address readies follow the core reset at once, by their own clear.
module axi_slave
  import tracker_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_alive,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_edge,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic [15:0] k_c1,
  output logic [15:0] k_c2,
  output logic [15:0] k_s1,
  output logic [15:0] k_s2,
  output logic [15:0] k_d1,
  output logic [15:0] k_d2,
  output logic [3:0]  code_shift,
  output logic [15:0] k_res,
  output logic [31:0] adj_step,
  output logic        setup_request,
  output logic [4:0]  setup_word,
  output logic [4:0]  setup_channel,
  output logic [1:0]  setup_target,
  output logic [63:0] setup_data,
  output logic [7:0]  setup_mask,
  input  logic        setup_done,
  input  logic        irq,
  input  logic        result_overrun,
  input  logic        sample_overflow,
  input  logic        schedule_overrun,
  input  logic        early_swap,
  input  logic        record_dropped,
  input  logic        read_bank,
  input  logic [15:0] epoch_count,
  input  logic [7:0]  loop_latency,
  input  logic [12:0] schedule_max,
  input  logic [23:0] channel_enable,
  input  logic [15:0] buffer_count,
  output logic        clear_irq,
  output logic        clear_result_overrun,
  output logic        clear_sample_overflow,
  output logic        clear_schedule_overrun,
  output logic        clear_early_swap,
  output logic        clear_record_dropped,
  output logic        clear_latency,
  output logic        result_request,
  output logic        result_bank,
  output logic [8:0]  result_address,
  input  logic        result_done,
  input  logic [31:0] result_data
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONFIG = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_CLEAR = 16'h000c;
  localparam logic [15:0] ADDRESS_EPOCH = 16'h0010;
  localparam logic [15:0] ADDRESS_LOOP_LATENCY = 16'h0014;
  localparam logic [15:0] ADDRESS_SCHEDULE_MAX = 16'h0018;
  localparam logic [15:0] ADDRESS_CHANNEL_ENABLE = 16'h001c;
  localparam logic [15:0] ADDRESS_K_C1 = 16'h0020;
  localparam logic [15:0] ADDRESS_K_C2 = 16'h0024;
  localparam logic [15:0] ADDRESS_K_S1 = 16'h0028;
  localparam logic [15:0] ADDRESS_K_S2 = 16'h002c;
  localparam logic [15:0] ADDRESS_K_D1 = 16'h0030;
  localparam logic [15:0] ADDRESS_K_D2 = 16'h0034;
  localparam logic [15:0] ADDRESS_CODE_SHIFT = 16'h0038;
  localparam logic [15:0] ADDRESS_K_RES = 16'h003c;
  localparam logic [15:0] ADDRESS_ADJ_STEP = 16'h0040;
  localparam logic [15:0] ADDRESS_BUFFER_COUNT = 16'h0044;
  localparam logic [15:0] ADDRESS_SETUP_LOW = 16'h0050;
  localparam logic [15:0] ADDRESS_SETUP_HIGH = 16'h0054;
  localparam logic [15:0] ADDRESS_SETUP_MASK = 16'h0058;
  localparam logic [15:0] ADDRESS_SETUP_COMMAND = 16'h005c;

  localparam logic [31:0] ID_VALUE = 32'h4d54524b;
  localparam logic [31:0] CONFIG_VALUE = {12'd0, 4'(TILES), 8'(CHANNELS), 4'(CHANNELS_PER_TILE), 4'(LANES)};
  localparam logic [31:0] ADJ_STEP_RESET = 32'h00055555;

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic        accept_address;
  logic        accept_data;
  logic        address_held;
  logic        data_held;
  logic        address_held_next;
  logic        data_held_next;
  logic        bvalid_next;
  logic [15:0] write_address;
  logic [31:0] write_value;
  logic        write_commit;
  logic        write_error;
  logic        command_write;
  logic        command_valid;
  logic        command_word_valid;
  logic        command_issue;
  logic [15:0] register_k_c1;
  logic [15:0] register_k_c2;
  logic [15:0] register_k_s1;
  logic [15:0] register_k_s2;
  logic [15:0] register_k_d1;
  logic [15:0] register_k_d2;
  logic [3:0]  register_code_shift;
  logic [15:0] register_k_res;
  logic [31:0] register_adj_step;
  logic [31:0] setup_low;
  logic [31:0] setup_high;
  logic [7:0]  setup_byte_mask;
  logic        setup_busy;
  logic        setup_pending;
  logic        setup_issue;
  logic        setup_complete;
  logic [6:0]  clear_bits;
  logic        accept_read;
  logic        read_held;
  logic        read_held_next;
  logic        rvalid_next;
  logic [15:0] read_address;
  logic        read_is_result;
  logic        read_respond;
  logic [31:0] register_value;
  logic        read_error;
  logic        alive;
  logic        ready_rst_n;
  logic        request_held;

  // core state on axi_clk
  sync_cell u_alive_sync (
    .clk      (axi_clk),
    .rst_n    (axi_rst_n),
    .data_in  (core_alive),
    .data_out (alive)
  );

  assign ready_rst_n = axi_rst_n && rst_n;

  // write channel
  assign accept_address = axi_awvalid && axi_awready;
  assign accept_data = axi_wvalid && axi_wready;
  assign write_commit = address_held && data_held;
  assign address_held_next = (address_held || accept_address) && !write_commit;
  assign data_held_next = (data_held || accept_data) && !write_commit;
  assign bvalid_next = write_commit || (axi_bvalid && !axi_bready);

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESPONSE_OKAY;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      axi_wready <= !data_held_next && !bvalid_next;
      axi_bvalid <= bvalid_next;
      if (write_commit) begin
        axi_bresp <= write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end
    end
  end

  // The address readies fall as soon as the core reset is asserted, so no
  // request is taken at the edge before the synchronized state shows it.
  always_ff @(posedge axi_clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      axi_awready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_awready <= alive && !address_held_next && !bvalid_next;
      axi_arready <= alive && !read_held_next && !rvalid_next;
    end
  end

  // The address registers follow a waiting request rather than the
  // handshake, because the readies can fall at any time at a core reset.
  // Only the held flags then see the handshake.
  always_ff @(posedge axi_clk) begin
    if (axi_awvalid && !address_held) begin
      write_address <= axi_awaddr;
    end
    if (accept_data) begin
      write_value <= axi_wdata;
    end
  end

  // write decode
  assign command_write = write_address == ADDRESS_SETUP_COMMAND;
  assign command_valid = !setup_pending && write_value[12:8] < 5'(CHANNELS) && command_word_valid;

  // Software may write only the rate and setup words of a context slot, and
  // only the eight loop state words of its own channel.
  always_comb begin
    case (write_value[17:16])
      2'd0: command_word_valid = write_value[4:0] inside {5'd14, 5'd15, [5'd18:5'd23]};
      2'd1: command_word_valid = write_value[4:3] == 2'd0;
      2'd2: command_word_valid = 1'b1;
      default: command_word_valid = 1'b0;
    endcase
  end
  assign command_issue = write_commit && command_write && command_valid && alive;

  always_comb begin
    case (write_address)
      ADDRESS_CLEAR,
      ADDRESS_K_C1,
      ADDRESS_K_C2,
      ADDRESS_K_S1,
      ADDRESS_K_S2,
      ADDRESS_K_D1,
      ADDRESS_K_D2,
      ADDRESS_CODE_SHIFT,
      ADDRESS_K_RES,
      ADDRESS_ADJ_STEP,
      ADDRESS_SETUP_LOW,
      ADDRESS_SETUP_HIGH,
      ADDRESS_SETUP_MASK: write_error = 1'b0;
      ADDRESS_SETUP_COMMAND: write_error = !command_valid;
      default: write_error = 1'b1;
    endcase
  end

  // register file
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      register_k_c1 <= 16'd0;
      register_k_c2 <= 16'd0;
      register_k_s1 <= 16'd0;
      register_k_s2 <= 16'd0;
      register_k_d1 <= 16'd0;
      register_k_d2 <= 16'd0;
      register_code_shift <= 4'd0;
      register_k_res <= 16'd0;
      register_adj_step <= ADJ_STEP_RESET;
      setup_low <= 32'd0;
      setup_high <= 32'd0;
      setup_byte_mask <= 8'd0;
    end else if (write_commit) begin
      case (write_address)
        ADDRESS_K_C1: register_k_c1 <= write_value[15:0];
        ADDRESS_K_C2: register_k_c2 <= write_value[15:0];
        ADDRESS_K_S1: register_k_s1 <= write_value[15:0];
        ADDRESS_K_S2: register_k_s2 <= write_value[15:0];
        ADDRESS_K_D1: register_k_d1 <= write_value[15:0];
        ADDRESS_K_D2: register_k_d2 <= write_value[15:0];
        ADDRESS_CODE_SHIFT: register_code_shift <= write_value[3:0];
        ADDRESS_K_RES: register_k_res <= write_value[15:0];
        ADDRESS_ADJ_STEP: register_adj_step <= write_value;
        ADDRESS_SETUP_LOW: setup_low <= write_value;
        ADDRESS_SETUP_HIGH: setup_high <= write_value;
        ADDRESS_SETUP_MASK: setup_byte_mask <= write_value[7:0];
        default: ;
      endcase
    end
  end

  // settings to the loop engine
  assign k_c1 = register_k_c1;
  assign k_c2 = register_k_c2;
  assign k_s1 = register_k_s1;
  assign k_s2 = register_k_s2;
  assign k_d1 = register_k_d1;
  assign k_d2 = register_k_d2;
  assign code_shift = register_code_shift;
  assign k_res = register_k_res;
  assign adj_step = register_adj_step;

  // Command fields are held without reset, so an AXI reset cannot change them under a
  // request that the loop engine is still executing.
  always_ff @(posedge axi_clk) begin
    if (command_issue) begin
      setup_word <= write_value[4:0];
      setup_channel <= write_value[12:8];
      setup_target <= write_value[17:16];
      setup_data <= {setup_high, setup_low};
      setup_mask <= setup_byte_mask;
    end
  end

  // setup busy and clear pulses
  // A request still open after an AXI reset keeps the busy bit, through a flop
  // because the core reset clears the request asynchronously.
  assign setup_pending = setup_busy || request_held;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      setup_busy <= 1'b0;
      setup_issue <= 1'b0;
      request_held <= 1'b0;
      clear_bits <= 7'd0;
    end else begin
      setup_issue <= command_issue;
      request_held <= setup_request;
      if (!alive) begin
        setup_busy <= 1'b0;
      end else if (command_issue) begin
        setup_busy <= 1'b1;
      end else if (setup_complete) begin
        setup_busy <= 1'b0;
      end
      if (write_commit && write_address == ADDRESS_CLEAR) begin
        clear_bits <= {write_value[8:6], write_value[3:0]};
      end else begin
        clear_bits <= 7'd0;
      end
    end
  end

  // read channel
  assign accept_read = axi_arvalid && axi_arready;
  assign read_is_result = read_address[15:11] == 5'b00010 && read_address[1:0] == 2'd0;
  assign read_respond = read_held && (!read_is_result || result_done || !alive);
  assign read_held_next = (read_held && !read_respond) || accept_read;
  assign rvalid_next = read_respond || (axi_rvalid && !axi_rready);

  always_comb begin
    register_value = 32'd0;
    read_error = 1'b0;
    case (read_address)
      ADDRESS_ID: register_value = ID_VALUE;
      ADDRESS_CONFIG: register_value = CONFIG_VALUE;
      ADDRESS_STATUS: register_value = {24'd0, record_dropped, early_swap, setup_pending, read_bank, schedule_overrun, sample_overflow, result_overrun, irq};
      ADDRESS_CLEAR: register_value = 32'd0;
      ADDRESS_EPOCH: register_value = {16'd0, epoch_count};
      ADDRESS_LOOP_LATENCY: register_value = {24'd0, loop_latency};
      ADDRESS_SCHEDULE_MAX: register_value = {19'd0, schedule_max};
      ADDRESS_CHANNEL_ENABLE: register_value = {8'd0, channel_enable};
      ADDRESS_K_C1: register_value = {16'd0, register_k_c1};
      ADDRESS_K_C2: register_value = {16'd0, register_k_c2};
      ADDRESS_K_S1: register_value = {16'd0, register_k_s1};
      ADDRESS_K_S2: register_value = {16'd0, register_k_s2};
      ADDRESS_K_D1: register_value = {16'd0, register_k_d1};
      ADDRESS_K_D2: register_value = {16'd0, register_k_d2};
      ADDRESS_CODE_SHIFT: register_value = {28'd0, register_code_shift};
      ADDRESS_K_RES: register_value = {16'd0, register_k_res};
      ADDRESS_ADJ_STEP: register_value = register_adj_step;
      ADDRESS_BUFFER_COUNT: register_value = {16'd0, buffer_count};
      ADDRESS_SETUP_LOW: register_value = setup_low;
      ADDRESS_SETUP_HIGH: register_value = setup_high;
      ADDRESS_SETUP_MASK: register_value = {24'd0, setup_byte_mask};
      ADDRESS_SETUP_COMMAND: register_value = 32'd0;
      default: read_error = !read_is_result;
    endcase
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      read_held <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= 32'd0;
      axi_rresp <= RESPONSE_OKAY;
    end else begin
      read_held <= read_held_next;
      axi_rvalid <= rvalid_next;
      if (read_respond) begin
        if (!read_is_result) begin
          axi_rdata <= register_value;
        end else if (alive) begin
          axi_rdata <= result_data;
        end else begin
          axi_rdata <= 32'd0;
        end
        axi_rresp <= read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_arvalid && !read_held) begin
      read_address <= axi_araddr;
      result_bank <= read_bank;
    end
  end

  assign result_request = read_held && read_is_result;
  assign result_address = read_address[10:2];

  // core-side handshake and clear pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_request <= 1'b0;
      setup_complete <= 1'b0;
    end else begin
      if (setup_done) begin
        setup_request <= 1'b0;
      end else if (setup_issue && axi_edge) begin
        setup_request <= 1'b1;
      end
      if (setup_done) begin
        setup_complete <= 1'b1;
      end else if (axi_edge) begin
        setup_complete <= 1'b0;
      end
    end
  end

  assign clear_irq = clear_bits[0] && axi_edge;
  assign clear_result_overrun = clear_bits[1] && axi_edge;
  assign clear_sample_overflow = clear_bits[2] && axi_edge;
  assign clear_schedule_overrun = clear_bits[3] && axi_edge;
  assign clear_early_swap = clear_bits[4] && axi_edge;
  assign clear_record_dropped = clear_bits[5] && axi_edge;
  assign clear_latency = clear_bits[6] && axi_edge;

endmodule
