// ==========================================================================
// late_saturation_tb.sv : late counters saturate at 0xFFFF
// ==========================================================================

`timescale 1ns/1ps

module late_saturation_tb;

  import rv32e_asm_pkg::*;

  `include "tile_harness.svh"

  localparam logic [15:0] SATURATED       = 16'hFFFF;
  localparam logic [15:0] CODEWORD0       = 16'hC0DE;
  localparam logic [15:0] CODEWORD1       = 16'h1111;
  localparam int          ON_TIME1        = 4;
  localparam int          LATE1           = 3;
  localparam int          BURST           = 8;
  localparam int          POLL_CYCLES     = 256;
  localparam int          WATCHDOG_CYCLES = 400000;

  int unsigned released [2];
  int unsigned wrong_codewords;

  // Releases at the ports
  always @(negedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (rst_n && cw_valid[c]) begin
        released[c]++;
        if (cw_data[16 * c +: 16] !== (c ? CODEWORD1 : CODEWORD0))
          wrong_codewords++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Programs
  // --------------------------------------------------------------------------

  // Every event has stamp 0, because a start clears the time register and
  // the offset is 0, so each leaves late once the timeline has passed 0.
  function automatic rv32e_program late_program(input int events, input logic [15:0] codeword);
    rv32e_program code = new();
    code.put(rv_lui(1, int'({codeword, 4'h0})));
    for (int i = 0; i < events % BURST; i++)
      code.event_from(1, 0);
    if (events / BURST > 0) begin
      code.load_constant(2, events / BURST);
      code.label("burst");
      for (int i = 0; i < BURST; i++)
        code.event_from(1, 0);
      code.put(rv_addi(2, 2, -1));
      code.branch(FUNCT3_BNE, 2, 0, "burst");
    end
    code.put(rv_ecall());
    code.finish();
    return code;
  endfunction

  // Events on time 2047 cycles apart, then late ones behind them
  function automatic rv32e_program mixed_program();
    rv32e_program code = new();
    code.put(rv_lui(1, int'({CODEWORD1, 4'h0})));
    for (int i = 0; i < ON_TIME1; i++)
      code.event_from(1, 2047);
    code.put(rv_sw(0, 0, DEVICE_TIME_LO));
    for (int i = 0; i < LATE1; i++)
      code.event_from(1, 0);
    code.put(rv_ecall());
    code.finish();
    return code;
  endfunction

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Waits until a channel has halted and released the given number of events
  task automatic wait_released(input int channel, input int unsigned events, input string phase);
    logic [31:0] control;
    do begin
      repeat (POLL_CYCLES) @(negedge clk);
      register_read(TILE_CTRL, control);
    end while ((control[channel] || released[channel] < events) && cycle < WATCHDOG_CYCLES);
    if (released[channel] != events)
      miss($sformatf("%s: channel %0d released %0d events, %0d pushed", phase, channel, released[channel], events));
    repeat (4) @(negedge clk);
  endtask

  task automatic expect_late(input int channel, input logic [15:0] expected, input string phase);
    logic [31:0] value;
    register_read(channel ? TILE_LATE1 : TILE_LATE0, value);
    $display("LATE%0d %04h after %s", channel, value[15:0], phase);
    if (value !== {16'd0, expected})
      miss($sformatf("%s: LATE%0d reads %08h, %04h expected", phase, channel, value, expected));
  endtask

  // One run of channel 0 with the given number of late events
  task automatic run_late(input int events, input int unsigned total, input string phase);
    load_program(0, late_program(events, CODEWORD0));
    start_core(0, 0);
    wait_released(0, total, phase);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int unsigned total;
    released[0]     = 0;
    released[1]     = 0;
    wrong_codewords = 0;
    @(negedge clk);
    reset_tile();

    // Timeline started, so that every stamp 0 is already past
    sync_pulse = 1'b1;
    @(negedge clk);
    sync_pulse = 1'b0;
    repeat (8) @(negedge clk);

    // Channel 1 alongside the first run
    load_program(1, mixed_program());
    start_core(1, 0);

    total = SATURATED - 1;
    run_late(SATURATED - 1, total, "65,534 late events");
    expect_late(0, SATURATED - 1, "65,534 late events");
    wait_released(1, ON_TIME1 + LATE1, "channel 1");
    expect_late(1, LATE1, "65,534 late events");

    total += 1;
    run_late(1, total, "one more");
    expect_late(0, SATURATED, "one more");

    total += 1000;
    run_late(1000, total, "1,000 more");
    expect_late(0, SATURATED, "1,000 more");
    expect_late(0, SATURATED, "a second read");
    expect_late(1, LATE1, "1,000 more");

    // Channel 1 still counts while channel 0 is saturated
    load_program(1, late_program(2, CODEWORD1));
    start_core(1, 0);
    wait_released(1, ON_TIME1 + LATE1 + 2, "two on channel 1");
    expect_late(1, LATE1 + 2, "two on channel 1");
    expect_late(0, SATURATED, "two on channel 1");

    // Only a write clears it
    register_write(TILE_LATE0, 32'd0);
    expect_late(0, 16'd0, "the clearing write");
    total += 2;
    run_late(2, total, "two after the clear");
    expect_late(0, 16'd2, "two after the clear");
    expect_late(1, LATE1 + 2, "two after the clear");

    if (wrong_codewords)
      miss($sformatf("%0d released codewords differ from the pushed ones", wrong_codewords));

    $display("DONE %0d late events on channel 0 held LATE0 at %04h from event 65,535 on until a write cleared it, and LATE1 counted its own %0d, in %0d cycles",
             total, SATURATED, LATE1 + 2, cycle);
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    miss($sformatf("watchdog: still running after %0d cycles", WATCHDOG_CYCLES));
    $finish;
  end

endmodule
