// Reset synchronizer: asynchronous assertion, synchronous release
module rxb_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic stage_first;
  logic stage_second;

  // Held released in scan mode, so the chains shift whatever the reset pins do
  logic reset_n;
  assign reset_n = reset_in_n | scan_mode;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= 1'b1;
      stage_second <= stage_first;
    end
  end

  assign reset_out_n = stage_second;

endmodule
