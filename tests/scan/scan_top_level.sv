// Top level in shift mode
package scan_level;
  localparam int CHAINS = 40;
endpackage

module scan_dut (
  input  logic        scan_clk,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  rxb_top u_top (
    .core_clk   (1'b0),
    .core_rst_n (1'b1),
    .scan_clk   (scan_clk),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .lane_clk   (64'h0),
    .lane_rst_n (8'hff),
    .pm_l1      (8'h00)
  );

endmodule
