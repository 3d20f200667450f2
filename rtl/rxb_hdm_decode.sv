// Decodes CXL.mem headers through the host's four HDM ranges and drives the queue write bus. The
// first cycle matches address bits 51:28 against every range and keeps the lowest hit, and the
// second rebases the address, picks the target stream and writes the output register. A miss keeps
// its address, sets the miss flag and goes to stream 0.
module rxb_hdm_decode (
  input  logic             clk,
  input  logic             reset,

  input  logic             unit_valid,
  input  logic             unit_first,
  input  logic             unit_last,
  input  logic [2:0]       unit_class,
  input  logic             unit_mem,
  input  logic [255:0]     unit_data,
  input  logic [23:0]      unit_address,

  input  logic [3:0][23:0] hdm_base,
  input  logic [3:0][23:0] hdm_size,
  input  logic [3:0][23:0] hdm_delta,
  input  logic [3:0]       hdm_enable,
  input  logic [3:0][1:0]  hdm_target,
  input  logic [1:0]       io_stream,

  output logic             q_valid,
  output logic [2:0]       q_class,
  output logic             q_first,
  output logic             q_last,
  output logic [1:0]       q_target,
  output logic [255:0]     q_data,
  output logic             busy
);

  // Header bits 115:92 hold address bits 51:28
  localparam int ADDRESS_LOW = 92;

  // Range match
  logic [23:0] address;
  logic [3:0]  hit;

  assign address = unit_address;

  // BASE <= A < BASE + SIZE. The upper bound is the sign of A - BASE - SIZE, which one carry-save
  // step and one carry chain give faster than the sum BASE + SIZE and a compare.
  for (genvar r = 0; r < 4; r++) begin : g_range
    logic [25:0] term_address;
    logic [25:0] term_base;
    logic [25:0] term_size;
    logic [25:0] save_sum;
    logic [25:0] save_carry;
    logic [25:0] difference;
    logic        below_top;
    logic        above_base;

    assign term_address = {2'b00, address};
    assign term_base    = ~{2'b00, hdm_base[r]};
    assign term_size    = ~{2'b00, hdm_size[r]};
    assign save_sum     = term_address ^ term_base ^ term_size;
    assign save_carry   = {(term_address[24:0] & term_base[24:0]) | (term_address[24:0] & term_size[24:0])
                           | (term_base[24:0] & term_size[24:0]), 1'b1};
    assign difference   = save_sum + save_carry + 26'd1;
    assign below_top    = difference[25];
    assign above_base   = address >= hdm_base[r];
    assign hit[r]       = hdm_enable[r] && above_base && below_top;
  end

  logic       hit_any;
  logic [1:0] hit_range;

  assign hit_any = |hit;

  always_comb begin
    if (hit[0]) begin
      hit_range = 2'd0;
    end else if (hit[1]) begin
      hit_range = 2'd1;
    end else if (hit[2]) begin
      hit_range = 2'd2;
    end else begin
      hit_range = 2'd3;
    end
  end

  // Decode register
  logic         decode_valid;
  logic         decode_first;
  logic         decode_last;
  logic [2:0]   decode_class;
  logic         decode_mem;
  logic         decode_hit;
  logic [1:0]   decode_target;
  logic [23:0]  decode_delta;
  logic [255:0] decode_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= unit_valid;
    end
  end

  // Data and the header flag are zero while idle, so q_data is known from reset on
  always_ff @(posedge clk) begin
    decode_first <= unit_first;
    decode_last  <= unit_last;
    decode_class <= unit_class;
    decode_mem   <= unit_valid && unit_mem;
    decode_hit   <= hit_any;
    decode_target <= hdm_target[hit_range];
    decode_delta  <= hdm_delta[hit_range];
    decode_data  <= unit_valid ? unit_data : '0;
  end

  // Device address: A + (DEV_BASE - BASE), modulo 2^24
  // The hit range's target and offset are taken in the match cycle, so a configuration write
  // between the two cycles cannot pair the old match with the new target.
  logic [23:0]  device_address;
  logic [255:0] header;

  assign device_address = decode_data[ADDRESS_LOW +: 24] + decode_delta;

  always_comb begin
    header = decode_data;
    if (decode_mem && decode_hit) begin
      header[ADDRESS_LOW +: 24] = device_address;
    end else if (decode_mem) begin
      header[7] = 1'b1;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      q_valid  <= 1'b0;
      q_class  <= '0;
      q_first  <= 1'b0;
      q_last   <= 1'b0;
      q_target <= '0;
    end else begin
      q_valid <= decode_valid;
      q_class <= decode_class;
      q_first <= decode_first;
      q_last  <= decode_last;
      if (decode_valid && decode_first) begin
        if (!decode_mem) begin
          q_target <= io_stream;
        end else if (decode_hit) begin
          q_target <= decode_target;
        end else begin
          q_target <= 2'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    q_data <= header;
  end

  assign busy = decode_valid || q_valid;

`ifndef SYNTHESIS
  // Simulation only: the invariants hold once the reset has acted. A gate-level run
  // starts from random register states, which the registered reset clears a few
  // cycles in.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset && hit_any) begin
      assert (hit[hit_range]);
    end
  end
`endif

endmodule
