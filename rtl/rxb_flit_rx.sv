// Assembles flits from the aligned words, checks their CRC and runs acknowledgement and retry.
// A flit spans three words and starts 4 bytes later in the word than the one before, so each word
// is rotated by the flit's offset and written into two 32-byte slots, and the third word completes
// the flit. Only a flit that passes the CRC in sequence outside the retry state releases its units,
// while bad flits, SDS restarts and the retry timer raise link_retry.
module rxb_flit_rx (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_open,

  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic         word_sds,
  input  logic         skew_error,
  input  logic         message_error,

  output logic         release_load,
  output logic         release_valid,
  output logic         release_mem,
  output logic [1:0]   release_present,
  output logic [511:0] release_units,

  output logic         link_ack,
  output logic [7:0]   link_ack_seq,
  output logic         link_retry,
  output logic         link_error,
  output logic         busy
);

  localparam logic [8:0] RETRY_TIMEOUT_LAST = 9'd511;
  localparam logic [2:0] RETRY_LIMIT        = 3'd4;

  localparam logic [7:0] PROTOCOL_CONTROL = 8'h01;
  localparam logic [7:0] PROTOCOL_IO      = 8'h02;
  localparam logic [7:0] PROTOCOL_MEM     = 8'h03;
  localparam logic [7:0] CONTROL_REPLAY   = 8'h01;

  // Assembly
  logic         framing;
  logic [2:0]   offset;
  logic [1:0]   phase;
  logic [255:0] slot0;
  logic [255:0] slot1;
  logic [255:0] rotated;
  logic [7:0]   upper_groups;
  logic         restart;
  logic         take;
  logic         complete;

  assign restart  = word_valid && word_sds && port_open;
  assign take     = word_valid && framing && !word_sds;
  assign complete = take && phase == 2'd2;
  assign rotated  = 256'({word_data, word_data} >> (32 * offset));

  // Groups of four bytes at or above 32 - 4 * offset belong to the slot before
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      upper_groups[g] = g >= 8 - int'(offset);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      framing <= 1'b0;
      offset  <= '0;
      phase   <= '0;
    end else if (restart) begin
      framing <= 1'b1;
      offset  <= '0;
      phase   <= 2'd1;
    end else if (skew_error) begin
      // Lost until the next SDS
      framing <= 1'b0;
    end else if (take) begin
      if (phase != 2'd2) begin
        phase <= phase + 1'b1;
      end else begin
        offset <= offset + 1'b1;
        phase  <= (offset == 3'd7) ? 2'd0 : 2'd1;
      end
    end
  end

  // On the third word the bytes after this flit's last four begin the next flit, so they go into
  // slot 0 moved down by one group
  always_ff @(posedge clk) begin
    if (restart) begin
      slot0 <= word_data;
    end else if (take) begin
      for (int g = 0; g < 8; g++) begin
        case (phase)
          2'd0:    slot0[32*g +: 32] <= rotated[32*g +: 32];
          2'd1:    if (upper_groups[g]) slot0[32*g +: 32] <= rotated[32*g +: 32];
          default: slot0[32*g +: 32] <= (g < 7) ? rotated[32*(g+1) +: 32] : rotated[31:0];
        endcase
      end
      if (phase == 2'd1) begin
        slot1 <= rotated;
      end
    end
  end

  // Stage A: the whole flit, held two cycles for the CRC
  logic [543:0] flit;
  logic         flit_valid;
  logic         flit_restart;

  always_ff @(posedge clk) begin
    if (complete) begin
      flit[255:0] <= slot0;
      for (int g = 0; g < 8; g++) begin
        flit[256 + 32*g +: 32] <= upper_groups[g] ? rotated[32*g +: 32] : slot1[32*g +: 32];
      end
      flit[543:512] <= rotated[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flit_valid   <= 1'b0;
      flit_restart <= 1'b0;
    end else begin
      flit_valid   <= complete;
      flit_restart <= restart;
    end
  end

  // Stage B: CRC result and sequence check
  logic [15:0] crc;
  logic        check_valid;
  logic        check_restart;

  rxb_crc16 u_crc (
    .clk  (clk),
    .data (flit[527:0]),
    .crc  (crc)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid   <= 1'b0;
      check_restart <= 1'b0;
    end else begin
      check_valid   <= flit_valid;
      check_restart <= flit_restart;
    end
  end

  // Flit fields
  logic [7:0] protocol;
  logic [7:0] control;
  logic [7:0] replay_seq;
  logic       crc_good;

  assign protocol   = flit[7:0];
  assign control    = flit[15:8];
  assign replay_seq = flit[23:16];
  assign crc_good   = crc == {flit[535:528], flit[543:536]};

  // Sequence numbers and retry
  logic       retry_state;
  logic       sds_seen;
  logic [7:0] expected;
  logic [7:0] next_seq;
  logic [8:0] retry_timer;
  logic [2:0] attempts;

  logic       good;
  logic       replay;
  logic       replay_ahead;
  logic       replay_taken;
  logic       enter_retry;
  logic       timer_retry;
  logic       protocol_flit;
  logic       accept;
  logic [7:0] replay_distance;

  assign good            = check_valid && crc_good;
  assign replay          = good && protocol == PROTOCOL_CONTROL && control == CONTROL_REPLAY;
  // A replay start with R 1 to 127 ahead of E is refused
  assign replay_distance = replay_seq - expected;
  assign replay_ahead    = replay_distance != '0 && !replay_distance[7];
  assign replay_taken    = replay && !replay_ahead;
  assign enter_retry     = !retry_state && ((check_valid && !crc_good) || (check_restart && sds_seen));
  assign timer_retry     = retry_state && !replay_taken && retry_timer == RETRY_TIMEOUT_LAST;
  assign protocol_flit   = good && !retry_state && (protocol == PROTOCOL_IO || protocol == PROTOCOL_MEM);
  assign accept          = protocol_flit && next_seq == expected;

  always_ff @(posedge clk) begin
    if (reset) begin
      retry_state <= 1'b0;
      sds_seen    <= 1'b0;
      expected    <= '0;
      next_seq    <= '0;
      retry_timer <= '0;
      attempts    <= '0;
    end else begin
      if (check_restart) begin
        sds_seen <= 1'b1;
      end

      if (enter_retry) begin
        retry_state <= 1'b1;
        attempts    <= 3'd1;
        retry_timer <= '0;
      end else if (replay_taken) begin
        retry_state <= 1'b0;
        attempts    <= '0;
        retry_timer <= '0;
      end else if (timer_retry) begin
        retry_timer <= '0;
        if (attempts != RETRY_LIMIT) begin
          attempts <= attempts + 1'b1;
        end
      end else if (retry_state) begin
        retry_timer <= retry_timer + 1'b1;
      end

      if (replay_taken) begin
        next_seq <= replay_seq;
      end else if (protocol_flit) begin
        next_seq <= next_seq + 1'b1;
      end

      if (accept) begin
        expected <= expected + 1'b1;
      end
    end
  end

  // Link outputs
  logic limit_reached;

  // The fourth request without a replay start, and every later one, also raises link_error
  assign limit_reached = timer_retry && attempts >= RETRY_LIMIT - 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_ack     <= 1'b0;
      link_ack_seq <= 8'hFF;
      link_retry   <= 1'b0;
      link_error   <= 1'b0;
    end else begin
      link_ack   <= accept;
      link_retry <= enter_retry || timer_retry;
      link_error <= (replay && replay_ahead) || limit_reached || skew_error || message_error;
      if (accept) begin
        link_ack_seq <= expected;
      end
    end
  end

  // The unit buffer loads every checked flit, which keeps the CRC result off its load enable,
  // and only an accepted flit marks its units present
  assign release_load    = check_valid;
  assign release_valid   = accept && flit[9:8] != 2'b00;
  assign release_mem     = protocol == PROTOCOL_MEM;
  assign release_present = flit[9:8];
  assign release_units   = flit[527:16];

  assign busy = flit_valid || check_valid || flit_restart || check_restart || retry_state
             || link_ack || link_retry || link_error;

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
      assert (!(complete && flit_valid));
    end
  end
`endif

endmodule
