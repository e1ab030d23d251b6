// ==========================================================================
// halt_idle_tb.sv : tile_idle within 4 cycles of a halting write
// ==========================================================================

`timescale 1ns/1ps

module halt_idle_tb;

  import rv32e_asm_pkg::*;

  `include "tile_harness.svh"

  localparam int IDLE_BOUND      = 4;
  localparam int WATCH_CYCLES    = 16;
  localparam int QUEUE_DEPTH     = 20;
  localparam int RESULT_QUBIT    = 5;
  localparam int SWEEP_CYCLES    = 24;
  localparam int WAIT_CYCLES     = 6;
  localparam int WATCHDOG_CYCLES = 200000;

  logic        idle_at [int unsigned];
  int unsigned halts;
  int unsigned fastest;
  int unsigned slowest;

  always @(negedge clk) begin
    idle_at[cycle] = tile_idle;
  end

  // --------------------------------------------------------------------------
  // Pipeline state at each halt
  // --------------------------------------------------------------------------

  // Read inside the tile only to count which states the sweeps reached
  logic [1:0]  core_halt;
  logic [1:0]  executing;
  logic [1:0]  store_waiting;
  logic [1:0]  load_waiting;
  logic [1:0]  branch_taken;
  int unsigned halted_executing;
  int unsigned halted_store_waiting;
  int unsigned halted_load_waiting;
  int unsigned halted_branch_taken;

  assign core_halt     = dut.core_halt;
  assign executing     = {dut.u_core1.ex_valid && !dut.u_core1.mem_wait, dut.u_core0.ex_valid && !dut.u_core0.mem_wait};
  assign store_waiting = {dut.u_core1.mem_wait && dut.u_core1.mem_push, dut.u_core0.mem_wait && dut.u_core0.mem_push};
  assign load_waiting  = {dut.u_core1.mem_wait && dut.u_core1.mem_take, dut.u_core0.mem_wait && dut.u_core0.mem_take};
  assign branch_taken  = {dut.u_core1.redirect, dut.u_core0.redirect};

  always @(negedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (core_halt[c]) begin
        halted_executing     += executing[c];
        halted_store_waiting += store_waiting[c];
        halted_load_waiting  += load_waiting[c];
        halted_branch_taken  += branch_taken[c];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Programs
  // --------------------------------------------------------------------------

  // ALU work with a store to TIME_ADD in every group of four
  function automatic rv32e_program straight_program();
    rv32e_program code = new();
    for (int i = 0; i < 30; i++) begin
      code.put(rv_addi(1, 1, i + 1));
      code.put(rv_xor(2, 2, 1));
      code.put(rv_lui(3, i));
      code.put(rv_sw(3, 0, DEVICE_TIME_ADD));
    end
    code.label("again");
    code.jump(0, "again");
    code.finish();
    return code;
  endfunction

  // A taken branch or a jump in every three instructions
  function automatic rv32e_program branch_program();
    rv32e_program code = new();
    code.put(rv_addi(1, 0, 0));
    code.label("loop");
    code.put(rv_addi(1, 1, 1));
    code.put(rv_andi(2, 1, 1));
    code.branch(FUNCT3_BEQ, 2, 0, "loop");
    code.jump(0, "loop");
    code.finish();
    return code;
  endfunction

  // Pushes until the queue is full, since the timeline never starts
  function automatic rv32e_program queue_program();
    rv32e_program code = new();
    code.put(rv_lui(1, 20'h5A5A0));
    code.label("push");
    code.event_from(1, 1);
    code.jump(0, "push");
    code.finish();
    return code;
  endfunction

  // Waits on a result that never lands
  function automatic rv32e_program result_program();
    rv32e_program code = new();
    code.put(rv_addi(1, 0, 7));
    code.label("load");
    code.put(rv_lw(2, 0, DEVICE_RESULT + 4 * RESULT_QUBIT));
    code.put(rv_add(1, 1, 2));
    code.jump(0, "load");
    code.finish();
    return code;
  endfunction

  // Halts itself after a few instructions
  function automatic rv32e_program ecall_program(input int length);
    rv32e_program code = new();
    for (int i = 0; i < length; i++)
      code.put(rv_addi(1, 1, 1));
    code.put(rv_ecall());
    code.finish();
    return code;
  endfunction

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // After the halting write tile_idle must be high by cycle ack + IDLE_BOUND
  // and stay high
  task automatic halt_and_check(input string name, input logic [1:0] running);
    logic [31:0] value;
    logic [31:0] status;
    int unsigned ack;
    int          rise;

    register_read(TILE_CTRL, value);
    if ((value[1:0] & running) != running)
      miss($sformatf("%s: CTRL reads %0b before the halt, cores %0b running expected", name, value[1:0], running));

    register_access(1'b1, TILE_CTRL, 32'd0, value, ack);
    repeat (WATCH_CYCLES) @(negedge clk);

    rise = -1;
    for (int unsigned k = ack; k <= ack + WATCH_CYCLES; k++) begin
      if (idle_at[k] !== 1'b1)
        rise = -1;
      else if (rise < 0)
        rise = k - ack;
    end

    halts++;
    if (rise < 0) begin
      miss($sformatf("%s: tile_idle not high and steady within %0d cycles of reg_ack", name, WATCH_CYCLES));
    end else begin
      if (rise > IDLE_BOUND)
        miss($sformatf("%s: tile_idle high %0d cycles after reg_ack, bound %0d", name, rise, IDLE_BOUND));
      fastest = rise < fastest ? rise : fastest;
      slowest = rise > slowest ? rise : slowest;
    end

    register_read(TILE_STATUS, status);
    if (status[2:0] !== 3'b111)
      miss($sformatf("%s: STATUS reads %08h, both cores halted and idle expected", name, status));
  endtask

  // A started core must reach its state before the halt
  task automatic reach_state(input string state, input int channel);
    logic [31:0] status;
    int          polls;
    if (state == "full queue") begin
      polls = 0;
      do begin
        register_read(TILE_STATUS, status);
        polls++;
      end while (queue_level(status, channel) != QUEUE_DEPTH && polls < 64);
      if (queue_level(status, channel) != QUEUE_DEPTH)
        miss($sformatf("%s, channel %0d: queue level %0d, never full", state, channel, queue_level(status, channel)));
    end else if (state == "result wait") begin
      repeat (24) @(negedge clk);
    end
  endtask

  // One core in a state, halted after a delay
  task automatic single_core(input string state, input int channel, input rv32e_program code, input int delays);
    logic [31:0] status;
    string       name;
    for (int delay = 0; delay < delays; delay++) begin
      name = $sformatf("%s, channel %0d, delay %0d", state, channel, delay);
      reset_tile();
      load_program(channel, code);
      start_core(channel, 0);
      reach_state(state, channel);
      repeat (delay) @(negedge clk);
      halt_and_check(name, 2'(1 << channel));

      // The cancelled store must not push
      if (state == "full queue") begin
        register_read(TILE_STATUS, status);
        if (queue_level(status, channel) != QUEUE_DEPTH)
          miss($sformatf("%s: queue level %0d after the halt", name, queue_level(status, channel)));
      end
    end
  endtask

  // Both cores halted by one write, one waiting on a full queue and the
  // other on a result
  task automatic both_waiting();
    for (int delay = 0; delay < WAIT_CYCLES; delay++) begin
      reset_tile();
      load_program(0, queue_program());
      load_program(1, result_program());
      start_core(0, 0);
      start_core(1, 0);
      reach_state("full queue", 0);
      repeat (delay) @(negedge clk);
      halt_and_check($sformatf("both waiting, delay %0d", delay), 2'b11);
    end
  endtask

  // One core halted while the other runs, then the other
  task automatic one_then_other();
    for (int delay = 0; delay < WAIT_CYCLES; delay++) begin
      int unsigned first_ack;
      logic [31:0] value;
      reset_tile();
      load_program(0, straight_program());
      load_program(1, branch_program());
      start_core(0, 0);
      start_core(1, 0);
      repeat (delay) @(negedge clk);

      register_access(1'b1, TILE_CTRL, 32'b10, value, first_ack);
      repeat (WATCH_CYCLES) @(negedge clk);
      for (int unsigned k = first_ack; k <= first_ack + WATCH_CYCLES; k++) begin
        if (idle_at[k] !== 1'b0) begin
          miss($sformatf("one then other, delay %0d: tile_idle high in cycle %0d with channel 1 running", delay, k));
          break;
        end
      end

      halt_and_check($sformatf("one then other, delay %0d", delay), 2'b10);
    end
  endtask

  // Channel 1 halts itself by ecall, around the halting write to channel 0
  task automatic self_halt_race();
    for (int length = 0; length < SWEEP_CYCLES; length++) begin
      reset_tile();
      load_program(0, straight_program());
      load_program(1, ecall_program(length));
      start_core(0, 0);
      start_core(1, 0);
      halt_and_check($sformatf("ecall race, channel 1 length %0d", length), 2'b01);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    halts                = 0;
    fastest              = IDLE_BOUND + WATCH_CYCLES;
    slowest              = 0;
    halted_executing     = 0;
    halted_store_waiting = 0;
    halted_load_waiting  = 0;
    halted_branch_taken  = 0;
    @(negedge clk);

    for (int channel = 0; channel < 2; channel++) begin
      single_core("straight-line code", channel, straight_program(), SWEEP_CYCLES);
      single_core("taken branches", channel, branch_program(), SWEEP_CYCLES);
      single_core("full queue", channel, queue_program(), WAIT_CYCLES);
      single_core("result wait", channel, result_program(), WAIT_CYCLES);
    end
    both_waiting();
    one_then_other();
    self_halt_race();

    // Every state must have met a halt
    if (!halted_executing)
      miss("no halt met an instruction executing");
    if (!halted_store_waiting)
      miss("no halt met a store waiting on a full queue");
    if (!halted_load_waiting)
      miss("no halt met a load waiting on a result");
    if (!halted_branch_taken)
      miss("no halt met a taken branch in EX");

    $display("FIGURE halt_idle_cycles %0d", slowest);
    $display("DONE %0d halting writes, tile_idle high %0d to %0d cycles after reg_ack (bound %0d), halts met %0d executing, %0d full-queue waits, %0d result waits, %0d taken branches",
             halts, fastest, slowest, IDLE_BOUND, halted_executing, halted_store_waiting, halted_load_waiting,
             halted_branch_taken);
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    miss($sformatf("watchdog: still running after %0d cycles", WATCHDOG_CYCLES));
    $finish;
  end

endmodule
