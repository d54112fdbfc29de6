// Pass scheduler of the tile. A completed buffer starts a schedule, in which
// every enabled channel gets one pass: its context is loaded, the buffer is
// replayed one step of LANES samples per cycle, and its state is saved. At a
// code epoch the replay stops, the step is played with the lanes from the
// epoch on masked, the sums are dumped and cleared, and the step is played
// again with the earlier lanes masked. A buffer that completes during a
// schedule abandons it at the next point where no context is half written.
module pass_scheduler
  import tracker_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   buffer_complete,
  input  logic                   control_write,
  input  logic [2:0]             control_channel,
  input  logic                   control_enable,
  input  logic                   epoch_found,
  input  logic [1:0]             epoch_lane,
  input  logic                   port_idle,
  input  logic                   dump_done,
  output logic                   read_request,
  output logic                   read_restart,
  output logic [10:0]            read_sample,
  output logic                   advance,
  output logic                   short_step,
  output logic                   carrier_advance,
  output logic                   carrier_short,
  output logic [LANES-1:0]       lane_enable,
  output logic                   swap_read,
  output logic                   swap_write,
  output logic [2:0]             swap_channel,
  output logic [4:0]             swap_word,
  output logic                   load_valid,
  output logic [4:0]             load_word,
  output logic                   starting,
  output logic                   clear_sums,
  output logic                   dump_request,
  output logic                   report_request,
  output logic [13:0]            report
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SETTLE,
    REPLAY,
    DRAIN,
    DUMP,
    SAVE,
    REPORT
  } state_t;

  localparam int LOAD_ITEMS = 20;
  localparam int START_ITEMS = 10;
  localparam int SAVE_ITEMS = 15;
  localparam int PASS_STEPS = (SAMPLES_PER_BUFFER + LANES - 1) / LANES;
  localparam int SHORT_LANES = SAMPLES_PER_BUFFER - LANES * (PASS_STEPS - 1);
  localparam logic [10:0] LAST_STEP = 11'(PASS_STEPS - 1);
  localparam logic [10:0] END_STEP = 11'(PASS_STEPS);
  localparam logic [2:0] NO_CHANNEL = 3'(CHANNELS_PER_TILE);

  // Context words in load and save order
  // Rates and the adjustment come first, so their products are ready before
  // the replay starts, and the sums come last. At a start, items 6 to 9 read
  // the set-up words and the sums are not read.
  function automatic logic [4:0] load_order(input logic [4:0] item);
    case (item)
      5'd0:    return 5'(CTX_APPLIED);
      5'd1:    return 5'(CTX_ADJUST);
      5'd2:    return 5'(CTX_CODE_RATE);
      5'd3:    return 5'(CTX_CARRIER_RATES);
      5'd4:    return 5'(CTX_START_LOW);
      5'd5:    return 5'(CTX_START_HIGH);
      5'd6:    return 5'(CTX_CARRIER);
      5'd7:    return 5'(CTX_CODE);
      5'd8:    return 5'(CTX_LFSR_LOW);
      5'd9:    return 5'(CTX_LFSR_HIGH);
      default: return item - 5'd10;
    endcase
  endfunction

  function automatic logic [4:0] start_address(input logic [4:0] item);
    case (item)
      5'd6:    return 5'(CTX_INIT_CARRIER);
      5'd7:    return 5'(CTX_INIT_CODE);
      5'd8:    return 5'(CTX_INIT_LFSR_LOW);
      5'd9:    return 5'(CTX_INIT_LFSR_HIGH);
      default: return load_order(item);
    endcase
  endfunction

  function automatic logic [4:0] save_order(input logic [4:0] item);
    case (item)
      5'd0:    return 5'(CTX_CARRIER);
      5'd1:    return 5'(CTX_CODE);
      5'd2:    return 5'(CTX_LFSR_LOW);
      5'd3:    return 5'(CTX_LFSR_HIGH);
      5'd4:    return 5'(CTX_APPLIED);
      default: return item - 5'd5;
    endcase
  endfunction

  // Lowest enabled channel from a given one on
  function automatic logic [2:0] next_enabled(input logic [CHANNELS_PER_TILE-1:0] enables, input logic [2:0] first);
    for (int index = 0; index < CHANNELS_PER_TILE; index++) begin
      if (enables[index] && 3'(index) >= first) begin
        return 3'(index);
      end
    end
    return NO_CHANNEL;
  endfunction

  state_t state;
  state_t state_next;
  logic [2:0] channel;
  logic [2:0] channel_next;
  logic [4:0] item;
  logic [4:0] item_next;
  logic [2:0] counter;
  logic [2:0] counter_next;
  logic [10:0] step_index;
  logic [10:0] step_index_next;
  logic [1:0] saved_lane;
  logic [1:0] saved_lane_next;
  logic abandon;
  logic abandon_next;

  // Channel flags
  logic [CHANNELS_PER_TILE-1:0] channel_enable;
  logic [CHANNELS_PER_TILE-1:0] channel_start;
  logic [CHANNELS_PER_TILE-1:0] scheduled_enable;
  logic [CHANNELS_PER_TILE-1:0] scheduled_start;
  logic start_pending;
  logic overrun;
  logic [12:0] cycles;
  logic begin_schedule;
  logic pass_saved;
  logic [CHANNELS_PER_TILE-1:0] channel_bit;
  logic [2:0] following;

  assign channel_bit = CHANNELS_PER_TILE'(1) << channel;
  assign starting = |(scheduled_start & channel_bit);
  assign following = next_enabled(scheduled_enable, channel + 3'd1);

  // Lane masks
  logic [LANES-1:0] before_epoch;
  logic [LANES-1:0] from_epoch;
  logic [LANES-1:0] step_lanes;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_mask
    assign before_epoch[lane] = lane < int'(epoch_lane);
    assign from_epoch[lane] = lane >= int'(saved_lane);
    assign step_lanes[lane] = !short_step || lane < SHORT_LANES;
  end

  // A step of fewer lanes ends the pass when LANES does not divide the buffer
  assign short_step = SHORT_LANES != LANES && step_index == LAST_STEP;

  // Next state
  logic issue;
  logic [LANES-1:0] issue_mask;
  logic [4:0] tag_next;
  logic [4:0] last_item;

  assign last_item = starting ? 5'(START_ITEMS - 1) : 5'(LOAD_ITEMS - 1);

  always_comb begin
    state_next = state;
    channel_next = channel;
    item_next = item;
    counter_next = counter;
    step_index_next = step_index;
    saved_lane_next = saved_lane;
    abandon_next = abandon;
    issue = 1'b0;
    issue_mask = step_lanes;
    advance = 1'b0;
    swap_read = 1'b0;
    swap_write = 1'b0;
    swap_word = 5'd0;
    tag_next = 5'd0;
    clear_sums = 1'b0;
    dump_request = 1'b0;
    report_request = 1'b0;
    begin_schedule = 1'b0;
    pass_saved = 1'b0;

    case (state)
      IDLE: begin
        if (buffer_complete || start_pending) begin
          begin_schedule = 1'b1;
          channel_next = next_enabled(channel_enable, 3'd0);
          item_next = 5'd0;
          step_index_next = 11'd0;
          state_next = channel_next == NO_CHANNEL ? REPORT : LOAD;
        end
      end

      LOAD: begin
        swap_read = 1'b1;
        swap_word = starting ? start_address(item) : load_order(item);
        tag_next = load_order(item);
        item_next = item + 5'd1;
        if (item == last_item) begin
          counter_next = 3'd0;
          state_next = starting ? SETTLE : REPLAY;
        end
      end

      // At a start, wait for the register states of the last set-up word
      SETTLE: begin
        counter_next = counter + 3'd1;
        clear_sums = counter == 3'd0;
        if (counter == 3'd3) begin
          state_next = REPLAY;
        end
      end

      REPLAY: begin
        if (start_pending) begin
          abandon_next = 1'b1;
          counter_next = 3'd0;
          state_next = DRAIN;
        end else if (epoch_found && (step_index != END_STEP || epoch_lane == 2'd0)) begin
          // Old sums take the lanes before the epoch of this step first. An
          // epoch in lane 0 after the last step is a wrap on the pass's last
          // addition, which is dumped here rather than in the next pass.
          issue = epoch_lane != 2'd0;
          issue_mask = before_epoch;
          saved_lane_next = epoch_lane;
          counter_next = issue ? 3'd0 : 3'd1;
          state_next = DRAIN;
        end else if (step_index == END_STEP) begin
          item_next = 5'd0;
          state_next = SAVE;
        end else begin
          issue = 1'b1;
          advance = 1'b1;
          step_index_next = step_index + 11'd1;
        end
      end

      // Six cycles from the last issue, so that the first beat is valid two
      // cycles after the last accumulate
      DRAIN: begin
        if (counter != 3'd6) begin
          counter_next = counter + 3'd1;
        end
        if (abandon && counter == 3'd5) begin
          state_next = REPORT;
        end else if (!abandon && counter == 3'd6 && port_idle) begin
          dump_request = 1'b1;
          state_next = DUMP;
        end
      end

      // The step of the epoch goes again as soon as the sums are cleared
      DUMP: begin
        if (dump_done) begin
          clear_sums = 1'b1;
          if (step_index == END_STEP) begin
            item_next = 5'd0;
            state_next = SAVE;
          end else begin
            issue = 1'b1;
            issue_mask = from_epoch & step_lanes;
            advance = 1'b1;
            step_index_next = step_index + 11'd1;
            state_next = REPLAY;
          end
        end
      end

      SAVE: begin
        swap_write = 1'b1;
        swap_word = save_order(item);
        item_next = item + 5'd1;
        if (item == 5'(SAVE_ITEMS - 1)) begin
          pass_saved = 1'b1;
          channel_next = following;
          item_next = 5'd0;
          step_index_next = 11'd0;
          state_next = (start_pending || following == NO_CHANNEL) ? REPORT : LOAD;
        end
      end

      REPORT: begin
        report_request = 1'b1;
        if (port_idle) begin
          abandon_next = 1'b0;
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      channel <= 3'd0;
      item <= 5'd0;
      counter <= 3'd0;
      step_index <= 11'd0;
      saved_lane <= 2'd0;
      abandon <= 1'b0;
    end else begin
      state <= state_next;
      channel <= channel_next;
      item <= item_next;
      counter <= counter_next;
      step_index <= step_index_next;
      saved_lane <= saved_lane_next;
      abandon <= abandon_next;
    end
  end

  // Flags, clocked only at control writes and schedule events
  // The gate is also open while rst_n is asserted, so that the reset acts at a
  // clock edge as it did on the free clock.
  logic flag_enable;
  logic flag_clk;

  assign flag_enable = control_write || begin_schedule || pass_saved || buffer_complete || (report_request && port_idle) || !rst_n;

  clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (flag_enable),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  // Enables and start flags, sampled at the start of a schedule
  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= '0;
      channel_start <= '0;
      scheduled_enable <= '0;
      scheduled_start <= '0;
    end else begin
      // A start flag stays set until the channel's first save, so a start
      // pass lost to an abandoned schedule runs again in the next one
      if (begin_schedule) begin
        scheduled_enable <= channel_enable;
        scheduled_start <= (channel_start | scheduled_start) & channel_enable;
      end else if (pass_saved) begin
        scheduled_start <= scheduled_start & ~channel_bit;
      end
      for (int index = 0; index < CHANNELS_PER_TILE; index++) begin
        if (control_write && control_channel == 3'(index)) begin
          channel_enable[index] <= control_enable;
          channel_start[index] <= control_enable || (channel_start[index] && !begin_schedule);
        end else if (begin_schedule) begin
          channel_start[index] <= 1'b0;
        end
      end
    end
  end

  // Schedule report
  logic busy;

  assign busy = state != IDLE && state != REPORT;

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      overrun <= 1'b0;
    end else begin
      if (begin_schedule) begin
        start_pending <= 1'b0;
      end else if (buffer_complete) begin
        start_pending <= 1'b1;
      end
      if (buffer_complete && busy) begin
        overrun <= 1'b1;
      end else if (report_request && port_idle) begin
        overrun <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= 13'd0;
    end else begin
      if (begin_schedule) begin
        cycles <= 13'd1;
      end else if (busy && cycles != 13'h1fff) begin
        cycles <= cycles + 13'd1;
      end
    end
  end

  assign report = {overrun, cycles};

  // Sample buffer reads and lane masks
  logic [LANES-1:0] lane_stage [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      carrier_advance <= 1'b0;
      carrier_short <= 1'b0;
      for (int stage = 0; stage < 4; stage++) begin
        lane_stage[stage] <= '0;
      end
    end else begin
      read_request <= issue;
      carrier_advance <= advance;
      carrier_short <= short_step;
      lane_stage[0] <= issue ? issue_mask : '0;
      for (int stage = 1; stage < 4; stage++) begin
        lane_stage[stage] <= lane_stage[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_sample <= 11'(LANES * step_index);
      read_restart <= step_index == 11'd0;
    end
  end

  assign lane_enable = lane_stage[3];

  // Tags of the context words read
  // The SRAM takes the access at the next edge and its data reaches the
  // read flop two edges later, so a tag is valid three cycles after its read.
  logic [4:0] tag_stage [2];
  logic [1:0] tag_valid;

  assign swap_channel = channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 2'd0;
      load_valid <= 1'b0;
    end else begin
      tag_valid <= {tag_valid[0], swap_read};
      load_valid <= tag_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    tag_stage[0] <= tag_next;
    tag_stage[1] <= tag_stage[0];
    load_word <= tag_stage[1];
  end

endmodule
