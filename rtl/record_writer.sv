// Result record of one dump, written word by word into the result store
//
// The record starts once the late envelope is in and runs for 20 consecutive
// cycles. The words go out in the order in which their fields become final
// and are overwritten by the next dump, so they are read straight from the
// engine registers. Word 0 goes last, when the record is already open,
// because the epoch count may change in the cycle before a record opens.
// Each channel with a record in the active bank is marked, and a second record
// of a marked channel asks the result store for an early swap in the cycle
// before its first word. The store swaps the banks or, in a bank too young for
// that, drops the record. Bit 10 of word 0 is the store's absorbed-edge flag as
// it stands after that cycle.
module record_writer
  import tracker_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [4:0]   channel,
  input  logic [1:0]   cycle_step,
  input  logic [207:0] prompts,
  input  logic [15:0]  phase_a,
  input  logic [15:0]  phase_b,
  input  logic [15:0]  carrier_error,
  input  logic [15:0]  subcarrier_error,
  input  logic [15:0]  code_error,
  input  logic [15:0]  coarse,
  input  logic [31:0]  carrier_rate,
  input  logic [31:0]  subcarrier_rate,
  input  logic [31:0]  code_rate,
  input  logic [27:0]  early,
  input  logic [27:0]  late,
  input  logic [26:0]  prompt,
  input  logic [3:0]   shift_a,
  input  logic [3:0]   shift_b,
  input  logic [15:0]  dump_count,
  input  logic [31:0]  adjustment,
  input  logic [15:0]  epoch_count,
  input  logic         strobe_absorbed,
  output logic         busy,
  output logic         record_repeat,
  output logic         record_write,
  output logic [8:0]   record_address,
  output logic [31:0]  record_data
);

  logic [4:0]  record_channel;
  logic [4:0]  slot;
  logic [4:0]  word;
  logic [31:0] word_data;
  logic        record_first;
  logic        record_early;
  logic        written_epoch;
  logic        swapped;
  logic        repeated;
  logic [CHANNELS-1:0] written;
  logic        slot_clk;
  logic        word_clk;
  logic        written_clk;

  // record slots
  // Every gate here is also open in reset, so that the registers take their
  // reset at a clock edge as they did on clk.
  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (start || busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      slot <= '0;
    end else if (start) begin
      busy <= 1'b1;
      slot <= '0;
    end else begin
      busy <= slot != 5'(RECORD_WORDS - 1);
      slot <= slot + 5'd1;
    end
  end

  always_ff @(posedge slot_clk) begin
    if (start) begin
      record_channel <= channel;
    end
  end

  // word order by the time each field is ready
  always_comb begin
    word = slot + 5'd1;
    word_data = 32'(signed'(prompts[slot[2:0] * SUM_WIDTH +: SUM_WIDTH]));
    case (slot)
      5'd8: begin
        word = 5'd18;
        word_data = {dump_count, 4'd0, shift_b, 4'd0, shift_a};
      end
      5'd9: begin
        word = 5'd17;
        word_data = 32'(prompt);
      end
      5'd10: begin
        word = 5'd15;
        word_data = 32'(early);
      end
      5'd11: begin
        word = 5'd16;
        word_data = 32'(late);
      end
      5'd12: begin
        word = 5'd9;
        word_data = {phase_b, phase_a};
      end
      5'd13: begin
        word = 5'd10;
        word_data = {subcarrier_error, carrier_error};
      end
      5'd14: begin
        word = 5'd11;
        word_data = {coarse, code_error};
      end
      5'd15: begin
        word = 5'd12;
        word_data = carrier_rate;
      end
      5'd16: begin
        word = 5'd13;
        word_data = subcarrier_rate;
      end
      5'd17: begin
        word = 5'd14;
        word_data = code_rate;
      end
      5'd18: begin
        word = 5'd19;
        word_data = adjustment;
      end
      5'd19: begin
        word = 5'd0;
        word_data = {epoch_count, 5'd0, record_early, cycle_step, 3'd0, record_channel};
      end
      default: ;
    endcase
  end

  // result store port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_write <= 1'b0;
      record_first <= 1'b0;
    end else begin
      record_write <= busy;
      record_first <= busy && slot == '0;
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_address <= '0;
      record_data <= '0;
    end else begin
      record_address <= 9'(record_channel) * 9'(RECORD_WORDS) + 9'(word);
      record_data <= word_data;
    end
  end

  // record due ahead of an absorbed strobe edge
  // The flag is taken in the first word's cycle, when it shows the outcome of
  // the free cycle before it, and held for word 0. It is taken only when the
  // marks are written, so it shares their gate.
  always_ff @(posedge written_clk) begin
    if (record_first) begin
      record_early <= strobe_absorbed;
    end
  end

  // records in the active bank
  // The mark is read at the start and the request goes out in the next cycle,
  // the free one before the first word. A swap shows in swapped only a cycle
  // after it is made, so swapped is checked in both cycles.
  assign swapped = epoch_count[0] != written_epoch;
  assign record_repeat = repeated && !swapped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_epoch <= 1'b0;
      repeated <= 1'b0;
    end else begin
      written_epoch <= epoch_count[0];
      repeated <= start && written[channel] && !swapped;
    end
  end

  clock_gate u_written_gate (
    .clk         (clk),
    .enable      (record_first || swapped || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      for (int index = 0; index < CHANNELS; index++) begin
        if (record_first && record_channel == 5'(index)) begin
          written[index] <= 1'b1;
        end else if (swapped) begin
          written[index] <= 1'b0;
        end
      end
    end
  end

endmodule
