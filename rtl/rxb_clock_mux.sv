// Clock root select: functional clock or scan clock
module rxb_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  // scan_mode is static in both modes, so the select never switches under a running clock
  assign clk_out = scan_mode ? clk_scan : clk_func;

endmodule
