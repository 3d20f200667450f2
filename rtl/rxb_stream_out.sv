// Output buffer of one memory-side stream
//
// Beats from the crossbar enter a head register, which drives the stream pins, from one of
// two in-order paths. The main path holds the messages that follow nothing unaccepted, and
// the side slot holds one host's held messages, each released once the messages of other
// streams that it must follow have had their last beat taken, so the other hosts' beats pass
// it. The buffers see each other's heads, so a held message is valid in the cycle after the
// take of its predecessor's last beat.
module rxb_stream_out #(
  parameter logic [1:0] STREAM = 2'd0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // From the crossbar
  input  logic             beat_valid,
  input  logic             beat_first,
  input  logic             beat_last,
  input  logic [2:0]       beat_host,
  input  logic [2:0]       beat_class,
  input  logic [255:0]     beat_data,

  // Route and waits of a message granted on this stream
  input  logic             wait_push,
  input  logic             wait_side,
  input  logic [3:0]       wait_id,
  input  logic [1:0]       wait_valid,
  input  logic [1:0][1:0]  wait_stream,
  input  logic [1:0][3:0]  wait_number,

  // Accepted last beats of every stream
  input  logic [3:0]       done_valid_all,
  input  logic [3:0][3:0]  done_number_all,

  output logic             done_valid,
  output logic [3:0]       done_number,
  output logic             main_take,
  output logic             side_take,

  // Heads of every stream, for a release in the cycle of the take
  input  logic [3:0]       last_valid_all,
  input  logic [3:0][3:0]  last_number_all,
  input  logic [3:0]       ready_all,

  output logic             last_valid,
  output logic [3:0]       last_number,

  output logic             mem_valid,
  output logic [255:0]     mem_data,
  output logic             mem_first,
  output logic             mem_last,
  output logic [2:0]       mem_host,
  output logic [2:0]       mem_class,
  input  logic             mem_ready
);

  // The main path has one entry more than the scheduler counts, because a side beat can hold
  // the head while the main path fills.
  localparam int MAIN_DEPTH = 4;
  localparam int SIDE_DEPTH = 3;

  typedef struct packed {
    logic       first;
    logic       last;
    logic [2:0] host;
    logic [2:0] class_id;
    logic [3:0] number;
  } tag_t;

  // Clock gate for the control registers
  logic busy;
  logic active;
  logic clk_control;

  rxb_clock_gate u_control_gate (
    .clk_in      (clk),
    .enable      (active),
    .test_enable (scan_en),
    .clk_out     (clk_control)
  );

  // Path and number of each granted message, in grant order until its first beat arrives
  logic [7:0]      route;
  logic [7:0][3:0] route_number;
  logic [2:0]      route_head;
  logic [2:0]      route_tail;
  logic            arriving_side;
  logic [3:0]      arriving_number;
  logic            beat_side;
  tag_t            beat_tag;

  assign beat_side = beat_first ? route[route_head] : arriving_side;
  assign beat_tag  = '{first: beat_first, last: beat_last, host: beat_host, class_id: beat_class,
                       number: beat_first ? route_number[route_head] : arriving_number};

  always_ff @(posedge clk_control) begin
    if (reset) begin
      route_head      <= '0;
      route_tail      <= '0;
      arriving_side   <= 1'b0;
      arriving_number <= '0;
    end else begin
      if (wait_push) begin
        route[route_tail]        <= wait_side;
        route_number[route_tail] <= wait_id;
        route_tail               <= route_tail + 3'd1;
      end
      if (beat_valid && beat_first) begin
        route_head      <= route_head + 3'd1;
        arriving_side   <= route[route_head];
        arriving_number <= route_number[route_head];
      end
    end
  end

  // Entries of both paths
  logic [MAIN_DEPTH-1:0][255:0] main_data;
  tag_t                         main_tag [MAIN_DEPTH];
  logic [1:0]                   main_write;
  logic [1:0]                   main_read;
  logic [2:0]                   main_count;
  logic [SIDE_DEPTH-1:0][255:0] side_data;
  tag_t                         side_tag [SIDE_DEPTH];
  logic [1:0]                   side_write;
  logic [1:0]                   side_read;
  logic [2:0]                   side_count;

  for (genvar e = 0; e < MAIN_DEPTH; e++) begin : g_main
    logic         write;
    logic         clk_entry;
    logic [255:0] data;
    tag_t         tag;

    assign write = beat_valid && !beat_side && main_write == 2'(e);

    rxb_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (write),
      .test_enable (scan_en),
      .clk_out     (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      data <= beat_data;
      tag  <= beat_tag;
    end

    assign main_data[e] = data;
    assign main_tag[e]  = tag;
  end

  for (genvar e = 0; e < SIDE_DEPTH; e++) begin : g_side
    logic         write;
    logic         clk_entry;
    logic [255:0] data;
    tag_t         tag;

    assign write = beat_valid && beat_side && side_write == 2'(e);

    rxb_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (write),
      .test_enable (scan_en),
      .clk_out     (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      data <= beat_data;
      tag  <= beat_tag;
    end

    assign side_data[e] = data;
    assign side_tag[e]  = tag;
  end

  logic [255:0] main_oldest_data;
  tag_t         main_oldest_tag;
  logic [255:0] side_oldest_data;
  tag_t         side_oldest_tag;

  always_comb begin
    main_oldest_data = '0;
    main_oldest_tag  = '0;
    side_oldest_data = '0;
    side_oldest_tag  = '0;
    for (int e = 0; e < MAIN_DEPTH; e++) begin
      main_oldest_data = main_oldest_data | ({256{main_read == 2'(e)}} & main_data[e]);
      main_oldest_tag  = main_oldest_tag | ({$bits(tag_t){main_read == 2'(e)}} & main_tag[e]);
    end
    for (int e = 0; e < SIDE_DEPTH; e++) begin
      side_oldest_data = side_oldest_data | ({256{side_read == 2'(e)}} & side_data[e]);
      side_oldest_tag  = side_oldest_tag | ({$bits(tag_t){side_read == 2'(e)}} & side_tag[e]);
    end
  end

  // Wait queues, one entry a message from grant until its first beat is taken: one for the
  // main path and one for the side slot. A side entry also counts the main messages granted
  // before it and not yet taken.
  logic [7:0][1:0]      main_waiting;
  logic [7:0][1:0][1:0] main_waiting_stream;
  logic [7:0][1:0][3:0] main_waiting_number;
  logic [7:0][1:0]      main_waiting_next;
  logic [2:0]           main_wait_head;
  logic [2:0]           main_wait_after;
  logic [2:0]           main_wait_tail;
  logic                 main_wait_pop;
  logic [3:0][1:0]      waiting;
  logic [3:0][1:0][1:0] waiting_stream;
  logic [3:0][1:0][3:0] waiting_number;
  logic [3:0][2:0]      waiting_ahead;
  logic [3:0][1:0]      waiting_next;
  logic [1:0]           wait_head;
  logic [1:0]           wait_after;
  logic [1:0]           wait_tail;
  logic                 wait_pop;
  logic [2:0]           main_open;
  logic                 main_done;

  // Reports of accepted last beats, taken here from the other streams' heads and readies. They
  // equal those streams' own done registers, and being registered beside the waits they keep
  // the wire across the die ahead of the register rather than ahead of the compares. The
  // control clock may be off while another stream takes, so they run on the free clock.
  logic [3:0]      seen_valid;
  logic [3:0][3:0] seen_number;

  always_ff @(posedge clk) begin
    if (reset) begin
      seen_valid <= '0;
    end else begin
      seen_valid <= last_valid_all & ready_all;
    end
    seen_number <= last_number_all;
  end

  // A wait pushed at a grant is taken as the queue showed it, which may name a message whose
  // last beat was reported in that very cycle. That report is kept a cycle longer and ends
  // such a wait in the cycle after its push, before its message can reach the head.
  logic [3:0]      seen_before_valid;
  logic [3:0][3:0] seen_before_number;
  logic            pushed_main;
  logic            pushed_side;
  logic [2:0]      pushed_main_slot;
  logic [1:0]      pushed_side_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      seen_before_valid <= '0;
      pushed_main       <= 1'b0;
      pushed_side       <= 1'b0;
    end else begin
      seen_before_valid <= seen_valid;
      pushed_main       <= wait_push && !wait_side;
      pushed_side       <= wait_push && wait_side;
    end
    seen_before_number <= seen_number;
    pushed_main_slot   <= main_wait_tail;
    pushed_side_slot   <= wait_tail;
  end

  // A wait ends when the stream it names reports the message number it waits for. Each report is
  // compared on its own and the named stream is picked after the compare.
  function automatic logic wait_ends(logic [1:0] stream, logic [3:0] number, logic [3:0] report_valid,
                                     logic [3:0][3:0] report_number);
    logic [3:0] named;
    logic [3:0] reported;

    for (int s = 0; s < 4; s++) begin
      named[s]    = stream == 2'(s);
      reported[s] = report_valid[s] && report_number[s] == number;
    end
    return |(named & reported);
  endfunction

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      for (int j = 0; j < 2; j++) begin
        main_waiting_next[w][j] = main_waiting[w][j]
                               && !wait_ends(main_waiting_stream[w][j], main_waiting_number[w][j], seen_valid,
                                             seen_number)
                               && !(pushed_main && pushed_main_slot == 3'(w)
                                    && wait_ends(main_waiting_stream[w][j], main_waiting_number[w][j],
                                                 seen_before_valid, seen_before_number));
      end
    end
    for (int w = 0; w < 4; w++) begin
      for (int j = 0; j < 2; j++) begin
        waiting_next[w][j] = waiting[w][j]
                          && !wait_ends(waiting_stream[w][j], waiting_number[w][j], seen_valid, seen_number)
                          && !(pushed_side && pushed_side_slot == 2'(w)
                               && wait_ends(waiting_stream[w][j], waiting_number[w][j], seen_before_valid,
                                            seen_before_number));
      end
    end
  end

  always_ff @(posedge clk_control) begin
    if (reset) begin
      main_waiting   <= '0;
      main_wait_head <= '0;
      main_wait_tail <= '0;
      waiting        <= '0;
      wait_head      <= '0;
      wait_tail      <= '0;
      main_open      <= '0;
    end else begin
      main_waiting <= main_waiting_next;
      waiting      <= waiting_next;
      for (int w = 0; w < 4; w++) begin
        if (main_done && waiting_ahead[w] != '0) begin
          waiting_ahead[w] <= waiting_ahead[w] - 3'd1;
        end
      end
      if (wait_push && !wait_side) begin
        main_waiting[main_wait_tail]        <= wait_valid;
        main_waiting_stream[main_wait_tail] <= wait_stream;
        main_waiting_number[main_wait_tail] <= wait_number;
        main_wait_tail                      <= main_wait_tail + 3'd1;
      end
      if (wait_push && wait_side) begin
        waiting[wait_tail]        <= wait_valid;
        waiting_stream[wait_tail] <= wait_stream;
        waiting_number[wait_tail] <= wait_number;
        waiting_ahead[wait_tail]  <= main_open - 3'(main_done);
        wait_tail                 <= wait_tail + 2'd1;
      end
      main_open <= main_open + 3'(wait_push && !wait_side) - 3'(main_done);
      if (main_wait_pop) begin
        main_wait_head <= main_wait_after;
      end
      if (wait_pop) begin
        wait_head <= wait_after;
      end
    end
  end

  assign main_wait_after = main_wait_head + 3'd1;
  assign wait_after      = wait_head + 2'd1;

  // Streams that must take now to release an entry
  // A wait left open by the reports can still end in this cycle if the stream it names shows the
  // awaited message's last beat as valid. Both terms come from registers alone.
  function automatic logic [4:0] release_terms(logic [1:0] entry_waiting, logic [1:0][1:0] entry_stream,
                                               logic [1:0][3:0] entry_number, logic [3:0] report_valid,
                                               logic [3:0][3:0] report_number, logic [3:0] head_valid,
                                               logic [3:0][3:0] head_number_all);
    logic       pending;
    logic       showing;
    logic       stuck;
    logic [3:0] takes;

    stuck = 1'b0;
    takes = '0;
    for (int j = 0; j < 2; j++) begin
      pending = entry_waiting[j] && !wait_ends(entry_stream[j], entry_number[j], report_valid, report_number);
      showing = wait_ends(entry_stream[j], entry_number[j], head_valid, head_number_all);
      stuck   = stuck || (pending && !showing);
      for (int s = 0; s < 4; s++) begin
        takes[s] = takes[s] || (pending && entry_stream[j] == 2'(s));
      end
    end
    return {stuck, takes};
  endfunction

  // Head register
  // It is full from its load until its beat is taken, and valid once the waits of a main
  // first beat have ended. A side beat is loaded only once it is released.
  logic head_full;
  logic head_side;
  tag_t head_tag;
  logic head_free;
  logic take;

  assign take      = mem_valid && mem_ready;
  assign head_free = !head_full || take;
  assign main_take = take && !head_side;
  assign side_take = take && head_side;
  assign main_done = main_take && head_tag.last;

  // Waits of a main first beat at the head, and of the next one to load. While the head holds
  // a main first beat, the next one is the entry after it. All are read from the registers
  // before the compare.
  logic            main_first_held;
  logic            head_stuck;
  logic [3:0]      head_takes;
  logic            after_stuck;
  logic [3:0]      after_takes;
  logic            next_stuck;
  logic [3:0]      next_takes;

  assign main_first_held = head_full && !head_side && head_tag.first;

  assign {head_stuck, head_takes}   = release_terms(main_waiting[main_wait_head], main_waiting_stream[main_wait_head],
                                                    main_waiting_number[main_wait_head], seen_valid,
                                                    seen_number, last_valid_all, last_number_all);
  assign {after_stuck, after_takes} = release_terms(main_waiting[main_wait_after], main_waiting_stream[main_wait_after],
                                                    main_waiting_number[main_wait_after], seen_valid,
                                                    seen_number, last_valid_all, last_number_all);
  assign next_stuck = main_first_held ? after_stuck : head_stuck;
  assign next_takes = main_first_held ? after_takes : head_takes;

  // Held message next in the side slot, likewise the entry after a side first beat at the head
  logic [1:0]      candidate;
  logic            candidate_stuck;
  logic [3:0]      candidate_takes;
  logic            ahead_clear;

  assign candidate = head_full && head_side && head_tag.first ? wait_after : wait_head;
  assign {candidate_stuck, candidate_takes} = release_terms(waiting[candidate], waiting_stream[candidate],
                                                            waiting_number[candidate], seen_valid,
                                                            seen_number, last_valid_all, last_number_all);

  // Main messages granted before it must be taken first, since some of them may be of its own
  // host. The one whose last beat stands at the head is taken before the head is free.
  assign ahead_clear = waiting_ahead[candidate] == '0
                    || waiting_ahead[candidate] == 3'd1 && head_full && !head_side && head_tag.last;

  // Path of the next beat
  // A message is sent whole, so after a beat that is not the last the path stays. A held
  // message is chosen while it can be released in this cycle. While main messages are granted
  // and not yet taken, a release that waits on a stream whose ready was low in the cycle before
  // gives way to them, so a long stall elsewhere neither stops this stream nor delays a main
  // beat on its way.
  logic       open_main;
  logic       open_side;
  logic [3:0] ready_before;
  logic       main_empty;
  logic       side_empty;
  logic       armed;
  logic       pick_side;
  logic [3:0] ready_other;
  logic       released;

  assign main_empty  = main_count == 3'd0;
  assign side_empty  = side_count == 3'd0;
  assign ready_other = ready_all | 4'(1 << STREAM);
  assign armed       = !candidate_stuck && ahead_clear
                    && (main_open == '0 || &(~candidate_takes | ready_before | 4'(1 << STREAM)));
  assign pick_side   = open_side || !open_main && !side_empty && armed;
  assign released    = !candidate_stuck && ahead_clear && &(~candidate_takes | ready_other);

  // Loads of the head
  // The source is picked from registers, and the late readies and beat valid only decide
  // whether it is loaded.
  logic from_side;
  logic from_main;
  logic from_beat_main;
  logic from_beat_side;
  logic load;
  logic to_main;
  logic to_side;
  tag_t next_tag;
  logic clk_head;

  assign from_side      = head_free && pick_side && !side_empty && (open_side || released);
  assign from_main      = head_free && !pick_side && !main_empty;
  assign from_beat_main = head_free && !pick_side && main_empty && beat_valid && !beat_side;
  assign from_beat_side = head_free && side_empty && beat_valid && beat_side
                       && (open_side || !open_main && main_empty && released);
  assign load           = from_side || from_main || from_beat_main || from_beat_side;
  assign to_main        = beat_valid && !beat_side && !from_beat_main;
  assign to_side        = beat_valid && beat_side && !from_beat_side;
  assign main_wait_pop  = main_take && head_tag.first;
  assign wait_pop       = side_take && head_tag.first;

  always_comb begin
    if (pick_side && !side_empty) begin
      next_tag = side_oldest_tag;
    end else if (!pick_side && !main_empty) begin
      next_tag = main_oldest_tag;
    end else begin
      next_tag = beat_tag;
    end
  end

  rxb_clock_gate u_head_gate (
    .clk_in      (clk),
    .enable      (head_free && (!main_empty || !side_empty || beat_valid)),
    .test_enable (scan_en),
    .clk_out     (clk_head)
  );

  always_ff @(posedge clk_head) begin
    if (pick_side && !side_empty) begin
      mem_data <= side_oldest_data;
    end else if (!pick_side && !main_empty) begin
      mem_data <= main_oldest_data;
    end else begin
      mem_data <= beat_data;
    end
  end

  always_ff @(posedge clk_control) begin
    if (reset) begin
      head_tag  <= '0;
      head_side <= 1'b0;
    end else if (load) begin
      head_tag  <= next_tag;
      head_side <= from_side || from_beat_side;
    end
  end

  assign mem_first = head_tag.first;
  assign mem_last  = head_tag.last;
  assign mem_host  = head_tag.host;
  assign mem_class = head_tag.class_id;

  // Stream valid
  // Worked out for both values of this stream's mem_ready, which picks between them last. The
  // other streams' readies pass one OR and one AND in each release before that pick. Keep both
  // short, because the paths from mem_ready are the top's tightest. A wait never names its own
  // stream, so this stream's bit of ready_other is held at 1.
  logic [1:0] valid_if;
  logic [1:0] full_if;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic free_if;
      logic side_if;
      logic main_if;
      logic first_if;

      free_if  = !head_full || mem_valid && r == 1;
      side_if  = pick_side && !side_empty && (open_side || released)
              || beat_valid && beat_side && side_empty && (open_side || !open_main && main_empty && released);
      main_if  = !pick_side && (!main_empty || beat_valid && !beat_side);
      first_if = main_empty ? beat_first : main_oldest_tag.first;

      full_if[r]  = head_full && !free_if || free_if && (side_if || main_if);
      valid_if[r] = head_full && !free_if && (mem_valid || !head_stuck && &(~head_takes | ready_other))
                 || free_if && (side_if || main_if && (!first_if || !next_stuck && &(~next_takes | ready_other)));
    end
  end

  always_ff @(posedge clk_control) begin
    if (reset) begin
      head_full <= 1'b0;
      mem_valid <= 1'b0;
    end else begin
      head_full <= mem_ready ? full_if[1] : full_if[0];
      mem_valid <= mem_ready ? valid_if[1] : valid_if[0];
    end
  end

  // Counts and the open message
  always_ff @(posedge clk_control) begin
    if (reset) begin
      main_count <= '0;
      main_write <= '0;
      main_read  <= '0;
      side_count <= '0;
      side_write <= '0;
      side_read  <= '0;
      open_main  <= 1'b0;
      open_side  <= 1'b0;
    end else begin
      main_count <= main_count + 3'(to_main) - 3'(from_main);
      side_count <= side_count + 3'(to_side) - 3'(from_side);
      if (to_main) begin
        main_write <= main_write + 2'd1;
      end
      if (from_main) begin
        main_read <= main_read + 2'd1;
      end
      if (to_side) begin
        side_write <= side_write == 2'(SIDE_DEPTH - 1) ? '0 : side_write + 2'd1;
      end
      if (from_side) begin
        side_read <= side_read == 2'(SIDE_DEPTH - 1) ? '0 : side_read + 2'd1;
      end
      if (load) begin
        open_main <= !next_tag.last && (from_main || from_beat_main);
        open_side <= !next_tag.last && (from_side || from_beat_side);
      end
    end
  end

  always_ff @(posedge clk) begin
    ready_before <= ready_all;
  end

  // Accepted messages
  assign last_valid  = mem_valid && head_tag.last;
  assign last_number = head_tag.number;

  always_ff @(posedge clk_control) begin
    if (reset) begin
      done_valid  <= 1'b0;
      done_number <= '0;
    end else begin
      done_valid  <= take && head_tag.last;
      done_number <= head_tag.number;
    end
  end

  // Control clock runs while anything is held or arrives
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b1;
    end else begin
      busy <= head_full || !main_empty || !side_empty || beat_valid || wait_push || waiting_next != '0
           || main_waiting_next != '0 || route_head != route_tail || wait_head != wait_tail
           || main_wait_head != main_wait_tail || done_valid || take;
    end
  end

  assign active = busy || beat_valid || wait_push || reset;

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
      assert (!(to_main && main_count == 3'(MAIN_DEPTH) && !from_main));
      assert (!(to_side && side_count == 3'(SIDE_DEPTH) && !from_side));
      assert (!(wait_push && route_tail + 3'd1 == route_head));
      assert (!(beat_valid && beat_first && route_head == route_tail));
      assert (!(wait_push && !wait_side && main_wait_tail + 3'd1 == main_wait_head));
      assert (!(main_take && head_tag.first && main_waiting_next[main_wait_head] != '0));
      assert (!(mem_valid && !head_full));
      assert (!(head_full && head_side && !mem_valid));
      assert (!(wait_push && wait_valid[0] && wait_stream[0] == STREAM));
      assert (!(wait_push && wait_valid[1] && wait_stream[1] == STREAM));
      assert (seen_valid == done_valid_all);
      for (int s = 0; s < 4; s++) begin
        assert (!seen_valid[s] || seen_number[s] == done_number_all[s]);
      end
      assert (!(from_side && !open_side && !side_oldest_tag.first));
      assert (!(from_main && !open_main && !main_oldest_tag.first));
      assert (!(open_main && (from_side || from_beat_side)));
      assert (!(open_side && (from_main || from_beat_main)));
      assert (!(side_take && head_tag.first && waiting_next[wait_head] != '0));
      assert (!(side_take && head_tag.first && waiting_ahead[wait_head] != '0));
      assert (!(wait_push && !wait_side && main_open == 3'd7));
    end
  end

  // Messages of this stream by arrival, to check that no first beat is taken before one of
  // an earlier message of its host that it must follow: the same class, or a posted write
  bit          pending [16];
  longint      pending_order [16];
  logic [2:0]  pending_host [16];
  logic [2:0]  pending_class [16];
  longint      arrivals = 0;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '{default: 1'b0};
    end else begin
      if (take && head_tag.first) begin
        for (int k = 0; k < 16; k++) begin
          assert (!(pending[k] && 4'(k) != head_tag.number && pending_order[k] < pending_order[head_tag.number]
                    && pending_host[k] == head_tag.host
                    && (pending_class[k] == head_tag.class_id || pending_class[k] == 3'd0)))
            else $error("stream %0d: host %0d class %0d message passed an earlier one of class %0d", STREAM,
                        head_tag.host, head_tag.class_id, pending_class[k]);
        end
        pending[head_tag.number] <= 1'b0;
      end
      if (beat_valid && beat_first) begin
        assert (!pending[beat_tag.number]);
        pending[beat_tag.number]       <= 1'b1;
        pending_order[beat_tag.number] <= arrivals;
        pending_host[beat_tag.number]  <= beat_host;
        pending_class[beat_tag.number] <= beat_class;
        arrivals                       <= arrivals + 1;
      end
    end
  end
`endif

endmodule
