// ==========================================================================
// tile_harness.svh : tile, instruction SRAM and register port driver
// ==========================================================================

  localparam real CORE_PERIOD = 1.176;

  localparam logic [7:0] TILE_CTRL   = 8'h00;
  localparam logic [7:0] TILE_START0 = 8'h01;
  localparam logic [7:0] TILE_START1 = 8'h02;
  localparam logic [7:0] TILE_STATUS = 8'h03;
  localparam logic [7:0] TILE_LATE0  = 8'h04;
  localparam logic [7:0] TILE_LATE1  = 8'h05;
  localparam logic [7:0] TILE_REARM  = 8'h08;

  localparam int ACK_TIMEOUT = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        imem_req;
  logic [7:0]  imem_addr;
  logic [63:0] imem_rdata = '0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] meas_result = '0;
  logic [15:0] meas_valid = '0;
  logic        sync_pulse = 1'b0;
  logic [31:0] cw_data;
  logic [1:0]  cw_valid;
  logic        tile_idle;
  logic [3:0]  scan_out;

  logic [63:0] sram [256];
  int unsigned cycle = 0;
  int unsigned misses = 0;

  seq_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .imem_req    (imem_req),
    .imem_addr   (imem_addr),
    .imem_gnt    (1'b1),
    .imem_rdata  (imem_rdata),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .meas_result (meas_result),
    .meas_valid  (meas_valid),
    .sync_pulse  (sync_pulse),
    .cw_data     (cw_data),
    .cw_valid    (cw_valid),
    .tile_idle   (tile_idle),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;

  // Cycle k starts at edge k
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // SRAM: every slot granted, the pair on imem_rdata in the capture cycle
  always @(posedge clk) begin
    if (imem_req)
      imem_rdata <= sram[imem_addr];
  end

  // --------------------------------------------------------------------------
  // Bench tasks
  // --------------------------------------------------------------------------

  // Every task starts and ends at a falling edge, where the bench drives
  // inputs and samples outputs.

  task automatic miss(input string text);
    misses++;
    $display("MISS %s", text);
  endtask

  task automatic reset_tile();
    rst_n      = 1'b0;
    reg_req    = 1'b0;
    sync_pulse = 1'b0;
    meas_valid = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  task automatic load_program(input int channel, input rv32e_program code);
    for (int pair = 0; pair < 128; pair++) begin
      logic [31:0] low;
      logic [31:0] high;
      low  = 2 * pair < code.words.size() ? code.words[2 * pair] : rv_ecall();
      high = 2 * pair + 1 < code.words.size() ? code.words[2 * pair + 1] : rv_ecall();
      sram[{channel[0], pair[6:0]}] = {high, low};
    end
  endtask

  // The request falls in the cycle after reg_ack and stays low for one
  // cycle, the fastest pace that the register port allows
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] value, output int unsigned ack_cycle);
    int unsigned waited;
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    waited    = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!reg_ack && waited < ACK_TIMEOUT);
    if (!reg_ack)
      miss($sformatf("no reg_ack within %0d cycles at register %0h", ACK_TIMEOUT, address));
    ack_cycle = cycle;
    value     = reg_rdata;
    @(negedge clk);
    reg_req = 1'b0;
    @(negedge clk);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    int unsigned ack_cycle;
    register_access(1'b1, address, data, value, ack_cycle);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    int unsigned ack_cycle;
    register_access(1'b0, address, 32'd0, value, ack_cycle);
  endtask

  task automatic start_core(input int channel, input int start_address);
    logic [31:0] control;
    register_read(TILE_CTRL, control);
    register_write(channel ? TILE_START1 : TILE_START0, start_address);
    register_write(TILE_CTRL, control | (32'd1 << channel));
  endtask

  function automatic logic [4:0] queue_level(input logic [31:0] status, input int channel);
    return channel ? status[20:16] : status[12:8];
  endfunction
