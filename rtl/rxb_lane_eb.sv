// One lane's elastic buffer between its recovered clock and the core clock. The write side
// drops ordered-set blocks whole and flags the first data word after one with the marker, and
// after an SDS with sds as well. Entries stay in lane-clocked flops, which the core reads through a
// mux once the synchronized write pointer shows them. Both pointers count in Gray code over
// 2 * EB_DEPTH steps taken from the middle of a reflected Gray code, so one bit changes at every
// step, the wrap included.
module rxb_lane_eb #(
  parameter int EB_DEPTH = 6
) (
  input  logic        lane_clk,
  input  logic        lane_reset,
  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_start,
  input  logic [1:0]  rx_sync,

  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        read,
  output logic        empty,
  output logic [31:0] read_data,
  output logic        read_marker,
  output logic        read_sds
);

  function automatic int pointer_width(int codes);
    int width = 1;
    while ((1 << width) < codes) width++;
    return width;
  endfunction

  localparam int CODES     = 2 * EB_DEPTH;
  localparam int PTR_WIDTH = pointer_width(CODES);
  localparam int OFFSET    = ((1 << PTR_WIDTH) - CODES) / 2;
  localparam int SLOT_WIDTH = pointer_width(EB_DEPTH);

  typedef logic [PTR_WIDTH-1:0]  pointer_t;
  typedef logic [SLOT_WIDTH-1:0] slot_t;

  function automatic pointer_t to_gray(pointer_t count);
    pointer_t code = count + pointer_t'(OFFSET);
    return code ^ (code >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t gray);
    pointer_t code;
    code[PTR_WIDTH-1] = gray[PTR_WIDTH-1];
    for (int i = PTR_WIDTH - 2; i >= 0; i--) begin
      code[i] = code[i+1] ^ gray[i];
    end
    return code - pointer_t'(OFFSET);
  endfunction

  function automatic pointer_t step(pointer_t count);
    return (count == pointer_t'(CODES - 1)) ? '0 : count + 1'b1;
  endfunction

  function automatic slot_t slot(pointer_t count);
    return slot_t'((count >= pointer_t'(EB_DEPTH)) ? count - pointer_t'(EB_DEPTH) : count);
  endfunction

  function automatic logic one_step(pointer_t old_code, pointer_t new_code);
    pointer_t change = old_code ^ new_code;
    return (change != '0) && ((change & (change - 1'b1)) == '0);
  endfunction

  // Lane input register
  logic [31:0] in_data;
  logic        in_valid;
  logic        in_start;
  logic [1:0]  in_sync;

  always_ff @(posedge lane_clk) begin
    in_data  <= rx_data;
    in_valid <= rx_valid;
    in_start <= rx_start;
    in_sync  <= rx_sync;
  end

  // Block tracking
  logic in_ordered_set;
  logic marker_pending;
  logic sds_pending;
  logic data_start;
  logic set_start;
  logic keep_word;

  assign data_start = in_valid && in_start && in_sync == 2'b10;
  assign set_start  = in_valid && in_start && in_sync != 2'b10;
  assign keep_word  = data_start || (in_valid && !in_start && !in_ordered_set);

  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      in_ordered_set <= 1'b0;
      marker_pending <= 1'b0;
      sds_pending    <= 1'b0;
    end else if (set_start) begin
      in_ordered_set <= 1'b1;
      marker_pending <= 1'b1;
      sds_pending    <= sds_pending || in_data[7:0] == 8'hE1;
    end else if (keep_word) begin
      in_ordered_set <= 1'b0;
      marker_pending <= 1'b0;
      sds_pending    <= 1'b0;
    end
  end

  // Write pointer and storage
  pointer_t    wr_count;
  pointer_t    wr_ptr_gray;
  pointer_t    rd_ptr_gray;
  pointer_t    rd_ptr_seen;
  pointer_t    rd_count_seen;
  pointer_t    full_count;
  logic        full;
  logic        write;
  logic [33:0] entry [EB_DEPTH];

  rxb_sync #(.WIDTH(PTR_WIDTH)) u_rd_ptr_sync (
    .clk      (lane_clk),
    .data_in  (rd_ptr_gray),
    .data_out (rd_ptr_seen)
  );

  // Full flag
  // Decoded straight from the synchronized read pointer, with no register of its own. A registered
  // flag frees every entry one lane cycle later, which at depth 6 leaves the two pointer crossings
  // only about 330 ps between them.
  assign rd_count_seen = from_gray(rd_ptr_seen);
  assign full_count    = (rd_count_seen >= pointer_t'(EB_DEPTH)) ? rd_count_seen - pointer_t'(EB_DEPTH)
                                                                 : rd_count_seen + pointer_t'(EB_DEPTH);
  assign full          = wr_count == full_count;

  assign write = keep_word && !full;

  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      wr_count    <= '0;
      wr_ptr_gray <= to_gray('0);
    end else if (write) begin
      wr_count    <= step(wr_count);
      wr_ptr_gray <= to_gray(step(wr_count));
    end
  end

  always_ff @(posedge lane_clk) begin
    if (write) begin
      entry[slot(wr_count)] <= {in_data, marker_pending, sds_pending};
    end
  end

`ifndef SYNTHESIS
  // Simulation only: the invariants hold once the reset has acted. A gate-level run
  // starts from random register states, which the registered reset clears a few
  // cycles in.
  bit lane_reset_seen = 1'b0;

  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      lane_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (lane_reset_seen && !lane_reset && write) begin
      assert (one_step(wr_ptr_gray, to_gray(step(wr_count))));
    end
  end
`endif

  // Read side
  pointer_t rd_count;
  pointer_t wr_ptr_seen;

  rxb_sync #(.WIDTH(PTR_WIDTH)) u_wr_ptr_sync (
    .clk      (core_clk),
    .data_in  (wr_ptr_gray),
    .data_out (wr_ptr_seen)
  );

  assign empty = wr_ptr_seen == rd_ptr_gray;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rd_count    <= '0;
      rd_ptr_gray <= to_gray('0);
    end else if (read) begin
      rd_count    <= step(rd_count);
      rd_ptr_gray <= to_gray(step(rd_count));
    end
  end

  // Read mux over the real entries only. With a depth that is not a power of two, an index
  // past the last entry would read as unknown, so those codes fall back to entry 0.
  logic [33:0] read_word;

  always_comb begin
    read_word = entry[0];
    for (int i = 1; i < EB_DEPTH; i++) begin
      if (slot(rd_count) == slot_t'(i)) begin
        read_word = entry[i];
      end
    end
  end

  assign {read_data, read_marker, read_sds} = read_word;

`ifndef SYNTHESIS
  // Simulation only: the invariants hold once the reset has acted. A gate-level run
  // starts from random register states, which the registered reset clears a few
  // cycles in.
  bit core_reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset_seen && !core_reset && read) begin
      assert (!empty);
      assert (one_step(rd_ptr_gray, to_gray(step(rd_count))));
    end
  end
`endif

endmodule
