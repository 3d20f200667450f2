// Stream arbiters and output-buffer space
//
// Every host offers at most one message a cycle, for one stream, either from its
// descriptors or as a header parked at its SRAM output. Each stream picks one of the
// hosts that offer it, round robin, whenever it is idle or reading the last beat of
// its current message, and then holds that host until the message's last beat has
// been read. A beat is read only when the stream's output buffer has an entry free
// for it, counted from the read until the beat is taken. A message that may wait long
// for a message of another stream goes to the stream's side slot instead, whose room
// is reserved at grant and which serves one host at a time.
module rxb_sched (
  input  logic                 clk,
  input  logic                 reset,

  // Offers of the hosts
  input  logic [7:0]           offer_valid,
  input  logic [7:0]           offer_blocked,
  input  logic [7:0]           offer_parked,
  input  logic [7:0][1:0]      offer_stream,
  input  logic [7:0][1:0]      offer_length,
  input  logic [7:0][2:0]      offer_class,
  input  logic [7:0][1:0]      offer_wait_valid,
  input  logic [7:0][1:0][1:0] offer_wait_stream,
  input  logic [7:0][1:0][3:0] offer_wait_number,

  // Beats taken at the stream outputs, and the memory side's ready, in this cycle
  input  logic [3:0]           beat_taken,
  input  logic [3:0]           side_taken,
  input  logic [3:0]           done_valid,
  input  logic [3:0][3:0]      done_number,
  input  logic [3:0]           stream_ready,

  output logic [7:0]           grant,
  output logic [3:0]           space,
  output logic [3:0]           read_before,
  output logic [3:0]           stream_idle,
  output logic [3:0][3:0]      grant_number,

  // Waits of each new message, to its stream
  output logic [3:0]           wait_push,
  output logic [3:0]           wait_side,
  output logic [3:0][1:0]      wait_valid,
  output logic [3:0][1:0][1:0] wait_stream,
  output logic [3:0][1:0][3:0] wait_number
);

  localparam logic [2:0] ENTRIES    = 3'd4;
  localparam logic [2:0] SIDE_BEATS = 3'd3;

  // Offers that a stream in the given state can take, one bit per offer length. A busy stream
  // takes a new message only while it reads its last beat, and its fit is judged from one
  // length up, which wraps to 0 for a length of 3.
  function automatic logic [3:0] takes(logic busy, logic [1:0] beats, logic [2:0] free, logic ready);
    logic [3:0] fits;

    for (int n = 0; n < 4; n++) begin
      fits[n] = ready || free > 3'(n);
    end
    for (int n = 0; n < 4; n++) begin
      takes[n] = busy ? beats == 2'd1 && free != 3'd0 && fits[(n + 1) % 4] : fits[n];
    end
  endfunction

  function automatic logic [3:0] takes_parked(logic busy, logic [2:0] free, logic ready);
    for (int n = 0; n < 4; n++) begin
      takes_parked[n] = !busy && free != 3'd0 && (ready || free > 3'(n));
    end
  endfunction

  // Free entries and ready with which a stream takes a head of any length. The count never
  // exceeds ENTRIES, so its bit 2 marks an empty buffer.
  function automatic logic takes_any(logic [2:0] free, logic ready);
    return free != 3'd0 && (ready || free[2]);
  endfunction

  // Lowest set bit
  function automatic logic [7:0] lowest(logic [7:0] hosts);
    for (int h = 0; h < 8; h++) begin
      lowest[h] = hosts[h] && (hosts & ((8'd1 << h) - 8'd1)) == '0;
    end
  endfunction

  // Hosts above the lowest set bit
  function automatic logic [7:0] above(logic [7:0] hosts);
    for (int h = 0; h < 8; h++) begin
      above[h] = (hosts & ((8'd1 << h) - 8'd1)) != '0;
    end
  endfunction

  logic [3:0][7:0] stream_grant;

  // Waits that can last: on a stream whose ready was low in the cycle before, or on a stream
  // whose side slot holds messages of the same host. The awaited message may then be aside,
  // where it can itself wait on a stall.
  logic [3:0]       ready_last;
  logic [3:0][15:0] side_numbers;
  logic [3:0][7:0]  side_owners;
  logic [7:0]       wait_lasting;

  always_ff @(posedge clk) begin
    ready_last <= stream_ready;
  end

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      wait_lasting[h] = 1'b0;
      for (int j = 0; j < 2; j++) begin
        wait_lasting[h] = wait_lasting[h] || offer_wait_valid[h][j] && (!ready_last[offer_wait_stream[h][j]]
                                                                        || side_owners[offer_wait_stream[h][j]][h]);
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_stream
    logic       busy;
    logic [1:0] beats;
    logic [2:0] free;
    logic       read;
    logic       offered;
    logic       pick_parked;
    logic [7:0] request;
    logic [7:0] clean;
    logic [7:0] later;
    logic [7:0] pick;
    logic [1:0] pick_length;

    // Decisions of this cycle
    // What a grant needs of the stream's own state is decided in the cycle before and held
    // here, one bit per offer length, so a request only selects a bit by its length.
    logic [3:0] accept;
    logic [3:0] accept_parked;

    // Held offers and the side slot
    // A held offer goes aside when one of its waits can last and the stream's ready was high
    // in the cycle before. A short wait at the head of the main path costs a cycle or two, and
    // on a stalled stream a held message holds up nobody, so both take the main path as
    // before, and a stall fills the main path as it always did. A host that has messages aside
    // sends aside as well every later message that must follow them: those of their classes,
    // or all of them behind a posted write. Their own waits cannot show this, because a wait
    // never names its own stream.
    logic [2:0] side_free;
    logic [3:0] side_accept;
    logic [7:0] side_owner;
    logic [7:0] side_classes;   // one bit for each value of the class field
    logic       side_reading;
    logic [7:0] aside;
    logic [7:0] side_open;
    logic       pick_aside;
    logic       pick_parked_main;

    always_comb begin
      for (int h = 0; h < 8; h++) begin
        aside[h]     = wait_lasting[h] && ready_last[s]
                    || side_owner[h] && (side_classes[0] || side_classes[offer_class[h]]);
        side_open[h] = (side_owner == '0 || side_owner[h]) && side_accept[offer_length[h]];
      end
    end

    assign pick_aside        = (pick & aside) != '0;
    assign pick_parked_main = (pick & offer_parked & ~aside) != '0;

    // Space in the output buffer's main path. Beats that go aside are not counted.
    logic       room;
    logic [2:0] free_kept;
    logic [1:0][2:0] free_next;
    logic [1:0]      room_next;
    logic            side_next;

    assign read      = busy && space[s];
    assign free_kept = free - 3'(read && !side_reading);
    assign side_next = offered ? pick_aside : side_reading;

    // Both outcomes of a taken beat, which comes late from the memory side's ready
    for (genvar taken = 0; taken < 2; taken++) begin : g_taken
      assign free_next[taken] = (pick_parked_main ? free_kept - 3'd1 : free_kept) + 3'(taken);
      assign room_next[taken] = pick_parked_main ? free_kept + 3'(taken) != 3'd1 : free_kept + 3'(taken) != 3'd0;
    end

    // The read flag is kept in its own register because it fans out to every queue's read
    // logic across the die. A message going aside reads on whatever the main count says.
    always_ff @(posedge clk) begin
      if (reset) begin
        free         <= ENTRIES;
        room         <= 1'b1;
        space[s]     <= 1'b1;
        side_reading <= 1'b0;
      end else begin
        free         <= free_next[beat_taken[s]];
        room         <= room_next[beat_taken[s]];
        space[s]     <= side_next || room_next[beat_taken[s]];
        side_reading <= side_next;
      end
    end

    // Side slot room, reserved at grant and freed at each take. The room left after both
    // outcomes of a side take is worked out for every reservation, which the grant picks.
    logic [4:0]           reserve;
    logic [1:0][2:0]      side_free_next;
    logic [1:0][3:0]      side_accept_next;
    logic [2:0]           pick_class;
    logic [7:0]           pick_classes;

    always_comb begin
      reserve    = '0;
      reserve[0] = !pick_aside;
      pick_class = '0;
      for (int h = 0; h < 8; h++) begin
        for (int n = 0; n < 4; n++) begin
          reserve[n + 1] = reserve[n + 1] || pick[h] && aside[h] && offer_length[h] == 2'(n);
        end
        pick_class = pick_class | ({3{pick[h]}} & offer_class[h]);
      end
      pick_classes = 8'(1) << pick_class;
    end

    for (genvar taken = 0; taken < 2; taken++) begin : g_side_taken
      logic [4:0][2:0] left;
      logic [2:0]      free_after;
      logic [3:0]      accept_after;

      always_comb begin
        free_after   = '0;
        accept_after = '0;
        for (int k = 0; k < 5; k++) begin
          left[k]    = side_free + 3'(taken) - 3'(k);
          free_after = free_after | ({3{reserve[k]}} & left[k]);
          for (int n = 0; n < 4; n++) begin
            accept_after[n] = accept_after[n] || reserve[k] && left[k] > 3'(n);
          end
        end
      end

      assign side_free_next[taken]   = free_after;
      assign side_accept_next[taken] = accept_after;
    end

    assign side_owners[s] = side_owner;

    always_ff @(posedge clk) begin
      if (reset) begin
        side_free    <= SIDE_BEATS;
        side_accept  <= 4'((1 << SIDE_BEATS) - 1);
        side_owner   <= '0;
        side_classes <= '0;
      end else begin
        side_free   <= side_free_next[side_taken[s]];
        side_accept <= side_accept_next[side_taken[s]];
        if (offered && pick_aside) begin
          side_owner   <= pick;
          side_classes <= side_classes | pick_classes;
        end else if (side_free_next[side_taken[s]] == SIDE_BEATS) begin
          side_owner   <= '0;
          side_classes <= '0;
        end
      end
    end

    always_comb begin
      pick_length = '0;
      for (int h = 0; h < 8; h++) begin
        pick_length = pick_length | ({2{pick[h]}} & offer_length[h]);
      end
    end

    // A parked header is sent on from the SRAM output latch one cycle after its grant,
    // and one cycle later still when the stream read a beat in the cycle before, so that
    // no header overtakes a beat still on its way. A late header counts as such a beat.
    logic delayed;

    assign delayed = read_before[s] || pick_length != 2'd0;

    always_ff @(posedge clk) begin
      if (reset) begin
        read_before[s] <= 1'b0;
      end else begin
        read_before[s] <= read || (pick_parked && delayed);
      end
    end

    logic [7:0] single;
    logic [7:0] header_single;
    logic [7:0] header_alone;
    logic       pick_single;
    logic       pick_header_single;
    logic       pick_header_alone;

    // Grants after which the stream can take another message, decoded beside the pick: a
    // message of one beat, a parked header with one data beat and a parked header alone.
    // After any other grant the stream takes nothing in the next cycle.
    always_comb begin
      for (int h = 0; h < 8; h++) begin
        single[h]        = !offer_parked[h] && offer_length[h] == 2'd0;
        header_single[h] = offer_parked[h] && offer_length[h] == 2'd1;
        header_alone[h]  = offer_parked[h] && offer_length[h] == 2'd0;
      end
    end

    assign pick_single        = (pick & single) != '0;
    assign pick_header_single = (pick & header_single) != '0;
    assign pick_header_alone  = (pick & header_alone) != '0;

    // Grants that leave the stream at most two beats to read
    logic [7:0] short_message;
    logic [7:0] short_parked;
    logic       pick_short_message;
    logic       pick_short_parked;

    always_comb begin
      for (int h = 0; h < 8; h++) begin
        short_message[h] = !offer_parked[h] && offer_length[h] != 2'd2;
        short_parked[h]  = offer_parked[h] && offer_length[h] != 2'd3;
      end
    end

    assign pick_short_message = (pick & short_message) != '0;
    assign pick_short_parked  = (pick & short_parked) != '0;

    // While the memory side holds its ready low, a stream grants only a message whose beats
    // all fit in its output buffer. A host picked otherwise would wait there with its read
    // side held. The decisions take the ready from the pin, in their last stage.
    logic [1:0][1:0][3:0] accept_next;
    logic [1:0][1:0][3:0] accept_parked_next;
    logic [1:0][1:0]      idle_next;

    for (genvar taken = 0; taken < 2; taken++) begin : g_decide
      for (genvar ready = 0; ready < 2; ready++) begin : g_ready
        logic [2:0] free_held;
        logic [2:0] free_parked;
        logic       busy_held;
        logic [1:0] beats_held;

        assign free_held   = free_kept + 3'(taken);
        assign free_parked = free_kept - 3'(pick_parked_main) + 3'(taken);
        assign busy_held   = read ? beats != 2'd1 : busy;
        assign beats_held  = read ? beats - 2'd1 : beats;

        assign accept_next[taken][ready] =
            {4{!offered}} & takes(busy_held, beats_held, free_held, 1'(ready))
          | {4{pick_single}} & takes(1'b1, 2'd1, free_held, 1'(ready))
          | {4{pick_header_single}} & takes(1'b1, 2'd1, free_parked, 1'(ready))
          | {4{pick_header_alone}} & takes(1'b0, 2'd0, free_parked, 1'(ready));
        assign accept_parked_next[taken][ready] =
            {4{!offered}} & takes_parked(busy_held, free_held, 1'(ready))
          | {4{pick_header_alone}} & takes_parked(1'b0, free_parked, 1'(ready));
        assign idle_next[taken][ready] =
            (!offered && (!busy_held || beats_held != 2'd3) || pick_short_message) && takes_any(free_held, 1'(ready))
          || pick_short_parked && takes_any(free_parked, 1'(ready));
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        accept        <= '1;
        accept_parked <= '1;
      end else begin
        accept        <= accept_next[beat_taken[s]][stream_ready[s]];
        accept_parked <= accept_parked_next[beat_taken[s]][stream_ready[s]];
      end
    end

    // Round-robin pick among the hosts that offer this stream
    always_comb begin
      for (int h = 0; h < 8; h++) begin
        request[h] = offer_valid[h] && offer_stream[h] == 2'(s)
                     && (offer_parked[h] ? accept_parked[offer_length[h]] : accept[offer_length[h]])
                     && (!aside[h] || side_open[h]);
        clean[h]   = request[h] && !offer_blocked[h];
      end
    end

    // A message that waits for an unread message of another stream would hold this one
    // for long, so it is picked only when no other host offers one that can go soon.
    // The four candidates are found side by side and the first group that holds a host wins.
    logic [7:0] pick_round;

    always_comb begin
      if ((clean & later) != '0) begin
        pick_round = lowest(clean & later);
      end else if (clean != '0) begin
        pick_round = lowest(clean);
      end else if ((request & later) != '0) begin
        pick_round = lowest(request & later);
      end else begin
        pick_round = lowest(request);
      end
    end

    // A parked header is taken only by an idle stream, so a stream that other hosts keep
    // busy would pass it over at every last beat. A parked header whose turn it is in the
    // round holds the stream instead: nothing is granted until the header can be taken,
    // and then it is the first in turn. Its turn is found among the hosts that offer a
    // message that can go soon, with the same round as the pick. A held header that the
    // side slot cannot take now has no turn, or it would stop the stream for all.
    logic [7:0] parked_clean;
    logic [7:0] turn_hosts;
    logic [7:0] turn;
    logic       hold_turn;

    always_comb begin
      for (int h = 0; h < 8; h++) begin
        parked_clean[h] = offer_valid[h] && offer_stream[h] == 2'(s) && offer_parked[h] && !offer_blocked[h]
                       && (!aside[h] || side_open[h]);
      end
    end

    assign turn_hosts = clean | parked_clean;
    assign turn       = (turn_hosts & later) != '0 ? lowest(turn_hosts & later) : lowest(turn_hosts);
    assign hold_turn  = (turn & parked_clean & ~request) != '0;
    assign pick       = hold_turn ? '0 : pick_round;

    assign offered         = request != '0 && !hold_turn;
    assign stream_grant[s] = pick;
    assign pick_parked     = (pick & offer_parked) != '0;

    // Numbers of messages in the side slot until their last beat is reported taken. A message
    // aside can wait there while many others pass, so the next number skips them rather than
    // wrap onto one that a wait may still name.
    logic [3:0] number_next;

    always_comb begin
      number_next = grant_number[s] + 4'd1;
      for (int step = 15; step >= 1; step--) begin
        if (!side_numbers[s][4'(grant_number[s] + 4'(step))]) begin
          number_next = grant_number[s] + 4'(step);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        side_numbers[s] <= '0;
      end else begin
        for (int n = 0; n < 16; n++) begin
          if (offered && pick_aside && grant_number[s] == 4'(n)) begin
            side_numbers[s][n] <= 1'b1;
          end else if (done_valid[s] && done_number[s] == 4'(n)) begin
            side_numbers[s][n] <= 1'b0;
          end
        end
      end
    end

    // Message held on the stream
    always_ff @(posedge clk) begin
      if (reset) begin
        busy             <= 1'b0;
        beats            <= '0;
        later            <= '0;
        grant_number[s]  <= '0;
      end else if (pick_parked) begin
        busy             <= pick_length != 2'd0;
        beats            <= pick_length;
        later            <= above(pick);
        grant_number[s]  <= number_next;
      end else if (offered) begin
        busy             <= 1'b1;
        beats            <= pick_length + 2'd1;
        later            <= above(pick);
        grant_number[s]  <= number_next;
      end else if (read) begin
        busy             <= beats != 2'd1;
        beats            <= beats - 2'd1;
      end
    end

    // About to be free, decided in the cycle before like the grant decisions, so the queues'
    // offer choice reads a register. The flag is set only in states where the stream will
    // take a head of any length, because a queue keeps offering its choice until it is
    // granted. A stall that starts in the cycle of the offer can still refuse it once.
    always_ff @(posedge clk) begin
      if (reset) begin
        stream_idle[s] <= 1'b1;
      end else begin
        stream_idle[s] <= idle_next[beat_taken[s]][stream_ready[s]];
      end
    end

    // Waits of the new message
    logic [1:0]      pick_wait_valid;
    logic [1:0][1:0] pick_wait_stream;
    logic [1:0][3:0] pick_wait_number;

    always_comb begin
      pick_wait_valid  = '0;
      pick_wait_stream = '0;
      pick_wait_number = '0;
      for (int h = 0; h < 8; h++) begin
        pick_wait_valid  = pick_wait_valid | ({2{pick[h]}} & offer_wait_valid[h]);
        pick_wait_stream = pick_wait_stream | ({4{pick[h]}} & offer_wait_stream[h]);
        pick_wait_number = pick_wait_number | ({8{pick[h]}} & offer_wait_number[h]);
      end
    end

    // A wait whose message is reported taken in this cycle is ended by the output buffer
    assign wait_push[s]   = offered;
    assign wait_side[s]   = pick_aside;
    assign wait_valid[s]  = pick_wait_valid;
    assign wait_stream[s] = pick_wait_stream;
    assign wait_number[s] = pick_wait_number;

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
        assert (free <= ENTRIES);
        assert (room == (free != 3'd0));
        assert (space[s] == (side_reading || room));
        assert (!(read && !side_reading && free == 3'd0));
        assert (!(pick_parked && busy));
        assert (!(pick_parked_main && free == 3'd0));
        assert ($onehot0(pick));
        assert (side_free <= SIDE_BEATS);
        assert (!side_numbers[s][grant_number[s]]);
        assert ($countones(side_numbers[s]) <= 6);
        assert ($onehot0(side_owner));
        assert ((side_owner == '0) == (side_free == SIDE_BEATS));
        assert (side_owner != '0 || side_classes == '0);
        assert (!(pick_aside && side_owner != '0 && (pick & side_owner) == '0));
        assert (!(pick_aside && side_free <= 3'(pick_length)));
      end
    end

    // Decisions against the state that they were taken for, and the pick against its
    // plain form
    logic       ready_before;
    logic [3:0] fits;
    logic [7:0] open;
    logic [7:0] open_parked;
    logic [3:0] accept_plain;
    logic [3:0] accept_parked_plain;
    logic [7:0] request_plain;
    logic [7:0] side_open_plain;
    logic [7:0] chosen;
    logic [7:0] pick_later;
    logic [7:0] pick_any;

    always_ff @(posedge clk) begin
      if (reset) begin
        ready_before <= 1'b0;
      end else begin
        ready_before <= stream_ready[s];
      end
    end

    always_comb begin
      for (int n = 0; n < 4; n++) begin
        fits[n] = ready_before || free > 3'(n);
      end
      for (int h = 0; h < 8; h++) begin
        open[h]            = busy ? beats == 2'd1 && room && fits[offer_length[h] + 2'd1] : fits[offer_length[h]];
        open_parked[h]     = !busy && room && fits[offer_length[h]];
        side_open_plain[h] = (side_owner == '0 || side_owner[h]) && side_free > 3'(offer_length[h]);
      end
      for (int n = 0; n < 4; n++) begin
        accept_plain[n]        = busy ? beats == 2'd1 && room && fits[(n + 1) % 4] : fits[n];
        accept_parked_plain[n] = !busy && room && fits[n];
      end
    end

    always_comb begin
      for (int h = 0; h < 8; h++) begin
        request_plain[h] = offer_valid[h] && offer_stream[h] == 2'(s) && (offer_parked[h] ? open_parked[h] : open[h])
                        && (!aside[h] || side_open_plain[h]);
      end
    end

    // A hold: some parked header that the stream cannot take yet offers a message that can
    // go soon, and no such offer of the request comes before it in the round
    logic [7:0] waiting;
    logic [7:0] ahead;
    logic       turn_held;

    always_comb begin
      turn_held = 1'b0;
      for (int h = 0; h < 8; h++) begin
        waiting[h] = offer_valid[h] && offer_stream[h] == 2'(s) && offer_parked[h] && !offer_blocked[h] && !request[h]
                  && (!aside[h] || side_open_plain[h]);
      end
      for (int h = 0; h < 8; h++) begin
        // Hosts ahead of host h in the round: those of the later set below it, or, for a
        // host outside the later set, every host of the later set and those below it
        for (int g = 0; g < 8; g++) begin
          ahead[g] = later[h] ? later[g] && g < h : later[g] || g < h;
        end
        turn_held = turn_held || waiting[h] && (clean & ahead) == '0 && (waiting & ahead) == '0;
      end
    end

    assign chosen     = clean != '0 ? clean : request;
    assign pick_later = (chosen & later) & ~((chosen & later) - 8'd1);
    assign pick_any   = chosen & ~(chosen - 8'd1);

    always_ff @(posedge clk) begin
      if (reset_seen && !reset) begin
        assert (accept == accept_plain);
        assert (accept_parked == accept_parked_plain);
        assert (request == request_plain);
        assert (pick == (turn_held ? '0 : (chosen & later) != '0 ? pick_later : pick_any));
        assert (stream_idle[s] == ((!busy || beats != 2'd3) && room && (ready_before || free == ENTRIES)));
        for (int n = 0; n < 4; n++) begin
          assert (side_accept[n] == (side_free > 3'(n)));
        end
        assert (!(stream_idle[s] && (!busy || beats == 2'd1)) || accept == '1);
        assert (!(stream_idle[s] && !busy) || accept_parked == '1);
      end
    end
`endif
  end

  // A host offers one stream, so at most one stream grants it
  always_comb begin
    grant = '0;
    for (int s = 0; s < 4; s++) begin
      grant = grant | stream_grant[s];
    end
  end

endmodule
