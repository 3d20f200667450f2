// Configuration write register, broadcast to every partition and queue
module rxb_cfg (
  input  logic        clk,
  input  logic        reset,
  input  logic        cfgo_valid,
  input  logic [8:0]  cfgo_addr,
  input  logic [31:0] cfgo_data,
  output logic        cfg_valid,
  output logic [8:0]  cfg_addr,
  output logic [31:0] cfg_data
);

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= cfgo_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_addr <= '0;
      cfg_data <= '0;
    end else if (cfgo_valid) begin
      cfg_addr <= cfgo_addr;
      cfg_data <= cfgo_data;
    end
  end

endmodule
