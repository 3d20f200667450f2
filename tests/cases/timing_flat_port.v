// Partition of the flat timing case: an input register behind three buffers and an output register
module timing_flat_port (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;
  wire [3:1] inward;

  BUFx2_ASAP7_75t_R in_0 (.A(data_in), .Y(inward[1]));
  BUFx2_ASAP7_75t_R in_1 (.A(inward[1]), .Y(inward[2]));
  BUFx2_ASAP7_75t_R in_2 (.A(inward[2]), .Y(inward[3]));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(core_clk), .D(inward[3]), .QN(data_out));
endmodule
