// Queue of one host: four SRAM slices, message descriptors and read side
//
// Entries are written straight from the partition's output register beyond a shadow
// tail of their class and counted on the message's last entry. A header keeps its target
// stream and its posted-write bit in its class bits, which the region gives back on the
// way out. Each class keeps descriptors for up to three messages, filled at commit or, for
// messages held in the SRAM alone, from their headers in cycles when the read port is
// free. When a class has none and nothing else is offered, its next header is parked and
// offered from registered fields, and it stands aside for the other classes while its
// stream is full. A lone class whose head has long waited is parked from its head.
// Slice 0 runs a header ahead of the other three slices, so a lone backlog reads each
// entry once and drains a beat a cycle.
module rxb_queue #(
  parameter logic [2:0] HOST = 3'd0
) (
  input  logic                 clk,
  input  logic                 reset_in,
  input  logic                 scan_en,

  // Partition
  input  logic                 q_valid,
  input  logic [2:0]           q_class,
  input  logic                 q_first,
  input  logic                 q_last,
  input  logic [1:0]           q_target,
  input  logic [255:0]         q_data,
  input  logic                 q_flush,
  output logic                 q_empty,
  output logic                 deq_valid,
  output logic [2:0]           deq_class,

  input  logic                 cfg_valid,
  input  logic [8:0]           cfg_addr,
  input  logic [31:0]          cfg_data,

  // Scheduler
  input  logic                 grant,
  input  logic [3:0]           space,
  input  logic [3:0]           read_before,
  input  logic [3:0]           stream_idle,
  input  logic [3:0][3:0]      grant_number,
  input  logic [3:0]           done_valid,
  input  logic [3:0][3:0]      done_number,

  output logic                 offer_valid,
  output logic                 offer_parked,
  output logic                 offer_blocked,
  output logic [1:0]           offer_stream,
  output logic [1:0]           offer_length,
  output logic [2:0]           offer_class,
  output logic [1:0]           offer_wait_valid,
  output logic [1:0][1:0]      offer_wait_stream,
  output logic [1:0][3:0]      offer_wait_number,

  // Read register
  output logic                 read_valid,
  output logic [1:0]           read_stream,
  output logic                 read_first,
  output logic                 read_last,
  output logic [2:0]           read_class,
  output logic [255:0]         read_data
);

  localparam logic [4:0][7:0] LIMIT_RESET = {8'd32, 8'd32, 8'd24, 8'd16, 8'd24};
  localparam logic [4:0][6:0] BASE_RESET  = {7'd96, 7'd64, 7'd40, 7'd24, 7'd0};
  localparam logic [4:0][6:0] LAST_RESET  = {7'd127, 7'd95, 7'd63, 7'd39, 7'd23};

  // Local copy of the reset, so no reset net spans the die within one cycle
  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  // Clock gate, open while anything is queued, in flight or arriving
  logic busy;
  logic active;
  logic cfg_hit;
  logic clk_queue;

  assign cfg_hit = cfg_valid && cfg_addr[8:6] == HOST;
  assign active  = reset || busy || q_valid || q_flush || cfg_hit;

  rxb_clock_gate u_queue_gate (
    .clk_in      (clk),
    .enable      (active),
    .test_enable (scan_en),
    .clk_out     (clk_queue)
  );

  // Class limits
  logic [4:0][7:0] limit_pending;
  logic [4:0][6:0] pending_base;
  logic [4:0][6:0] pending_last;
  logic            pending_fits;
  logic [4:0][6:0] next_base;
  logic [4:0][6:0] next_last;
  logic [10:0]     limit_sum;
  logic            limit_write_low;
  logic            limit_write_high;
  logic [31:0]     limit_word;

  always_ff @(posedge clk_queue) begin
    if (reset) begin
      limit_write_low  <= 1'b0;
      limit_write_high <= 1'b0;
    end else begin
      limit_write_low  <= cfg_hit && cfg_addr[5:0] == 6'h10;
      limit_write_high <= cfg_hit && cfg_addr[5:0] == 6'h11;
    end
    limit_word <= cfg_data;
  end

  always_ff @(posedge clk_queue) begin
    if (reset) begin
      limit_pending <= LIMIT_RESET;
    end else if (limit_write_low) begin
      limit_pending[3:0] <= limit_word;
    end else if (limit_write_high) begin
      limit_pending[4] <= limit_word[7:0];
    end
  end

  always_comb begin
    limit_sum = '0;
    for (int c = 0; c < 5; c++) begin
      next_base[c] = limit_sum[6:0];
      limit_sum    = limit_sum + 11'(limit_pending[c]);
      next_last[c] = limit_sum[6:0] - 7'd1;
    end
  end

  // The queue sees the reopening a cycle late, as the fall of q_flush, so the write is
  // registered on the way in and these settle a cycle after the partition's copy. The set
  // here when q_flush falls is then the one the partition took at its reopening.
  always_ff @(posedge clk_queue) begin
    if (reset) begin
      pending_base <= BASE_RESET;
      pending_last <= LAST_RESET;
      pending_fits <= 1'b1;
    end else begin
      pending_base <= next_base;
      pending_last <= next_last;
      pending_fits <= limit_sum <= 11'd128;
    end
  end

  // Regions in use, replaced once at the reopening if the pending set fits. The partition
  // reopens only with the queue empty and writes nothing while closed, so nothing is queued.
  logic [4:0][6:0] base;
  logic [4:0][6:0] last;
  logic [7:0]      count;
  logic            flush_seen;
  logic            apply;

  always_ff @(posedge clk_queue) begin
    if (reset) begin
      flush_seen <= 1'b0;
    end else begin
      flush_seen <= q_flush;
    end
  end

  assign q_empty = count == 8'd0;
  assign apply   = flush_seen && !q_flush && pending_fits;

  always_ff @(posedge clk_queue) begin
    if (reset) begin
      base <= BASE_RESET;
      last <= LAST_RESET;
    end else if (apply) begin
      base <= pending_base;
      last <= pending_last;
    end
  end

  // Write side
  logic            write;
  logic            commit;
  logic [4:0]      write_class;
  logic [6:0]      write_address;
  logic [255:0]    write_data;
  logic            open;
  logic [2:0]      open_class;
  logic [6:0]      open_start;
  logic [1:0]      open_count;
  logic [1:0]      open_target;
  logic [1:0]      commit_target;
  logic [1:0]      commit_length;
  logic [4:0][6:0] write_tail;

  assign write  = q_valid && !q_flush && !reset;
  assign commit = write && q_last;

  always_comb begin
    write_address = '0;
    for (int c = 0; c < 5; c++) begin
      write_class[c] = q_class == 3'(c);
      write_address  = write_address | ({7{write_class[c]}} & write_tail[c]);
    end
  end

  logic            barrier_bit;

  // The class field of a header is known from its region, so it carries the target stream
  // and whether the message follows a posted write instead
  assign write_data    = q_first ? {q_data[255:3], barrier_bit, q_target} : q_data;
  assign commit_target = q_first ? q_target : open_target;
  assign commit_length = q_first ? 2'd0 : open_count;

  always_ff @(posedge clk_queue) begin
    if (reset || q_flush) begin
      open       <= 1'b0;
      open_count <= '0;
    end else if (write) begin
      open       <= !q_last;
      open_count <= q_last ? 2'd0 : open_count + 2'd1;
    end
  end

  always_ff @(posedge clk_queue) begin
    if (write && q_first) begin
      open_class  <= q_class;
      open_start  <= write_address;
      open_target <= q_target;
    end
  end

  // Dropping an open message rewinds its shadow tail
  for (genvar c = 0; c < 5; c++) begin : g_tail
    always_ff @(posedge clk_queue) begin
      if (reset) begin
        write_tail[c] <= BASE_RESET[c];
      end else if (apply) begin
        write_tail[c] <= pending_base[c];
      end else if (q_flush && open && open_class == 3'(c)) begin
        write_tail[c] <= open_start;
      end else if (write && write_class[c]) begin
        write_tail[c] <= write_tail[c] == last[c] ? base[c] : write_tail[c] + 7'd1;
      end
    end
  end

  // SRAM slices
  logic         read_enable;
  logic [6:0]   read_address;
  logic         upper_enable;
  logic [6:0]   upper_address;
  logic [255:0] sram_data;

  for (genvar k = 0; k < 4; k++) begin : g_ram
    rxb_queue_ram u_ram (
      .clk           (clk),
      .write_enable  (write),
      .write_address (write_address),
      .write_data    (write_data[64*k +: 64]),
      .read_enable   (k == 0 ? read_enable : upper_enable),
      .read_address  (k == 0 ? read_address : upper_address),
      .read_data     (sram_data[64*k +: 64])
    );
  end

  // Offer register and the parked header
  typedef struct packed {
    logic            blocked;
    logic            valid;
    logic [2:0]      class_id;
    logic [1:0]      stream;
    logic [1:0]      length;
  } offer_t;

  offer_t     offer;
  logic       parked;
  logic       landing;
  logic       staged;
  logic       latched;
  logic [2:0] parked_class;
  logic [1:0] parked_stream;
  logic [1:0] parked_length;
  logic [2:0] granted_class;
  logic [1:0] granted_stream;
  logic [4:0] pop;
  logic [4:0] granted;
  logic       shown_parked;
  logic       give_back;

  logic [4:0] parked_one;

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      parked_one[c] = parked_class == 3'(c);
    end
  end

  logic [3:0] granted_number;

  assign granted_class  = shown_parked ? parked_class : offer.class_id;
  assign granted_stream = shown_parked ? parked_stream : offer.stream;
  assign granted_number = shown_parked ? grant_number[parked_stream] : grant_number[offer.stream];

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      granted[c] = grant && granted_class == 3'(c);
      pop[c]     = granted[c] && !shown_parked;
    end
  end

  // Posted writes: committed and granted counts, and for each other class the count that
  // its latest message behind a posted write waits for
  logic [7:0]      posted_committed;
  logic [7:0]      posted_granted;
  logic [4:1]      posted_since;
  logic [4:1][7:0] barrier;
  logic [4:1]      barrier_done;
  logic [4:0]      posted_clear;

  assign posted_clear = {barrier_done, 1'b1};

  // For each other class, the posted write that its latest barrier names, from that write's
  // grant until its last beat is taken. Class 0 needs none, so its entries stay clear.
  logic [4:1]      named_pending;
  logic [4:1]      named_read;
  logic [4:1][1:0] named_stream;
  logic [4:1][3:0] named_number;
  logic [4:1]      named_live;
  logic [4:0]      named_unread;
  logic [4:0][1:0] named_target;
  logic            parked_barrier;

  logic            granted_zero;
  logic [7:0]      posted_granted_more;
  logic            committed_now;
  logic            committed_more;
  logic [4:1]      reached_now;
  logic [4:1]      reached_more;
  logic [4:1]      name_commit;

  // The counts are compared both as they stand and one further on, and a grant of
  // class 0 picks the outcome at the register
  assign granted_zero        = shown_parked ? parked_one[0] : offer.class_id == 3'd0;
  assign posted_granted_more = posted_granted + 8'd1;
  assign committed_now       = posted_granted == posted_committed;
  assign committed_more      = posted_granted_more == posted_committed;

  always_comb begin
    for (int c = 1; c < 5; c++) begin
      reached_now[c]  = posted_granted == barrier[c];
      reached_more[c] = posted_granted_more == barrier[c];
    end
  end

  always_comb begin
    barrier_bit = 1'b0;
    for (int c = 1; c < 5; c++) begin
      barrier_bit = barrier_bit | (write_class[c] & posted_since[c]);
    end
  end

  always_ff @(posedge clk_queue) begin
    if (reset) begin
      posted_committed <= '0;
      posted_granted   <= '0;
      posted_since     <= '0;
      barrier          <= '0;
      barrier_done     <= '1;
    end else begin
      posted_committed <= posted_committed + 8'(commit && write_class[0]);
      posted_granted   <= granted[0] ? posted_granted_more : posted_granted;
      for (int c = 1; c < 5; c++) begin
        if (commit && write_class[0]) begin
          posted_since[c] <= 1'b1;
        end else if (commit && write_class[c]) begin
          posted_since[c] <= 1'b0;
        end
        if (name_commit[c]) begin
          barrier[c] <= posted_committed;
        end
        barrier_done[c] <= granted[0] ? (name_commit[c] ? committed_more : reached_more[c] || barrier_done[c])
                                      : (name_commit[c] ? committed_now : reached_now[c] || barrier_done[c]);
      end
    end
  end

  // Header read from the SRAM in the cycle before, parked or to fill a descriptor
  logic       header_read;
  logic       header_fill;
  logic [2:0] header_class;
  logic [6:0] header_address;
  logic [6:0] header_after;
  logic [6:0] header_base;
  logic [6:0] header_last;
  logic [7:0] header_end;
  logic [6:0] header_next;
  logic [4:0] fill;
  logic [4:0] header_busy;

  always_comb begin
    header_base = '0;
    header_last = '0;
    for (int c = 0; c < 5; c++) begin
      header_base    = header_base | ({7{header_class == 3'(c)}} & base[c]);
      header_last    = header_last | ({7{header_class == 3'(c)}} & last[c]);
      header_busy[c] = header_read && header_class == 3'(c);
      fill[c]        = header_fill && header_class == 3'(c);
    end
  end

  assign header_end  = 8'(header_address) + 8'd1 + 8'(sram_data[4:3]);
  assign header_next = header_end > 8'(header_last) ? header_base + 7'(header_end - 8'(header_last) - 8'd1)
                                                    : header_end[6:0];

  // Descriptor prefetch, oldest first, and the count of messages held in the SRAM alone.
  // A descriptor comes from the commit when nothing of its class waits in the SRAM, or from
  // a header read in a cycle when the read port is free. Such a header is read again when
  // the message is granted, and it is dequeued only then.
  logic [4:0][2:0][1:0] head_target;
  logic [4:0][2:0][1:0] head_length;
  logic [4:0][2:0]      head_barrier;
  logic [4:0][1:0]      prefetched;
  logic [4:0][7:0]      stored;
  logic [4:0][6:0]      fetch_address;
  logic [4:0]           bypass;
  logic [1:0][4:0]      park_first_read;
  logic [4:0]           park_flush;
  logic [1:0]           again_read;
  logic [4:0]           peek;

  logic [4:0]           bypass_ready;
  logic [4:0]           bypass_barrier;
  logic [4:0][6:0]      tail_next;

  // A bypass writes at the class's own tail, so everything but the partition's class and
  // valid is known ahead. The class's posted-write bit is the one that the header takes.
  assign bypass_barrier = {posted_since, 1'b0};

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      bypass_ready[c]   = stored[c] == 8'd0 && prefetched[c] != 2'd3 && !header_busy[c]
                       && !(latched && parked_one[c]);
      bypass[c]         = commit && write_class[c] && bypass_ready[c];
      tail_next[c]      = write_tail[c] == last[c] ? base[c] : write_tail[c] + 7'd1;
    end
  end

  for (genvar c = 0; c < 5; c++) begin : g_prefetch
    logic [1:0][1:0][2:0][1:0] next_target;
    logic [1:0][1:0][2:0][1:0] next_length;
    logic [1:0][1:0][2:0]      next_barrier;
    logic [1:0][1:0][1:0]      next_count;
    logic [7:0]                stored_less;
    logic [7:0]                stored_more;
    logic [7:0]                stored_more_two;
    logic                      stored_add;
    logic [1:0]                stored_take;
    logic                      stored_give;
    logic [1:0][7:0]           stored_next;

    // Descriptors after a pop or not (first index) and after a bypass or not (second index),
    // so the late grant and the partition's class only pick one
    always_comb begin
      for (int p = 0; p < 2; p++) begin
        for (int b = 0; b < 2; b++) begin
          next_target[p][b]  = p == 1 ? {2'd0, head_target[c][2:1]} : head_target[c];
          next_length[p][b]  = p == 1 ? {2'd0, head_length[c][2:1]} : head_length[c];
          next_barrier[p][b] = p == 1 ? {1'b0, head_barrier[c][2:1]} : head_barrier[c];
          next_count[p][b]   = prefetched[c] - 2'(p);
          if (b == 1) begin
            next_target[p][b][next_count[p][b]]  = commit_target;
            next_length[p][b][next_count[p][b]]  = commit_length;
            next_barrier[p][b][next_count[p][b]] = bypass_barrier[c];
            next_count[p][b]                     = next_count[p][b] + 2'd1;
          end else if (fill[c]) begin
            next_target[p][b][next_count[p][b]]  = sram_data[1:0];
            next_length[p][b][next_count[p][b]]  = sram_data[4:3];
            next_barrier[p][b][next_count[p][b]] = sram_data[2];
            next_count[p][b]                     = next_count[p][b] + 2'd1;
          end
          // A head park comes only without a grant, so it empties the outcome without a pop
          if (p == 0 && park_flush[c]) begin
            next_count[p][b] = 2'd0;
          end
        end
      end
    end

    // Count held in the SRAM alone, for a grant or none
    assign stored_less     = stored[c] - 8'd1;
    assign stored_more     = stored[c] + 8'd1;
    assign stored_more_two = stored[c] + 8'd2;
    assign stored_add     = commit && write_class[c] && !bypass_ready[c];
    assign stored_take[1] = park_first_read[1][c] || peek[c] || (again_read[1] && parked_one[c]);
    assign stored_take[0] = park_first_read[0][c] || peek[c] || (again_read[0] && parked_one[c]);
    assign stored_give    = give_back && parked_one[c];

    // A head park puts the class's descriptors back among the messages held in the SRAM alone
    always_comb begin
      for (int g = 0; g < 2; g++) begin
        if (stored_take[g]) begin
          stored_next[g] = stored_add ? stored[c] : stored_less;
        end else if (stored_give) begin
          stored_next[g] = stored_add ? stored_more_two : stored_more;
        end else begin
          stored_next[g] = stored_add ? stored_more : stored[c];
        end
        if (g == 0 && park_flush[c]) begin
          stored_next[g] = stored_next[g] + 8'(prefetched[c]);
        end
      end
    end

    always_ff @(posedge clk_queue) begin
      if (reset) begin
        prefetched[c] <= '0;
        stored[c]     <= '0;
      end else begin
        prefetched[c] <= next_count[pop[c]][bypass[c]];
        stored[c]     <= stored_next[grant];
      end
    end

    always_ff @(posedge clk_queue) begin
      head_target[c]  <= next_target[pop[c]][bypass[c]];
      head_length[c]  <= next_length[pop[c]][bypass[c]];
      head_barrier[c] <= next_barrier[pop[c]][bypass[c]];
    end

    // Header of the class's oldest message that has no descriptor and is not parked
    always_ff @(posedge clk_queue) begin
      if (reset) begin
        fetch_address[c] <= BASE_RESET[c];
      end else if (bypass[c] && !apply) begin
        fetch_address[c] <= tail_next[c];
      end else if (apply) begin
        fetch_address[c] <= pending_base[c];
      end else if (give_back && parked_one[c]) begin
        fetch_address[c] <= header_address;
      end else if (header_busy[c]) begin
        fetch_address[c] <= header_next;
      end
    end
  end

  // Last granted message of each class, until its last beat is taken
  logic [4:0]      record_pending;
  logic [4:0][1:0] record_stream;
  logic [4:0][3:0] record_number;
  logic [4:0]      record_live;
  logic [4:0]      record_read;
  logic [4:0]      read_done;

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      record_live[c] = record_pending[c]
                    && !(done_valid[record_stream[c]] && done_number[record_stream[c]] == record_number[c]);
    end
  end

  always_ff @(posedge clk_queue) begin
    if (reset) begin
      record_pending <= '0;
      record_read    <= '0;
    end else begin
      record_pending <= record_live | granted;
      for (int c = 0; c < 5; c++) begin
        if (granted[c]) begin
          record_read[c] <= shown_parked && parked_length == 2'd0;
        end else if (read_done[c]) begin
          record_read[c] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_queue) begin
    for (int c = 0; c < 5; c++) begin
      if (granted[c]) begin
        record_stream[c] <= granted_stream;
        record_number[c] <= granted_number;
      end
    end
  end

  // Offer candidates, as things stand and as they will be if the offer is granted
  logic [4:0]      fresh_valid;
  logic [4:0][1:0] fresh_target;
  logic [4:0][1:0] fresh_length;
  logic [4:0]      after_valid;
  logic [4:0][1:0] after_target;
  logic [4:0][1:0] after_length;
  logic [4:0]      after_record;
  logic [4:0]      after_read;
  logic [4:0][1:0] after_stream;
  logic [4:0]      head_ready;
  logic [4:0]      next_ready;

  // A head behind a posted write goes once the posted writes before its class's latest
  // such message have been granted, which can only hold it longer than needed
  always_comb begin
    for (int c = 0; c < 5; c++) begin
      head_ready[c] = !head_barrier[c][0] || posted_clear[c];
      next_ready[c] = !head_barrier[c][1] || posted_clear[c];
    end
  end

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      fresh_target[c] = head_target[c][0];
      fresh_length[c] = head_length[c][0];
      fresh_valid[c]  = prefetched[c] != 2'd0 && head_ready[c] && !((parked || latched) && parked_one[c]);
      if (offer.class_id == 3'(c)) begin
        after_target[c] = head_target[c][1];
        after_length[c] = head_length[c][1];
        after_valid[c]  = prefetched[c][1] && next_ready[c];
        after_record[c] = 1'b1;
        after_read[c]   = 1'b0;
        after_stream[c] = offer.stream;
      end else begin
        after_target[c] = head_target[c][0];
        after_length[c] = head_length[c][0];
        after_valid[c]  = fresh_valid[c];
        after_record[c] = record_pending[c];
        after_read[c]   = record_read[c];
        after_stream[c] = record_stream[c];
      end
    end
  end

  // A message that waits for an unread message of another stream holds its own stream's
  // output while it waits, so the choice is round robin, first among messages that wait
  // for nothing and whose stream is about to be free, then among those that wait for nothing
  logic [4:0] later;
  logic [4:0] later_after;
  logic [4:0] fresh_clean;
  logic [4:0] fresh_idle;
  logic [4:0] after_clean;
  logic [4:0] fresh_pick;
  logic [4:0] after_pick;

  function automatic logic [4:0] choose(input logic [4:0] valid, input logic [4:0] clean,
                                        input logic [4:0] idle, input logic [4:0] order);
    logic [4:0] candidates;
    logic [4:0] first_later;
    logic [4:0] first_any;
    candidates  = (clean & idle) != '0 ? clean & idle : clean != '0 ? clean : valid;
    first_later = (candidates & order) & ~((candidates & order) - 5'd1);
    first_any   = candidates & ~(candidates - 5'd1);
    return (candidates & order) != '0 ? first_later : first_any;
  endfunction

  function automatic logic blocking(input int c, input logic [1:0] target, input logic [4:0] record,
                                    input logic [4:0] read, input logic [4:0][1:0] stream, input logic behind);
    return (record[c] && !read[c] && stream[c] != target)
        || (behind && named_unread[c] && named_target[c] != target);
  endfunction

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      fresh_idle[c]  = stream_idle[fresh_target[c]];
      fresh_clean[c] = fresh_valid[c] && !blocking(c, fresh_target[c], record_pending, record_read, record_stream,
                                                   head_barrier[c][0]);
      after_clean[c] = after_valid[c] && !blocking(c, after_target[c], after_record, after_read, after_stream,
                                                   head_barrier[c][offer.class_id == 3'(c)]);
      later_after[c] = 3'(c) > offer.class_id;
    end
  end

  assign fresh_pick = choose(fresh_valid, fresh_clean, fresh_idle, later);
  // The choice after a grant skips the stream state, which would lengthen the path
  // from the offer register through the late grant select
  assign after_pick = choose(after_valid, after_clean, '1, later_after);

  function automatic offer_t describe(input logic [4:0] pick, input logic [4:0] clean,
                                      input logic [4:0][1:0] target, input logic [4:0][1:0] length);
    offer_t result;
    result = '0;
    for (int c = 0; c < 5; c++) begin
      if (pick[c]) begin
        result.blocked  = !clean[c];
        result.valid    = 1'b1;
        result.class_id = 3'(c);
        result.stream   = target[c];
        result.length   = length[c];
      end
    end
    return result;
  endfunction

  offer_t fresh_offer;
  offer_t after_offer;

  assign fresh_offer = describe(fresh_pick, fresh_clean, fresh_target, fresh_length);
  assign after_offer = describe(after_pick, after_clean, after_target, after_length);

  always_ff @(posedge clk_queue) begin
    if (reset) begin
      offer <= '0;
      later <= '0;
    end else begin
      // While a header is parked its class is left out, since a later message of that
      // class would need a wait on it, and so the offer can stand at the parked grant.
      // A parked posted write is the exception, because the offer's blocked bit was
      // judged against the posted write before it.
      if (grant) begin
        offer <= shown_parked ? (parked_one[0] ? '0 : fresh_offer) : after_offer;
      end else begin
        offer <= fresh_offer;
      end
      if (grant && !shown_parked) begin
        later <= later_after;
      end
    end
  end

  // Read side of a granted message
  logic       reading;
  logic [2:0] reading_class;
  logic [1:0] reading_stream;
  logic [1:0] reading_left;
  logic       reading_first;
  logic       issue;
  logic       host_free;
  logic [4:0][6:0] read_head;

  assign issue     = reading && space[reading_stream];
  assign host_free = !reading || (reading_left == 2'd1 && space[reading_stream]);

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      read_done[c] = issue && reading_left == 2'd1 && reading_class == 3'(c);
    end
  end

  // A parked header is already read, so its grant reads on from the first data entry
  always_ff @(posedge clk_queue) begin
    if (reset) begin
      reading        <= 1'b0;
      reading_class  <= '0;
      reading_stream <= '0;
      reading_left   <= '0;
      reading_first  <= 1'b0;
    end else if (grant && shown_parked) begin
      reading        <= parked_length != 2'd0;
      reading_class  <= parked_class;
      reading_stream <= parked_stream;
      reading_left   <= parked_length;
      reading_first  <= 1'b0;
    end else if (grant) begin
      reading        <= 1'b1;
      reading_class  <= offer.class_id;
      reading_stream <= offer.stream;
      reading_left   <= offer.length + 2'd1;
      reading_first  <= 1'b1;
    end else if (issue) begin
      reading       <= reading_left != 2'd1;
      reading_left  <= reading_left - 2'd1;
      reading_first <= 1'b0;
    end
  end

  // A parked header goes to the read register at its grant, or a cycle later when it has
  // data to follow or its stream read a beat in the cycle before
  logic take_parked;
  logic vacate;
  logic move;
  logic late;
  logic take_now;
  logic parked_late;
  logic parked_ready;
  logic upper_due;
  logic upper_parked;
  logic tag_valid;

  assign take_parked = shown_parked && grant;
  assign late        = read_before[parked_stream] || parked_length != 2'd0;
  assign take_now    = take_parked && !late;

  // The parked header shares the upper slices and the read register with the beats of
  // other messages, so it is offered only while the host reads nothing. Sent on at once,
  // it also needs its upper slices read and no beat tag in the way.
  assign parked_ready = !reading && (late || (!upper_due && !tag_valid));

  // A parked header for a stream that is not about to be free stands aside for the
  // other classes' offer
  assign shown_parked = parked && (!offer.valid || stream_idle[parked_stream]);

  // A header that has arrived in slice 0 moves up to the parked place once it is free.
  // Slices 1 to 3 read it in that cycle, or in the next cycle without a beat read.
  // Both outcomes of the grant are formed ahead (index 1 with a grant), and the grant
  // picks one at the registers and the read enables
  logic [1:0] vacate_case;
  logic [1:0] move_case;

  assign latched     = landing || staged;
  assign vacate_case = {!parked || (shown_parked && !late), !parked};
  assign move_case   = {latched && vacate_case[1], latched && vacate_case[0]};
  assign vacate      = vacate_case[grant];
  assign move        = move_case[grant];

  always_ff @(posedge clk_queue) begin
    if (reset) begin
      parked_late <= 1'b0;
    end else begin
      parked_late <= take_parked && late;
    end
  end

  // A beat read while a header is parked overwrites its upper slices, so they are read
  // again before its grant
  assign upper_parked = parked && upper_due && !issue;

  always_ff @(posedge clk_queue) begin
    if (reset) begin
      upper_due <= 1'b0;
    end else if (move) begin
      upper_due <= issue;
    end else if (parked && issue) begin
      upper_due <= 1'b1;
    end else if (upper_parked) begin
      upper_due <= 1'b0;
    end
  end

  // Parking: a class whose head is in the SRAM alone, taken when nothing else is offered.
  // Behind a posted write it waits for its class's latest barrier, since its own is unknown.
  // When the only class with messages queued has more of them in the SRAM and its offered
  // head has stood for 15 cycles with nothing read and its stream not about to be free, that
  // head is parked and the class's
  // descriptors go back to the SRAM count. The backlog then drains through parked headers
  // alone, with no switch from descriptors to pay once the stream runs again. A head among
  // several classes stays, because a parked grant does not move the round.
  logic [4:0] park_need;
  logic [4:0] park_first;
  logic       park_start;
  logic       park_again;
  logic       park_read;
  logic [1:0] landing_case;
  logic       landing_next;
  logic [2:0] park_class;
  logic [3:0] stood;
  logic [4:0] head_stalled;
  logic [4:0] queued;

  // Cycles the offer has stood while its stream was not about to be free. A head that only
  // waits its turn on a running stream sees the stream about to be free at every message
  // boundary, so only a head held by a stall or a full output buffer is parked.
  always_ff @(posedge clk_queue) begin
    if (reset) begin
      stood <= '0;
    end else if (offer.valid && !parked && !latched && !reading && !grant && !stream_idle[offer.stream]) begin
      stood <= stood == 4'd15 ? stood : stood + 4'd1;
    end else begin
      stood <= '0;
    end
  end

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      queued[c] = stored[c] != 8'd0 || prefetched[c] != 2'd0;
    end
    for (int c = 0; c < 5; c++) begin
      head_stalled[c] = offer.class_id == 3'(c) && !offer.blocked && stood == 4'd15
                     && (queued & ~(5'd1 << c)) == '0;
      park_need[c]    = stored[c] != 8'd0 && posted_clear[c] && !fill[c]
                     && (offer.valid ? head_stalled[c] : prefetched[c] == 2'd0);
    end
  end

  assign park_first = park_need & ~(park_need - 5'd1);
  assign park_start = !parked && !latched && !reading && park_need != '0;

  // Slice 0 reads the next header of the parked class ahead. Behind a header-only header
  // in its output it reads the entry after it in the same cycle, which keeps a message a
  // cycle. Its length comes from the slice 0 output, late but inside the queue. Behind a
  // parked header it reads at the fetch address, which has followed the header's length.
  // A header read there is skipped by the read head only at its grant, since the head may
  // still have the data of the message before it to read.
  logic       ahead_landed;
  logic       ahead_parked;
  logic       landed_skip;
  logic       parked_skip;
  logic [1:0] landed_case;
  logic       again_ready;

  assign ahead_parked  = parked && !latched && stream_idle[parked_stream];
  assign again_ready   = (park_need & parked_one) != '0 && !offer.valid && !reading;
  assign landed_case   = {move_case[1] && sram_data[4:3] == 2'd0, move_case[0] && sram_data[4:3] == 2'd0};
  assign again_read[1] = (landed_case[1] || ahead_parked) && again_ready;
  assign again_read[0] = (landed_case[0] || ahead_parked) && again_ready;
  assign ahead_landed  = landed_case[grant];
  assign park_again    = again_read[grant];

  assign park_read     = park_start || park_again;

  // A head park gives way to a grant of the offer in the same cycle. The header fields
  // taken on the way are not used until a header lands.
  assign landing_case = {again_read[1], park_start || again_read[0]};
  assign landing_next = landing_case[grant];

  // A header read ahead for a stream that is not about to be free goes back to the SRAM,
  // so that it does not keep the other classes' offer out of slice 0. A stream whose ready
  // was low can still grant a parked header that fits, shown when nothing else is offered,
  // and at that grant (index 1) the header read ahead stays to move up.
  logic [1:0] give_back_case;

  assign give_back_case = {latched && parked && !stream_idle[parked_stream] && !shown_parked,
                           latched && parked && !stream_idle[parked_stream]};
  assign give_back      = give_back_case[grant];

  always_comb begin
    park_class = parked_class;
    if (!parked && !latched) begin
      park_class = '0;
      for (int c = 0; c < 5; c++) begin
        park_class = park_class | ({3{park_first[c]}} & 3'(c));
      end
    end
  end

  // A new park takes the first class in need, and a park again the parked class
  assign park_first_read = {5'd0, park_start ? park_first : 5'd0};
  assign park_flush      = park_first_read[0] & {prefetched[4] != 2'd0, prefetched[3] != 2'd0, prefetched[2] != 2'd0,
                                                 prefetched[1] != 2'd0, prefetched[0] != 2'd0};

  always_ff @(posedge clk_queue) begin
    if (reset) begin
      landing      <= 1'b0;
      staged       <= 1'b0;
      parked       <= 1'b0;
      parked_class <= '0;
      landed_skip  <= 1'b0;
    end else begin
      landing <= landing_next;
      staged  <= latched && !vacate && !give_back;
      if (park_read) begin
        parked_class <= park_class;
        landed_skip  <= ahead_parked || (ahead_landed && landed_skip);
      end
      if (move) begin
        parked <= 1'b1;
      end else if (take_parked) begin
        parked <= 1'b0;
      end
    end
  end

  // Fields and slice 0 of the parked header
  logic [63:0] parked_low;
  logic [6:0]  parked_address;
  logic        clk_low;

  rxb_clock_gate u_low_gate (
    .clk_in      (clk),
    .enable      (move),
    .test_enable (scan_en),
    .clk_out     (clk_low)
  );

  always_ff @(posedge clk_low) begin
    parked_low     <= sram_data[63:0];
    parked_stream  <= sram_data[1:0];
    parked_length  <= sram_data[4:3];
    parked_address <= header_address;
    parked_skip    <= landed_skip;
  end

  // Descriptor fill, in a cycle with no other read and no header in the SRAM output latch.
  // Classes without a descriptor go first.
  logic [4:0] peek_need;
  logic [4:0] peek_empty;
  logic [4:0] peek_pick;
  logic       peek_ready;
  logic       peek_read;
  logic [2:0] peek_class;

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      peek_need[c]  = stored[c] != 8'd0 && prefetched[c] != 2'd3 && !header_busy[c];
      peek_empty[c] = peek_need[c] && prefetched[c] == 2'd0;
    end
  end

  assign peek_pick = peek_empty != '0 ? peek_empty & ~(peek_empty - 5'd1) : peek_need & ~(peek_need - 5'd1);
  assign peek_ready = !parked && !latched && !park_start && peek_need != '0;
  assign peek_read  = !issue && peek_ready;

  always_comb begin
    peek_class = '0;
    for (int c = 0; c < 5; c++) begin
      peek_class = peek_class | ({3{peek_pick[c]}} & 3'(c));
      peek[c]    = peek_read && peek_pick[c];
    end
  end

  // Read address. A parked header's entry is freed at its grant, because a beat read
  // meanwhile can make its upper slices read it again.
  logic       dequeue;
  logic [1:0] read_case;
  logic [1:0] upper_case;

  assign dequeue = issue || take_parked;

  // While a header is parked or waits in slice 0, slice 0 reads a beat or the next header
  // of its class, so the late grant reaches the read enables alone. A beat is issued only
  // while no header is read, so the late space picks the beat's address last.
  logic [2:0] header_pick;
  logic [6:0] issue_address;
  logic [6:0] free_address;
  logic [6:0] again_address;
  logic [6:0] header_pick_address;

  assign header_pick = parked || latched || park_start ? park_class : peek_class;

  always_comb begin
    issue_address = '0;
    free_address  = '0;
    again_address = '0;
    for (int c = 0; c < 5; c++) begin
      issue_address = issue_address | ({7{reading_class == 3'(c)}} & read_head[c]);
      free_address  = free_address | ({7{header_pick == 3'(c)}} & (park_start ? read_head[c] : fetch_address[c]));
      again_address = again_address | ({7{parked_class == 3'(c)}} & fetch_address[c]);
    end
  end

  assign header_pick_address = parked || latched ? (latched ? header_after : again_address) : free_address;

  assign read_case    = {park_start || peek_ready || again_read[1], park_start || peek_ready || again_read[0]};
  assign read_enable  = issue || read_case[grant];
  assign read_address = issue ? issue_address : header_pick_address;

  assign upper_case    = {peek_ready || move_case[1] || (parked && upper_due),
                          peek_ready || move_case[0] || (parked && upper_due)};
  assign upper_enable  = issue || upper_case[grant];
  assign upper_address = issue ? issue_address : !(parked || latched) ? free_address
                       : parked && upper_due ? parked_address : header_address;

  always_ff @(posedge clk_queue) begin
    if (reset) begin
      header_read <= 1'b0;
      header_fill <= 1'b0;
    end else begin
      header_read <= landing_next || peek_read;
      header_fill <= peek_read;
    end
  end

  // Entry after the header read, for the next header behind a header-only one
  logic [6:0] read_after;

  always_comb begin
    read_after = header_pick_address + 7'd1;
    for (int c = 0; c < 5; c++) begin
      if (header_pick == 3'(c) && header_pick_address == last[c]) begin
        read_after = base[c];
      end
    end
  end

  always_ff @(posedge clk_queue) begin
    if (park_read || peek_read) begin
      header_class   <= header_pick;
      header_address <= header_pick_address;
      header_after   <= read_after;
    end
  end

  // Each read head steps for its beats, for a new park of its class, and for the parked
  // class's header read ahead or skipped at the grant
  for (genvar c = 0; c < 5; c++) begin : g_head
    logic            head_issue;
    logic [1:0]      head_step;
    logic [6:0]      head_more;
    logic [1:0][6:0] head_next;

    assign head_issue   = issue && reading_class == 3'(c);
    assign head_step[1] = park_first_read[1][c]
                       || (parked_one[c] && ((landed_case[1] && !landed_skip && again_read[1]) || (shown_parked && parked_skip)));
    assign head_step[0] = park_first_read[0][c] || (parked_one[c] && landed_case[0] && !landed_skip && again_read[0]);
    assign head_more    = read_head[c] == last[c] ? base[c] : read_head[c] + 7'd1;

    always_comb begin
      for (int g = 0; g < 2; g++) begin
        if (apply) begin
          head_next[g] = pending_base[c];
        end else if (give_back && !landed_skip && parked_one[c]) begin
          head_next[g] = header_address;
        end else if (head_issue || head_step[g]) begin
          head_next[g] = head_more;
        end else begin
          head_next[g] = read_head[c];
        end
      end
    end

    always_ff @(posedge clk_queue) begin
      if (reset) begin
        read_head[c] <= BASE_RESET[c];
      end else begin
        read_head[c] <= head_next[grant];
      end
    end
  end

  // Entries held, freed as they are read
  // Each outcome of a write, a flush and a dequeue is summed ahead, and those late
  // inputs only pick one
  logic [7:0] count_less;
  logic [7:0] count_more;
  logic [7:0] count_flushed;
  logic [7:0] count_flushed_less;

  assign count_less         = count - 8'd1;
  assign count_more         = count + 8'd1;
  assign count_flushed      = open ? count - 8'(open_count) : count;
  assign count_flushed_less = count_flushed - 8'd1;

  always_ff @(posedge clk_queue) begin
    if (reset) begin
      count <= '0;
    end else if (q_flush) begin
      count <= dequeue ? count_flushed_less : count_flushed;
    end else if (q_valid) begin
      count <= dequeue ? count : count_more;
    end else begin
      count <= dequeue ? count_less : count;
    end
  end

  always_ff @(posedge clk_queue) begin
    if (reset) begin
      deq_valid <= 1'b0;
      deq_class <= '0;
    end else begin
      deq_valid <= dequeue;
      deq_class <= issue ? reading_class : parked_class;
    end
  end

  // Beat tag beside the SRAM read, then the read register
  logic [1:0] tag_stream;
  logic       tag_first;
  logic       tag_last;
  logic [2:0] tag_class;
  logic       clk_read;
  logic [255:0] read_word;

  always_ff @(posedge clk_queue) begin
    if (reset) begin
      tag_valid  <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      tag_valid  <= issue;
      read_valid <= tag_valid || take_now || parked_late;
    end
  end

  always_ff @(posedge clk_queue) begin
    if (issue) begin
      tag_stream <= reading_stream;
      tag_first  <= reading_first;
      tag_last   <= reading_left == 2'd1;
      tag_class  <= reading_class;
    end
    if (take_now || parked_late) begin
      read_stream <= parked_stream;
      read_first  <= 1'b1;
      read_last   <= parked_length == 2'd0;
      read_class  <= parked_class;
    end else if (tag_valid) begin
      read_stream <= tag_stream;
      read_first  <= tag_first;
      read_last   <= tag_last;
      read_class  <= tag_class;
    end
  end

  // Open all the time a header is parked, to keep the grant off the gate's enable
  rxb_clock_gate u_read_gate (
    .clk_in      (clk),
    .enable      (tag_valid || parked || parked_late),
    .test_enable (scan_en),
    .clk_out     (clk_read)
  );

  always_ff @(posedge clk_read) begin
    read_word <= {sram_data[255:64], tag_valid ? sram_data[63:0] : parked_low};
  end

  // The header leaves with its class field back in place
  assign read_data = read_first ? {read_word[255:3], read_class} : read_word;

  // Offer as the scheduler sees it. Its waits are the class's last granted message and,
  // behind a posted write, the posted write that its class's barrier names. Each drops in
  // the cycle after the report of that message's last beat, from registers alone, so the
  // reports that cross the die stay out of the grant; a wait shown in the cycle of its
  // report is ended at the output buffer.
  offer_t     shown;
  logic [2:0] shown_class;

  assign shown       = shown_parked ? '{blocked: 1'b0, valid: 1'b1, class_id: parked_class, stream: parked_stream,
                                        length: parked_length} : offer;
  assign shown_class = shown.class_id;

  assign offer_valid   = shown_parked ? parked_ready : shown.valid && host_free && !latched;
  assign offer_parked  = shown_parked;
  assign offer_blocked = shown.blocked;
  assign offer_stream  = shown.stream;
  assign offer_length  = shown.length;
  assign offer_class   = shown_class;

  always_comb begin
    offer_wait_valid[0]  = 1'b0;
    offer_wait_stream[0] = '0;
    offer_wait_number[0] = '0;
    for (int c = 0; c < 5; c++) begin
      if (shown_class == 3'(c)) begin
        offer_wait_valid[0]  = record_pending[c] && record_stream[c] != shown.stream;
        offer_wait_stream[0] = record_stream[c];
        offer_wait_number[0] = record_number[c];
      end
    end
    offer_wait_valid[1]  = 1'b0;
    offer_wait_stream[1] = '0;
    offer_wait_number[1] = '0;
    for (int c = 1; c < 5; c++) begin
      if (shown_class == 3'(c)) begin
        offer_wait_valid[1]  = (shown_parked ? parked_barrier : head_barrier[c][0]) && named_pending[c]
                            && named_stream[c] != shown.stream;
        offer_wait_stream[1] = named_stream[c];
        offer_wait_number[1] = named_number[c];
      end
    end
  end

  // Named posted writes. A message committed behind a posted write names the latest one
  // committed, from the grant record if that write is granted already, or else at its grant.
  // Until then the class keeps the write it named before, which an offer made in the cycle
  // of the commit may still need.
  logic [4:1]      name_record;
  logic [4:1]      name_due;
  logic [4:1]      name_parked;
  logic [4:1]      name_offered;
  logic [4:1]      named_pending_kept;
  logic [4:1]      named_read_kept;
  logic [4:1][1:0] named_stream_kept;
  logic [4:1][3:0] named_number_kept;

  // Names due at a grant of class 0, as the parked header or as the offer. The grant and
  // the parked choice pick between them at the registers.
  always_comb begin
    named_unread = '0;
    named_target = '0;
    for (int c = 1; c < 5; c++) begin
      name_commit[c]  = commit && write_class[c] && posted_since[c];
      name_record[c]  = name_commit[c] && committed_now;
      name_due[c]     = name_commit[c] ? committed_more : reached_more[c] && !barrier_done[c];
      name_parked[c]  = name_due[c] && parked_one[0];
      name_offered[c] = name_due[c] && offer.class_id == 3'd0;
      named_live[c]   = named_pending[c]
                     && !(done_valid[named_stream[c]] && done_number[named_stream[c]] == named_number[c]);
      named_unread[c] = named_pending[c] && !named_read[c];
      named_target[c] = named_stream[c];
    end
  end

  // Without a grant
  always_comb begin
    for (int c = 1; c < 5; c++) begin
      named_pending_kept[c] = name_record[c] ? record_live[0] : named_live[c];
      named_read_kept[c]    = (name_record[c] ? record_read[0] : named_read[c]) || read_done[0];
      named_stream_kept[c]  = name_record[c] ? record_stream[0] : named_stream[c];
      named_number_kept[c]  = name_record[c] ? record_number[0] : named_number[c];
    end
  end

  always_ff @(posedge clk_queue) begin
    if (reset) begin
      named_pending <= '0;
      named_read    <= '0;
    end else begin
      for (int c = 1; c < 5; c++) begin
        if (grant && (shown_parked ? name_parked[c] : name_offered[c])) begin
          named_pending[c] <= 1'b1;
          named_read[c]    <= shown_parked && parked_length == 2'd0;
        end else begin
          named_pending[c] <= named_pending_kept[c];
          named_read[c]    <= named_read_kept[c];
        end
      end
    end
  end

  always_ff @(posedge clk_queue) begin
    for (int c = 1; c < 5; c++) begin
      if (grant && shown_parked && name_parked[c]) begin
        named_stream[c] <= parked_stream;
        named_number[c] <= grant_number[parked_stream];
      end else if (grant && !shown_parked && name_offered[c]) begin
        named_stream[c] <= offer.stream;
        named_number[c] <= grant_number[offer.stream];
      end else begin
        named_stream[c] <= named_stream_kept[c];
        named_number[c] <= named_number_kept[c];
      end
    end
  end

  // Posted-write bit of the parked header, kept beside its other fields
  always_ff @(posedge clk_low) begin
    parked_barrier <= sram_data[2];
  end

  // Clock gate enable for the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b1;
    end else begin
      busy <= q_valid || q_flush || cfg_hit || open || count != 8'd0 || reading || tag_valid || read_valid
           || deq_valid || offer.valid || parked || latched || parked_late || header_read || record_pending != '0 || prefetched != '0
           || named_pending != '0 || limit_write_low || limit_write_high;
    end
  end

  // Invariants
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
      assert (!(grant && !offer_valid));
      assert (!(read_enable && count == 8'd0));
      assert (!(issue && park_read));
      assert (!(peek_read && (issue || park_read || parked || latched)));
      assert (!(move && peek_read));
      assert (!(give_back && (take_parked || park_read)));
      assert (!(take_parked && reading));
      assert (!((take_now || parked_late) && tag_valid));
      assert (!(apply && (q_valid || count != 8'd0)));
    end
  end
`endif

endmodule
