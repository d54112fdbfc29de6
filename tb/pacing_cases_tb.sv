// Directed cases of the setup pacing and the schedule bound, timed at the tiles' ports

`timescale 1ns/1ps

module pacing_cases_tb;

  localparam logic [15:0] CONFIG_ADDRESS = 16'h004;
  localparam logic [15:0] STATUS_ADDRESS = 16'h008;
  localparam logic [15:0] CHANNEL_ENABLE_ADDRESS = 16'h01c;
  localparam logic [15:0] SETUP_LOW_ADDRESS = 16'h050;
  localparam logic [15:0] SETUP_HIGH_ADDRESS = 16'h054;
  localparam logic [15:0] SETUP_MASK_ADDRESS = 16'h058;
  localparam logic [15:0] SETUP_COMMAND_ADDRESS = 16'h05c;
  localparam logic [1:0] OKAY = 2'b00;

  localparam real CLK_PERIOD = 8.333;
  localparam real SAMPLE_PERIOD = 16.292;
  localparam int SHARE = 6;
  localparam int RENEWAL_CYCLES = 4096;
  localparam int COMMAND_LIMIT = 200;
  localparam int WAITING_LIMIT = 4300;
  localparam int BOUND = 3986;
  // five running passes and the schedule's first cycle, and a start pass 6 shorter
  localparam int RUNNING_SCHEDULE = 3596;
  localparam int START_PASS_SAVING = 6;
  // a command released by a renewal starts in the second cycle after it at
  // the earliest, and its first beat is taken at the edge after it starts
  localparam int EARLIEST_RELEASE = 3;

  // Ports
  logic clk;
  logic rst_n;
  logic sample_clk;
  logic sample_rst_n;
  logic sample_valid;
  logic [3:0] sample_i;
  logic [3:0] sample_q;
  logic axi_aclk;
  logic axi_aresetn;
  logic axi_awvalid;
  logic axi_awready;
  logic [15:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [15:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic epoch_strobe;
  logic irq;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  tracker dut (
    .clk(clk),
    .rst_n(rst_n),
    .sample_clk(sample_clk),
    .sample_rst_n(sample_rst_n),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .epoch_strobe(epoch_strobe),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string case_name;
  int errors = 0;
  // channels per tile, which only the cases that read CONFIG set
  int per_tile = 5;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %0t %s: %s", $time, case_name, message);
  endfunction

  // Clocks
  // With +sample_locked each sample edge comes 2 ns after every other clk
  // edge, so a word takes a fixed number of core cycles to reach the tiles
  // and a buffer lasts exactly 4,096 of them.
  bit sample_locked;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    sample_clk = 1'b0;
    sample_locked = $test$plusargs("sample_locked");
    if (sample_locked) begin
      forever begin
        @(posedge clk);
        #2;
        sample_clk = ~sample_clk;
      end
    end else begin
      #3.1;
      forever #(SAMPLE_PERIOD / 2.0) sample_clk = ~sample_clk;
    end
  end

  longint edge_count = 0;
  always @(posedge clk) edge_count++;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic wait_until_edge(input longint target);
    while (edge_count < target)
      @(posedge clk);
    #1;
  endtask

  // Tile events, from the tile probes
  typedef struct {
    longint taken;
    int channel;
    int address;
    bit data;
    bit in_swap;
  } beat_t;

  typedef struct {
    longint taken;
    int length;
    bit overrun;
  } report_t;

  beat_t beats [4][$];
  report_t reports [4][$];
  longint buffer_starts [$];
  longint release_edge = -1;
  int dumps = 0;
  bit swapping [4] = '{4{1'b0}};

  function automatic void note_release(input int tile, input longint taken);
    if (tile == 0)
      release_edge = taken;
  endfunction

  function automatic void note_buffer_start(input int tile, input longint taken);
    if (tile == 0)
      buffer_starts.push_back(taken);
  endfunction

  function automatic void note_beat(input int tile, input longint taken, input int channel, input int address,
                                    input bit data, input bit in_swap);
    beat_t beat;
    beat.taken = taken;
    beat.channel = channel;
    beat.address = address;
    beat.data = data;
    beat.in_swap = in_swap;
    beats[tile].push_back(beat);
  endfunction

  function automatic void note_report(input int tile, input longint taken, input int length, input bit overrun);
    report_t report;
    report.taken = taken;
    report.length = length;
    report.overrun = overrun;
    reports[tile].push_back(report);
    if (length > BOUND)
      fail($sformatf("tile %0d reported a schedule of %0d cycles, over the bound of %0d", tile, length, BOUND));
    if (overrun)
      fail($sformatf("tile %0d reported a schedule overrun (%0d cycles)", tile, length));
  endfunction

  // No channel is set up to reach a code epoch in these cases
  function automatic void note_dump(input int tile, input longint taken);
    dumps++;
    fail($sformatf("tile %0d dumped at edge %0d, which no case sets up", tile, taken));
  endfunction

  function automatic int beats_since(input int tile, input longint from);
    int count;
    count = 0;
    for (int index = 0; index < beats[tile].size(); index++)
      if (beats[tile][index].taken > from)
        count++;
    return count;
  endfunction

  task automatic wait_buffer_start(input int limit, output longint taken);
    int seen;
    int count;
    seen = buffer_starts.size();
    count = 0;
    while (buffer_starts.size() == seen && count < limit) begin
      @(posedge clk);
      count++;
    end
    #1;
    if (buffer_starts.size() == seen) begin
      fail($sformatf("no buffer start within %0d cycles", limit));
      taken = -1;
      return;
    end
    taken = buffer_starts[seen];
  endtask

  // Sample driver
  bit streaming = 1'b0;
  int words_sent = 0;
  int sample_index = 0;
  int stop_word = 32'h7fffffff;
  logic [31:0] noise = 32'h1234_5678;

  initial begin
    sample_valid = 1'b0;
    sample_i = 4'd0;
    sample_q = 4'd0;
    forever begin
      @(posedge sample_clk);
      #1;
      if (!streaming || (sample_index == 0 && words_sent >= stop_word)) begin
        sample_valid = 1'b0;
      end else begin
        noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
        sample_valid = 1'b1;
        sample_i = noise[3:0];
        sample_q = noise[7:4];
        sample_index++;
        if (sample_index == 4) begin
          sample_index = 0;
          words_sent++;
        end
      end
    end
  end

  task automatic stop_stream();
    stop_word = words_sent;
    repeat (12) @(posedge sample_clk);
    #1;
  endtask

  // AXI master
  realtime last_axi_edge = 0.0;
  always @(posedge axi_aclk) last_axi_edge = $realtime;

  task automatic axi_step();
    @(posedge axi_aclk);
    #1;
  endtask

  task automatic axi_align();
    if ($realtime != last_axi_edge + 1.0)
      axi_step();
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int count;
    bit handshake;
    axi_align();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    count = 0;
    do begin
      #0.5;
      handshake = axi_arready === 1'b1;
      axi_step();
      count++;
    end while (!handshake && count < 4000);
    axi_arvalid = 1'b0;
    count = 0;
    do begin
      #0.5;
      handshake = axi_rvalid === 1'b1;
      data = axi_rdata;
      axi_step();
      count++;
    end while (!handshake && count < 4000);
    axi_rready = 1'b0;
    if (!handshake)
      fail($sformatf("read of %h not answered", address));
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int count;
    bit address_done;
    bit data_done;
    bit address_handshake;
    bit data_handshake;
    bit handshake;
    logic [1:0] response;
    axi_align();
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    count = 0;
    while (!(address_done && data_done) && count < 4000) begin
      #0.5;
      address_handshake = axi_awvalid && axi_awready === 1'b1;
      data_handshake = axi_wvalid && axi_wready === 1'b1;
      axi_step();
      if (address_handshake) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (data_handshake) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
      end
      count++;
    end
    count = 0;
    do begin
      #0.5;
      handshake = axi_bvalid === 1'b1;
      response = axi_bresp;
      axi_step();
      count++;
    end while (!handshake && count < 4000);
    axi_bready = 1'b0;
    if (!handshake || response !== OKAY)
      fail($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  // Setup commands
  // A command's beats are the tile's beats from the write response on, since
  // one command is under way at a time and no channel dumps.
  longint command_edge;
  int command_tile;
  int command_first;

  task automatic load_data(input logic [63:0] data, input logic [7:0] mask);
    axi_write(SETUP_LOW_ADDRESS, data[31:0]);
    axi_write(SETUP_HIGH_ADDRESS, data[63:32]);
    axi_write(SETUP_MASK_ADDRESS, {24'd0, mask});
  endtask

  task automatic issue(input int g, input int target, input int word);
    command_tile = g / per_tile;
    command_first = beats[command_tile].size();
    axi_write(SETUP_COMMAND_ADDRESS, (target << 16) | (g << 8) | word);
    command_edge = edge_count;
  endtask

  task automatic finish(input int limit, output longint done);
    logic [31:0] status;
    do begin
      done = edge_count;
      axi_read(STATUS_ADDRESS, status);
    end while (status[5] !== 1'b0 && done < command_edge + limit);
    if (status[5] !== 1'b0)
      fail($sformatf("setup command to tile %0d still busy %0d cycles after its write response", command_tile,
                     done - command_edge));
  endtask

  function automatic longint first_beat();
    if (beats[command_tile].size() <= command_first)
      return -1;
    return beats[command_tile][command_first].taken;
  endfunction

  task automatic run_command(input int g, input int target, input int word, input logic [63:0] data,
                             input int limit);
    longint done;
    load_data(data, target == 2 ? 8'h01 : 8'hff);
    issue(g, target, word);
    finish(limit, done);
  endtask

  // a context write that must start at once
  task automatic prompt_write(input int g);
    longint done;
    issue(g, 0, 20);
    finish(COMMAND_LIMIT, done);
  endtask

  function automatic logic [63:0] context_word(input int g, input int word);
    case (word)
      14: return {32'h0800_0000, 32'h1000_0000};
      15: return {32'd0, 32'h2aaa_aaab};
      18, 20: return {2'b0, 14'(16'h1357 + g), 2'b0, 14'h0abc, 2'b0, 14'h2345, 2'b0, 14'(16'h1234 + g)};
      19, 21: return {2'b0, 14'h3579, 2'b0, 14'(16'h0bcd + g), 2'b0, 14'h2468, 2'b0, 14'(16'h0321 + g)};
      // code index 0, so the first epoch is a code period (about 30 buffers) away
      22: return 64'd0;
      default: return 64'd0;
    endcase
  endfunction

  task automatic setup_channel(input int g, input int limit);
    int words [8] = '{14, 15, 18, 19, 20, 21, 22, 23};
    foreach (words[index])
      run_command(g, 0, words[index], context_word(g, words[index]), limit);
  endtask

  task automatic enable(input int g, input bit on, input int limit);
    run_command(g, 2, 0, {63'd0, on}, limit);
  endtask

  // Context writes into tile until it has taken a whole share since the renewal at edge from
  task automatic fill_share(input int g, input longint from);
    int count;
    load_data(context_word(g, 20), 8'hff);
    count = 0;
    while (beats_since(g / 5, from) < SHARE && count < SHARE) begin
      prompt_write(g);
      count++;
    end
    if (beats_since(g / 5, from) != SHARE)
      fail($sformatf("tile %0d took %0d beats after edge %0d, filling a share of %0d", g / 5, beats_since(g / 5, from),
                     from, SHARE));
  endtask

  // A context write that the share cannot take: no beat before the renewal
  // at edge renewal (given, or the next buffer start with -1), and its first
  // beat a fixed delay after it
  task automatic waiting_write(input int g, input longint renewal, input int limit, output longint release_delay);
    longint done;
    longint seen_renewal;
    load_data(context_word(g, 20), 8'hff);
    issue(g, 0, 20);
    if (renewal < 0) begin
      wait_buffer_start(limit, seen_renewal);
    end else begin
      seen_renewal = renewal;
      wait_until_edge(renewal);
    end
    finish(int'(seen_renewal - command_edge) + COMMAND_LIMIT, done);
    if (first_beat() < 0) begin
      fail("a waiting command completed with no beat");
      release_delay = -1;
    end else begin
      release_delay = first_beat() - seen_renewal;
    end
    if (release_delay < 0)
      fail($sformatf("a command past the share took its beat %0d cycles before the renewal at edge %0d",
                     -release_delay, seen_renewal));
  endtask

  task automatic check_delay(input string what, input longint delay, input longint expected);
    if (delay != expected)
      fail($sformatf("%s: first beat %0d edges after the renewal, expected %0d", what, delay, expected));
  endtask

  // Reset
  task automatic reset_all();
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    sample_rst_n = 1'b0;
    wait_cycles(20);
    axi_aresetn = 1'b1;
    sample_rst_n = 1'b1;
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(10);
  endtask

  // Cases

  // A tile whose last channel is disabled stays paced until the next
  // renewal, because its bit of CHANNEL_ENABLE was set at the last one. After
  // that renewal it is not paced, and its commands start at once.
  task automatic case_disabled_tile();
    longint renewal;
    longint next_renewal;
    longint delay;
    longint done;
    logic [31:0] value;
    int unpaced;
    streaming = 1'b1;
    setup_channel(5, COMMAND_LIMIT);
    enable(5, 1'b1, COMMAND_LIMIT);
    wait_buffer_start(5000, renewal);

    enable(5, 1'b0, COMMAND_LIMIT);
    axi_read(CHANNEL_ENABLE_ADDRESS, value);
    if (value[5] !== 1'b0)
      fail($sformatf("CHANNEL_ENABLE reads %h after channel 5 was disabled", value));
    fill_share(6, renewal);
    waiting_write(6, -1, 5000, delay);
    next_renewal = buffer_starts[$];
    if (delay < EARLIEST_RELEASE)
      fail($sformatf("the command waiting in a disabled tile started %0d edges after the renewal", delay));

    // no longer paced: eight commands start at once, all in this buffer
    unpaced = 0;
    load_data(context_word(6, 20), 8'hff);
    for (int index = 0; index < 8; index++) begin
      issue(6, 0, 20);
      finish(COMMAND_LIMIT, done);
      if (first_beat() > 0 && first_beat() - command_edge < COMMAND_LIMIT && buffer_starts[$] == next_renewal)
        unpaced++;
    end
    if (unpaced != 8)
      fail($sformatf("%0d of 8 commands into the tile with no channel started at once after the renewal", unpaced));
    if (errors == 0)
      $display("disabled_tile checked: paced after the disable until the renewal (first beat %0d edges after it), then %0d commands at once, %0d beats after the renewal",
               delay, unpaced, beats_since(1, next_renewal));
  endtask

  // An idle tile takes 16 context writes and an ENABLE in one buffer. Its
  // count saturates at 15, so once the ENABLE makes it paced, a context write
  // waits for the renewal. A count that wrapped at 16 would stand at 2.
  task automatic case_share_saturation();
    longint renewal;
    longint delay;
    int words [8] = '{14, 15, 18, 19, 20, 21, 22, 23};
    streaming = 1'b1;
    wait_buffer_start(5000, renewal);
    for (int round = 0; round < 2; round++)
      foreach (words[index])
        run_command(10, 0, words[index], context_word(10, words[index]), COMMAND_LIMIT);
    enable(10, 1'b1, COMMAND_LIMIT);
    if (buffer_starts[$] != renewal || beats_since(2, renewal) != 18)
      fail($sformatf("aim missed: %0d beats into tile 2 before the next buffer start, aimed at 18 in one buffer",
                     beats_since(2, renewal)));
    waiting_write(11, -1, 5000, delay);
    if (delay < EARLIEST_RELEASE)
      fail($sformatf("the command after 18 beats started %0d edges after the renewal", delay));
    if (errors == 0)
      $display("share_saturation checked: 18 beats in one buffer, then a command waited for the renewal (first beat %0d edges after it)",
               delay);
  endtask

  // A waiting command meets a share check in the renewal cycle, which uses
  // the counts before the renewal, so it starts in the second cycle after it
  // at the earliest. Its beat counts against the new share: five more fit, and
  // the next command waits again.
  task automatic case_renewal_check();
    longint renewal;
    longint delay;
    longint second_delay;
    streaming = 1'b1;
    setup_channel(5, COMMAND_LIMIT);
    enable(5, 1'b1, COMMAND_LIMIT);
    wait_buffer_start(5000, renewal);
    fill_share(6, renewal);
    waiting_write(6, -1, 5000, delay);
    renewal = buffer_starts[$];
    if (delay < EARLIEST_RELEASE)
      fail($sformatf("a command waiting at the renewal took its first beat %0d edges after it, at least %0d expected",
                     delay, EARLIEST_RELEASE));
    fill_share(6, renewal);
    if (beats_since(1, renewal) != SHARE)
      fail($sformatf("%0d beats after the renewal, the released command's and five more expected",
                     beats_since(1, renewal)));
    waiting_write(6, -1, 5000, second_delay);
    check_delay("the second waiting command", second_delay, delay);
    if (errors == 0)
      $display("renewal_check checked: released %0d edges after the renewal (at least %0d), its beat counted in the new share",
               delay, EARLIEST_RELEASE);
  endtask

  // A buffer start on the 4,096th cycle after the last renewal is one
  // renewal, and the count of 4,096 restarts from it. The locked sample clock
  // makes every buffer exactly 4,096 cycles long.
  task automatic case_start_on_renewal();
    longint renewal;
    longint coinciding;
    longint delay;
    longint timed_delay;
    if (!sample_locked)
      fail("start_on_renewal needs +sample_locked");
    streaming = 1'b1;
    setup_channel(5, COMMAND_LIMIT);
    enable(5, 1'b1, COMMAND_LIMIT);
    wait_buffer_start(5000, renewal);
    fill_share(6, renewal);
    waiting_write(6, -1, 5000, delay);
    coinciding = buffer_starts[$];
    if (coinciding - renewal != RENEWAL_CYCLES)
      fail($sformatf("aim missed: buffer start %0d cycles after the last, not %0d", coinciding - renewal,
                     RENEWAL_CYCLES));
    if (delay < EARLIEST_RELEASE)
      fail($sformatf("the command released by the coinciding renewal took its beat %0d edges after it", delay));

    // the stream stops, so the next renewal is the timed one
    stop_stream();
    fill_share(6, coinciding);
    waiting_write(6, coinciding + RENEWAL_CYCLES, 5000, timed_delay);
    check_delay("the command released by the timed renewal after a coinciding buffer start", timed_delay, delay);
    if (buffer_starts[$] != coinciding)
      fail("a buffer started while the stream was stopped");
    if (errors == 0)
      $display("start_on_renewal checked: buffer start on the 4096th cycle, released %0d edges after it, next renewal 4096 cycles later",
               delay);
  endtask

  // The shares renew 4,096 cycles after a buffer start in a stopped stream.
  // That is after the schedule which began at the buffer start has ended, and
  // the next buffer start renews them again and restarts the count.
  task automatic case_timed_renewal();
    longint first;
    longint renewal;
    longint delay;
    longint timed_delay;
    longint resumed_delay;
    longint resumed;
    int reports_before;
    streaming = 1'b1;
    start_five(first);
    fill_share(1, first);
    waiting_write(1, -1, 5000, delay);
    renewal = buffer_starts[$];
    reports_before = reports[0].size();
    stop_word = words_sent + 300;

    fill_share(1, renewal);
    waiting_write(1, renewal + RENEWAL_CYCLES, 5000, timed_delay);
    check_delay("the command released by the timed renewal", timed_delay, delay);
    if (reports[0].size() != reports_before + 1)
      fail($sformatf("%0d schedule reports of tile 0 before the timed renewal, 1 expected",
                     reports[0].size() - reports_before));
    else if (reports[0][$].taken >= renewal + RENEWAL_CYCLES || reports[0][$].length != RUNNING_SCHEDULE)
      fail($sformatf("the schedule before the timed renewal reported %0d cycles at edge %0d, %0d cycles before edge %0d expected",
                     reports[0][$].length, reports[0][$].taken, RUNNING_SCHEDULE, renewal + RENEWAL_CYCLES));

    // the stream resumes, and its buffer start renews before the next timed renewal
    stop_word = 32'h7fffffff;
    fill_share(1, renewal + RENEWAL_CYCLES);
    waiting_write(1, -1, 5000, resumed_delay);
    resumed = buffer_starts[$];
    check_delay("the command released by the buffer start after the timed renewal", resumed_delay, delay);
    if (resumed >= renewal + 2 * RENEWAL_CYCLES)
      fail($sformatf("aim missed: the stream resumed with a buffer start %0d cycles after the timed renewal",
                     resumed - renewal - RENEWAL_CYCLES));
    if (errors == 0)
      $display("timed_renewal checked: schedule of %0d cycles ended %0d cycles before the timed renewal at 4096, released %0d edges after each renewal",
               reports[0][reports_before].length, renewal + RENEWAL_CYCLES - reports[0][reports_before].taken, delay);
  endtask

  // The count of 4,096 starts at the release of the core reset: with no
  // sample stream the first renewal comes 4,096 cycles after it.
  task automatic case_reset_count();
    longint timed_beat;
    longint delay;
    longint released;
    longint start;
    longint done;
    released = release_edge;
    setup_channel(15, COMMAND_LIMIT);
    enable(15, 1'b1, COMMAND_LIMIT);
    load_data(context_word(16, 20), 8'hff);
    issue(16, 0, 20);
    wait_until_edge(released + RENEWAL_CYCLES);
    finish(int'(released + RENEWAL_CYCLES - command_edge) + COMMAND_LIMIT, done);
    timed_beat = first_beat();

    // a buffer start gives the delay from a renewal to the first beat
    fill_share(16, released + RENEWAL_CYCLES);
    issue(16, 0, 20);
    streaming = 1'b1;
    wait_buffer_start(5000, start);
    finish(int'(start - command_edge) + COMMAND_LIMIT, done);
    delay = first_beat() - start;
    if (delay < EARLIEST_RELEASE)
      fail($sformatf("the command released by the first buffer start took its beat %0d edges after it", delay));
    if (buffer_starts.size() != 1)
      fail("aim missed: the release of a waiting command needs the stream's first buffer start");
    if (timed_beat < 0)
      fail("the command that waits for the first renewal after the reset took no beat");
    else
      check_delay("the first renewal after the core reset, counted from its release", timed_beat - released - RENEWAL_CYCLES,
                  delay);
    if (errors == 0)
      $display("reset_count checked: core reset released at edge %0d, first renewal at edge %0d (4096 later), released %0d edges after it",
               released, timed_beat - delay, delay);
  endtask

  // Five running channels in tile 0, from the second buffer start after
  // their last ENABLE, which has no start pass
  task automatic start_five(output longint first);
    longint ignored;
    for (int g = 0; g < 5; g++)
      setup_channel(g, COMMAND_LIMIT);
    for (int g = 0; g < 5; g++)
      enable(g, 1'b1, WAITING_LIMIT);
    wait_buffer_start(5000, ignored);
    wait_buffer_start(5000, first);
  endtask

  // A command written as tile 0 starts a swap takes its beat inside it
  task automatic aimed_command(input int g, input int target, input longint after, output longint done);
    while (!(swapping[0] && edge_count > after))
      @(posedge clk);
    issue(g, target, target == 2 ? 0 : 20);
    finish(COMMAND_LIMIT, done);
  endtask

  // A flush in the middle of a schedule renews the shares at the first word
  // after it while the schedule runs on. Beats into its swaps hold none, so it
  // stays a schedule of five running passes, and the next schedule begins a
  // whole buffer after the flush.
  task automatic case_flush_schedule();
    longint first;
    longint renewal;
    longint flushed;
    longint after_flush;
    longint next_buffer;
    longint delay;
    longint flush_delay;
    longint done;
    int reports_before;
    int enable_beats;
    int in_swaps;
    logic [31:0] status;
    streaming = 1'b1;
    start_five(first);
    fill_share(1, first);
    waiting_write(1, -1, 5000, delay);
    renewal = buffer_starts[$];
    reports_before = reports[0].size();

    // an ENABLE of a running channel and a context write, each aimed at a swap
    load_data(64'd1, 8'h01);
    aimed_command(0, 2, renewal + 100, done);
    enable_beats = 0;
    for (int index = command_first; index < beats[0].size(); index++)
      if (beats[0][index].in_swap)
        enable_beats++;
    load_data(context_word(2, 20), 8'hff);
    aimed_command(2, 0, done + 100, done);
    fill_share(1, renewal);

    // flush at a word boundary, and the stream goes on from word 0
    load_data(context_word(3, 20), 8'hff);
    issue(3, 0, 20);
    wait_until_edge(renewal + 1800);
    stop_stream();
    flushed = edge_count;
    sample_rst_n = 1'b0;
    repeat (4) @(posedge sample_clk);
    sample_rst_n = 1'b1;
    repeat (4) @(posedge sample_clk);
    #1;
    words_sent = 0;
    stop_word = 32'h7fffffff;
    wait_buffer_start(2000, after_flush);
    finish(int'(after_flush - command_edge) + COMMAND_LIMIT, done);
    flush_delay = first_beat() - after_flush;
    check_delay("the command released by the first word after the flush", flush_delay, delay);
    if (reports[0].size() != reports_before)
      fail("aim missed: the schedule ended before the flush");

    load_data(context_word(4, 20), 8'hff);
    aimed_command(4, 0, done + 20, done);
    aimed_command(4, 0, done + 100, done);

    // the schedule at the flush, then none until a buffer after it
    while (reports[0].size() == reports_before && edge_count < renewal + 2 * BOUND)
      @(posedge clk);
    #1;
    in_swaps = 0;
    for (int index = 0; index < beats[0].size(); index++)
      if (beats[0][index].taken > renewal && beats[0][index].in_swap)
        in_swaps++;
    if (reports[0].size() == reports_before)
      fail("no schedule report after the flush");
    else if (reports[0][reports_before].length != RUNNING_SCHEDULE)
      fail($sformatf("the schedule at the flush with %0d setup beats in its swaps reported %0d cycles, expected %0d",
                     in_swaps, reports[0][reports_before].length, RUNNING_SCHEDULE));
    if (enable_beats != 2 || in_swaps < 5)
      fail($sformatf("aim missed: %0d setup beats in the swaps of the schedule at the flush (%0d of the ENABLE's 2), aimed at 6",
                     in_swaps, enable_beats));
    wait_buffer_start(5000, next_buffer);
    if (next_buffer - after_flush < 4000 || next_buffer - after_flush > 4010)
      fail($sformatf("the buffer after the flush lasted %0d cycles", next_buffer - after_flush));
    while (reports[0].size() < reports_before + 2 && edge_count < next_buffer + 2 * BOUND)
      @(posedge clk);
    #1;
    if (reports[0].size() < reports_before + 2) begin
      fail("no schedule after the flush's first buffer");
    end else begin
      if (reports[0][reports_before + 1].taken <= next_buffer)
        fail($sformatf("a schedule reported at edge %0d, before the buffer start at edge %0d a buffer after the flush",
                       reports[0][reports_before + 1].taken, next_buffer));
      if (reports[0][reports_before + 1].length != RUNNING_SCHEDULE - START_PASS_SAVING)
        fail($sformatf("the schedule after the flush with one start pass reported %0d cycles, expected %0d",
                       reports[0][reports_before + 1].length, RUNNING_SCHEDULE - START_PASS_SAVING));
    end
    axi_read(STATUS_ADDRESS, status);
    if (status[3] !== 1'b0)
      fail($sformatf("SCHEDULE_OVERRUN set after the flush (STATUS %h)", status));
    if (errors == 0)
      $display("flush_schedule checked: schedule at the flush %0d cycles with %0d setup beats in its swaps (bound %0d), shares renewed at the first word after it (released %0d edges after), next schedule began %0d cycles after the flush and reported %0d",
               reports[0][reports_before].length, in_swaps, BOUND, flush_delay, next_buffer - flushed,
               reports[0][reports_before + 1].length);
  endtask

  // A tile with no running channel takes a channel's whole start sequence at
  // once, 10 beats in one buffer, and then runs. A loop state write into it
  // has no beat, so it must not wait for the next buffer start although the
  // count stands past the share.
  task automatic case_idle_state_write();
    longint renewal;
    longint done;
    int tile;
    int g;
    int taken;
    logic [31:0] value;
    axi_read(CONFIG_ADDRESS, value);
    per_tile = value[7:4];
    streaming = 1'b1;
    tile = 1;
    g = tile * per_tile;
    wait_buffer_start(5000, renewal);

    // start sequence, each command after the one before completed
    setup_channel(g, COMMAND_LIMIT);
    for (int word = 0; word < 3; word++)
      run_command(g, 1, word, 64'h0400_0000 << word, COMMAND_LIMIT);
    enable(g, 1'b1, COMMAND_LIMIT);
    axi_read(CHANNEL_ENABLE_ADDRESS, value);
    if (value[g] !== 1'b1)
      fail($sformatf("CHANNEL_ENABLE reads %h after the ENABLE of channel %0d", value, g));
    taken = beats_since(tile, renewal);
    if (buffer_starts[$] != renewal || taken != 10)
      fail($sformatf("aim missed: %0d beats into tile %0d before the next buffer start, aimed at 10 in one buffer",
                     taken, tile));

    // loop state write to another channel of the now running tile
    load_data(64'h0123_4567, 8'h0f);
    issue(g + 1, 1, 2);
    do begin
      done = edge_count;
      axi_read(STATUS_ADDRESS, value);
    end while (value[5] !== 1'b0 && done < command_edge + WAITING_LIMIT);
    if (value[5] !== 1'b0)
      fail($sformatf("loop state write to channel %0d still busy %0d cycles after its write response", g + 1,
                     done - command_edge));
    else if (done - command_edge > COMMAND_LIMIT)
      fail($sformatf("loop state write to channel %0d complete %0d cycles after its write response, limit %0d%s",
                     g + 1, done - command_edge, COMMAND_LIMIT,
                     buffer_starts[$] != renewal ? ", released by the next buffer start" : ""));
    else if (buffer_starts[$] != renewal)
      fail("aim missed: a buffer start came before the loop state write completed");
    if (beats_since(tile, renewal) != taken)
      fail($sformatf("the loop state write took %0d beats into tile %0d", beats_since(tile, renewal) - taken, tile));
    if (errors == 0)
      $display("idle_state_write checked: %0d beats into idle tile %0d after the buffer start, then a loop state write complete %0d cycles after its write response (limit %0d), %0d cycles after the buffer start",
               taken, tile, done - command_edge, COMMAND_LIMIT, done - renewal);
  endtask

  initial begin
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    sample_rst_n = 1'b0;
    epoch_strobe = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    axi_awvalid = 1'b0;
    axi_awaddr = 16'd0;
    axi_wvalid = 1'b0;
    axi_wdata = 32'd0;
    axi_wstrb = 4'd0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = 16'd0;
    axi_rready = 1'b0;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "none";
    reset_all();
    if (release_edge < 0)
      fail("no release of the tiles' core reset seen");

    case (case_name)
      "disabled_tile": case_disabled_tile();
      "share_saturation": case_share_saturation();
      "renewal_check": case_renewal_check();
      "start_on_renewal": case_start_on_renewal();
      "timed_renewal": case_timed_renewal();
      "reset_count": case_reset_count();
      "flush_schedule": case_flush_schedule();
      "idle_state_write": case_idle_state_write();
      default: fail($sformatf("no case %s", case_name));
    endcase

    wait_cycles(10);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(120000 * CLK_PERIOD);
    fail("watchdog");
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
