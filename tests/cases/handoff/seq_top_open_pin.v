// ==========================================================================
// seq_top_open_pin.v : top whose second tile has its clock pin open
// ==========================================================================

module seq_top (clk, idle);
  input        clk;
  output [1:0] idle;

  seq_tile u_tile_0 (.clk(clk), .tile_idle(idle[0]));
  seq_tile u_tile_1 (.tile_idle(idle[1]));
endmodule
