// Output buffer of one memory-side stream
//
// Beats from the crossbar enter a head register, which drives the stream pins, or
// queue behind it in three more entries. The scheduler reserves an entry for
// every beat it reads, so the buffer never overflows and mem_ready only has to pick
// between holding the head and loading the next beat. The first beat of a message
// is held back until the messages of other streams that it must follow have had
// their last beat accepted, as listed for it at grant in a small wait queue. The
// buffers see each other's heads, so a follower is valid in the cycle after the take
// of its predecessor's last beat.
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

  // Waits of a message granted on this stream
  input  logic             wait_push,
  input  logic [1:0]       wait_valid,
  input  logic [1:0][1:0]  wait_stream,
  input  logic [1:0][3:0]  wait_number,

  // Accepted last beats of every stream
  input  logic [3:0]       done_valid_all,
  input  logic [3:0][3:0]  done_number_all,

  output logic             done_valid,
  output logic [3:0]       done_number,
  output logic             take,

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

  localparam int DEPTH = 3;

  typedef struct packed {
    logic       first;
    logic       last;
    logic [2:0] host;
    logic [2:0] class_id;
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

  // Buffer entries behind the head
  tag_t                    entry_tag [DEPTH];
  logic [DEPTH-1:0][255:0] entry_data;
  logic [1:0]              write_slot;
  logic [1:0]              read_slot;
  logic [2:0]              count;
  logic                    empty;
  tag_t                    beat_tag;

  assign beat_tag = '{first: beat_first, last: beat_last, host: beat_host, class_id: beat_class};
  assign empty    = count == 3'd0;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic write;
    logic clk_entry;

    assign write = beat_valid && write_slot == 2'(e);

    rxb_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (write),
      .test_enable (scan_en),
      .clk_out     (clk_entry)
    );

    logic [255:0] data;
    tag_t         tag;

    always_ff @(posedge clk_entry) begin
      data <= beat_data;
      tag  <= beat_tag;
    end

    assign entry_data[e] = data;
    assign entry_tag[e]  = tag;
  end

  // Head register
  logic head_full;
  logic head_free;
  logic from_buffer;
  logic from_beat;
  logic to_buffer;
  tag_t head_tag;
  tag_t next_tag;
  logic clk_head;

  assign take        = mem_valid && mem_ready;
  assign head_free   = !head_full || take;
  assign from_buffer = head_free && !empty;
  assign from_beat   = head_free && empty && beat_valid;
  assign to_buffer   = beat_valid && !(head_free && empty);

  rxb_clock_gate u_head_gate (
    .clk_in      (clk),
    .enable      (from_buffer || from_beat),
    .test_enable (scan_en),
    .clk_out     (clk_head)
  );

  logic [255:0] oldest_data;
  tag_t         oldest_tag;

  always_comb begin
    oldest_data = '0;
    oldest_tag  = '0;
    for (int e = 0; e < DEPTH; e++) begin
      oldest_data = oldest_data | ({256{read_slot == 2'(e)}} & entry_data[e]);
      oldest_tag  = oldest_tag | ({8{read_slot == 2'(e)}} & entry_tag[e]);
    end
  end

  always_ff @(posedge clk_head) begin
    mem_data <= empty ? beat_data : oldest_data;
  end

  assign next_tag = empty ? beat_tag : oldest_tag;

  always_ff @(posedge clk_control) begin
    if (reset) begin
      head_tag <= '0;
    end else if (from_buffer || from_beat) begin
      head_tag <= next_tag;
    end
  end

  assign mem_first = head_tag.first;
  assign mem_last  = head_tag.last;
  assign mem_host  = head_tag.host;
  assign mem_class = head_tag.class_id;

  always_ff @(posedge clk_control) begin
    if (reset) begin
      head_full  <= 1'b0;
      count      <= '0;
      write_slot <= '0;
      read_slot  <= '0;
    end else begin
      if (head_free) begin
        head_full <= !empty || beat_valid;
      end
      count <= count + 3'(to_buffer) - 3'(from_buffer);
      if (to_buffer) begin
        write_slot <= write_slot == 2'(DEPTH - 1) ? '0 : write_slot + 2'd1;
      end
      if (from_buffer) begin
        read_slot <= read_slot == 2'(DEPTH - 1) ? '0 : read_slot + 2'd1;
      end
    end
  end

  // Wait queue, one entry a message from grant until its first beat is taken
  logic [7:0][1:0]      waiting;
  logic [7:0][1:0][1:0] waiting_stream;
  logic [7:0][1:0][3:0] waiting_number;
  logic [7:0][1:0]      waiting_next;
  logic [2:0]           wait_head;
  logic [2:0]           wait_after;
  logic [2:0]           wait_tail;
  logic                 wait_pop;

  assign wait_pop   = take && head_tag.first;
  assign wait_after = wait_head + 3'd1;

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
        waiting_next[w][j] = waiting[w][j]
                          && !wait_ends(waiting_stream[w][j], waiting_number[w][j], seen_valid, seen_number);
      end
    end
  end

  // Waits of the head entry and the one after it
  // Both entries are read from the registers before the reports are compared, and the pop picks
  // between them last.
  logic [1:0]      head_waiting;
  logic [1:0][1:0] head_stream;
  logic [1:0][3:0] head_number;
  logic [1:0]      after_waiting;
  logic [1:0][1:0] after_stream;
  logic [1:0][3:0] after_number;

  assign head_waiting  = waiting[wait_head];
  assign head_stream   = waiting_stream[wait_head];
  assign head_number   = waiting_number[wait_head];
  assign after_waiting = waiting[wait_after];
  assign after_stream  = waiting_stream[wait_after];
  assign after_number  = waiting_number[wait_after];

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

  logic            head_stuck;
  logic [3:0]      head_takes;
  logic            after_stuck;
  logic [3:0]      after_takes;

  assign {head_stuck, head_takes}   = release_terms(head_waiting, head_stream, head_number, seen_valid,
                                                    seen_number, last_valid_all, last_number_all);
  assign {after_stuck, after_takes} = release_terms(after_waiting, after_stream, after_number, seen_valid,
                                                    seen_number, last_valid_all, last_number_all);

  // Queue with and without a push
  // The push arrives late from the scheduler, so it only selects between the two.
  logic [7:0][1:0]      waiting_pushed;
  logic [7:0][1:0][1:0] stream_pushed;
  logic [7:0][1:0][3:0] number_pushed;

  always_comb begin
    waiting_pushed            = waiting_next;
    stream_pushed             = waiting_stream;
    number_pushed             = waiting_number;
    waiting_pushed[wait_tail] = wait_valid;
    stream_pushed[wait_tail]  = wait_stream;
    number_pushed[wait_tail]  = wait_number;
  end

  always_ff @(posedge clk_control) begin
    if (reset) begin
      waiting   <= '0;
      wait_head <= '0;
      wait_tail <= '0;
    end else begin
      waiting <= wait_push ? waiting_pushed : waiting_next;
      if (wait_push) begin
        wait_tail <= wait_tail + 3'd1;
      end
      if (wait_pop) begin
        wait_head <= wait_after;
      end
    end
  end

  always_ff @(posedge clk_control) begin
    if (wait_push) begin
      waiting_stream <= stream_pushed;
      waiting_number <= number_pushed;
    end
  end

  // Stream valid
  // The valid is worked out for both values of this stream's mem_ready, which picks between
  // them last. The other streams' readies pass one OR and one AND before that pick. Keep both
  // short, because the paths from mem_ready are the top's tightest. A wait never names its own
  // stream, so this stream's bit of ready_other is held at 1 to keep its ready out of the AND.
  logic [3:0] ready_other;
  logic [1:0] valid_if;

  assign ready_other = ready_all | 4'(1 << STREAM);

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic       free_if;
      logic       pop_if;
      logic       full_if;
      logic       first_if;
      logic       stuck_if;
      logic [3:0] takes_if;

      free_if     = !head_full || (mem_valid && r == 1);
      pop_if      = mem_valid && r == 1 && head_tag.first;
      full_if     = free_if ? (!empty || beat_valid) : 1'b1;
      first_if    = free_if ? next_tag.first : head_tag.first;
      stuck_if    = pop_if ? after_stuck : head_stuck;
      takes_if    = {4{full_if && first_if}} & (pop_if ? after_takes : head_takes);
      valid_if[r] = full_if && (!first_if || !stuck_if) && &(~takes_if | ready_other);
    end
  end

  always_ff @(posedge clk_control) begin
    if (reset) begin
      mem_valid <= 1'b0;
    end else begin
      mem_valid <= mem_ready ? valid_if[1] : valid_if[0];
    end
  end

  // Accepted beats and messages
  logic [3:0] accepted;

  assign last_valid  = mem_valid && head_tag.last;
  assign last_number = accepted;

  always_ff @(posedge clk_control) begin
    if (reset) begin
      accepted    <= '0;
      done_valid  <= 1'b0;
      done_number <= '0;
    end else begin
      done_valid  <= take && head_tag.last;
      done_number <= accepted;
      if (take && head_tag.last) begin
        accepted <= accepted + 4'd1;
      end
    end
  end

  // Control clock runs while anything is held or arrives
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b1;
    end else begin
      busy <= head_full || !empty || beat_valid || wait_push || waiting_next != '0 || wait_head != wait_tail
           || done_valid || take;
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
      assert (!(to_buffer && count == 3'(DEPTH) && !from_buffer));
      assert (!(wait_push && wait_tail + 3'd1 == wait_head));
      assert (!(wait_push && wait_valid[0] && wait_stream[0] == STREAM));
      assert (!(wait_push && wait_valid[1] && wait_stream[1] == STREAM));
      assert (seen_valid == done_valid_all);
      for (int s = 0; s < 4; s++) begin
        assert (!seen_valid[s] || seen_number[s] == done_number_all[s]);
      end
    end
  end
`endif

endmodule
