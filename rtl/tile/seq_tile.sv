// ============================================================================
// seq_tile.sv : two-channel sequencer tile
// ============================================================================

module seq_tile #(
  parameter int QUEUE_DEPTH = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        imem_req,
  output logic [7:0]  imem_addr,
  input  logic        imem_gnt,
  input  logic [63:0] imem_rdata,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic [15:0] meas_result,
  input  logic [15:0] meas_valid,
  input  logic        sync_pulse,
  output logic [31:0] cw_data,
  output logic [1:0]  cw_valid,
  output logic        tile_idle,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic        reset_n_q;
  logic [15:0] meas_result_q;
  logic [15:0] meas_valid_q;
  logic        sync_q;

  logic [47:0] count;
  logic        started;
  logic [47:0] next_count;
  logic        next_started;
  logic        rearm;

  logic [1:0]  core_start;
  logic [1:0]  core_halt;
  logic [9:2]  start_addr0;
  logic [9:2]  start_addr1;
  logic [1:0]  core_running;
  logic [1:0]  core_illegal;
  logic [1:0]  late;

  logic        fetch_req0;
  logic [9:3]  fetch_addr0;
  logic        fetch_slot0;
  logic        fetch_lost0;
  logic        pair_valid0;
  logic        fetch_req1;
  logic [9:3]  fetch_addr1;
  logic        fetch_slot1;
  logic        fetch_lost1;
  logic        pair_valid1;
  logic [63:0] pair_data;

  logic        push_valid0;
  logic [47:0] push_stamp0;
  logic [15:0] push_codeword0;
  logic        full0;
  logic [4:0]  level0;
  logic        push_valid1;
  logic [47:0] push_stamp1;
  logic [15:0] push_codeword1;
  logic        full1;
  logic [4:0]  level1;

  logic        take0;
  logic [3:0]  take_index0;
  logic        arm_valid0;
  logic [15:0] arm_mask0;
  logic [15:0] landed0;
  logic [15:0] results0;
  logic        take1;
  logic [3:0]  take_index1;
  logic        arm_valid1;
  logic [15:0] arm_mask1;
  logic [15:0] landed1;
  logic [15:0] results1;

  // ==========================================================================
  // Port flops
  // ==========================================================================

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      meas_result_q <= '0;
      meas_valid_q  <= '0;
      sync_q        <= 1'b0;
    end else begin
      meas_result_q <= meas_result;
      meas_valid_q  <= meas_valid;
      sync_q        <= sync_pulse;
    end
  end

  // The flow stitches the scan chains after synthesis
  assign scan_out = 4'd0;

  // ==========================================================================
  // Channel cores and fetch port
  // ==========================================================================

  fetch_port u_fetch (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .imem_req    (imem_req),
    .imem_addr   (imem_addr),
    .imem_gnt    (imem_gnt),
    .imem_rdata  (imem_rdata),
    .fetch_req0  (fetch_req0),
    .fetch_addr0 (fetch_addr0),
    .fetch_slot0 (fetch_slot0),
    .fetch_lost0 (fetch_lost0),
    .pair_valid0 (pair_valid0),
    .fetch_req1  (fetch_req1),
    .fetch_addr1 (fetch_addr1),
    .fetch_slot1 (fetch_slot1),
    .fetch_lost1 (fetch_lost1),
    .pair_valid1 (pair_valid1),
    .pair_data   (pair_data)
  );

  seq_core u_core0 (
    .clk              (clk),
    .rst_n            (reset_n_q),
    .scan_en          (scan_en),
    .start            (core_start[0]),
    .start_addr       (start_addr0),
    .halt             (core_halt[0]),
    .running          (core_running[0]),
    .illegal          (core_illegal[0]),
    .fetch_req        (fetch_req0),
    .fetch_addr       (fetch_addr0),
    .fetch_slot       (fetch_slot0),
    .fetch_lost       (fetch_lost0),
    .pair_valid       (pair_valid0),
    .pair_data        (pair_data),
    .push_valid       (push_valid0),
    .push_stamp       (push_stamp0),
    .push_codeword    (push_codeword0),
    .queue_full       (full0),
    .queue_level      (level0),
    .take             (take0),
    .take_index       (take_index0),
    .landed           (landed0),
    .results          (results0),
    .arm_valid        (arm_valid0),
    .arm_mask         (arm_mask0),
    .timeline_count   (count),
    .timeline_started (started)
  );

  seq_core u_core1 (
    .clk              (clk),
    .rst_n            (reset_n_q),
    .scan_en          (scan_en),
    .start            (core_start[1]),
    .start_addr       (start_addr1),
    .halt             (core_halt[1]),
    .running          (core_running[1]),
    .illegal          (core_illegal[1]),
    .fetch_req        (fetch_req1),
    .fetch_addr       (fetch_addr1),
    .fetch_slot       (fetch_slot1),
    .fetch_lost       (fetch_lost1),
    .pair_valid       (pair_valid1),
    .pair_data        (pair_data),
    .push_valid       (push_valid1),
    .push_stamp       (push_stamp1),
    .push_codeword    (push_codeword1),
    .queue_full       (full1),
    .queue_level      (level1),
    .take             (take1),
    .take_index       (take_index1),
    .landed           (landed1),
    .results          (results1),
    .arm_valid        (arm_valid1),
    .arm_mask         (arm_mask1),
    .timeline_count   (count),
    .timeline_started (started)
  );

  // ==========================================================================
  // Event queues and timeline
  // ==========================================================================

  event_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue0 (
    .clk           (clk),
    .rst_n         (reset_n_q),
    .scan_en       (scan_en),
    .push_valid    (push_valid0),
    .push_stamp    (push_stamp0),
    .push_codeword (push_codeword0),
    .flush         (rearm),
    .count         (count),
    .next_count    (next_count),
    .next_started  (next_started),
    .full          (full0),
    .level         (level0),
    .cw_valid      (cw_valid[0]),
    .cw_codeword   (cw_data[15:0]),
    .late          (late[0])
  );

  event_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue1 (
    .clk           (clk),
    .rst_n         (reset_n_q),
    .scan_en       (scan_en),
    .push_valid    (push_valid1),
    .push_stamp    (push_stamp1),
    .push_codeword (push_codeword1),
    .flush         (rearm),
    .count         (count),
    .next_count    (next_count),
    .next_started  (next_started),
    .full          (full1),
    .level         (level1),
    .cw_valid      (cw_valid[1]),
    .cw_codeword   (cw_data[31:16]),
    .late          (late[1])
  );

  timeline u_timeline (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .sync_q       (sync_q),
    .rearm        (rearm),
    .count        (count),
    .started      (started),
    .next_count   (next_count),
    .next_started (next_started)
  );

  // ==========================================================================
  // Feedback and register port
  // ==========================================================================

  feedback u_feedback0 (
    .clk           (clk),
    .rst_n         (reset_n_q),
    .meas_valid_q  (meas_valid_q),
    .meas_result_q (meas_result_q),
    .take          (take0),
    .take_index    (take_index0),
    .arm_valid     (arm_valid0),
    .arm_mask      (arm_mask0),
    .landed        (landed0),
    .results       (results0)
  );

  feedback u_feedback1 (
    .clk           (clk),
    .rst_n         (reset_n_q),
    .meas_valid_q  (meas_valid_q),
    .meas_result_q (meas_result_q),
    .take          (take1),
    .take_index    (take_index1),
    .arm_valid     (arm_valid1),
    .arm_mask      (arm_mask1),
    .landed        (landed1),
    .results       (results1)
  );

  tile_regs u_regs (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .core_start   (core_start),
    .core_halt    (core_halt),
    .start_addr0  (start_addr0),
    .start_addr1  (start_addr1),
    .core_running (core_running),
    .core_illegal (core_illegal),
    .level0       (level0),
    .level1       (level1),
    .late         (late),
    .count        (count),
    .started      (started),
    .rearm        (rearm),
    .tile_idle    (tile_idle)
  );

endmodule
