// ==========================================================================
// scan_unknown_enable.v : a chain gated by an unreset test bit
// ==========================================================================

module scan_unknown_fixture (clk, scan_en, scan_in, scan_out, data_in);
  input        clk;
  input        scan_en;
  input  [1:0] scan_in;
  output [1:0] scan_out;
  input        data_in;

  wire chain0_q0;
  wire chain0_d1;
  wire chain0_q1;
  wire chain1_q0;
  wire chain1_q1;
  wire test_qn;
  wire test_bit;
  wire gated_clk;

  SDFHx1_ASAP7_75t_R flop0     (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
  INVx1_ASAP7_75t_R  inverter0 (.A(chain0_q0), .Y(chain0_d1));
  SDFHx1_ASAP7_75t_R flop1     (.CLK(clk), .D(data_in), .SE(scan_en), .SI(chain0_d1), .QN(chain0_q1));
  BUFx2_ASAP7_75t_R  buffer0   (.A(chain0_q1), .Y(scan_out[0]));

  // The gate's test enable is a register that no reset clears and that
  // keeps its power-up value, so chain 1 shifts only when that value is 1
  DFFHQNx1_ASAP7_75t_R test_flop (.CLK(clk), .D(test_bit), .QN(test_qn));
  INVx1_ASAP7_75t_R    test_hold (.A(test_qn), .Y(test_bit));
  ICGx1_ASAP7_75t_R    gate      (.CLK(clk), .ENA(1'b0), .SE(test_bit), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R   flop2     (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
  SDFHx1_ASAP7_75t_R   flop3     (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));

  assign scan_out[1] = chain1_q1;

endmodule
