// pm_l1 synchronizer and the root clock gate of the receive path
module rxb_port_pm (
  input  logic core_clk,
  input  logic scan_en,
  input  logic pm_l1,
  input  logic rx_reset,
  input  logic rx_busy,
  output logic rx_clk
);

  logic l1;
  logic busy_seen;

  rxb_sync u_l1_sync (
    .clk      (core_clk),
    .data_in  (pm_l1),
    .data_out (l1)
  );

  // The busy flag is registered to keep the enable path short. The gate then closes a cycle
  // after the path went idle, and a register that was idle a cycle earlier can only have taken a
  // new write pointer since, which simply waits for the gate to reopen.
  always_ff @(posedge core_clk) begin
    busy_seen <= rx_busy;
  end

  // Closed in L1 once nothing is in flight, open at once when pm_l1 falls
  rxb_clock_gate u_root_gate (
    .clk_in      (core_clk),
    .enable      (!l1 || busy_seen || rx_reset),
    .test_enable (scan_en),
    .clk_out     (rx_clk)
  );

endmodule
