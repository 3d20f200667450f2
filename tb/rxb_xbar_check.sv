// One host at most reads for each stream, at the crossbar's inputs
`timescale 1ns/1ps

module rxb_xbar_check (
  input logic            clk,
  input logic            reset,
  input logic [7:0]      read_valid,
  input logic [7:0][1:0] read_stream
);

  always @(posedge clk) begin
    if (reset === 1'b0) begin
      for (int s = 0; s < 4; s++) begin
        logic [7:0] hosts;
        for (int h = 0; h < 8; h++)
          hosts[h] = read_valid[h] && read_stream[h] == 2'(s);
        assert ($countones(hosts) <= 1)
          else $error("crossbar: hosts %b read for stream %0d in one cycle", hosts, s);
      end
    end
  end

endmodule

// Bound by tb/run.sh alone. The sign-off runs of the testbench also simulate netlists, in which
// the crossbar is no longer a module of its own.
bind rxb_top rxb_xbar_check u_xbar_check (
  .clk         (clk),
  .reset       (reset),
  .read_valid  (u_xbar.read_valid),
  .read_stream (u_xbar.read_stream)
);
