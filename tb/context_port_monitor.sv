// Update and setup beats of one tile from its update port to its context SRAM

module context_port_monitor #(
  parameter bit SETUP_HOLD = 1'b1
) (
  input logic       clk,
  input logic       rst_n,
  input logic       update_valid,
  input logic       update_ready,
  input logic [2:0] update_channel,
  input logic [4:0] update_address,
  input logic       update_setup,
  input logic       setup_ready,
  input logic       sram_select,
  input logic       sram_write,
  input logic [7:0] sram_address
);

  // a beat is in the SRAM two edges after it is taken when the port is free,
  // and a held one waits for at most one swap's 35 accesses and five beats
  localparam int WRITE_DELAY = 2;
  localparam int SWAP_ACCESSES = 35;

  typedef struct {
    longint taken;
    logic [7:0] address;
    bit setup;
    int ahead;
  } beat_t;

  string name;
  longint edge_count;
  beat_t pending [$];
  int controls_ahead;
  longint last_control;
  bit setup_open;
  longint last_setup_written;
  bit reset_before;
  longint released;

  int beats;
  int setup_beats;
  int held;
  int longest_wait;
  int faults;

  initial begin
    name = $sformatf("%m");
    edge_count = 0;
    controls_ahead = 0;
    last_control = -100;
    setup_open = 1'b0;
    last_setup_written = -100;
    reset_before = 1'b0;
    released = -1;
    beats = 0;
    setup_beats = 0;
    held = 0;
    longest_wait = 0;
    faults = 0;
  end

  function automatic void fault(input string message);
    faults++;
    if (faults <= 8)
      $display("BENCH FAIL %0t context port monitor %s: %s", $time, name, message);
  endfunction

  // The swap engine never writes these words, so an SRAM write of one is a beat's
  function automatic bit beat_word(input logic [4:0] word);
    return word inside {[5'd14:5'd16], [5'd18:5'd23]};
  endfunction

  // Signals are taken at the falling edge, for the rising edge that follows
  always @(negedge clk) begin
    longint taken;
    edge_count++;
    taken = edge_count;
    if (rst_n !== 1'b1) begin
      pending.delete();
      controls_ahead = 0;
      setup_open = 1'b0;
      // from the first clk edge, since a reset low from time zero acts only there
      if (SETUP_HOLD && setup_ready !== 1'b0 && edge_count > 1)
        fault("setup_ready not low in core reset");
      reset_before = 1'b1;
    end else begin
      if (reset_before)
        released = taken;
      reset_before = 1'b0;
      if (update_ready !== 1'b1 && taken > released + 1)
        fault("update_ready low after the first cycle out of reset");
      if (SETUP_HOLD && taken == released + 1 && setup_ready !== 1'b1)
        fault("setup_ready not high in the first cycle after the core reset");

      // the SRAM access of this edge
      if (sram_select === 1'b1 && sram_write === 1'b1 && beat_word(sram_address[4:0])) begin
        if (pending.size() == 0) begin
          fault($sformatf("SRAM write of channel %0d word %0d with no beat waiting", sram_address[7:5],
                          sram_address[4:0]));
        end else if (pending[0].address !== sram_address) begin
          fault($sformatf("SRAM write of channel %0d word %0d while the oldest beat waiting is channel %0d word %0d",
                          sram_address[7:5], sram_address[4:0], pending[0].address[7:5], pending[0].address[4:0]));
          void'(pending.pop_front());
        end else begin
          int wait_cycles;
          wait_cycles = int'(taken - pending[0].taken) - WRITE_DELAY;
          if (wait_cycles < 0)
            fault($sformatf("beat to word %0d in the SRAM %0d edges after it was taken", sram_address[4:0],
                            taken - pending[0].taken));
          if (wait_cycles > 0)
            held++;
          if (wait_cycles > longest_wait)
            longest_wait = wait_cycles;
          if (wait_cycles > SWAP_ACCESSES + pending[0].ahead)
            fault($sformatf("beat to word %0d waited %0d cycles, more than one swap and the %0d beats ahead of it",
                            sram_address[4:0], wait_cycles, pending[0].ahead));
          if (pending[0].setup)
            last_setup_written = taken;
          void'(pending.pop_front());
        end
      end else if (sram_select !== 1'b1 && pending.size() > 0 && pending[0].taken + WRITE_DELAY <= taken) begin
        // a free port cycle goes to the oldest beat, or to a control write taken before it
        if (controls_ahead > 0)
          controls_ahead--;
        else
          fault($sformatf("context port free at edge %0d while a beat to word %0d taken at edge %0d waits", taken,
                          pending[0].address[4:0], pending[0].taken));
      end
      if (pending.size() == 0 && taken > last_control + WRITE_DELAY + SWAP_ACCESSES + 5)
        controls_ahead = 0;

      // the beat taken at this edge
      if (update_valid === 1'b1 && update_ready === 1'b1) begin
        beat_t beat;
        beats++;
        if (SETUP_HOLD && update_setup !== 1'b0 && update_setup !== 1'b1)
          fault($sformatf("update_setup unknown at a beat to word %0d", update_address));
        if (SETUP_HOLD && update_setup === 1'b1) begin
          setup_beats++;
          // the first beat of a command, which is every setup beat but an ENABLE's control write
          if (!(update_address == 5'd31 && setup_open)) begin
            if (setup_ready !== 1'b1)
              fault($sformatf("setup beat to word %0d taken while setup_ready was low", update_address));
            foreach (pending[index])
              if (pending[index].setup)
                fault($sformatf("setup beat to word %0d taken while the setup hold holds a beat taken at edge %0d",
                                update_address, pending[index].taken));
          end
          setup_open = update_address == 5'd16;
        end else begin
          setup_open = 1'b0;
        end
        // a control write has no SRAM access, only a write cycle
        if (update_address == 5'd31) begin
          controls_ahead++;
          last_control = taken;
        end else if (beat_word(update_address)) begin
          beat.taken = taken;
          beat.address = {update_channel, update_address};
          beat.setup = SETUP_HOLD && update_setup === 1'b1;
          beat.ahead = pending.size() + controls_ahead;
          pending.push_back(beat);
        end
      end
    end
  end

  final
    $display("context port monitor: %s, %0d beats (%0d setup), %0d held, longest wait %0d cycles, %0d faults", name,
             beats, setup_beats, held, longest_wait, faults);

endmodule
