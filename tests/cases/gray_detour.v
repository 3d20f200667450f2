// One elastic-buffer lane's Gray pointers, with bit 2 of the write pointer detoured through eight buffers
module gray_detour (core_clk, lane_clk, wr_next, rd_next, wr_sync, rd_sync);
  input core_clk;
  input [0:0] lane_clk;
  input [3:0] wr_next;
  input [3:0] rd_next;
  output [3:0] wr_sync;
  output [3:0] rd_sync;
  wire [3:0] wr_gray_n;
  wire [3:0] wr_gray;
  wire [3:0] rd_gray_n;
  wire [3:0] rd_gray;
  wire [8:1] detour;

  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_eb.wr_ptr_gray[0]$_DFFE_PP_  (.CLK(lane_clk[0]), .D(wr_next[0]), .QN(wr_gray_n[0]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_eb.wr_ptr_gray[1]$_DFFE_PP_  (.CLK(lane_clk[0]), .D(wr_next[1]), .QN(wr_gray_n[1]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_eb.wr_ptr_gray[2]$_DFFE_PP_  (.CLK(lane_clk[0]), .D(wr_next[2]), .QN(wr_gray_n[2]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_eb.wr_ptr_gray[3]$_DFFE_PP_  (.CLK(lane_clk[0]), .D(wr_next[3]), .QN(wr_gray_n[3]));

  INVx1_ASAP7_75t_R wr_inv_0 (.A(wr_gray_n[0]), .Y(wr_gray[0]));
  INVx1_ASAP7_75t_R wr_inv_1 (.A(wr_gray_n[1]), .Y(wr_gray[1]));
  INVx1_ASAP7_75t_R wr_inv_3 (.A(wr_gray_n[3]), .Y(wr_gray[3]));
  BUFx2_ASAP7_75t_R detour_0 (.A(wr_gray_n[2]), .Y(detour[1]));
  BUFx2_ASAP7_75t_R detour_1 (.A(detour[1]), .Y(detour[2]));
  BUFx2_ASAP7_75t_R detour_2 (.A(detour[2]), .Y(detour[3]));
  BUFx2_ASAP7_75t_R detour_3 (.A(detour[3]), .Y(detour[4]));
  BUFx2_ASAP7_75t_R detour_4 (.A(detour[4]), .Y(detour[5]));
  BUFx2_ASAP7_75t_R detour_5 (.A(detour[5]), .Y(detour[6]));
  BUFx2_ASAP7_75t_R detour_6 (.A(detour[6]), .Y(detour[7]));
  BUFx2_ASAP7_75t_R detour_7 (.A(detour[7]), .Y(detour[8]));
  INVx1_ASAP7_75t_R wr_inv_2 (.A(detour[8]), .Y(wr_gray[2]));

  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_eb.u_wr_ptr_sync.stage_first[0]$_DFF_P_  (.CLK(core_clk), .D(wr_gray[0]), .QN(wr_sync[0]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_eb.u_wr_ptr_sync.stage_first[1]$_DFF_P_  (.CLK(core_clk), .D(wr_gray[1]), .QN(wr_sync[1]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_eb.u_wr_ptr_sync.stage_first[2]$_DFF_P_  (.CLK(core_clk), .D(wr_gray[2]), .QN(wr_sync[2]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_eb.u_wr_ptr_sync.stage_first[3]$_DFF_P_  (.CLK(core_clk), .D(wr_gray[3]), .QN(wr_sync[3]));

  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_eb.rd_ptr_gray[0]$_SDFFE_PP0P_  (.CLK(core_clk), .D(rd_next[0]), .QN(rd_gray_n[0]));
  INVx1_ASAP7_75t_R rd_inv_0 (.A(rd_gray_n[0]), .Y(rd_gray[0]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_eb.rd_ptr_gray[1]$_SDFFE_PP0P_  (.CLK(core_clk), .D(rd_next[1]), .QN(rd_gray_n[1]));
  INVx1_ASAP7_75t_R rd_inv_1 (.A(rd_gray_n[1]), .Y(rd_gray[1]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_eb.rd_ptr_gray[2]$_SDFFE_PP0P_  (.CLK(core_clk), .D(rd_next[2]), .QN(rd_gray_n[2]));
  INVx1_ASAP7_75t_R rd_inv_2 (.A(rd_gray_n[2]), .Y(rd_gray[2]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_eb.rd_ptr_gray[3]$_SDFFE_PP0P_  (.CLK(core_clk), .D(rd_next[3]), .QN(rd_gray_n[3]));
  INVx1_ASAP7_75t_R rd_inv_3 (.A(rd_gray_n[3]), .Y(rd_gray[3]));

  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_eb.u_rd_ptr_sync.stage_first[0]$_DFF_P_  (.CLK(lane_clk[0]), .D(rd_gray[0]), .QN(rd_sync[0]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_eb.u_rd_ptr_sync.stage_first[1]$_DFF_P_  (.CLK(lane_clk[0]), .D(rd_gray[1]), .QN(rd_sync[1]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_eb.u_rd_ptr_sync.stage_first[2]$_DFF_P_  (.CLK(lane_clk[0]), .D(rd_gray[2]), .QN(rd_sync[2]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_eb.u_rd_ptr_sync.stage_first[3]$_DFF_P_  (.CLK(lane_clk[0]), .D(rd_gray[3]), .QN(rd_sync[3]));
endmodule
