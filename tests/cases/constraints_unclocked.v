// A register on a clock input that the constraints never define, and an output left without a delay
module constraints_unclocked (core_clk, other_clk, data_in, data_out, flag_out);
  input core_clk;
  input other_clk;
  input [1:0] data_in;
  output [1:0] data_out;
  output flag_out;

  DFFHQNx1_ASAP7_75t_R timed (.CLK(core_clk), .D(data_in[0]), .QN(data_out[0]));
  DFFHQNx1_ASAP7_75t_R unclocked (.CLK(other_clk), .D(data_in[1]), .QN(data_out[1]));
  INVx1_ASAP7_75t_R loose (.A(data_in[0]), .Y(flag_out));
endmodule
