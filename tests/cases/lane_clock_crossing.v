// A lane register of one port feeds a lane register of another
module lane_clock_crossing (lane_clk, rx_data, rx_out);
  input [1:0] lane_clk;
  input rx_data;
  output rx_out;
  wire first_q;

  DFFHQNx1_ASAP7_75t_R port0_lane0 (.CLK(lane_clk[0]), .D(rx_data), .QN(first_q));
  DFFHQNx1_ASAP7_75t_R port1_lane0 (.CLK(lane_clk[1]), .D(first_q), .QN(rx_out));
endmodule
