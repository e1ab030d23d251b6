// ==========================================================================
// seq_tb.sv : self-checking top-level testbench of seq_top
// ==========================================================================

module seq_tb;

  import rv32e_asm_pkg::*;
  import seq_model_pkg::*;
  import seq_programs_pkg::*;

  timeunit      1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real HOST_PERIOD_NS      = 8.0;
  localparam real HOST_PHASE_NS       = 3.37;
  localparam real HOST_SAMPLE_NS      = 2.0;
  localparam int  CHANNELS            = 16;
  localparam int  TILES               = 8;
  localparam int  CW_RESET_CYCLES     = 12;
  localparam int  HOST_RESET_CYCLES   = 4;
  localparam int  HOST_TIMEOUT        = 400;
  localparam int  ERROR_LIMIT         = 10;
  localparam int  BIST_CYCLES         = 2560;
  localparam int  BIST_LIMIT          = 2 * BIST_CYCLES + 400;
  localparam int  FLAG_STEPS          = 10;
  localparam int  WORKLOAD_SRAM_READS = 8;

  // Targets of the requirements
  localparam real MAXIMUM_CYCLES_PER_EVENT = 2.0;
  localparam int  MAXIMUM_FEEDBACK_CYCLES  = 14;

  // ==========================================================================
  // Pins and design
  // ==========================================================================

  logic         clk         = 0;
  logic         rst_n       = 0;
  logic         host_clk    = 0;
  logic         host_rst_n  = 0;
  logic         host_req    = 0;
  logic         host_we     = 0;
  logic [15:0]  host_addr   = 0;
  logic [31:0]  host_wdata  = 0;
  logic         host_ack;
  logic [31:0]  host_rdata;
  logic [15:0]  meas_result = 0;
  logic [15:0]  meas_valid  = 0;
  logic         sync_pulse  = 0;
  logic [255:0] cw_data;
  logic [15:0]  cw_valid;
  logic         scan_en     = 0;
  logic [7:0]   scan_in     = 0;
  logic [7:0]   scan_out;

  seq_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .host_clk    (host_clk),
    .host_rst_n  (host_rst_n),
    .host_req    (host_req),
    .host_we     (host_we),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_ack    (host_ack),
    .host_rdata  (host_rdata),
    .meas_result (meas_result),
    .meas_valid  (meas_valid),
    .sync_pulse  (sync_pulse),
    .cw_data     (cw_data),
    .cw_valid    (cw_valid),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks and cycle counts
  // ==========================================================================

  real    period_ns  = 1.176;
  longint cycle      = 0;
  longint host_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The host clock phase is not a multiple of the core period.
  initial begin
    #(HOST_PHASE_NS);
    forever #(HOST_PERIOD_NS / 2.0) host_clk = ~host_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge host_clk)
    host_cycle <= host_cycle + 1;

  // ==========================================================================
  // Verdict
  // ==========================================================================

  string  test_name       = "workload";
  int     error_count     = 0;
  longint watchdog_cycles = 100000;
  string  figures[$];

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      $display("ERROR %s cycle %0d: watchdog expired", test_name, cycle);
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end

  // ==========================================================================
  // Reference model and scoreboard state
  // ==========================================================================

  typedef struct {
    longint      cycle;
    logic [15:0] codeword;
    longint      counter;
  } observed_t;

  seq_top_model     top_model;
  seq_channel_model channel_model[CHANNELS];
  event_t           expected[CHANNELS][$];
  longint           released_at[CHANNELS][$];
  observed_t        observed[CHANNELS][$];
  int               events_sent[CHANNELS];
  bit               free_mode[CHANNELS];
  logic [15:0]      last_codeword[CHANNELS];
  longint           sync_edges[$];
  longint           tile_epoch[TILES];
  longint           cw_judge_from = CW_RESET_CYCLES;

  initial begin
    top_model = new();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      channel_model[ch] = new($sformatf("channel %0d", ch));
      events_sent[ch]   = 0;
      free_mode[ch]     = 0;
      last_codeword[ch] = 0;
    end
    foreach (tile_epoch[t])
      tile_epoch[t] = 0;
  end

  function automatic int pending_events();
    int count;
    count = 0;
    foreach (expected[ch])
      count += expected[ch].size();
    return count;
  endfunction

  // Moves the events that the model produced since the last call to the scoreboard.
  function automatic void collect_events(int ch);
    if (channel_model[ch].errors != 0)
      fail($sformatf("model of channel %0d reported %0d errors", ch, channel_model[ch].errors));
    channel_model[ch].errors = 0;
    while (events_sent[ch] < channel_model[ch].events.size()) begin
      if (!free_mode[ch])
        expected[ch].push_back(channel_model[ch].events[events_sent[ch]]);
      events_sent[ch]++;
    end
    if (channel_model[ch].halted) begin
      top_model.running[ch / 2][ch % 2] = 0;
      top_model.illegal[ch / 2][ch % 2] = channel_model[ch].illegal;
    end
  endfunction

  function automatic void run_channel(int ch);
    channel_model[ch].run();
    collect_events(ch);
  endfunction

  function automatic void launch_channel(int ch);
    channel_model[ch].start(int'(top_model.start_address[ch / 2][ch % 2]));
    if (!free_mode[ch])
      run_channel(ch);
  endfunction

  // ==========================================================================
  // Timeline as seen from the pins
  // ==========================================================================

  // Returns the counter in a release cycle, or -1 while started is 0.
  function automatic longint counter_at(int tile, longint release_cycle);
    longint edge_cycle;
    edge_cycle = -1;
    foreach (sync_edges[i])
      if (sync_edges[i] >= tile_epoch[tile] && sync_edges[i] + 2 <= release_cycle)
        edge_cycle = sync_edges[i];
    return edge_cycle < 0 ? -1 : release_cycle - edge_cycle - 2;
  endfunction

  // ==========================================================================
  // Codeword monitor
  // ==========================================================================

  // A codeword on the pins in cycle P was released in cycle P - 2.
  function automatic void observe_event(int ch, logic [15:0] codeword);
    longint counter;
    event_t entry;
    counter = counter_at(ch / 2, cycle - 2);
    if (counter < 0)
      fail($sformatf("channel %0d released 0x%04h while the timeline is stopped", ch, codeword));

    if (expected[ch].size() != 0) begin
      entry = expected[ch].pop_front();
      released_at[ch].push_back(cycle);
      if (codeword !== entry.codeword)
        fail($sformatf("channel %0d event %0d: codeword 0x%04h, expected 0x%04h (stamp %0d)",
                       ch, entry.index, codeword, entry.codeword, entry.stamp));
      if (counter >= 0 && counter < longint'(entry.stamp))
        fail($sformatf("channel %0d event %0d: released at count %0d, before its stamp %0d",
                       ch, entry.index, counter, entry.stamp));
      if (counter > longint'(entry.stamp)) begin
        if (entry.strict)
          fail($sformatf("channel %0d event %0d: released at count %0d, stamp %0d was due",
                         ch, entry.index, counter, entry.stamp));
        top_model.late[ch / 2][ch % 2]++;
      end
    end
    else if (free_mode[ch]) begin
      observed_t seen;
      seen.cycle    = cycle;
      seen.codeword = codeword;
      seen.counter  = counter;
      observed[ch].push_back(seen);
    end
    else
      fail($sformatf("channel %0d: unexpected event 0x%04h", ch, codeword));
  endfunction

  function automatic void check_codewords();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      logic [15:0] codeword;
      codeword = cw_data[16 * ch +: 16];
      if (cw_valid[ch] === 1'b1) begin
        observe_event(ch, codeword);
        last_codeword[ch] = codeword;
      end
      else if (cw_valid[ch] !== 1'b0)
        fail($sformatf("cw_valid[%0d] is unknown", ch));
      else if (codeword !== last_codeword[ch])
        fail($sformatf("channel %0d: cw_data 0x%04h between events, last codeword 0x%04h",
                       ch, codeword, last_codeword[ch]));
    end
  endfunction

  always @(posedge clk) begin
    #(period_ns / 4.0);
    if (cycle < cw_judge_from) begin
      foreach (last_codeword[ch])
        last_codeword[ch] = 0;
    end
    else
      check_codewords();
  end

  // ==========================================================================
  // Host port monitor
  // ==========================================================================

  bit          access_open       = 0;
  bit          access_acked      = 0;
  bit          rdata_may_change  = 0;
  bit          host_reset_active = 1;
  bit          core_reset_active = 1;
  longint      core_reset_host   = 0;
  longint      host_judge_from   = HOST_RESET_CYCLES;
  longint      rdata_quiet_until = 1 << 30;
  longint      ack_fall_allowed  = 1 << 30;
  logic        previous_ack      = 0;
  logic [31:0] previous_rdata    = 0;

  function automatic void check_host_port();
    bit rising;
    bit falling;
    rising  = host_ack === 1'b1 && previous_ack !== 1'b1;
    falling = host_ack === 1'b0 && previous_ack === 1'b1;

    if (host_ack !== 1'b0 && host_ack !== 1'b1)
      fail("host_ack is unknown");
    if (host_ack && host_reset_active)
      fail("host_ack high during the host reset");

    if (rising) begin
      if (!access_open)
        fail("host_ack rose with no request outstanding");
      else if (access_acked)
        fail("host_ack rose a second time for one access");
      if (core_reset_active && host_cycle > core_reset_host + 3)
        fail("host_ack rose during the core reset");
      access_acked = 1;
    end

    if (falling && host_req && host_cycle > ack_fall_allowed)
      fail("host_ack fell while host_req was still high");

    if (host_rdata !== previous_rdata && !rdata_may_change && host_cycle > rdata_quiet_until)
      fail($sformatf("host_rdata changed from 0x%08h to 0x%08h outside a read",
                     previous_rdata, host_rdata));
    if (rising)
      rdata_may_change = 0;
  endfunction

  always @(posedge host_clk) begin
    #(HOST_SAMPLE_NS);
    if (host_cycle >= host_judge_from)
      check_host_port();
    previous_ack   = host_ack;
    previous_rdata = host_rdata;
  end

  // ==========================================================================
  // Host port driver
  // ==========================================================================

  task automatic host_raise(bit write, int address, logic [31:0] data);
    @(negedge host_clk);
    host_we          = write;
    host_addr        = 16'(address);
    host_wdata       = write ? data : $urandom();
    host_req         = 1;
    access_open      = 1;
    access_acked     = 0;
    rdata_may_change = !write;
  endtask

  task automatic host_wait_ack(output logic [31:0] read_data);
    int waited;
    waited = 0;
    while (host_ack !== 1'b1) begin
      @(negedge host_clk);
      waited++;
      if (waited > HOST_TIMEOUT) begin
        fail($sformatf("no acknowledge for host address 0x%04h", host_addr));
        break;
      end
    end
    read_data = host_rdata;
  endtask

  // Address and data lines carry noise while no request is up.
  task automatic host_lower();
    int waited;
    host_req   = 0;
    host_we    = 1'($urandom());
    host_addr  = 16'($urandom());
    host_wdata = $urandom();
    waited     = 0;
    do begin
      @(negedge host_clk);
      waited++;
      if (waited > HOST_TIMEOUT) begin
        fail("host_ack stays high after the request fell");
        break;
      end
    end while (host_ack !== 1'b0);
    access_open = 0;
  endtask

  // One process carries out every queued access, so the handshake code exists once.
  typedef struct {
    bit          write;
    int          address;
    logic [31:0] data;
  } host_command_t;

  host_command_t host_commands[$];
  int            host_issued = 0;
  int            host_done   = 0;
  logic [31:0]   host_result;

  initial begin
    host_command_t command;
    forever begin
      wait (host_commands.size() != 0);
      command = host_commands.pop_front();
      host_raise(command.write, command.address, command.data);
      host_wait_ack(host_result);
      host_lower();
      host_done++;
    end
  end

  task automatic host_access(bit write, int address, logic [31:0] data, output logic [31:0] read_data);
    int ticket;
    host_commands.push_back('{write: write, address: address, data: data});
    host_issued++;
    ticket = host_issued;
    wait (host_done == ticket);
    read_data = host_result;
  endtask

  // Cores that a write starts get their expected events before the write is sent.
  function automatic void model_write(int address, logic [31:0] data);
    top_model.write(address, data);
    for (int t = 0; t < TILES; t++)
      for (int c = 0; c < 2; c++)
        if (top_model.start_request[t][c])
          launch_channel(2 * t + c);
  endfunction

  task automatic host_write(int address, logic [31:0] data);
    logic [31:0] ignored;
    model_write(address, data);
    host_access(1, address, data, ignored);
  endtask

  task automatic host_read(int address, output logic [31:0] value);
    host_access(0, address, 0, value);
  endtask

  task automatic host_expect(int address, logic [31:0] value, string what);
    logic [31:0] seen;
    host_read(address, seen);
    if (seen !== value)
      fail($sformatf("%s: host read of 0x%04h gave 0x%08h, expected 0x%08h", what, address, seen, value));
  endtask

  task automatic host_check(int address, string what);
    logic [31:0] value;
    bit          known;
    logic [31:0] seen;
    value = top_model.read(address, known);
    host_read(address, seen);
    if (known && seen !== value)
      fail($sformatf("%s: host read of 0x%04h gave 0x%08h, expected 0x%08h", what, address, seen, value));
  endtask

  task automatic load_program(int tile, int channel, rv32e_program image, int first_pair = 0);
    for (int i = 0; i < image.words.size(); i += 2) begin
      int word;
      word = 128 * channel + first_pair + i / 2;
      host_write(sram_address(tile, word, 0), image.words[i]);
      host_write(sram_address(tile, word, 1), image.words[i + 1]);
    end
    channel_model[2 * tile + channel].load(image, 2 * first_pair);
  endtask

  task automatic start_tile(int tile, logic [1:0] run);
    host_write(tile_address(tile, TILE_CTRL), {30'b0, run});
  endtask

  task automatic check_tile(int tile, string what);
    host_check(tile_address(tile, TILE_CTRL), what);
    host_check(tile_address(tile, TILE_STATUS), what);
    host_check(tile_address(tile, TILE_LATE0), what);
    host_check(tile_address(tile, TILE_LATE1), what);
  endtask

  // ==========================================================================
  // Broadcast inputs
  // ==========================================================================

  task automatic pulse_sync(output longint sample_edge);
    @(negedge clk);
    sync_pulse  = 1;
    sample_edge = cycle + 1;
    sync_edges.push_back(sample_edge);
    @(negedge clk);
    sync_pulse = 0;
    foreach (top_model.started[t])
      top_model.started[t] = 1;
  endtask

  // A parity of 0 or 1 picks the sampling edge, and -1 takes the next one.
  task automatic land(logic [15:0] valid, logic [15:0] bits, int parity, output longint sample_edge);
    @(negedge clk);
    while (parity >= 0 && (cycle + 1) % 2 != parity)
      @(negedge clk);
    meas_valid  = valid;
    meas_result = bits;
    sample_edge = cycle + 1;
    @(negedge clk);
    meas_valid  = 0;
    meas_result = 16'($urandom());
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_assert();
    #(period_ns * 0.37);
    rst_n             = 0;
    core_reset_active = 1;
    core_reset_host   = host_cycle;
    ack_fall_allowed  = 1 << 30;
    cw_judge_from     = cycle + CW_RESET_CYCLES;
    foreach (expected[ch]) begin
      expected[ch].delete();
      channel_model[ch].halted = 1;
    end
    foreach (tile_epoch[t])
      tile_epoch[t] = cycle + 1;
    top_model.core_reset();
  endtask

  task automatic core_reset_release();
    #(period_ns * 0.21);
    rst_n             = 1;
    core_reset_active = 0;
    ack_fall_allowed  = host_cycle + 40;
  endtask

  task automatic host_reset_assert();
    #(HOST_PERIOD_NS * 0.29);
    host_rst_n        = 0;
    rdata_quiet_until = 1 << 30;
    host_judge_from   = host_cycle + HOST_RESET_CYCLES;
    @(posedge host_clk);
    while (host_cycle < host_judge_from)
      @(posedge host_clk);
    host_reset_active = 1;
  endtask

  task automatic host_reset_release();
    #(HOST_PERIOD_NS * 0.13);
    host_rst_n        = 1;
    host_reset_active = 0;
    rdata_quiet_until = host_cycle + HOST_RESET_CYCLES + 1;
  endtask

  // Outputs are judged only once both resets have acted.
  task automatic power_on();
    rst_n      = 0;
    host_rst_n = 0;
    repeat (24)
      @(negedge clk);
    core_reset_release();
    repeat (2)
      @(negedge host_clk);
    host_reset_release();
    repeat (HOST_RESET_CYCLES + 4)
      @(negedge host_clk);
    rdata_quiet_until = host_cycle;
    ack_fall_allowed  = host_cycle;
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic wait_events_done(int limit, string what);
    longint deadline;
    deadline = cycle + limit;
    while (pending_events() != 0 && cycle < deadline)
      @(negedge clk);
    if (pending_events() != 0) begin
      foreach (expected[ch])
        if (expected[ch].size() != 0)
          fail($sformatf("%s: channel %0d still expects %0d events, next 0x%04h at stamp %0d",
                         what, ch, expected[ch].size(), expected[ch][0].codeword,
                         expected[ch][0].stamp));
    end
  endtask

  task automatic wait_observed(int ch, int count, int limit, string what);
    longint deadline;
    deadline = cycle + limit;
    while (observed[ch].size() < count && cycle < deadline)
      @(negedge clk);
    if (observed[ch].size() < count)
      fail($sformatf("%s: channel %0d gave %0d events, expected %0d", what, ch, observed[ch].size(), count));
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  // Host reads take SRAM slots from the event loops of every tile, after
  // the straight-line bursts, so fetches are lost and retried everywhere.
  task automatic read_programs_while_fetching();
    for (int ch = 0; ch < CHANNELS; ch++)
      while (released_at[ch].size() < WORKLOAD_BURST)
        @(negedge clk);
    for (int t = 0; t < TILES; t++)
      for (int k = 0; k < WORKLOAD_SRAM_READS; k++)
        host_check(sram_address(t, 128 * (k % 2) + 8 + k, k / 2 % 2), "workload: SRAM read during fetch");
  endtask

  task automatic test_workload();
    longint sync_edge;
    longint go_edge;
    real    worst;
    int     worst_channel;

    watchdog_cycles = 90000;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      channel_model[ch].strict_from = WORKLOAD_LOOP_TIME;
      channel_model[ch].results.push_back('{qubit: 0, value: 1});
      load_program(ch / 2, ch % 2, workload_program(ch));
    end

    // The cores wait for the start result while the timeline runs ahead of the burst
    // stamps, so every burst event leaves as soon as it is pushed.
    for (int t = 0; t < TILES; t++)
      start_tile(t, 2'b11);
    pulse_sync(sync_edge);
    wait_until_cycle(sync_edge + 300);
    land(16'h0001, 16'h0001, -1, go_edge);
    read_programs_while_fetching();
    wait_events_done(6000, "workload");

    // straight-line burst rate
    worst         = 0.0;
    worst_channel = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      real rate;
      if (released_at[ch].size() < WORKLOAD_BURST) begin
        fail($sformatf("channel %0d released only %0d events", ch, released_at[ch].size()));
        continue;
      end
      rate = real'(released_at[ch][WORKLOAD_BURST - 1] - released_at[ch][0]) / real'(WORKLOAD_BURST - 1);
      if (rate > worst) begin
        worst         = rate;
        worst_channel = ch;
      end
    end
    $display("workload: worst burst rate on channel %0d, %0d events per channel",
             worst_channel, released_at[0].size());
    figures.push_back($sformatf("FIGURE cycles_per_event %0.3f", worst));
    if (worst > MAXIMUM_CYCLES_PER_EVENT)
      fail($sformatf("workload: channel %0d takes %0.3f cycles per event", worst_channel, worst));

    // registers after the run
    host_check(TOP_IDLE, "workload idle");
    for (int t = 0; t < TILES; t++)
      check_tile(t, "workload tile");
    host_check(TOP_ERROR, "workload error");
    test_power_virus();
  endtask

  // ==========================================================================
  // Power virus window
  // ==========================================================================

  // An event at the target of a branch on a result sampled at edge E is on
  // the pins in cycle E + 11 when the target falls in the channel's own fetch
  // slot and in cycle E + 12 otherwise, if it is due at its push. The go
  // result is landed so that the first pass starts in the other slot. Its
  // second store is then in MEM in cycle E + 11, where a sync pulse sampled
  // at E + 7 makes the first stamp (2) due.
  localparam int          VIRUS_OWN_SLOT_PINS = 11;
  localparam int          VIRUS_SYNC_AFTER_GO = 7;
  localparam int          VIRUS_FIRST_LOAD    = 12;
  localparam int          VIRUS_READ_CYCLES   = 60;
  localparam logic [15:0] VIRUS_GO_CHANNEL0   = 16'hAAAA;

  // both cores running, started, one event in each queue
  localparam logic [31:0] VIRUS_STATUS = 32'h0001_0108;

  // Pass p of channel 0 loads its result in cycle E + 12 + 28p, and channel 1
  // a cycle later. Each landing sets the flags mid-way between two loads.
  task automatic virus_land_results(longint go_edge);
    for (int pass = 1; pass < VIRUS_PASSES; pass++) begin
      wait_until_cycle(go_edge + VIRUS_FIRST_LOAD + pass * VIRUS_PASS_CYCLES - VIRUS_PASS_CYCLES / 2 - 3);
      meas_valid  = 16'hFFFF;
      meas_result = pass < VIRUS_PASSES - 1 ? 16'hFFFF : 16'h0000;
      @(negedge clk);
      meas_valid  = 0;
      meas_result = 16'($urandom());
    end
  endtask

  // Queue levels of every tile, read through the host while the window runs.
  // Each event leaves as the next is pushed, so a level of 0 or 2 shows a
  // core that fell behind or ran ahead of its stamps.
  task automatic virus_check_levels(longint first, longint last, output int checked);
    logic [31:0] status;
    longint      issued;
    checked = 0;
    wait_until_cycle(first);
    while (cycle + VIRUS_READ_CYCLES < last) begin
      for (int t = 0; t < TILES; t++) begin
        issued = cycle;
        host_read(tile_address(t, TILE_STATUS), status);
        if (cycle > last)
          break;
        checked++;
        if (status !== VIRUS_STATUS)
          fail($sformatf("virus: tile %0d STATUS 0x%08h read from cycle %0d, expected 0x%08h", t, status,
                         issued, VIRUS_STATUS));
      end
    end
  endtask

  task automatic test_power_virus();
    longint calibration_edge;
    longint go_edge;
    longint sync_edge;
    longint window_first;
    longint window_last;
    longint deadline;
    real    start_ns;
    real    end_ns;
    int     first_index[CHANNELS];
    bit     own_slot[CHANNELS];
    int     window_events;
    int     status_reads;
    int     late_before[TILES][2];

    watchdog_cycles = cycle + 40000;
    // The programs replace the workload's, which also starts at address 0.
    for (int ch = 0; ch < CHANNELS; ch++) begin
      load_program(ch / 2, ch % 2, virus_program(ch));
      channel_model[ch].strict_from = 2;
      channel_model[ch].results.push_back('{qubit: virus_go_qubit(ch), value: 1});
    end
    foreach (first_index[ch])
      first_index[ch] = released_at[ch].size();
    for (int t = 0; t < TILES; t++)
      start_tile(t, 2'b11);
    wait_cycles(40);

    // Slot calibration: the late event at the branch target shows which
    // landing parity puts each channel's target in its own slot.
    land(16'hFFFF, 16'hFFFF, -1, calibration_edge);
    deadline = cycle + 40;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      int delay;
      while (released_at[ch].size() <= first_index[ch] && cycle < deadline)
        @(negedge clk);
      if (released_at[ch].size() <= first_index[ch]) begin
        fail($sformatf("virus: channel %0d gave no calibration event", ch));
        return;
      end
      delay        = int'(released_at[ch][first_index[ch]] - calibration_edge);
      own_slot[ch] = delay == VIRUS_OWN_SLOT_PINS;
      if (delay != VIRUS_OWN_SLOT_PINS && delay != VIRUS_OWN_SLOT_PINS + 1)
        fail($sformatf("virus: channel %0d calibration event %0d cycles after its result", ch, delay));
      if (own_slot[ch] != (own_slot[0] ^ ch[0]))
        fail($sformatf("virus: channel %0d owns the slots of the wrong parity", ch));
    end
    foreach (late_before[t, c])
      late_before[t][c] = top_model.late[t][c];

    // Channel 0 of every tile gets its go result in the parity that puts its
    // target in the other slot, and channel 1 a cycle later, which does the
    // same for it. Channel 1's time register starts at 1.
    for (int ch = 0; ch < CHANNELS; ch++) begin
      channel_model[ch].results.push_back('{qubit: virus_go_qubit(ch), value: 1});
      for (int pass = 0; pass < VIRUS_PASSES; pass++)
        channel_model[ch].results.push_back('{qubit: ch, value: pass < VIRUS_PASSES - 1});
      channel_model[ch].reads.push_back('{address: ADDRESS_TL_LO,
                                          value: VIRUS_PASSES * VIRUS_PASS_CYCLES - VIRUS_BRANCH_CYCLES + ch % 2});
      run_channel(ch);
    end
    @(negedge clk);
    while ((cycle + 1 - calibration_edge) % 2 != (own_slot[0] ? 1 : 0))
      @(negedge clk);
    go_edge     = cycle + 1;
    meas_valid  = VIRUS_GO_CHANNEL0;
    meas_result = 16'hFFFF;
    @(negedge clk);
    meas_valid  = ~VIRUS_GO_CHANNEL0;
    @(negedge clk);
    meas_valid  = 0;
    meas_result = 16'($urandom());
    wait_until_cycle(go_edge + VIRUS_SYNC_AFTER_GO - 1);
    sync_pulse = 1;
    sync_edge  = cycle + 1;
    sync_edges.push_back(sync_edge);
    @(negedge clk);
    sync_pulse = 0;

    // The window holds passes 1 to 74 of every channel, counts 30 to 2101.
    window_first = sync_edge + 2 + VIRUS_PASS_CYCLES + 2;
    window_last  = sync_edge + 2 + (VIRUS_PASSES - 1) * VIRUS_PASS_CYCLES + 1;
    fork
      virus_land_results(go_edge);
      virus_check_levels(window_first, window_last, status_reads);
      begin
        wait_until_cycle(window_first);
        start_ns = $realtime - period_ns / 2.0;
        wait_until_cycle(window_last + 1);
        end_ns = $realtime - period_ns / 2.0;
      end
    join
    wait_events_done(400, "virus");
    if (status_reads < TILES)
      fail($sformatf("virus: only %0d queue level reads fell inside the window", status_reads));

    // Every event is strict, so each one left exactly at its stamp.
    for (int ch = 0; ch < CHANNELS; ch++) begin
      window_events = 0;
      foreach (released_at[ch][i])
        if (released_at[ch][i] - 2 >= window_first && released_at[ch][i] - 2 <= window_last)
          window_events++;
      $display("virus: channel %0d released %0d events in %0d cycles, %0.3f cycles per event", ch,
               window_events, window_last - window_first + 1,
               real'(window_last - window_first + 1) / real'(window_events > 0 ? window_events : 1));
      if (window_events != (VIRUS_PASSES - 2) * VIRUS_EVENTS)
        fail($sformatf("virus: channel %0d released %0d events in the window, planned %0d", ch,
                       window_events, (VIRUS_PASSES - 2) * VIRUS_EVENTS));
    end
    $display("virus: window cycles %0d to %0d, %0d queue level reads", window_first, window_last, status_reads);
    figures.push_back($sformatf("FIGURE virus_start_ns %0.3f", start_ns));
    figures.push_back($sformatf("FIGURE virus_end_ns %0.3f", end_ns));

    // late counters as before the window
    host_check(TOP_IDLE, "virus idle");
    foreach (late_before[t, c])
      if (top_model.late[t][c] != late_before[t][c])
        fail($sformatf("virus: tile %0d channel %0d counted late events", t, c));
    for (int t = 0; t < TILES; t++)
      check_tile(t, "virus tile");
  endtask

  // ==========================================================================
  // Run: feedback
  // ==========================================================================

  task automatic test_feedback();
    longint sync_edge;
    int     worst;
    int     section_pairs;

    watchdog_cycles = 40000;
    section_pairs   = 0;
    for (int c = 0; c < 2; c++) begin
      rv32e_program image;
      image         = feedback_program(c);
      section_pairs = image.words.size() / 2 > section_pairs ? image.words.size() / 2 : section_pairs;
      load_program(0, c, image);
      for (int s = 0; s < FEEDBACK_SECTIONS; s++)
        channel_model[c].results.push_back('{qubit: s, value: (s < FEEDBACK_SECTIONS - 1)});
      channel_model[c].strict_from = 1 << 40;
    end
    pulse_sync(sync_edge);
    wait_cycles(20);
    start_tile(0, 2'b11);

    // sections at both parities
    worst = 0;
    for (int s = 0; s < FEEDBACK_SECTIONS; s++) begin
      longint      result_edge;
      logic [15:0] bits;
      wait_cycles(80);
      bits    = 16'($urandom());
      bits[s] = (s < FEEDBACK_SECTIONS - 1);
      land(16'hFFFF, bits, s / 4 % 2, result_edge);
      for (int c = 0; c < 2; c++) begin
        longint deadline;
        deadline = cycle + 60;
        while (released_at[c].size() <= s && cycle < deadline)
          @(negedge clk);
        if (released_at[c].size() <= s)
          fail($sformatf("feedback section %0d: no event on channel %0d", s, c));
        else if (s < FEEDBACK_SECTIONS - 1) begin
          int cycles;
          // Pins show an immediate event two cycles after its push edge.
          cycles = int'(released_at[c][s] - 2 - result_edge + 1);
          $display("feedback: channel %0d section %0d (target %s of pair, %s) %0d cycles", c, s,
                   s % 2 ? "second" : "first", feedback_uses_lui(s) ? "lui" : "held codeword", cycles);
          if (cycles > worst)
            worst = cycles;
        end
      end
    end
    wait_events_done(100, "feedback");
    figures.push_back($sformatf("FIGURE feedback_cycles %0d", worst));
    if (worst > MAXIMUM_FEEDBACK_CYCLES)
      fail($sformatf("feedback: %0d cycles from a result to its event", worst));

    host_check(TOP_IDLE, "feedback idle");
    check_tile(0, "feedback tile");
    test_result_vectors(section_pairs);
  endtask

  // Every channel reads all 16 results of each landing, so every qubit shows
  // both values in every channel. Tile 0 runs it behind the section program.
  task automatic test_result_vectors(int first_pair);
    logic [15:0] patterns[VECTOR_PASSES];
    int          events_before[CHANNELS];

    patterns[0] = 16'($urandom());
    patterns[1] = ~patterns[0];
    patterns[2] = 16'($urandom());
    for (int ch = 0; ch < CHANNELS; ch++) begin
      load_program(ch / 2, ch % 2, vector_program(VECTOR_PASSES), ch < 2 ? first_pair : 0);
      channel_model[ch].strict_from = 1 << 40;
      for (int k = 0; k < VECTOR_PASSES; k++) begin
        channel_model[ch].reads.push_back('{address: ADDRESS_ARM, value: 32'h0000_FFFE});
        for (int q = 0; q < 16; q++)
          channel_model[ch].results.push_back('{qubit: q, value: patterns[k][q]});
      end
      events_before[ch] = released_at[ch].size();
    end
    host_write(tile_address(0, TILE_START0), 8 * first_pair);
    host_write(tile_address(0, TILE_START1), 8 * first_pair);
    for (int t = 0; t < TILES; t++)
      start_tile(t, 2'b11);

    // The flags are cleared by each program before the first landing.
    wait_cycles(60);
    for (int k = 0; k < VECTOR_PASSES; k++) begin
      longint result_edge;
      land(16'hFFFF, patterns[k], -1, result_edge);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        longint deadline;
        deadline = cycle + 400;
        while (released_at[ch].size() < events_before[ch] + 2 * (k + 1) && cycle < deadline)
          @(negedge clk);
      end
      wait_cycles(10);
    end
    wait_events_done(100, "result vectors");
    wait_cycles(10);
    host_check(TOP_IDLE, "result vectors: idle");
    for (int t = 0; t < TILES; t++)
      check_tile(t, "result vectors");
  endtask

  // ==========================================================================
  // Run: queue
  // ==========================================================================

  task automatic test_queue();
    longint sync_edge;
    longint result_edge;
    longint delta;
    int     late_sweep;
    bit     hit_due_at_push;
    bit     hit_due_after_push;

    watchdog_cycles = 30000;
    free_mode[1] = 1;
    load_program(0, 0, queue_fill_program(16'h96C3));
    load_program(0, 1, queue_sweep_program(16'h5A5A));
    channel_model[0].reads.push_back('{address: ADDRESS_STATUS, value: QUEUE_PRELOAD});
    channel_model[0].strict_before = QUEUE_EVENTS;

    // fill before sync
    start_tile(0, 2'b11);
    wait_cycles(150);
    top_model.level[0][0] = QUEUE_DEPTH;
    check_tile(0, "queue full before sync");

    // back-to-back stamps
    pulse_sync(sync_edge);
    top_model.level[0][0] = 0;
    while (expected[0].size() != 0 && cycle < sync_edge + 200)
      @(negedge clk);
    if (released_at[0].size() != QUEUE_EVENTS)
      fail($sformatf("queue: %0d of %0d events left after the pulse", released_at[0].size(), QUEUE_EVENTS));
    for (int i = 1; i < released_at[0].size(); i++)
      if (released_at[0][i] != released_at[0][i - 1] + 1)
        fail($sformatf("queue: stamps %0d and %0d left %0d cycles apart", QUEUE_FIRST_STAMP + i - 1,
                       QUEUE_FIRST_STAMP + i, released_at[0][i] - released_at[0][i - 1]));
    host_check(tile_address(0, TILE_LATE0), "queue: no late event in the burst");

    // empty-queue push sweep
    for (int k = 0; k < QUEUE_SWEEP_STEPS; k++) begin
      land(16'h0002, 16'h0002, -1, result_edge);
      wait_observed(1, 2 * k + 2, 200, "queue sweep");
    end
    if (observed[1].size() < 2 * QUEUE_SWEEP_STEPS)
      return;

    // The distance from a marker to a due event is taken from step 1, because step 0
    // follows the core start and may see the pipeline fill differently.
    late_sweep         = 0;
    hit_due_at_push    = 0;
    hit_due_after_push = 0;
    delta              = observed[1][3].cycle - observed[1][2].cycle;
    if (delta < 1 || delta > 4)
      fail($sformatf("queue sweep: marker to event distance %0d with a stamp already reached", delta));
    for (int k = 0; k < QUEUE_SWEEP_STEPS; k++) begin
      observed_t marker;
      observed_t timed;
      longint    stamp;
      longint    due_pin;
      longint    first_pin;
      longint    want_pin;
      marker    = observed[1][2 * k];
      timed     = observed[1][2 * k + 1];
      stamp     = longint'(timed.codeword) + k;
      due_pin   = sync_edge + 4 + stamp;
      first_pin = marker.cycle + delta;
      want_pin  = due_pin > first_pin ? due_pin : first_pin;
      if (marker.codeword !== 16'h5A5A)
        fail($sformatf("queue sweep step %0d: marker 0x%04h", k, marker.codeword));
      if (timed.cycle < due_pin || (k > 0 && timed.cycle != want_pin))
        fail($sformatf("queue sweep step %0d: stamp %0d left at count %0d, expected count %0d", k, stamp,
                       timed.counter, want_pin - sync_edge - 4));
      if (k > 0 && due_pin == first_pin)
        hit_due_at_push = 1;
      if (k > 0 && due_pin == first_pin + 1)
        hit_due_after_push = 1;
      late_sweep += 1 + (timed.counter > stamp);
    end
    if (!hit_due_at_push || !hit_due_after_push)
      fail("queue sweep never pushed an event due in the cycle of, or the cycle after, its first release");
    top_model.late[0][1]    = late_sweep;
    top_model.running[0][1] = 0;

    // late events are counted
    channel_model[0].results.push_back('{qubit: 0, value: 1});
    run_channel(0);
    land(16'h0001, 16'h0001, -1, result_edge);
    wait_events_done(200, "queue late events");
    wait_cycles(20);
    check_tile(0, "queue after late events");
    host_write(tile_address(0, TILE_LATE0), 0);
    host_write(tile_address(0, TILE_LATE1), 32'hFFFF_FFFF);
    check_tile(0, "queue late counters cleared");
    test_rearm_push();
  endtask

  // ==========================================================================
  // Push in the cycle of a REARM
  // ==========================================================================

  // Channel 0 of tile 1 pushes in every cycle and channel 1 reads the
  // timeline in every cycle while a REARM takes effect, so one push falls in
  // the REARM's own cycle. The first read that gives 0 is in the cycle after
  // it. Pushes before the REARM are late and leave at once, one a cycle.
  // The go result lands a few cycles before the host raises the write.
  localparam int          REARM_GO_AFTER_HOST_EDGE = 2;
  localparam logic [15:0] REARM_CODEWORD           = 16'hC3A5;

  task automatic test_rearm_push();
    longint      host_edge;
    longint      go_edge;
    longint      old_sync;
    longint      new_sync;
    longint      rearm_edge;
    longint      cycle_of_read;
    logic [31:0] value;
    observed_t   pushes[$];
    observed_t   reads[$];
    int          counted;
    int          early;
    int          kept;

    free_mode[2] = 1;
    free_mode[3] = 1;
    load_program(1, 0, rearm_push_program(REARM_CODEWORD));
    load_program(1, 1, rearm_timeline_program());
    start_tile(1, 2'b11);
    wait_cycles(30);
    old_sync = sync_edges[$];

    // go, then the REARM write at the next host edge
    @(negedge host_clk);
    host_edge = cycle;
    wait_until_cycle(host_edge + REARM_GO_AFTER_HOST_EDGE);
    meas_valid  = 16'h0001 << REARM_QUBIT;
    meas_result = 16'hFFFF;
    go_edge     = cycle + 1;
    @(negedge clk);
    meas_valid  = 0;
    meas_result = 16'($urandom());
    model_write(tile_address(1, TILE_REARM), 1);
    host_raise(1, tile_address(1, TILE_REARM), 1);
    host_wait_ack(value);
    host_lower();
    tile_epoch[1] = cycle;
    wait_cycles(60);
    top_model.running[1][0] = 0;
    top_model.running[1][1] = 0;

    // Events kept through the REARM wait for the next pulse.
    pulse_sync(new_sync);
    wait_cycles(REARM_PUSHES + 20);
    pushes = observed[2];
    reads  = observed[3];

    // REARM edge from the timeline reads, which run one a cycle
    if (reads.size() != REARM_READS) begin
      fail($sformatf("rearm: %0d timeline reads came back, expected %0d", reads.size(), REARM_READS));
      return;
    end
    counted = 0;
    while (counted < REARM_READS && reads[counted].codeword != 0)
      counted++;
    if (counted == 0 || counted == REARM_READS) begin
      fail($sformatf("rearm: the REARM missed the timeline reads (%0d of %0d before it)", counted, REARM_READS));
      return;
    end
    for (int j = 0; j < REARM_READS; j++)
      if (j > 0 && j < counted && reads[j].codeword != reads[j - 1].codeword + 16'd1 ||
          j >= counted && reads[j].codeword != 0)
        fail($sformatf("rearm: timeline read %0d gave 0x%04h after 0x%04h", j, reads[j].codeword,
                       reads[j > 0 ? j - 1 : 0].codeword));
    // A codeword holds the low half of the count, so whole wraps are added back.
    cycle_of_read = old_sync + 2 + longint'(reads[counted - 1].codeword);
    cycle_of_read = cycle_of_read + (go_edge - cycle_of_read) / 65536 * 65536;
    rearm_edge    = cycle_of_read + 1;

    // Pushes before the edge left one a cycle, the last in the REARM's cycle.
    early = 0;
    while (early < pushes.size() && pushes[early].cycle - 2 < rearm_edge)
      early++;
    kept = pushes.size() - early;
    $display("rearm: REARM at edge %0d, %0d pushes left before it, %0d kept", rearm_edge, early, kept);
    if (early == 0 || kept == 0) begin
      fail($sformatf("rearm: the REARM missed the pushes (%0d before it, %0d after)", early, kept));
      return;
    end
    for (int i = 1; i < early; i++)
      if (pushes[i].cycle != pushes[i - 1].cycle + 1)
        fail($sformatf("rearm: pushes %0d and %0d left %0d cycles apart", i - 1, i,
                       pushes[i].cycle - pushes[i - 1].cycle));
    if (pushes[early - 1].cycle - 2 != rearm_edge - 1)
      fail($sformatf("rearm: last release before the REARM in cycle %0d, the REARM's cycle is %0d",
                     pushes[early - 1].cycle - 2, rearm_edge - 1));

    // The push in the REARM's cycle is discarded, the next ones are kept.
    if (kept != REARM_PUSHES - early - 1 || pushes[early].counter != early + 2) begin
      if (kept == REARM_PUSHES - early && pushes[early].counter == early + 1)
        fail("rearm: the push in the cycle of the REARM was kept");
      else
        fail($sformatf("rearm: %0d pushes kept from stamp %0d, expected %0d from stamp %0d", kept,
                       pushes[early].counter, REARM_PUSHES - early - 1, early + 2));
    end
    for (int i = early; i < pushes.size(); i++)
      if (pushes[i].codeword !== REARM_CODEWORD || pushes[i].counter != pushes[early].counter + i - early)
        fail($sformatf("rearm: kept push %0d gave 0x%04h at count %0d", i - early, pushes[i].codeword,
                       pushes[i].counter));
    foreach (reads[j])
      if (reads[j].counter != j + 1)
        fail($sformatf("rearm: timeline read %0d left at count %0d, stamp %0d", j, reads[j].counter, j + 1));
    top_model.late[1][0] += early;
    check_tile(1, "rearm: tile 1 after the second pulse");
  endtask

  // ==========================================================================
  // Run: sync
  // ==========================================================================

  task automatic test_sync();
    longint first_edge;
    longint second_edge;
    longint third_edge;
    int     rerun[2];

    watchdog_cycles = 40000;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      rv32e_program image;
      image        = sync_program(ch);
      rerun[ch % 2] = image.address("rerun");
      load_program(ch / 2, ch % 2, image);
    end

    // start before the pulse
    for (int t = 0; t < TILES; t++)
      start_tile(t, 2'b11);
    wait_cycles(60);
    for (int t = 0; t < TILES; t++) begin
      top_model.level[t][0] = 4;
      top_model.level[t][1] = 5;
    end
    check_tile(0, "sync: queued before the pulse");
    check_tile(7, "sync: queued before the pulse");
    host_expect(tile_address(3, TILE_TL_LO), 0, "sync: timeline before the pulse");

    // first and second pulse
    pulse_sync(first_edge);
    wait_until_cycle(first_edge + 60);
    pulse_sync(second_edge);
    while (expected[0].size() != 0 && cycle < second_edge + 200)
      @(negedge clk);
    wait_cycles(20);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (released_at[ch].size() < 2 || released_at[ch][0] != first_edge + 4 ||
          released_at[ch][1] != first_edge + 5)
        fail($sformatf("sync: channel %0d did not release stamps 0 and 1 at the pulse", ch));
    end
    for (int ch = 0; ch < CHANNELS; ch++)
      if (expected[ch].size() != ch % 2)
        fail($sformatf("sync: channel %0d has %0d events left, expected %0d", ch, expected[ch].size(), ch % 2));
    for (int t = 0; t < TILES; t++) begin
      top_model.level[t][0] = 0;
      top_model.level[t][1] = 1;
    end
    check_tile(5, "sync: after the first run");

    // timeline through the host
    begin
      longint      earliest;
      logic [31:0] value;
      earliest = cycle;
      host_read(tile_address(2, TILE_TL_LO), value);
      if (longint'(value) < earliest - second_edge - 2 || longint'(value) > cycle - second_edge - 2)
        fail($sformatf("sync: TL_LO 0x%08h outside [%0d, %0d]", value, earliest - second_edge - 2,
                       cycle - second_edge - 2));
    end

    // rearm and rerun
    for (int t = 0; t < TILES; t++) begin
      host_write(tile_address(t, TILE_REARM), 1);
      tile_epoch[t] = cycle;
      expected[2 * t + 1].delete();
    end
    check_tile(1, "sync: after rearm");
    host_expect(tile_address(6, TILE_TL_LO), 0, "sync: timeline after rearm");
    for (int t = 0; t < TILES; t++) begin
      host_write(tile_address(t, TILE_START0), rerun[0]);
      host_write(tile_address(t, TILE_START1), rerun[1]);
      start_tile(t, 2'b11);
    end
    wait_cycles(100);
    pulse_sync(third_edge);
    wait_events_done(100, "sync rerun");
    for (int ch = 0; ch < CHANNELS; ch++) begin
      int n;
      n = released_at[ch].size();
      if (n < 3 || released_at[ch][n - 3] != third_edge + 4 || released_at[ch][n - 2] != third_edge + 5)
        fail($sformatf("sync: channel %0d rerun did not wait for the third pulse", ch));
    end
    host_check(TOP_IDLE, "sync idle");
    check_tile(4, "sync: end");
  endtask

  // ==========================================================================
  // Run: host
  // ==========================================================================

  task automatic test_host();
    int          words[8] = '{8'h00, 8'hFF, 8'h55, 8'hAA, 8'h01, 8'h80, 8'h7F, 8'hFE};
    int          unmapped[8] = '{16'h0800, 16'h0F01, 16'h2005, 16'h2FFF, 16'h3000, 16'h9001,
                                 16'hA001, 16'hFFFF};
    int          unlisted[3] = '{8'h09, 8'h84, 8'hFF};
    longint      sync_edge;

    watchdog_cycles = 50000;

    // top registers after reset
    host_check(TOP_ID, "host: ID");
    host_check(TOP_BIST_CTRL, "host: BIST_CTRL");
    host_check(TOP_BIST_STATUS, "host: BIST_STATUS");
    host_check(TOP_ERROR, "host: ERROR");
    host_check(TOP_IDLE, "host: IDLE");

    // tile register map
    for (int t = 0; t < TILES; t++) begin
      host_write(tile_address(t, TILE_START0), 32'hFFFF_FC03 | (t << 6) | 32'h24);
      host_write(tile_address(t, TILE_START1), ~(32'h1 << (t + 2)));
    end
    for (int t = 0; t < TILES; t++) begin
      host_check(tile_address(t, TILE_START0), "host: START0");
      host_check(tile_address(t, TILE_START1), "host: START1");
      host_check(tile_address(t, TILE_STATUS), "host: STATUS");
    end
    check_tile(0, "host: tile 0");
    host_check(tile_address(0, TILE_TL_LO), "host: TL_LO");
    host_check(tile_address(0, TILE_TL_HI), "host: TL_HI");
    foreach (unlisted[i]) begin
      host_write(tile_address(i, unlisted[i]), 32'hFFFF_FFFF);
      host_expect(tile_address(i, unlisted[i]), 0, "host: unlisted tile register");
    end
    host_check(tile_address(1, TILE_START0), "host: START0 after unlisted writes");

    // SRAM halves
    for (int s = 0; s < 8; s++) begin
      host_write(sram_address(s, words[s], 0), $urandom());
      host_write(sram_address(s, words[s], 1), $urandom());
    end
    for (int s = 0; s < 8; s++) begin
      host_check(sram_address(s, words[s], 0), "host: SRAM low half");
      host_check(sram_address(s, words[s], 1), "host: SRAM high half");
    end

    // restaged low half
    host_write(sram_address(3, 16, 0), 32'h1111_1111);
    host_write(sram_address(3, 16, 0), 32'h2222_2222);
    host_write(sram_address(3, 16, 1), 32'h3333_3333);
    host_check(sram_address(3, 16, 0), "host: restaged low half");
    host_check(sram_address(3, 16, 1), "host: restaged high half");
    host_check(TOP_ERROR, "host: no load error");

    // lone high half
    host_write(sram_address(3, 16, 1), 32'h4444_4444);
    host_check(TOP_ERROR, "host: LOAD_ERR after a lone high half");
    host_check(sram_address(3, 16, 1), "host: word kept after a lone high half");
    host_write(sram_address(4, 33, 0), 32'h7777_7777);
    host_write(sram_address(4, 33, 1), 32'h8888_8888);
    host_write(sram_address(4, 32, 0), 32'h5555_5555);
    host_write(sram_address(4, 33, 1), 32'h6666_6666);
    host_check(sram_address(4, 33, 1), "host: high half for another word dropped");

    // high half to another SRAM
    host_write(TOP_ERROR, ERROR_LOAD);
    host_write(sram_address(6, 40, 0), 32'h0F1E_2D3C);
    host_write(sram_address(6, 40, 1), 32'h4B5A_6978);
    host_write(sram_address(2, 40, 0), 32'h8796_A5B4);
    host_write(sram_address(6, 40, 1), 32'hC3D2_E1F0);
    host_check(TOP_ERROR, "host: LOAD_ERR after a high half to another SRAM");
    host_check(sram_address(6, 40, 0), "host: other SRAM kept, low half");
    host_check(sram_address(6, 40, 1), "host: other SRAM kept, high half");
    host_write(sram_address(2, 40, 1), 32'h1357_9BDF);
    host_check(sram_address(2, 40, 0), "host: staged low half kept through a dropped high half");
    host_check(sram_address(2, 40, 1), "host: high half after a dropped one");

    // ERROR write-one-to-clear
    host_write(TOP_ERROR, 0);
    host_check(TOP_ERROR, "host: ERROR after writing 0");
    host_write(TOP_ERROR, ERROR_LOAD);
    host_check(TOP_ERROR, "host: ERROR after writing 1");

    // unmapped addresses
    foreach (unmapped[i]) begin
      host_expect(unmapped[i], 0, "host: unmapped read");
      host_write(unmapped[i], 32'hFFFF_FFFF);
    end
    host_check(tile_address(0, TILE_CTRL), "host: CTRL after unmapped writes");
    host_check(tile_address(7, TILE_START0), "host: START0 after unmapped writes");
    host_check(TOP_BIST_STATUS, "host: BIST_STATUS after unmapped writes");
    host_check(TOP_ERROR, "host: ERROR after unmapped writes");
    host_check(sram_address(0, 0, 0), "host: SRAM after unmapped writes");

    // host traffic during fetch
    host_write(tile_address(0, TILE_START0), 0);
    load_program(0, 0, traffic_program(0, 30, 120));
    start_tile(0, 2'b01);
    pulse_sync(sync_edge);
    for (int i = 0; i < 6; i++) begin
      host_write(sram_address(0, 128 + i, 0), $urandom());
      host_write(sram_address(0, 128 + i, 1), $urandom());
      host_check(sram_address(0, 128 + i, 0), "host: SRAM read during fetch");
      host_check(sram_address(0, 128 + i, 1), "host: SRAM read during fetch");
    end
    wait_events_done(800, "host traffic");
    host_check(TOP_ERROR, "host: ERROR at the end");
    host_check(TOP_IDLE, "host: IDLE at the end");
  endtask

  // ==========================================================================
  // Run: core reset
  // ==========================================================================

  task automatic test_core_reset();
    rv32e_program burst;
    longint       sync_edge;
    logic [31:0]  value;

    watchdog_cycles = 40000;
    burst = burst_program(2, 4);
    for (int c = 0; c < 2; c++)
      load_program(0, c, traffic_program(c, 40, 100));
    load_program(1, 0, burst);
    channel_model[2].strict_from = 1 << 40;
    host_write(tile_address(3, TILE_START1), 32'h0000_0044);

    // reset in mid-traffic
    start_tile(0, 2'b11);
    pulse_sync(sync_edge);
    wait_cycles(150);
    core_reset_assert();
    wait_cycles(20);
    fork
      host_write(tile_address(2, TILE_START0), 32'h0000_0104);
      begin
        wait_cycles(70);
        if (access_acked)
          fail("core reset: access acknowledged while the core domain is in reset");
        core_reset_release();
      end
    join
    host_check(TOP_IDLE, "core reset: IDLE");
    check_tile(0, "core reset: tile 0 after reset");
    host_check(tile_address(2, TILE_START0), "core reset: access held through the reset");
    host_check(tile_address(3, TILE_START1), "core reset: START1 cleared");
    host_check(tile_address(0, TILE_TL_LO), "core reset: timeline stopped");
    host_check(TOP_ERROR, "core reset: ERROR");

    // access right after reset
    core_reset_assert();
    wait_cycles(30);
    core_reset_release();
    host_check(TOP_ID, "core reset: first access after the reset");
    host_check(tile_address(2, TILE_START0), "core reset: START0 after the second reset");

    // reset between halves
    host_write(sram_address(1, 0, 0), rv_lui(1, 16'hFFFF));
    core_reset_assert();
    wait_cycles(20);
    core_reset_release();
    wait_cycles(10);
    host_write(sram_address(1, 0, 1), rv_sw(1, 0, 0));
    host_check(TOP_ERROR, "core reset: LOAD_ERR after a reset between halves");
    host_expect(sram_address(1, 0, 0), burst.words[0], "core reset: low half kept");
    host_expect(sram_address(1, 0, 1), burst.words[1], "core reset: high half kept");
    start_tile(1, 2'b01);
    wait_cycles(40);
    pulse_sync(sync_edge);
    wait_events_done(100, "core reset: program fetched after the reset");
    host_write(TOP_ERROR, ERROR_LOAD);

    // reset during the acknowledge
    host_write(sram_address(1, 5, 0), 32'hA5A5_0F0F);
    model_write(sram_address(1, 5, 1), 32'h5A5A_F0F0);
    host_raise(1, sram_address(1, 5, 1), 32'h5A5A_F0F0);
    host_wait_ack(value);
    repeat (2)
      @(negedge host_clk);
    core_reset_assert();
    wait_cycles(40);
    core_reset_release();
    repeat (10)
      @(negedge host_clk);
    host_lower();
    repeat (10)
      @(negedge host_clk);
    host_check(TOP_ERROR, "core reset: no repeated write after a reset in the acknowledge");
    host_check(sram_address(1, 5, 0), "core reset: word written once, low half");
    host_check(sram_address(1, 5, 1), "core reset: word written once, high half");
    host_check(TOP_IDLE, "core reset: IDLE at the end");
  endtask

  // ==========================================================================
  // Run: host reset
  // ==========================================================================

  task automatic test_host_reset();
    longint      sync_edge;
    logic [31:0] value;
    int          address;

    watchdog_cycles = 40000;
    load_program(0, 0, traffic_program(0, 70, 100));
    load_program(0, 1, traffic_program(1, 70, 103));
    load_program(5, 0, burst_program(10, 3));
    channel_model[10].strict_from = 1 << 40;
    start_tile(0, 2'b11);
    pulse_sync(sync_edge);
    wait_cycles(100);

    // request held through reset
    host_reset_assert();
    address = tile_address(5, TILE_CTRL);
    host_raise(1, address, 1);
    repeat (10)
      @(negedge host_clk);
    if (access_acked)
      fail("host reset: request acknowledged during the reset");
    model_write(address, 1);
    host_reset_release();
    host_wait_ack(value);
    host_lower();

    // request withdrawn by reset
    address = tile_address(6, TILE_START0);
    host_raise(1, address, 32'h0000_00F0);
    @(negedge host_clk);
    fork
      host_reset_assert();
      begin
        @(negedge host_clk);
        host_req    = 0;
        access_open = 0;
      end
    join
    repeat (3)
      @(negedge host_clk);
    host_reset_release();
    repeat (20)
      @(negedge host_clk);
    host_read(address, value);
    if (value !== 0 && value !== 32'h0000_00F0)
      fail($sformatf("host reset: START0 0x%08h after a withdrawn write", value));
    top_model.start_address[6][0] = value[9:0];

    // access right after reset
    host_reset_assert();
    repeat (2)
      @(negedge host_clk);
    host_reset_release();
    host_check(TOP_ID, "host reset: first access after the reset");
    host_check(tile_address(5, TILE_STATUS), "host reset: tile 5 after its start");

    wait_events_done(2000, "host reset traffic");
    host_check(TOP_IDLE, "host reset: IDLE");
    check_tile(0, "host reset: tile 0");
  endtask

  // ==========================================================================
  // Run: BIST
  // ==========================================================================

  task automatic run_bist(string what);
    longint      start_cycle;
    longint      done_cycle;
    logic [31:0] status;
    start_cycle = cycle;
    host_write(TOP_BIST_CTRL, 1);
    host_check(TOP_BIST_CTRL, {what, ": running"});
    do begin
      host_read(TOP_BIST_STATUS, status);
      if (status[0] == status[1])
        fail($sformatf("%s: BIST_STATUS 0x%08h is neither running nor done", what, status));
    end while (status[0] && cycle - start_cycle < BIST_LIMIT);
    done_cycle = cycle;
    if (status[0])
      fail($sformatf("%s: BIST still running after %0d cycles", what, BIST_LIMIT));
    if (done_cycle - start_cycle < BIST_CYCLES)
      fail($sformatf("%s: BIST done after %0d cycles, fewer than 10 accesses a word", what,
                     done_cycle - start_cycle));
    top_model.bist_finished(status[15:8]);
    if (status[15:8] != 0)
      fail($sformatf("%s: BIST failed on SRAMs 0x%02h", what, status[15:8]));
    host_check(TOP_BIST_STATUS, {what, ": status"});
  endtask

  task automatic test_bist();
    longint      start_cycle;
    logic [31:0] status;

    watchdog_cycles = 40000;
    load_program(0, 0, wait_program(3));
    load_program(2, 1, burst_program(5, 2));
    for (int s = 0; s < 8; s++) begin
      host_write(sram_address(s, 8 * s + 3, 0), 32'hFFFF_FFFF);
      host_write(sram_address(s, 8 * s + 3, 1), 32'hFFFF_FFFF);
    end

    // start refused while running
    start_tile(0, 2'b01);
    top_model.running[0][0] = 1;
    host_write(TOP_BIST_CTRL, 1);
    host_check(TOP_BIST_STATUS, "bist: refused start");
    host_check(TOP_ERROR, "bist: BIST_REFUSED");
    start_tile(0, 2'b00);
    host_check(TOP_IDLE, "bist: idle after the halt");

    // accesses dropped during BIST
    start_cycle = cycle;
    host_write(TOP_BIST_CTRL, 1);
    host_check(TOP_BIST_STATUS, "bist: running");
    host_write(tile_address(2, TILE_CTRL), 2'b10);
    host_write(sram_address(5, 9, 0), 32'h1234_5678);
    host_write(sram_address(5, 9, 1), 32'h9ABC_DEF0);
    host_check(tile_address(2, TILE_STATUS), "bist: tile read during BIST");
    host_check(sram_address(2, 128, 0), "bist: SRAM read during BIST");
    host_check(TOP_ERROR, "bist: BIST_DROP");
    host_check(TOP_IDLE, "bist: core start dropped");
    do begin
      host_read(TOP_BIST_STATUS, status);
    end while (status[0] && cycle - start_cycle < BIST_LIMIT);
    if (status[0])
      fail("bist: still running");
    if (cycle - start_cycle < BIST_CYCLES)
      fail($sformatf("bist: done after %0d cycles", cycle - start_cycle));
    top_model.bist_finished(status[15:8]);
    if (status[15:8] != 0)
      fail($sformatf("bist: March C- failed on SRAMs 0x%02h", status[15:8]));
    host_check(TOP_BIST_STATUS, "bist: done, no fail");
    host_check(TOP_BIST_CTRL, "bist: not running");

    // words cleared
    for (int s = 0; s < 8; s++) begin
      host_check(sram_address(s, 8 * s + 3, 0), "bist: word cleared");
      host_check(sram_address(s, 255 - s, 1), "bist: word cleared");
    end
    host_check(sram_address(2, 128, 1), "bist: program cleared");
    host_check(tile_address(2, TILE_STATUS), "bist: tile 2 not started");
    for (int ch = 0; ch < CHANNELS; ch++)
      foreach (channel_model[ch].memory[i])
        channel_model[ch].memory[i] = 0;

    // cleared word is illegal
    start_tile(0, 2'b01);
    wait_cycles(30);
    host_check(tile_address(0, TILE_STATUS), "bist: ILLEGAL0 after fetching a cleared word");
    host_write(TOP_ERROR, ERROR_BIST_DROP | ERROR_BIST_REFUSED);
    host_check(TOP_ERROR, "bist: ERROR cleared");
    run_bist("bist: second pass");
  endtask

  // ==========================================================================
  // Run: halt
  // ==========================================================================

  task automatic test_halt();
    rv32e_program waiter;
    longint       sync_edge;
    longint       result_edge;

    watchdog_cycles = 30000;
    waiter = halt_wait_program(7);
    load_program(0, 0, halt_fill_program(16'h3C69));
    load_program(0, 1, waiter);
    load_program(1, 0, full_queue_device_program(16'h0FF0));
    land(16'h0028, 16'h0008, -1, result_edge);

    // stalled store, waiting load
    start_tile(0, 2'b11);
    start_tile(1, 2'b01);
    top_model.running[0][0] = 1;
    top_model.running[0][1] = 1;
    wait_cycles(150);
    top_model.level[0][0] = QUEUE_DEPTH;
    top_model.level[1][0] = QUEUE_DEPTH;
    check_tile(0, "halt: both cores stalled");
    check_tile(1, "halt: stores to other devices pass a full queue");

    // halts cancel waiting instructions
    host_write(tile_address(0, TILE_CTRL), 2'b10);
    while (expected[0].size() > QUEUE_DEPTH)
      void'(expected[0].pop_back());
    check_tile(0, "halt: channel 0 halted on a full queue");
    host_write(tile_address(0, TILE_CTRL), 2'b00);
    check_tile(0, "halt: channel 1 halted while waiting");
    host_check(TOP_IDLE, "halt: IDLE");

    // flags kept by the cancel
    land(16'h0080, 16'h0080, -1, result_edge);
    wait_cycles(10);
    channel_model[1].reads.push_back('{address: ADDRESS_ARM, value: 32'h0000_00A8});
    host_write(tile_address(0, TILE_START1), waiter.address("check"));
    start_tile(0, 2'b10);
    wait_cycles(40);
    top_model.level[0][1] = 1;
    check_tile(0, "halt: restarted channel 1 done");

    // release after the pulse
    pulse_sync(sync_edge);
    wait_events_done(100, "halt");
    wait_cycles(40);
    top_model.level[0][0] = 0;
    top_model.level[0][1] = 0;
    top_model.level[1][0] = 0;
    check_tile(0, "halt: queues drained");
    check_tile(1, "halt: queues drained");

    // BIST once idle
    run_bist("halt: BIST after the halts");
  endtask

  // ==========================================================================
  // Run: flags
  // ==========================================================================

  task automatic test_flags();
    longint sync_edge;
    longint go_edge;
    int     consume_channel[2] = '{0, 3};
    int     arm_channel[2]     = '{1, 2};
    int     consume_outcome[2][FLAG_STEPS];
    int     arm_outcome[2][FLAG_STEPS];
    int     events_per_channel[4];

    watchdog_cycles = 30000;
    for (int ch = 0; ch < 4; ch++)
      free_mode[ch] = 1;
    load_program(0, 0, flag_consume_program());
    load_program(0, 1, flag_arm_program());
    load_program(1, 0, flag_arm_program());
    load_program(1, 1, flag_consume_program());
    pulse_sync(sync_edge);
    start_tile(0, 2'b11);
    start_tile(1, 2'b11);
    for (int ch = 0; ch < 4; ch++)
      top_model.running[ch / 2][ch % 2] = 1;
    foreach (events_per_channel[ch])
      events_per_channel[ch] = 0;

    // landing sweep
    for (int j = 0; j < FLAG_STEPS; j++) begin
      longint ignored;
      land(16'h0001, 16'h0000, -1, ignored);
      wait_cycles(20);
      @(negedge clk);
      meas_valid  = (j == 0) ? 16'h0003 : 16'h0002;
      meas_result = 16'h0003;
      go_edge     = cycle + 1;
      for (int d = 1; d <= j; d++) begin
        @(negedge clk);
        meas_valid  = (d == j) ? 16'h0001 : 16'h0000;
        meas_result = (d == j) ? 16'h0001 : 16'($urandom()) & 16'hFFFC;
      end
      @(negedge clk);
      meas_valid  = 0;
      meas_result = 16'($urandom());

      for (int pair = 0; pair < 2; pair++) begin
        int          consumer;
        int          armer;
        logic [15:0] first;
        logic [15:0] second;
        consumer = consume_channel[pair];
        armer    = arm_channel[pair];
        wait_observed(consumer, events_per_channel[consumer] + 1, 60, "flags consume");
        wait_observed(armer, events_per_channel[armer] + 1, 60, "flags arm");
        if (observed[consumer].size() <= events_per_channel[consumer] ||
            observed[armer].size() <= events_per_channel[armer])
          return;
        first = observed[consumer][events_per_channel[consumer]].codeword;
        if (first == 16'h1001) begin
          longint release_edge;
          wait_cycles(10);
          land(16'h0001, 16'h0000, -1, release_edge);
        end
        wait_observed(consumer, events_per_channel[consumer] + 2, 60, "flags second load");
        if (observed[consumer].size() < events_per_channel[consumer] + 2)
          return;
        second = observed[consumer][events_per_channel[consumer] + 1].codeword;
        if ({first, second} == {16'h1001, 16'h2000})
          consume_outcome[pair][j] = 0;
        else if ({first, second} == {16'h1000, 16'h2001})
          consume_outcome[pair][j] = 1;
        else begin
          consume_outcome[pair][j] = -1;
          fail($sformatf("flags: channel %0d step %0d loads gave 0x%04h 0x%04h", consumer, j, first, second));
        end
        case (observed[armer][events_per_channel[armer]].codeword)
          16'h3000: arm_outcome[pair][j] = 0;
          16'h3001: arm_outcome[pair][j] = 1;
          default: begin
            arm_outcome[pair][j] = -1;
            fail($sformatf("flags: channel %0d step %0d flags read 0x%04h", armer, j,
                           observed[armer][events_per_channel[armer]].codeword));
          end
        endcase
        events_per_channel[consumer] += 2;
        events_per_channel[armer]    += 1;
      end
      wait_cycles(10);
    end

    // The landing wins, so the first collision step is the same for the consume and the arm.
    for (int pair = 0; pair < 2; pair++) begin
      int consume_first;
      int arm_first;
      int arm_runs;
      consume_first = -1;
      arm_first     = -1;
      arm_runs      = 0;
      for (int j = 0; j < FLAG_STEPS; j++) begin
        if (consume_outcome[pair][j] == 1 && consume_first < 0)
          consume_first = j;
        if (consume_first >= 0 && consume_outcome[pair][j] != 1)
          fail($sformatf("flags: channel %0d outcome not monotonic at step %0d", consume_channel[pair], j));
        if (arm_outcome[pair][j] == 1 && (j == 0 || arm_outcome[pair][j - 1] != 1)) begin
          arm_runs++;
          if (arm_first < 0)
            arm_first = j;
        end
      end
      $display("flags: tile %0d, first step with the landing at or after the consume %0d, arm %0d",
               pair, consume_first, arm_first);
      if (consume_first <= 0)
        fail($sformatf("flags: channel %0d sweep missed the consume", consume_channel[pair]));
      if (arm_first < 0 || arm_runs != 1)
        fail($sformatf("flags: channel %0d sweep never saw the arm and the landing together",
                       arm_channel[pair]));
      else if (arm_first != consume_first)
        fail($sformatf("flags: tile %0d collision step %0d for the arm, %0d for the consume", pair,
                       arm_first, consume_first));
    end

    // late counts
    for (int ch = 0; ch < 4; ch++)
      top_model.late[ch / 2][ch % 2] = observed[ch].size();
    check_tile(0, "flags: late counts");
    check_tile(1, "flags: late counts");
  endtask

  // ==========================================================================
  // Run: instruction set
  // ==========================================================================

  task automatic test_isa();
    longint sync_edge;
    longint go_edge;
    int     clean;

    watchdog_cycles = 80000;
    for (int c = 0; c < 2; c++) begin
      channel_model[c].strict_from = 0;
      channel_model[c].reads.push_back('{address: ADDRESS_TL_LO, value: 0});
      channel_model[c].reads.push_back('{address: ADDRESS_TL_HI, value: 0});
      channel_model[c].reads.push_back('{address: ADDRESS_STATUS, value: 1});
      channel_model[c].reads.push_back('{address: ADDRESS_ARM, value: 0});
      channel_model[c].results.push_back('{qubit: ISA_GO_QUBIT, value: 1});
      channel_model[c].reads.push_back('{address: ADDRESS_STATUS, value: 32'h102});
      channel_model[c].reads.push_back('{address: ADDRESS_ARM, value: 1 << ISA_FLAG_QUBIT});
      channel_model[c].reads.push_back('{address: ADDRESS_ARM, value: 0});
      load_program(0, c, isa_program(c, c == 1));
    end
    for (int kind = 0; kind < ILLEGAL_KINDS; kind++) begin
      rv32e_program image;
      int           ch;
      ch    = 2 + kind;
      image = illegal_program(ch, kind);
      clean = image.address("clean");
      load_program(ch / 2, ch % 2, image);
      channel_model[ch].strict_before = 1;
    end

    // start before the pulse
    for (int t = 0; t < TILES; t++)
      start_tile(t, 2'b11);
    wait_cycles(100);
    pulse_sync(sync_edge);
    wait_cycles(10);
    land(16'h0001 << ISA_GO_QUBIT | 16'h0001 << ISA_FLAG_QUBIT, 16'h0001, -1, go_edge);
    wait_events_done(3000, "isa");
    wait_cycles(20);

    // halt status
    for (int t = 0; t < TILES; t++)
      host_check(tile_address(t, TILE_STATUS), "isa: status after the halts");
    host_write(tile_address(1, TILE_START0), clean);
    start_tile(1, 2'b01);
    wait_cycles(40);
    host_check(tile_address(1, TILE_STATUS), "isa: ILLEGAL0 cleared by a start");
    host_check(TOP_IDLE, "isa: IDLE");
  endtask

  // ==========================================================================
  // Run: datapath
  // ==========================================================================

  // Restarts every core, lets the section run and checks that all halted.
  task automatic restart_all(string what);
    for (int t = 0; t < TILES; t++)
      start_tile(t, 2'b11);
    wait_events_done(2000, what);
    wait_cycles(20);
    host_check(TOP_IDLE, what);
  endtask

  task automatic test_datapath();
    longint sync_edge;
    int     dispatch[CHANNELS];

    watchdog_cycles = 110000;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      rv32e_program image;
      image        = datapath_program(ch, ch < 2);
      dispatch[ch] = image.address("dispatch");
      load_program(ch / 2, ch % 2, image);
      channel_model[ch].reads.push_back('{address: ADDRESS_TL_HI, value: 0});
      channel_model[ch].reads.push_back('{address: ADDRESS_STATUS, value: 32'h0000_0100});
    end

    // The queues fill before the pulse. Only the first three events of each
    // channel are on time, so every channel counts its own late events.
    for (int ch = 0; ch < CHANNELS; ch++)
      channel_model[ch].strict_before = 3;
    for (int t = 0; t < TILES; t++)
      start_tile(t, 2'b11);
    wait_cycles(100);
    for (int t = 0; t < TILES; t++)
      host_expect(tile_address(t, TILE_STATUS), (QUEUE_DEPTH << 16) | (QUEUE_DEPTH << 8), "datapath: both queues full before the pulse");
    pulse_sync(sync_edge);
    wait_events_done(4000, "datapath: queue collision and register walk");
    wait_cycles(20);
    host_check(TOP_IDLE, "datapath: register walk");
    for (int t = 0; t < TILES; t++) begin
      host_check(tile_address(t, TILE_STATUS), "datapath: halted on an illegal store");
      host_write(tile_address(t, TILE_START0), dispatch[2 * t]);
      host_write(tile_address(t, TILE_START1), dispatch[2 * t + 1]);
    end

    // illegal instructions leave registers alone
    restart_all("datapath: halted on an illegal rd");
    restart_all("datapath: halted on an illegal jalr");
    restart_all("datapath: halted on an instruction of another length");
    for (int t = 0; t < TILES; t++)
      host_check(tile_address(t, TILE_STATUS), "datapath: halted on an instruction of another length");
    restart_all("datapath: registers after the illegal instructions");

    // halts by the register port, one channel and then the other
    for (int t = 0; t < TILES; t++)
      start_tile(t, 2'b11);
    wait_cycles(40);
    for (int t = 0; t < TILES; t++) begin
      logic [1:0] first_halt;
      first_halt = t % 2 == 0 ? 2'b10 : 2'b01;
      host_check(tile_address(t, TILE_CTRL), "datapath: both channels waiting");
      host_write(tile_address(t, TILE_CTRL), {30'b0, first_halt});
      host_check(tile_address(t, TILE_STATUS), "datapath: one channel halted while waiting");
      host_write(tile_address(t, TILE_CTRL), 0);
    end
    host_check(TOP_IDLE, "datapath: idle after the halts");

    // Late counters clear only at their own address, after many other writes.
    for (int t = 0; t < TILES; t++) begin
      host_check(tile_address(t, TILE_LATE0), "datapath: LATE0 after the starts");
      host_check(tile_address(t, TILE_LATE1), "datapath: LATE1 after the starts");
    end
    for (int t = 0; t < TILES; t++) begin
      host_write(tile_address(t, TILE_REARM), 0);
      host_write(tile_address(t, t % 2 == 0 ? TILE_LATE1 : TILE_LATE0), 0);
      host_check(tile_address(t, TILE_LATE0), "datapath: LATE0 after one clear");
      host_check(tile_address(t, TILE_LATE1), "datapath: LATE1 after one clear");
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  string test_names[12] = '{"workload", "feedback", "queue", "sync", "host", "core_reset", "host_reset",
                            "bist", "halt", "flags", "isa", "datapath"};
  int    selected       = -1;

  task automatic finish_run();
    wait_cycles(20);
    if (pending_events() != 0)
      fail("events still expected at the end of the run");
    foreach (figures[i])
      $display("%s", figures[i]);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  initial begin
    int index;
    void'($value$plusargs("test=%s", test_name));
    index = -1;
    foreach (test_names[i])
      if (test_names[i] == test_name)
        index = i;
    if (index < 0) begin
      $display("BENCH FAIL: unknown test %s", test_name);
      $finish;
    end
    power_on();
    selected = index;
  end

  // Each run has its own process, which keeps the generated code in smaller pieces.
  initial begin wait (selected == 0);  test_workload();   finish_run(); end
  initial begin wait (selected == 1);  test_feedback();   finish_run(); end
  initial begin wait (selected == 2);  test_queue();      finish_run(); end
  initial begin wait (selected == 3);  test_sync();       finish_run(); end
  initial begin wait (selected == 4);  test_host();       finish_run(); end
  initial begin wait (selected == 5);  test_core_reset(); finish_run(); end
  initial begin wait (selected == 6);  test_host_reset(); finish_run(); end
  initial begin wait (selected == 7);  test_bist();       finish_run(); end
  initial begin wait (selected == 8);  test_halt();       finish_run(); end
  initial begin wait (selected == 9);  test_flags();      finish_run(); end
  initial begin wait (selected == 10); test_isa();        finish_run(); end
  initial begin wait (selected == 11); test_datapath();   finish_run(); end

endmodule
