// Aligns the eight lanes of a port on the ordered-set marker and joins them into 256-bit words.
// Until the lanes are aligned, words that are not markers are dropped and each lane waits at its
// first marker for the others. Once aligned, a word leaves whenever every lane has one. A marker
// that is not matched within the window, or a lane that stops delivering while others go on, is a
// skew error, after which the heads are dropped and alignment starts again.
module rxb_deskew (
  input  logic               clk,
  input  logic               reset,

  input  logic [7:0]         lane_empty,
  input  logic [7:0][31:0]   lane_data,
  input  logic [7:0]         lane_marker,
  input  logic [7:0]         lane_sds,
  output logic [7:0]         lane_read,

  output logic               word_valid,
  output logic [255:0]       word_data,
  output logic               word_sds,
  output logic               skew_error,
  output logic               busy
);

  localparam int FIFO_DEPTH = 8;

  // The last marker may come 7 core cycles after the first, which covers 4 ns of pin skew, one
  // cycle of synchronizer phase and 0.8 ns of tree and Gray-path difference. Eight entries hold
  // the words that the leading lane receives meanwhile.
  localparam logic [2:0] WINDOW_LAST = 3'd7;

  logic [7:0]        head_valid;
  logic [7:0]        head_marker;
  logic [7:0][31:0]  head_data;
  logic [7:0]        head_sds;
  logic [7:0]        pop;

  // Lane FIFOs
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [33:0] fifo [FIFO_DEPTH];
    logic [3:0]  wr_ptr;
    logic [3:0]  rd_ptr;
    logic [2:0]  flag_ptr;
    logic        full;

    // Pointers carry a wrap bit, so the late pop only selects between two ready values.
    // The full check only matters after a lane fault, since the window bounds the fill.
    assign full            = (wr_ptr ^ rd_ptr) == 4'b1000;
    assign lane_read[lane] = !lane_empty[lane] && !full;

    always_ff @(posedge clk) begin
      if (reset) begin
        wr_ptr   <= '0;
        rd_ptr   <= '0;
        flag_ptr <= '0;
      end else begin
        if (lane_read[lane]) begin
          wr_ptr <= wr_ptr + 1'b1;
        end
        if (pop[lane]) begin
          rd_ptr   <= rd_ptr + 1'b1;
          flag_ptr <= rd_ptr[2:0] + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (lane_read[lane]) begin
        fifo[wr_ptr[2:0]] <= {lane_data[lane], lane_marker[lane], lane_sds[lane]};
      end
    end

    // A copy of the read pointer selects the flags, so the alignment decision
    // does not wait for the buffer tree of the data select
    assign head_valid[lane]  = wr_ptr != rd_ptr;
    assign head_data[lane]   = fifo[rd_ptr[2:0]][33:2];
    assign head_marker[lane] = fifo[flag_ptr][1];
    assign head_sds[lane]    = fifo[flag_ptr][0];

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
      if (reset_seen && !reset) begin
        assert (4'(wr_ptr - rd_ptr) <= 4'(FIFO_DEPTH));
        assert (flag_ptr == rd_ptr[2:0]);
        assert (!pop[lane] || head_valid[lane]);
      end
    end
`endif
  end

  // Alignment
  logic       aligned;
  logic [2:0] wait_count;
  logic       all_valid;
  logic       all_marker;
  logic       any_marker;
  logic       deliver;
  logic       waiting;
  logic       timeout;

  assign all_valid  = &head_valid;
  assign all_marker = &(head_valid & head_marker);
  assign any_marker = |(head_valid & head_marker);
  assign deliver    = aligned ? all_valid && (all_marker || !any_marker) : all_marker;
  assign waiting    = aligned ? |head_valid && !deliver : any_marker && !all_marker;
  assign timeout    = waiting && wait_count == WINDOW_LAST;

  always_comb begin
    if (deliver || timeout) begin
      pop = head_valid;
    end else if (aligned) begin
      pop = '0;
    end else begin
      pop = head_valid & ~head_marker;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      aligned    <= 1'b0;
      wait_count <= '0;
    end else begin
      if (timeout) begin
        aligned <= 1'b0;
      end else if (deliver) begin
        aligned <= 1'b1;
      end else if (all_valid) begin
        // Markers disagree at one position, so realign within the window
        aligned <= 1'b0;
      end
      wait_count <= (waiting && !timeout) ? wait_count + 1'b1 : '0;
    end
  end

  // Aligned word: byte n comes from lane n mod 8, symbol n div 8
  logic [255:0] aligned_data;

  always_comb begin
    for (int n = 0; n < 32; n++) begin
      aligned_data[8*n +: 8] = head_data[n % 8][8*(n / 8) +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word_sds   <= 1'b0;
      skew_error <= 1'b0;
    end else begin
      word_valid <= deliver;
      word_sds   <= deliver && &head_sds;
      skew_error <= timeout;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= aligned_data;
  end

  assign busy = |head_valid || word_valid || skew_error;

endmodule
