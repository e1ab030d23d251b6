// ==========================================================================
// seq_programs_pkg.sv : channel programs of the testbench runs
// ==========================================================================

package seq_programs_pkg;

  import rv32e_asm_pkg::*;

  localparam int SCRATCH = 15;

  // Entries of each event queue, as the tile is built
  localparam int QUEUE_DEPTH = 20;

  // Patterns come from a fixed generator, because gate-level runs reseed $urandom.
  class pattern_source;
    logic [31:0] state;

    function new(logic [31:0] seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0)
        state = 1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction
  endclass

  function automatic int result_offset(int qubit);
    return DEVICE_RESULT + 4 * qubit;
  endfunction

  function automatic void put_codeword(rv32e_program p, int rd, logic [15:0] codeword);
    p.put(rv_lui(rd, int'({codeword, 4'h0})));
  endfunction

  // both register halves
  function automatic void emit_word(rv32e_program p, int rs, int delay);
    p.event_from(rs, delay);
    p.put(rv_slli(SCRATCH, rs, 16));
    p.event_from(SCRATCH, delay);
  endfunction

  function automatic void emit_low(rv32e_program p, int rs, int delay);
    p.put(rv_slli(SCRATCH, rs, 16));
    p.event_from(SCRATCH, delay);
  endfunction

  // ------------------------------------------------------------------------
  // Workload burst and event loop
  // ------------------------------------------------------------------------

  localparam int WORKLOAD_BURST      = 16;
  localparam int WORKLOAD_LOOP_TIME  = 520;
  localparam int WORKLOAD_ITERATIONS = 100;

  function automatic rv32e_program workload_program(int channel);
    rv32e_program  p;
    pattern_source source;
    logic [15:0]   codeword;
    logic [15:0]   used[$];
    p      = new();
    source = new(32'h5EED_0000 + channel);

    // The loop registers are set before the burst, so the burst runs in straight-line code.
    p.put(rv_lw(1, 0, result_offset(0)));
    p.load_constant(4, WORKLOAD_LOOP_TIME);
    p.load_constant(5, WORKLOAD_ITERATIONS);
    p.load_constant(6, {source.next()[15:0], 16'h0});
    p.put(rv_xori(7, 6, -1));
    p.load_constant(8, {source.next()[15:0] | 16'h1, 16'h0});

    // straight-line burst
    for (int i = 0; i < WORKLOAD_BURST; i++) begin
      if (i % 2 == 0) begin
        do
          codeword = source.next()[23:8];
        while (codeword inside {used} || ~codeword inside {used});
      end
      else
        codeword = ~codeword;
      used.push_back(codeword);
      put_codeword(p, 2 + i % 2, codeword);
      p.event_from(2 + i % 2, 1 + (i * 7) % WORKLOAD_BURST);
    end

    // event loop
    p.put(rv_sw(4, 0, DEVICE_TIME_LO));
    p.label("loop");
    for (int i = 0; i < 6; i++)
      p.event_from(6 + i % 2, 3);
    p.put(rv_andi(9, 5, 1));
    p.branch(FUNCT3_BEQ, 9, 0, "even");
    p.event_from(6, 3);
    p.event_from(7, 3);
    p.label("even");
    p.put(rv_add(6, 6, 8));
    p.put(rv_xori(7, 6, -1));
    p.put(rv_addi(5, 5, -1));
    p.branch(FUNCT3_BNE, 5, 0, "loop");
    p.put(rv_ecall());
    p.finish();
    return p;
  endfunction

  // ------------------------------------------------------------------------
  // Power virus
  // ------------------------------------------------------------------------

  localparam int VIRUS_EVENTS      = 12;
  localparam int VIRUS_PASSES      = 76;
  localparam int VIRUS_PROBE_DELAY = 2;

  // A taken branch brings its target to MEM six cycles after its own EX
  // cycle when the target's fetch slot belongs to the other channel, four
  // more than the next instruction in a straight line. A pass of 24
  // instructions that starts a fetch pair then takes 28 cycles, an even
  // number, so every later branch also finds its target in the other slot.
  localparam int VIRUS_BRANCH_CYCLES = 4;
  localparam int VIRUS_PASS_CYCLES   = 2 * VIRUS_EVENTS + VIRUS_BRANCH_CYCLES;

  function automatic int virus_go_qubit(int channel);
    return 15 - channel;
  endfunction

  // Each pass pushes 12 events two cycles apart with codewords 0x5555 and
  // 0xAAAA in turn, consumes the channel's result and branches back on it.
  // Every event is stamped to leave in the cycle in which the next one is
  // pushed, so the queue holds exactly one event throughout. The first
  // result makes a late event whose release shows the channel's slot
  // parity, and the second enters the first pass through a taken branch.
  function automatic rv32e_program virus_program(int channel);
    rv32e_program p;
    p = new();
    p.put(rv_lui(6, 20'h55555));
    p.put(rv_lw(1, 0, result_offset(virus_go_qubit(channel))));
    p.branch(FUNCT3_BNE, 1, 0, "calibrate");
    p.label("calibrate");
    p.event_from(6, channel % 2);
    p.put(rv_lw(1, 0, result_offset(virus_go_qubit(channel))));
    p.branch(FUNCT3_BNE, 1, 0, "pass");

    p.align(0);
    p.label("pass");
    for (int k = 0; k < VIRUS_EVENTS; k++) begin
      p.event_from(6 + k % 2, k == VIRUS_EVENTS - 1 ? 2 + VIRUS_BRANCH_CYCLES : 2);
      if (k == 1)
        p.put(rv_lw(1, 0, result_offset(channel)));
      else if (k == VIRUS_EVENTS - 1)
        p.branch(FUNCT3_BNE, 1, 0, "pass");
      else
        p.put(rv_xori(6 + (k + 1) % 2, 6 + k % 2, -1));
    end

    // timeline probe
    p.put(rv_lw(3, 0, DEVICE_TL_LO));
    p.put(rv_slli(3, 3, 16));
    p.event_from(3, VIRUS_PROBE_DELAY);
    p.put(rv_ecall());
    p.finish();
    return p;
  endfunction

  // ------------------------------------------------------------------------
  // Feedback branch sections
  // ------------------------------------------------------------------------

  localparam int FEEDBACK_SECTIONS = 9;

  // Section s waits on qubit s. Sections 0 to 7 branch to their target, and 8 does not.
  function automatic bit feedback_uses_lui(int section);
    return (section / 2) % 2 == 1;
  endfunction

  function automatic logic [15:0] feedback_codeword(int channel, int section, bit taken);
    return {taken ? 4'hC : 4'h3, 4'(channel), 4'(section), 4'h5};
  endfunction

  function automatic rv32e_program feedback_program(int channel);
    rv32e_program p;
    p = new();
    p.put(rv_addi(12, 0, -1));
    for (int s = 0; s < FEEDBACK_SECTIONS; s++)
      if (!feedback_uses_lui(s))
        put_codeword(p, 2 + s, feedback_codeword(channel, s, 1));

    for (int s = 0; s < FEEDBACK_SECTIONS; s++) begin
      string target;
      string join_label;
      target     = $sformatf("target%0d", s);
      join_label = $sformatf("join%0d", s);
      p.put(rv_sw(12, 0, DEVICE_ARM));
      p.put(rv_lw(1, 0, result_offset(s)));
      p.branch(FUNCT3_BNE, 1, 0, target);
      put_codeword(p, 13, feedback_codeword(channel, s, 0));
      p.event_from(13, 0);
      p.jump(0, join_label);
      p.align(s % 2);
      p.label(target);
      if (feedback_uses_lui(s)) begin
        put_codeword(p, 14, feedback_codeword(channel, s, 1));
        p.event_from(14, 0);
      end
      else
        p.event_from(2 + s, 0);
      p.label(join_label);
    end
    p.put(rv_ecall());
    p.finish();
    return p;
  endfunction

  localparam int VECTOR_PASSES = 3;

  // Each pass waits for qubit 0, reads the flags, then packs all 16 results
  // into one codeword, qubit 0 in bit 15. Loads feed the next instruction on
  // rs1 and rs2, the first one while it waits.
  function automatic rv32e_program vector_program(int passes);
    rv32e_program p;
    p = new();
    p.put(rv_addi(1, 0, -1));
    p.put(rv_sw(1, 0, DEVICE_ARM));
    p.put(rv_addi(5, 0, passes));
    p.put(rv_addi(6, 0, 64));
    p.label("pass");
    p.put(rv_lw(3, 0, result_offset(0)));
    p.put(rv_add(2, 3, 3));
    p.put(rv_lw(4, 0, DEVICE_ARM));
    p.put(rv_slli(4, 4, 16));
    p.event_from(4, 0);
    p.put(rv_addi(7, 0, 4));
    p.label("qubit");
    p.put(rv_lw(3, 7, DEVICE_RESULT));
    p.put(rv_add(2, 2, 3));
    p.put(rv_add(2, 2, 2));
    p.put(rv_addi(7, 7, 4));
    p.branch(FUNCT3_BNE, 7, 6, "qubit");
    p.put(rv_slli(2, 2, 15));
    p.event_from(2, 0);
    p.put(rv_addi(5, 5, -1));
    p.branch(FUNCT3_BNE, 5, 0, "pass");
    p.put(rv_ecall());
    p.finish();
    return p;
  endfunction

  // ------------------------------------------------------------------------
  // Queue fill and late events
  // ------------------------------------------------------------------------

  localparam int QUEUE_FIRST_STAMP = 40;
  localparam int QUEUE_PRELOAD     = QUEUE_DEPTH - 1;
  localparam int QUEUE_EVENTS      = QUEUE_DEPTH + 4;

  function automatic rv32e_program queue_fill_program(logic [15:0] codeword);
    rv32e_program p;
    p = new();
    put_codeword(p, 1, codeword);
    put_codeword(p, 2, ~codeword);
    p.event_from(1, QUEUE_FIRST_STAMP);
    for (int i = 1; i < QUEUE_PRELOAD; i++)
      p.event_from(1 + i % 2, 1);
    p.put(rv_lw(3, 0, DEVICE_STATUS));
    p.put(rv_slli(4, 3, 16));
    p.event_from(4, 1);
    for (int i = QUEUE_PRELOAD + 1; i < QUEUE_EVENTS; i++)
      p.event_from(1 + i % 2, 1);

    // late events
    p.put(rv_lw(5, 0, result_offset(0)));
    p.event_from(1, 0);
    p.event_from(2, 0);
    p.event_from(1, 5);
    p.put(rv_ecall());
    p.finish();
    return p;
  endfunction

  localparam int QUEUE_SWEEP_STEPS = 14;

  // Each step pushes a marker, then an event stamped K cycles after a timeline read.
  function automatic rv32e_program queue_sweep_program(logic [15:0] marker);
    rv32e_program p;
    p = new();
    put_codeword(p, 8, marker);
    p.put(rv_addi(10, 0, 0));
    p.put(rv_addi(11, 0, QUEUE_SWEEP_STEPS));
    p.label("step");
    p.put(rv_lw(9, 0, result_offset(1)));
    p.put(rv_lw(5, 0, DEVICE_TL_LO));
    p.put(rv_add(6, 5, 10));
    p.put(rv_slli(7, 5, 16));
    p.event_from(8, 0);
    p.put(rv_sw(6, 0, DEVICE_TIME_LO));
    p.event_from(7, 0);
    p.put(rv_addi(10, 10, 1));
    p.branch(FUNCT3_BNE, 10, 11, "step");
    p.put(rv_ecall());
    p.finish();
    return p;
  endfunction

  // Stores and timeline reads across a REARM. Each program enters its run
  // through a taken branch on the go result, so the run starts a fetch pair
  // and has no fetch bubble.
  localparam int REARM_QUBIT  = 6;
  localparam int REARM_PUSHES = 24;
  localparam int REARM_READS  = 10;

  // one push per cycle, each stamped a cycle after the one before
  function automatic rv32e_program rearm_push_program(logic [15:0] codeword);
    rv32e_program p;
    p = new();
    put_codeword(p, 2, codeword);
    p.put(rv_lw(1, 0, result_offset(REARM_QUBIT)));
    p.branch(FUNCT3_BNE, 1, 0, "pushes");
    p.align(0);
    p.label("pushes");
    for (int i = 0; i < REARM_PUSHES; i++)
      p.event_from(2, 1);
    p.put(rv_ecall());
    p.finish();
    return p;
  endfunction

  // One timeline read per cycle, then an event for each read with the low
  // half of the count as its codeword.
  function automatic rv32e_program rearm_timeline_program();
    rv32e_program p;
    p = new();
    p.put(rv_lw(1, 0, result_offset(REARM_QUBIT)));
    p.branch(FUNCT3_BNE, 1, 0, "reads");
    p.align(0);
    p.label("reads");
    for (int j = 0; j < REARM_READS; j++)
      p.put(rv_lw(2 + j, 0, DEVICE_TL_LO));
    for (int j = 0; j < REARM_READS; j++) begin
      p.put(rv_slli(2 + j, 2 + j, 16));
      p.event_from(2 + j, 1);
    end
    p.put(rv_ecall());
    p.finish();
    return p;
  endfunction

  // ------------------------------------------------------------------------
  // Sync pulse and rerun
  // ------------------------------------------------------------------------

  function automatic logic [15:0] sync_codeword(int channel, int index);
    return {4'(index), 4'(channel), ~4'(index), ~4'(channel)};
  endfunction

  function automatic rv32e_program sync_program(int channel);
    rv32e_program p;
    p = new();
    put_codeword(p, 1, sync_codeword(channel, 0));
    p.event_from(1, 0);
    put_codeword(p, 2, sync_codeword(channel, 1));
    p.event_from(2, 1);
    put_codeword(p, 3, sync_codeword(channel, 2));
    p.event_from(3, 98);
    put_codeword(p, 4, sync_codeword(channel, 3));
    p.event_from(4, 20);
    if (channel % 2 == 1) begin
      put_codeword(p, 5, sync_codeword(channel, 4));
      p.put(rv_addi(6, 0, 1));
      p.put(rv_sw(6, 0, DEVICE_TIME_HI));
      p.event_from(5, 0);
    end
    p.put(rv_ecall());

    p.label("rerun");
    put_codeword(p, 1, sync_codeword(channel, 5));
    p.event_from(1, 0);
    put_codeword(p, 2, sync_codeword(channel, 6));
    p.event_from(2, 1);
    put_codeword(p, 3, sync_codeword(channel, 7));
    p.event_from(3, 5);
    p.put(rv_ecall());
    p.finish();
    return p;
  endfunction

  // ------------------------------------------------------------------------
  // Traffic for the reset runs
  // ------------------------------------------------------------------------

  function automatic rv32e_program traffic_program(int channel, int iterations, int first_time);
    rv32e_program  p;
    pattern_source source;
    p      = new();
    source = new(32'h7AFF_1C00 + channel);
    p.load_constant(1, {source.next()[15:0], 16'h0});
    p.put(rv_xori(2, 1, -1));
    p.load_constant(3, {source.next()[15:0] | 16'h1, 16'h0});
    p.load_constant(4, iterations);
    p.load_constant(5, first_time);
    p.put(rv_sw(5, 0, DEVICE_TIME_LO));
    p.label("loop");
    p.event_from(1, 5);
    p.event_from(2, 5);
    p.put(rv_add(1, 1, 3));
    p.put(rv_xori(2, 1, -1));
    p.put(rv_addi(4, 4, -1));
    p.branch(FUNCT3_BNE, 4, 0, "loop");
    p.put(rv_ecall());
    p.finish();
    return p;
  endfunction

  // immediate events, then halt
  function automatic rv32e_program burst_program(int channel, int count);
    rv32e_program p;
    p = new();
    for (int i = 0; i < count; i++) begin
      put_codeword(p, 1 + i % 4, {4'hB, 4'(channel), 4'(i), 4'hD});
      p.event_from(1 + i % 4, 0);
    end
    p.put(rv_ecall());
    p.finish();
    return p;
  endfunction

  // result never supplied
  function automatic rv32e_program wait_program(int qubit);
    rv32e_program p;
    p = new();
    p.put(rv_lw(1, 0, result_offset(qubit)));
    p.put(rv_ecall());
    p.finish();
    return p;
  endfunction

  // ------------------------------------------------------------------------
  // Halt cases
  // ------------------------------------------------------------------------

  localparam int HALT_STORES = QUEUE_DEPTH + 1;

  function automatic rv32e_program halt_fill_program(logic [15:0] codeword);
    rv32e_program p;
    p = new();
    put_codeword(p, 1, codeword);
    put_codeword(p, 2, ~codeword);
    for (int i = 0; i < HALT_STORES; i++)
      p.event_from(1 + i % 2, 1);
    p.put(rv_ecall());
    p.finish();
    return p;
  endfunction

  // Only a queue store waits for room, so this core halts with its queue full.
  function automatic rv32e_program full_queue_device_program(logic [15:0] codeword);
    rv32e_program p;
    p = new();
    put_codeword(p, 1, codeword);
    for (int i = 0; i < HALT_STORES - 1; i++)
      p.event_from(1, 1);
    p.put(rv_addi(2, 0, 1));
    p.put(rv_sw(2, 0, DEVICE_TIME_ADD));
    p.put(rv_sw(2, 0, DEVICE_TIME_HI));
    p.put(rv_sw(0, 0, DEVICE_TIME_HI));
    p.put(rv_sw(2, 0, DEVICE_ARM));
    p.put(rv_lw(3, 0, DEVICE_TIME_LO));
    p.put(rv_ecall());
    p.finish();
    return p;
  endfunction

  function automatic rv32e_program halt_wait_program(int qubit);
    rv32e_program p;
    p = new();
    p.put(rv_lw(1, 0, result_offset(qubit)));
    put_codeword(p, 2, 16'hDEAD);
    p.event_from(2, 0);
    p.put(rv_ecall());

    // flags after the restart
    p.label("check");
    p.put(rv_lw(3, 0, DEVICE_ARM));
    p.put(rv_slli(4, 3, 16));
    p.event_from(4, 0);
    p.put(rv_ecall());
    p.finish();
    return p;
  endfunction

  // ------------------------------------------------------------------------
  // Flag collisions
  // ------------------------------------------------------------------------

  localparam int FLAG_QUBIT = 0;
  localparam int GO_QUBIT   = 1;

  function automatic rv32e_program flag_consume_program();
    rv32e_program p;
    p = new();
    p.load_constant(13, 32'h1000_0000);
    p.load_constant(14, 32'h2000_0000);
    p.label("loop");
    p.put(rv_lw(3, 0, result_offset(GO_QUBIT)));
    p.put(rv_lw(1, 0, result_offset(FLAG_QUBIT)));
    p.put(rv_slli(4, 1, 16));
    p.put(rv_or(4, 4, 13));
    p.event_from(4, 0);
    p.put(rv_lw(2, 0, result_offset(FLAG_QUBIT)));
    p.put(rv_slli(5, 2, 16));
    p.put(rv_or(5, 5, 14));
    p.event_from(5, 0);
    p.jump(0, "loop");
    p.finish();
    return p;
  endfunction

  function automatic rv32e_program flag_arm_program();
    rv32e_program p;
    p = new();
    p.put(rv_addi(12, 0, 1 << FLAG_QUBIT));
    p.load_constant(13, 32'h3000_0000);
    p.label("loop");
    p.put(rv_lw(3, 0, result_offset(GO_QUBIT)));
    p.put(rv_sw(12, 0, DEVICE_ARM));
    p.put(rv_lw(1, 0, DEVICE_ARM));
    p.put(rv_slli(4, 1, 16));
    p.put(rv_or(4, 4, 13));
    p.event_from(4, 0);
    p.jump(0, "loop");
    p.finish();
    return p;
  endfunction

  // ------------------------------------------------------------------------
  // Instruction set coverage
  // ------------------------------------------------------------------------

  localparam int ISA_FIRST_STAMP = 400;
  localparam int ISA_DELAY       = 10;
  localparam int ISA_GO_QUBIT    = 0;
  localparam int ISA_FLAG_QUBIT  = 5;

  function automatic rv32e_program isa_program(int channel, bit use_ebreak);
    rv32e_program  p;
    pattern_source source;
    logic [31:0]   a;
    p      = new();
    source = new(32'h15A0_0000 + channel);
    a      = source.next() | 32'h8000_0000;

    // before the sync pulse
    put_codeword(p, 1, 16'hA5C3);
    p.event_from(1, ISA_FIRST_STAMP);
    p.put(rv_lw(2, 0, DEVICE_TL_LO));
    p.put(rv_lw(3, 0, DEVICE_TL_HI));
    p.put(rv_lw(4, 0, DEVICE_STATUS));
    p.put(rv_lw(5, 0, DEVICE_ARM));
    p.put(rv_or(6, 2, 3));
    p.put(rv_slli(7, 5, 12));
    p.put(rv_or(6, 6, 7));
    p.put(rv_slli(7, 4, 4));
    p.put(rv_or(6, 6, 7));
    emit_low(p, 6, ISA_DELAY);

    // status, flags and arm
    p.put(rv_lw(8, 0, result_offset(ISA_GO_QUBIT)));
    p.put(rv_lw(4, 0, DEVICE_STATUS));
    p.put(rv_lw(5, 0, DEVICE_ARM));
    p.put(rv_sw(5, 0, DEVICE_ARM));
    p.put(rv_lw(9, 0, DEVICE_ARM));
    p.put(rv_slli(7, 5, 8));
    p.put(rv_or(6, 4, 7));
    p.put(rv_slli(7, 9, 12));
    p.put(rv_or(6, 6, 7));
    p.put(rv_slli(7, 8, 15));
    p.put(rv_or(6, 6, 7));
    emit_low(p, 6, ISA_DELAY);

    // x0 ignores writes
    p.put(rv_addi(0, 1, 77));
    p.put(rv_add(3, 0, 0));
    p.put(rv_addi(3, 3, 1));
    emit_low(p, 3, ISA_DELAY);

    // Each branch that is not taken sets its bit.
    p.put(rv_addi(10, 0, 0));
    p.put(rv_addi(11, 0, 0));
    p.put(rv_addi(1, 0, -5));
    p.put(rv_addi(2, 0, 3));
    begin
      int cases[12][3] = '{
        '{FUNCT3_BEQ,  1, 1}, '{FUNCT3_BEQ,  1, 2},
        '{FUNCT3_BNE,  1, 2}, '{FUNCT3_BNE,  2, 2},
        '{FUNCT3_BLT,  1, 2}, '{FUNCT3_BLT,  2, 1},
        '{FUNCT3_BGE,  2, 1}, '{FUNCT3_BGE,  1, 2},
        '{FUNCT3_BLTU, 2, 1}, '{FUNCT3_BLTU, 1, 2},
        '{FUNCT3_BGEU, 1, 2}, '{FUNCT3_BGEU, 2, 1}};
      for (int i = 0; i < 12; i++) begin
        string skip;
        skip = $sformatf("branch%0d", i);
        p.branch(cases[i][0], cases[i][1], cases[i][2], skip);
        p.put(rv_ori(10 + i / 8, 10 + i / 8, 1 << i % 8));
        p.label(skip);
      end
    end
    p.branch(FUNCT3_BGE, 1, 1, "equal_signed");
    p.put(rv_ori(11, 11, 1 << 4));
    p.label("equal_signed");
    p.branch(FUNCT3_BGEU, 2, 2, "equal_unsigned");
    p.put(rv_ori(11, 11, 1 << 5));
    p.label("equal_unsigned");
    p.put(rv_slli(11, 11, 8));
    p.put(rv_or(10, 10, 11));
    emit_low(p, 10, ISA_DELAY);

    // backward branch loop
    p.put(rv_addi(1, 0, 6));
    p.put(rv_addi(2, 0, 0));
    p.label("sum");
    p.put(rv_add(2, 2, 1));
    p.put(rv_addi(1, 1, -1));
    p.branch(FUNCT3_BNE, 1, 0, "sum");
    emit_low(p, 2, ISA_DELAY);

    // jumps and links
    p.jump(5, "after_jal");
    p.put(rv_ori(2, 2, 1024));
    p.label("after_jal");
    p.put(rv_auipc(6, 0));
    p.put(rv_jalr(7, 6, 13));
    p.put(rv_ori(2, 2, 512));
    p.put(rv_sub(3, 7, 5));
    p.put(rv_slli(3, 3, 10));
    p.put(rv_or(3, 3, 5));
    p.put(rv_slli(4, 6, 20));
    p.put(rv_or(3, 3, 4));
    emit_word(p, 3, ISA_DELAY);
    emit_low(p, 2, ISA_DELAY);

    // no operations
    p.put(rv_fence());
    p.put(rv_fence_i());

    // base register addressing
    p.put(rv_lw(14, 0, DEVICE_TIME_LO));
    p.load_constant(1, 32'h0000_1000);
    p.put(rv_sw(1, 1, 4));
    p.put(rv_lw(3, 1, 8));
    p.put(rv_addi(3, 3, 9));
    p.load_constant(7, {a[31:16] ^ 16'hC3A5, 16'h0});
    p.put(rv_addi(4, 0, 256));
    p.put(rv_sh(7, 4, -256 + ISA_DELAY));
    p.put(rv_xori(7, 7, -1));
    p.put(rv_sb(7, 4, 4 - 256 + ISA_DELAY));
    p.put(rv_addi(5, 0, -256));
    p.put(rv_lw(6, 5, 0));
    p.put(rv_sub(6, 6, 14));
    emit_low(p, 6, ISA_DELAY);
    emit_low(p, 3, ISA_DELAY);

    // The event after the halt must never leave.
    put_codeword(p, 12, 16'hBAD0 | 16'(channel));
    p.put(use_ebreak ? rv_ebreak() : rv_ecall());
    p.event_from(12, ISA_DELAY);
    p.finish();
    return p;
  endfunction

  // ------------------------------------------------------------------------
  // ALU loop and register walk
  // ------------------------------------------------------------------------

  localparam int ALU_ITERATIONS = 32;

  // Every operation takes the running sum x15 and x14 and adds its result to
  // x15, so a wrong bit in any result changes every later event. x14 is mixed
  // with the sum once per iteration. The comparators also see x14 against x14
  // with one bit flipped, the bit walking with the iteration count.
  function automatic void put_alu_loop(rv32e_program p, pattern_source source);
    logic [31:0] value;
    p.load_constant(15, source.next() | 32'h0000_1001);
    p.load_constant(14, source.next() | 32'h0000_1001);
    p.put(rv_addi(12, 0, ALU_ITERATIONS));
    p.label("alu_loop");
    p.put(rv_add(13, 15, 14));
    p.put(rv_add(15, 15, 13));
    p.put(rv_sub(13, 15, 14));
    p.put(rv_add(15, 15, 13));
    p.put(rv_sll(13, 15, 14));
    p.put(rv_add(15, 15, 13));
    p.put(rv_slt(13, 15, 14));
    p.put(rv_add(15, 15, 13));
    p.put(rv_sltu(13, 15, 14));
    p.put(rv_add(15, 15, 13));
    p.put(rv_xor(13, 15, 14));
    p.put(rv_add(15, 15, 13));
    p.put(rv_srl(13, 15, 14));
    p.put(rv_add(15, 15, 13));
    p.put(rv_sra(13, 15, 14));
    p.put(rv_add(15, 15, 13));
    p.put(rv_or(13, 15, 14));
    p.put(rv_add(15, 15, 13));
    p.put(rv_and(13, 15, 14));
    p.put(rv_add(15, 15, 13));
    value = source.next();
    p.put(rv_ori(13, 15, int'($signed(value[11:0]))));
    p.put(rv_add(15, 15, 13));
    p.put(rv_andi(13, 15, int'($signed(value[23:12]))));
    p.put(rv_add(15, 15, 13));
    p.put(rv_slti(13, 15, -int'(value[10:0])));
    p.put(rv_add(15, 15, 13));
    p.put(rv_sltiu(13, 15, -int'(value[22:12])));
    p.put(rv_add(15, 15, 13));
    p.put(rv_srli(13, 15, int'(value[28:24] | 5'd1)));
    p.put(rv_add(15, 15, 13));
    p.put(rv_srai(13, 15, int'(value[31:27] | 5'd1)));
    p.put(rv_add(15, 15, 13));

    // compares with one differing bit
    p.put(rv_addi(11, 0, 1));
    p.put(rv_sll(11, 11, 12));
    p.put(rv_xor(10, 14, 11));
    p.put(rv_sltu(13, 14, 10));
    p.put(rv_add(15, 15, 13));
    p.put(rv_sltu(13, 10, 14));
    p.put(rv_add(15, 15, 13));
    p.put(rv_slt(13, 14, 10));
    p.put(rv_add(15, 15, 13));
    p.put(rv_slt(13, 10, 14));
    p.put(rv_add(15, 15, 13));
    p.branch(FUNCT3_BEQ, 14, 10, "alu_near");
    p.put(rv_addi(15, 15, 1));
    p.label("alu_near");

    // Each branch that is taken skips an add, with x13 as a random bit.
    p.branch(FUNCT3_BEQ, 13, 0, "alu_beq");
    p.put(rv_addi(15, 15, 3));
    p.label("alu_beq");
    p.branch(FUNCT3_BNE, 13, 0, "alu_bne");
    p.put(rv_addi(15, 15, 5));
    p.label("alu_bne");
    p.branch(FUNCT3_BLT, 15, 14, "alu_blt");
    p.put(rv_addi(15, 15, 9));
    p.label("alu_blt");
    p.branch(FUNCT3_BGE, 15, 14, "alu_bge");
    p.put(rv_addi(15, 15, 17));
    p.label("alu_bge");
    p.branch(FUNCT3_BLTU, 14, 15, "alu_bltu");
    p.put(rv_addi(15, 15, 33));
    p.label("alu_bltu");
    p.branch(FUNCT3_BGEU, 14, 15, "alu_bgeu");
    p.put(rv_addi(15, 15, 65));
    p.label("alu_bgeu");

    p.put(rv_xor(14, 14, 15));
    p.event_from(15, 0);
    p.put(rv_slli(13, 15, 16));
    p.event_from(13, 0);
    p.put(rv_addi(12, 12, -1));
    p.branch(FUNCT3_BNE, 12, 0, "alu_loop");
  endfunction

  // x1 to x14 take a pattern, then its complement, and each pass folds x1 to
  // x15 into x1 for two events. x1 starts from auipc, and a jal and a jalr
  // leave their links in x13 and x12.
  function automatic void put_register_walk(rv32e_program p, pattern_source source);
    logic [31:0] value;
    logic [31:0] row[16];
    logic [31:0] fold;
    int          flip[15];

    value  = source.next();
    row[1] = 32'(4 * p.words.size()) + {value[31:12], 12'h0};
    row[1] = row[1] ^ {{20{value[11]}}, value[11:0]};
    for (int r = 2; r < 15; r++) begin
      bit repeated;
      do begin
        logic [31:0] bits;
        bits     = source.next();
        flip[r]  = int'(bits[10:0]) - (r % 2 == 0 ? 2048 : 0);
        row[r]   = row[r - 1] ^ 32'(flip[r]);
        repeated = 0;
        for (int k = 1; k < r; k++)
          repeated |= row[k] == row[r];
      end while (repeated);
    end
    row[15] = 2;
    fold    = 0;
    foreach (row[r])
      if (r > 0)
        fold ^= row[r];

    p.put(rv_auipc(1, int'(value[31:12])));
    p.put(rv_xori(1, 1, int'($signed(value[11:0]))));
    p.put(rv_addi(15, 0, 2));
    p.label("walk");
    for (int r = 2; r < 15; r++)
      p.put(rv_xori(r, r - 1, flip[r]));
    for (int r = 2; r < 16; r++)
      p.put(rv_xor(1, 1, r));
    p.event_from(1, 0);
    p.put(rv_slli(2, 1, 16));
    p.event_from(2, 0);

    // The fold of the first pass turns into the complement of its x1.
    p.load_constant(2, fold ^ ~row[1]);
    p.put(rv_xor(1, 1, 2));
    p.put(rv_addi(15, 15, -1));
    p.branch(FUNCT3_BNE, 15, 0, "walk");

    // links
    p.jump(13, "walk_link");
    p.put(rv_addi(12, 0, 1));
    p.label("walk_link");
    p.put(rv_jalr(12, 13, 13));
    p.put(rv_addi(12, 0, 2));
  endfunction

  // Access widths and adds on the time register, with a pattern and its
  // complement, then reads of the timeline and the status, which the test
  // gives as TL_HI 0 and STATUS 0x100.
  function automatic void put_device_access(rv32e_program p, pattern_source source);
    logic [31:0] value;
    value = source.next() | 32'h0000_8080;
    p.load_constant(4, value);
    p.put(rv_sw(4, 0, DEVICE_TIME_LO));
    p.put(rv_lb(5, 0, DEVICE_TIME_LO));
    p.put(rv_lbu(6, 0, DEVICE_TIME_LO));
    p.put(rv_lh(7, 0, DEVICE_TIME_LO));
    p.put(rv_lhu(8, 0, DEVICE_TIME_LO));
    p.put(rv_sw(4, 0, DEVICE_TIME_ADD));
    p.put(rv_lw(2, 0, DEVICE_TIME_LO));
    p.put(rv_xori(4, 4, -1));
    p.put(rv_sb(4, 0, DEVICE_TIME_LO));
    p.put(rv_sh(4, 0, DEVICE_TIME_HI));
    p.put(rv_sw(4, 0, DEVICE_TIME_ADD));
    p.put(rv_lw(9, 0, DEVICE_TIME_LO));
    p.put(rv_lhu(10, 0, DEVICE_TIME_HI));
    p.put(rv_sw(0, 0, DEVICE_TIME_HI));
    p.put(rv_sw(0, 0, DEVICE_TIME_LO));
    p.put(rv_lw(11, 0, DEVICE_TL_HI));
    p.put(rv_lw(3, 0, DEVICE_STATUS));

    // x0 ignores writes, a fence does nothing
    p.put(rv_addi(0, 4, 77));
    p.put(rv_fence());

    // fold
    p.put(rv_sub(5, 5, 6));
    p.put(rv_xor(5, 5, 7));
    p.put(rv_add(5, 5, 8));
    p.put(rv_xor(5, 5, 0));
    p.put(rv_xor(9, 9, 10));
    p.put(rv_add(9, 9, 11));
    p.put(rv_xor(9, 9, 3));
    p.put(rv_xor(9, 9, 2));
    p.put(rv_xor(5, 5, 9));

    // Each event follows a store that leaves the time alone: an arm that
    // clears no flag and a store that no device claims.
    p.put(rv_sw(0, 0, DEVICE_ARM));
    p.event_from(5, 0);
    p.put(rv_slli(5, 5, 16));
    p.put(rv_sw(5, 0, DEVICE_UNCLAIMED));
    p.event_from(5, 0);
  endfunction

  localparam int COLLISION_STAMP = 20;
  localparam int COLLISION_FILL  = QUEUE_DEPTH - 3;

  // Before the sync pulse, the queue fills with stamps T, T+1 and T+50 at its
  // head, and a late push waits for room. It goes in while T+1 leaves, and
  // T+50 must then wait for its own stamp.
  function automatic void put_queue_collision(rv32e_program p, int channel);
    put_codeword(p, 1, {4'hC, 4'(channel), 8'h01});
    put_codeword(p, 2, {4'hC, 4'(channel), 8'h02});
    p.put(rv_addi(3, 0, COLLISION_FILL));
    p.event_from(1, COLLISION_STAMP);
    p.event_from(1, 1);
    p.event_from(1, 49);
    p.label("collision_fill");
    p.event_from(2, 0);
    p.put(rv_addi(3, 3, -1));
    p.branch(FUNCT3_BNE, 3, 0, "collision_fill");
    p.put(rv_sw(0, 0, DEVICE_TIME_LO));
    p.event_from(1, 0);
  endfunction

  // The first start runs the queue collision and the walk, and halts on an
  // illegal store. Each later start enters at the dispatch jump, which takes
  // the section that the one before left in x14: an illegal rd write, an
  // illegal jalr, an instruction of another length, a read of the registers
  // that they must have left alone, and a load that waits forever.
  function automatic rv32e_program datapath_program(int channel, bit with_alu_loop);
    rv32e_program  p;
    pattern_source source;
    p      = new();
    source = new(32'hDA7A_0000 + channel);
    put_queue_collision(p, channel);
    put_register_walk(p, source);
    if (with_alu_loop)
      put_alu_loop(p, source);
    put_device_access(p, source);
    p.address_of(14, "illegal_rd");
    p.put(rv_sw(31, 0, 0));

    p.label("dispatch");
    p.put(rv_jalr(0, 14, 0));

    p.label("illegal_rd");
    p.address_of(14, "illegal_jalr");
    if (channel % 2 == 0)
      p.put(encode_r(0, 14, 17, 0, 13, OPCODE_OP));
    else
      p.put(encode_r(1, 14, 15, 0, 13, OPCODE_OP));

    p.label("illegal_jalr");
    p.address_of(14, "illegal_length");
    p.put(encode_i(8, 14, 3, 12, OPCODE_JALR));

    // an addi of x13 in a 16-bit encoding
    p.label("illegal_length");
    p.address_of(14, "unchanged");
    p.put(rv_addi(13, 13, 1) & ~32'h3);

    p.label("unchanged");
    p.event_from(13, 0);
    p.put(rv_slli(1, 13, 16));
    p.event_from(1, 0);
    p.event_from(12, 0);
    p.put(rv_slli(1, 12, 16));
    p.event_from(1, 0);
    p.address_of(14, "waiting");
    p.put(channel % 2 == 0 ? rv_ecall() : rv_ebreak());

    p.label("waiting");
    p.put(rv_lw(1, 0, result_offset(channel % 16)));
    p.event_from(1, 0);
    p.finish();
    return p;
  endfunction

  // Illegal instruction programs
  localparam int ILLEGAL_KINDS = 14;

  function automatic logic [31:0] illegal_word(int kind);
    case (kind)
      0:       return 32'h0000_0000;
      1:       return rv_csrrw(1, 12'h300, 2);
      2:       return 32'h0000_000B;
      3:       return rv_addi(16, 0, 1);
      4:       return rv_add(1, 17, 2);
      5:       return rv_sw(31, 0, 0);
      6:       return encode_i(0, 0, 3, 1, OPCODE_LOAD);
      7:       return encode_i(0, 0, 6, 1, OPCODE_LOAD);
      8:       return encode_i(0, 0, 7, 1, OPCODE_LOAD);
      9:       return encode_s(0, 1, 0, 3);
      10:      return encode_b(8, 0, 0, 2);
      11:      return encode_r(1, 3, 2, 0, 1, OPCODE_OP);
      12:      return encode_i(1024 | 3, 1, 1, 1, OPCODE_OP_IMM);
      default: return encode_i(0, 0, 1, 1, OPCODE_JALR);
    endcase
  endfunction

  function automatic rv32e_program illegal_program(int channel, int kind);
    rv32e_program  p;
    pattern_source source;
    p      = new();
    source = new(32'hA1B0_0000 + channel);
    put_codeword(p, 1, {4'hE, 4'(kind), 4'(channel), 4'h1});
    p.event_from(1, ISA_FIRST_STAMP);
    put_alu_loop(p, source);
    put_codeword(p, 2, {4'hE, 4'(kind), 4'(channel), 4'h2});
    p.put(illegal_word(kind));
    p.event_from(2, 1);
    p.put(rv_ecall());
    p.label("clean");
    p.put(rv_ecall());
    p.finish();
    return p;
  endfunction

endpackage
