// Partition in shift mode, as the top's clock root gives it scan_clk on core_clk
package scan_level;
  localparam int CHAINS = 4;
endpackage

module scan_dut (
  input  logic       scan_clk,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  rxb_port u_port (
    .core_clk   (scan_clk),
    .core_rst_n (1'b1),
    .scan_clk   (scan_clk),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .lane_clk   (8'h00),
    .lane_rst_n (1'b1),
    .pm_l1      (1'b0)
  );

endmodule
