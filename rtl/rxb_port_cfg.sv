// Configuration registers of one host, clocked ahead of the root clock gate
module rxb_port_cfg (
  input  logic             core_clk,
  input  logic             scan_en,
  input  logic             core_reset,
  input  logic [2:0]       port_id,

  input  logic             cfg_valid,
  input  logic [8:0]       cfg_addr,
  input  logic [31:0]      cfg_data,

  output logic [3:0][23:0] hdm_base,
  output logic [3:0][23:0] hdm_size,
  output logic [3:0][23:0] hdm_delta,
  output logic [3:0]       hdm_enable,
  output logic [3:0][1:0]  hdm_target,
  output logic [1:0]       io_stream,
  output logic [4:0][7:0]  limit_pending,
  output logic             limits_fit
);

  localparam logic [4:0][7:0] LIMIT_RESET = {8'd32, 8'd32, 8'd24, 8'd16, 8'd24};

  logic             clk;
  logic [3:0][23:0] hdm_dev_base;
  logic             host_write;
  logic             write_seen;
  logic [5:0]       offset;
  logic [31:0]      write_data;

  assign host_write = cfg_valid && cfg_addr[8:6] == port_id;

  // Own clock gate, open while in reset
  rxb_clock_gate u_gate (
    .clk_in      (core_clk),
    .enable      (core_reset || host_write || write_seen),
    .test_enable (scan_en),
    .clk_out     (clk)
  );

  // Input register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_seen <= 1'b0;
    end else begin
      write_seen <= host_write;
    end
    offset     <= cfg_addr[5:0];
    write_data <= cfg_data;
  end

  // Sum of the class 0 to 3 limits, kept so the reopen check is one short add
  logic [9:0] limit_sum_low;
  logic [9:0] write_sum_low;

  always_comb begin
    write_sum_low = '0;
    for (int c = 0; c < 4; c++) begin
      write_sum_low = write_sum_low + 10'(write_data[8*c +: 8]);
    end
  end

  assign limits_fit = 11'(limit_sum_low) + 11'(limit_pending[4]) <= 11'd128;

  // DEV_BASE - BASE of the range being written, so the decoder rebases with one add
  logic [1:0]  range_written;
  logic [23:0] delta_base;
  logic [23:0] delta_dev;

  assign range_written = offset[3:2];
  assign delta_base    = (offset[1:0] == 2'd0) ? write_data[23:0] : hdm_base[range_written];
  assign delta_dev     = (offset[1:0] == 2'd2) ? write_data[23:0] : hdm_dev_base[range_written];

  // Register file
  always_ff @(posedge clk) begin
    if (core_reset) begin
      hdm_base      <= '0;
      hdm_size      <= '0;
      hdm_dev_base  <= '0;
      hdm_delta     <= '0;
      hdm_enable    <= '0;
      hdm_target    <= '0;
      io_stream     <= '0;
      limit_pending <= LIMIT_RESET;
      limit_sum_low <= 10'd96;
    end else if (write_seen) begin
      for (int r = 0; r < 4; r++) begin
        if (offset == 6'(4 * r)) begin
          hdm_base[r] <= write_data[23:0];
        end
        if (offset == 6'(4 * r + 1)) begin
          hdm_size[r] <= write_data[23:0];
        end
        if (offset == 6'(4 * r + 2)) begin
          hdm_dev_base[r] <= write_data[23:0];
        end
        if (offset == 6'(4 * r) || offset == 6'(4 * r + 2)) begin
          hdm_delta[r] <= delta_dev - delta_base;
        end
        if (offset == 6'(4 * r + 3)) begin
          hdm_enable[r] <= write_data[0];
          hdm_target[r] <= write_data[2:1];
        end
      end
      if (offset == 6'h10) begin
        limit_pending[3:0] <= write_data;
        limit_sum_low      <= write_sum_low;
      end
      if (offset == 6'h11) begin
        limit_pending[4] <= write_data[7:0];
      end
      if (offset == 6'h12) begin
        io_stream <= write_data[1:0];
      end
    end
  end

endmodule
