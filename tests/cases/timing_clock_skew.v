// A lane clock tree out of balance: one register behind eight more buffers than the others
module timing_clock_skew (lane_clk, data_in, data_out);
  input [0:0] lane_clk;
  input [2:0] data_in;
  output [2:0] data_out;
  wire [8:1] late_clock;
  wire near_clock;

  BUFx4_ASAP7_75t_R root_buffer (.A(lane_clk[0]), .Y(near_clock));
  DFFHQNx1_ASAP7_75t_R near_0 (.CLK(near_clock), .D(data_in[0]), .QN(data_out[0]));
  DFFHQNx1_ASAP7_75t_R near_1 (.CLK(near_clock), .D(data_in[1]), .QN(data_out[1]));

  BUFx2_ASAP7_75t_R late_0 (.A(near_clock), .Y(late_clock[1]));
  BUFx2_ASAP7_75t_R late_1 (.A(late_clock[1]), .Y(late_clock[2]));
  BUFx2_ASAP7_75t_R late_2 (.A(late_clock[2]), .Y(late_clock[3]));
  BUFx2_ASAP7_75t_R late_3 (.A(late_clock[3]), .Y(late_clock[4]));
  BUFx2_ASAP7_75t_R late_4 (.A(late_clock[4]), .Y(late_clock[5]));
  BUFx2_ASAP7_75t_R late_5 (.A(late_clock[5]), .Y(late_clock[6]));
  BUFx2_ASAP7_75t_R late_6 (.A(late_clock[6]), .Y(late_clock[7]));
  BUFx2_ASAP7_75t_R late_7 (.A(late_clock[7]), .Y(late_clock[8]));
  DFFHQNx1_ASAP7_75t_R far (.CLK(late_clock[8]), .D(data_in[2]), .QN(data_out[2]));
endmodule
