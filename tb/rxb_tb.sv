// Self-checking testbench of rxb_top
`timescale 1ns/1ps

module rxb_tb;
  import rxb_tb_pkg::*;

  // Pins

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [63:0] lane_clk = '0;
  logic [7:0] lane_rst_n = '1;
  wire [2047:0] rx_data;
  wire [63:0] rx_valid;
  wire [63:0] rx_start;
  wire [127:0] rx_sync;
  logic [7:0] pm_l1 = '0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [3:0] mem_ready = '0;

  wire [7:0] link_ack;
  wire [63:0] link_ack_seq;
  wire [7:0] link_retry;
  wire [7:0] link_credit;
  wire [23:0] link_credit_class;
  wire [7:0] link_error;
  wire [39:0] scan_out;
  wire mem0_valid, mem1_valid, mem2_valid, mem3_valid;
  wire [255:0] mem0_data, mem1_data, mem2_data, mem3_data;
  wire mem0_first, mem1_first, mem2_first, mem3_first;
  wire mem0_last, mem1_last, mem2_last, mem3_last;
  wire [2:0] mem0_host, mem1_host, mem2_host, mem3_host;
  wire [2:0] mem0_class, mem1_class, mem2_class, mem3_class;

  rxb_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .lane_clk          (lane_clk),
    .lane_rst_n        (lane_rst_n),
    .rx_data           (rx_data),
    .rx_valid          (rx_valid),
    .rx_start          (rx_start),
    .rx_sync           (rx_sync),
    .pm_l1             (pm_l1),
    .link_ack          (link_ack),
    .link_ack_seq      (link_ack_seq),
    .link_retry        (link_retry),
    .link_credit       (link_credit),
    .link_credit_class (link_credit_class),
    .link_error        (link_error),
    .mem0_valid        (mem0_valid),
    .mem0_ready        (mem_ready[0]),
    .mem0_data         (mem0_data),
    .mem0_first        (mem0_first),
    .mem0_last         (mem0_last),
    .mem0_host         (mem0_host),
    .mem0_class        (mem0_class),
    .mem1_valid        (mem1_valid),
    .mem1_ready        (mem_ready[1]),
    .mem1_data         (mem1_data),
    .mem1_first        (mem1_first),
    .mem1_last         (mem1_last),
    .mem1_host         (mem1_host),
    .mem1_class        (mem1_class),
    .mem2_valid        (mem2_valid),
    .mem2_ready        (mem_ready[2]),
    .mem2_data         (mem2_data),
    .mem2_first        (mem2_first),
    .mem2_last         (mem2_last),
    .mem2_host         (mem2_host),
    .mem2_class        (mem2_class),
    .mem3_valid        (mem3_valid),
    .mem3_ready        (mem_ready[3]),
    .mem3_data         (mem3_data),
    .mem3_first        (mem3_first),
    .mem3_last         (mem3_last),
    .mem3_host         (mem3_host),
    .mem3_class        (mem3_class),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  wire [3:0] stream_valid = {mem3_valid, mem2_valid, mem1_valid, mem0_valid};
  wire [3:0] stream_first = {mem3_first, mem2_first, mem1_first, mem0_first};
  wire [3:0] stream_last = {mem3_last, mem2_last, mem1_last, mem0_last};
  wire [255:0] stream_data [4] = '{mem0_data, mem1_data, mem2_data, mem3_data};
  wire [2:0] stream_host [4] = '{mem0_host, mem1_host, mem2_host, mem3_host};
  wire [2:0] stream_class [4] = '{mem0_class, mem1_class, mem2_class, mem3_class};

  // Settings

  string test_name = "random";
  int seed = 1;
  rxb_board board;
  rxb_host hosts [PORTS];
  rxb_random random;
  bit setup_done = 0;
  real lane_phase [64];
  int lane_skew [64];
  bit [63:0] lane_run = '1;

  // A plusarg +inject=NAME disturbs what the checkers see, to show that each check can fail
  string inject = "";
  int injected = 0;

  initial begin
    real period_ns;
    period_ns = 0.8888;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("inject=%s", inject));
    if ($value$plusargs("period_ns=%f", period_ns))
      period = period_ns;
    random = new(64'(seed) * 64'd977 + 64'd13);
    board = new();
    for (int p = 0; p < PORTS; p++) begin
      hosts[p] = new(p, board, 64'(seed) * 64'd7919 + 64'(test_name.len()));
      hosts[p].trace = $test$plusargs("trace");
    end
    for (int i = 0; i < 64; i++) begin
      lane_phase[i] = random.range(0, 3) * 0.25;
      lane_skew[i] = random.range(0, 1);
    end
    if (test_name == "skew")
      skew_lanes();
    setup_done = 1;
  end

  // Clocks

  initial begin
    longint edges;
    wait (setup_done);
    edges = 0;
    forever begin
      edges++;
      #(edges * period / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  for (genvar i = 0; i < 64; i++) begin : lane
    localparam int P = i / 8;
    localparam int L = i % 8;
    bit [31:0] noise;
    logic [31:0] word_data = '0;
    logic word_valid = 1'b0;
    logic word_start = 1'b0;
    logic [1:0] word_sync = '0;

    assign rx_data[32*i +: 32] = word_data;
    assign rx_valid[i] = word_valid;
    assign rx_start[i] = word_start;
    assign rx_sync[2*i +: 2] = word_sync;

    initial begin
      wait (setup_done);
      noise = 32'(i * 2654435761 + 1);
      #(lane_phase[i]);
      forever begin
        if (lane_run[i])
          lane_clk[i] = 1'b1;
        #0.5;
        lane_clk[i] = 1'b0;
        #0.5;
      end
    end

    // A lane sends the column that its skew asks for at this edge, if the host made it.
    // The word changes 100 ps after the edge, so gated lane clocks inside the design see the old one.
    always @(posedge lane_clk[i]) begin
      longint edge_index;
      longint wanted;
      lane_word_t word;
      rxb_word_list list;
      bit found;
      edge_index = longint'($realtime - lane_phase[i]);
      wanted = edge_index - lane_skew[i] - 1;
      found = 0;
      list = hosts[P].lanes[L];
      while (list.items.size() > 0 && list.items[0].index < wanted)
        void'(list.items.pop_front());
      if (list.items.size() > 0 && list.items[0].index == wanted) begin
        word = list.items.pop_front();
        found = 1;
        hosts[P].mark_sent(word.send_low);
        hosts[P].mark_sent(word.send_high);
      end
      noise = noise ^ (noise << 13);
      noise = noise ^ (noise >> 17);
      noise = noise ^ (noise << 5);
      word_valid <= #0.1 found;
      word_data <= #0.1 found ? word.data : noise;
      word_start <= #0.1 found ? word.start : noise[3] & noise[9];
      word_sync <= #0.1 found ? word.sync : noise[5:4];
    end
  end

  // Host columns, one per nanosecond
  initial begin
    wait (setup_done);
    forever begin
      #1.0;
      for (int p = 0; p < PORTS; p++)
        hosts[p].produce(longint'($realtime));
    end
  end

  // Core-side monitor

  localparam int PORT_LIVE = 0;
  localparam int PORT_QUIET = 1;
  localparam int PORT_IGNORED = 2;

  bit judge = 0;
  bit [7:0] lane_reset_pending = '0;
  int port_mode [PORTS];
  int ready_mode [STREAMS];
  int ready_percent [STREAMS];
  bit [3:0] ready_now = '0;
  bit [3:0] hold_valid = '0;
  logic [255:0] hold_data [STREAMS];
  logic [7:0] hold_side [STREAMS];
  rxb_message open_message [STREAMS];
  bit open_unknown [STREAMS];
  realtime valid_since [STREAMS];
  longint beats = 0;
  int credits_in_l1 [PORTS];
  bit [7:0] in_l1 = '0;
  realtime latency_worst = 0.0;
  bit measure_latency = 0;

  // Class turns, judged on first beats. A queue goes round from the class after its last grant,
  // so of two classes waiting for one free stream neither is granted twice in a row. One more
  // grant is allowed for a parked header, which is offered alone and leaves the round where it was.
  localparam int TURN_BOUND = 2;
  bit watch_turns = 0;
  int turn_pair [PORTS][2];
  int turn_class [PORTS];
  int turn_streak [PORTS];
  int turn_longest [PORTS];
  int turn_judged [PORTS];
  longint turn_beats [STREAMS];

  // Streams beside a stalled one. A message counts as queued LOADED_AFTER cycles after its
  // acknowledgement. It is ready for its stream when every predecessor (the message before it
  // in its class and the last posted write before it) has had its last beat taken, and it may
  // be held in its stream's side slot while a predecessor on another stream has not.
  localparam int LOADED_AFTER = 12;
  bit watch_stall = 0;
  int stall_stream = 0;
  bit [3:0] taken_now = '0;
  longint stall_beats [STREAMS];
  int stall_gap [STREAMS];
  int stall_gap_worst [STREAMS];
  int stall_gap_bound = STALL_GAP_BOUND;

  // Beats taken while log_beats is set, for the runs that judge their cycles
  typedef struct {
    longint cycle;
    int stream;
    int host;
    int class_id;
    bit first;
  } beat_record_t;
  bit log_beats = 0;
  beat_record_t beat_log [$];
  longint core_cycle = 0;

  // Cycles of one stream without a beat while committed messages of hosts other than idle_host
  // wait for it
  bit watch_idle = 0;
  int idle_stream = 0;
  int idle_host = 0;
  rxb_message idle_watched [$];
  int idle_cycles = 0;
  longint idle_first = -1;
  longint idle_last = -1;
  int idle_fewest_waiting = 0;
  int idle_most_waiting = 0;

  // The stream whose memory side stops taking beats once stall_after has been taken
  rxb_message stall_after = null;
  int stall_after_stream = 0;

  function automatic void check_link();
    for (int p = 0; p < PORTS; p++) begin
      if ($isunknown({link_ack[p], link_retry[p], link_credit[p], link_error[p]}))
        fail($sformatf("port %0d: unknown link output", p));
      if (port_mode[p] == PORT_IGNORED)
        continue;
      if (port_mode[p] == PORT_QUIET) begin
        if (link_ack[p] || link_retry[p] || link_credit[p])
          fail($sformatf("port %0d: link_ack, link_retry or link_credit while its link is in reset", p));
        continue;
      end
      if (link_ack[p] && hosts[p].trace && in_l1[p])
        $display("%0.3f ns  port %0d link_ack %0d", $realtime, p, link_ack_seq[8*p +: 8]);
      if (link_ack[p] && inject == "sequence" && p == 2 && injected < 1) begin
        injected++;
        hosts[p].on_ack(int'(link_ack_seq[8*p +: 8]) + 1);
      end
      else if (link_ack[p])
        hosts[p].on_ack(int'(link_ack_seq[8*p +: 8]));
      if (link_retry[p])
        hosts[p].on_retry(int'(link_ack_seq[8*p +: 8]));
      if (link_credit[p]) begin
        if (!hosts[p].open && board.outstanding(p, 1) > 40)
          fail($sformatf("port %0d reopened with %0d beats of its host still queued", p, board.outstanding(p, 1)));
        hosts[p].on_credit(int'(link_credit_class[3*p +: 3]));
        if (inject == "credit" && p == 1 && injected < 1 && hosts[p].state == LINK_RUN) begin
          injected++;
          hosts[p].credits[0]--;
        end
        if (in_l1[p])
          credits_in_l1[p]++;
      end
      if (link_error[p] && inject == "error" && p == 4 && injected < 1)
        injected++;
      else if (link_error[p])
        hosts[p].on_error();
      if (hosts[p].open && !lane_reset_pending[p] && link_ack_seq[8*p +: 8] !== 8'(hosts[p].good_number))
        fail($sformatf("port %0d: link_ack_seq %h, last good %0d", p, link_ack_seq[8*p +: 8],
                       hosts[p].good_number & 255));
    end
  endfunction

  function automatic void check_streams();
    bit taken [STREAMS];
    for (int s = 0; s < STREAMS; s++) begin
      if ($isunknown(stream_valid[s]))
        fail($sformatf("stream %0d: unknown valid", s));
      taken[s] = stream_valid[s] && ready_now[s];
      taken_now[s] = taken[s];
      if (hold_valid[s]) begin
        if (!stream_valid[s])
          fail($sformatf("stream %0d: valid fell before the beat was taken", s));
        else if (stream_data[s] !== hold_data[s]
                 || {stream_first[s], stream_last[s], stream_host[s], stream_class[s]} !== hold_side[s][7:0])
          fail($sformatf("stream %0d: outputs changed while valid waited for ready", s));
      end
      if (stream_valid[s] && !hold_valid[s] && valid_since[s] < 0)
        valid_since[s] = $realtime;
    end

    // First beats, with the ordering rules taken on the cycle of acceptance
    for (int s = 0; s < STREAMS; s++) begin
      rxb_message message;
      if (!taken[s] || !stream_first[s])
        continue;
      if (open_message[s] != null || open_unknown[s])
        fail($sformatf("stream %0d: first beat inside a message", s));
      for (int t = 0; t < STREAMS; t++) begin
        rxb_message other;
        if (t == s)
          continue;
        other = open_message[t];
        if (other != null && other.host == int'(stream_host[s]) && other.class_id == int'(stream_class[s]))
          fail($sformatf("stream %0d: a message of host %0d class %0d starts while stream %0d still carries %s", s,
                         stream_host[s], stream_class[s], t, board.describe(other)));
        if (taken[t] && stream_first[t] && stream_host[t] == stream_host[s] && stream_class[t] == stream_class[s]
            && t < s)
          fail($sformatf("streams %0d and %0d: two messages of host %0d class %0d accepted in one cycle (%h, %h)",
                         t, s, stream_host[s], stream_class[s], stream_data[t][127:0], stream_data[s][127:0]));
      end
      if (inject == "stream" && injected < 1 && stream_class[s] >= 3) begin
        injected++;
        message = board.match_first(int'(stream_host[s]), int'(stream_class[s]), (s + 1) % STREAMS, stream_data[s]);
      end
      else
        message = board.match_first(int'(stream_host[s]), int'(stream_class[s]), s, stream_data[s]);
      open_unknown[s] = message == null;
      open_message[s] = message;
      if (message != null && watch_turns)
        check_turn(message, s);
      if (message != null) begin
        board.check_posted(message, s);
        message.started = 1;
        message.beat = 0;
        message.first_valid = valid_since[s] - period;
        message.first_taken = $realtime;
        if (measure_latency) begin
          realtime first_end;
          realtime last_end;
          real latency;
          flit_times(message.header_flit, first_end, last_end);
          latency = (message.first_valid - last_end) / period - QUEUE_TO_STREAM;
          $display("latency of host %0d flit: %0.2f cycles", message.host, latency);
          if (latency > latency_worst)
            latency_worst = latency;
        end
      end
    end

    // Every beat
    for (int s = 0; s < STREAMS; s++) begin
      rxb_message message;
      if (!taken[s])
        continue;
      beats++;
      turn_beats[s]++;
      valid_since[s] = -1.0;
      if (log_beats) begin
        beat_record_t record;
        record.cycle = core_cycle;
        record.stream = s;
        record.host = int'(stream_host[s]);
        record.class_id = int'(stream_class[s]);
        record.first = stream_first[s];
        beat_log.push_back(record);
      end
      message = open_message[s];
      if (message == null) begin
        if (!open_unknown[s])
          fail($sformatf("stream %0d: beat outside a message", s));
        if (stream_last[s])
          open_unknown[s] = 0;
        continue;
      end
      if (int'(stream_host[s]) != message.host || int'(stream_class[s]) != message.class_id)
        fail($sformatf("stream %0d: host or class changed inside a message", s));
      if (inject == "data" && !stream_first[s] && injected < 1) begin
        injected++;
        message.data[message.beat - 1][5] ^= 1'b1;
      end
      if (!stream_first[s] && stream_data[s] !== message.data[message.beat - 1])
        fail($sformatf("stream %0d: data beat %0d of %s is %h", s, message.beat, board.describe(message),
                       stream_data[s][127:0]));
      if (stream_last[s] != (message.beat == message.length))
        fail($sformatf("stream %0d: last is %0d on beat %0d of %s", s, stream_last[s], message.beat,
                       board.describe(message)));
      message.beat++;
      if (stream_last[s] || message.beat > message.length) begin
        message.last_taken = $realtime;
        board.complete(message);
        open_message[s] = null;
      end
    end

    for (int s = 0; s < STREAMS; s++) begin
      hold_valid[s] = stream_valid[s] && !ready_now[s];
      hold_data[s] = stream_data[s];
      hold_side[s] = {stream_first[s], stream_last[s], stream_host[s], stream_class[s]};
    end
  endfunction

  // The pair of a host shares one stream, which keeps order, so its first beats show the
  // order of its grants. Up to four beats sit in the output buffer and three more in the read of
  // one message, so the first seven beats after the release may have been granted before it.
  function automatic void check_turn(rxb_message message, int stream);
    int host;
    int other;
    bit waiting;
    host = message.host;
    if (message.class_id != turn_pair[host][0] && message.class_id != turn_pair[host][1])
      return;
    if (turn_beats[stream] < 7) begin
      turn_class[host] = -1;
      return;
    end
    other = message.class_id == turn_pair[host][0] ? turn_pair[host][1] : turn_pair[host][0];
    waiting = 0;
    foreach (board.expected[host*CLASSES + other].items[i])
      if (!board.expected[host*CLASSES + other].items[i].started)
        waiting = 1;
    if (waiting && turn_class[host] >= 0)
      turn_judged[host]++;
    if (message.class_id == turn_class[host] && waiting)
      turn_streak[host]++;
    else
      turn_streak[host] = 1;
    turn_class[host] = message.class_id;
    if (turn_streak[host] > turn_longest[host])
      turn_longest[host] = turn_streak[host];
    if (turn_streak[host] == TURN_BOUND + 1)
      fail($sformatf("host %0d: class %0d granted %0d times in a row on stream %0d while class %0d waited at the head",
                     host, message.class_id, turn_streak[host], stream, other));
  endfunction

  // Hosts with a message ready for each stream, and hosts that may hold one in its side slot
  function automatic void ready_hosts(output bit [STREAMS-1:0][PORTS-1:0] ready,
                                      output bit [STREAMS-1:0][PORTS-1:0] held);
    realtime acked_by;
    acked_by = $realtime - cycles_to_ns(LOADED_AFTER);
    ready = '0;
    held = '0;
    for (int h = 0; h < PORTS; h++) begin
      rxb_message_list posted;
      posted = board.expected[h*CLASSES];
      for (int c = 0; c < CLASSES; c++) begin
        rxb_message_list list;
        list = board.expected[h*CLASSES + c];
        foreach (list.items[i]) begin
          rxb_message message;
          bit waits_here;
          bit waits_elsewhere;
          message = list.items[i];
          if (!message.acked || message.ack_time > acked_by)
            break;
          if (message.started || message.stream < 0)
            continue;
          waits_here = 0;
          waits_elsewhere = 0;
          if (i > 0) begin
            waits_here = 1;
            waits_elsewhere = list.items[i-1].stream != message.stream;
          end
          if (c != 0) begin
            for (int k = posted.items.size() - 1; k >= 0; k--) begin
              if (posted.items[k].arrival < message.arrival) begin
                waits_here = 1;
                waits_elsewhere |= posted.items[k].stream != message.stream;
                break;
              end
            end
          end
          if (!waits_here)
            ready[message.stream][h] = 1;
          if (waits_elsewhere)
            held[message.stream][h] = 1;
        end
      end
    end
  endfunction

  // A stream may go STALL_GAP_BOUND cycles without a beat while a host that holds nothing in
  // its side slot has a message ready for it. The slot takes one message, so of two hosts with
  // a ready message at least one holds nothing there.
  function automatic void sample_stall();
    bit [STREAMS-1:0][PORTS-1:0] ready;
    bit [STREAMS-1:0][PORTS-1:0] held;
    ready_hosts(ready, held);
    for (int s = 0; s < STREAMS; s++) begin
      if (s == stall_stream)
        continue;
      if (taken_now[s]) begin
        stall_beats[s]++;
        stall_gap[s] = 0;
      end
      else if ((ready[s] & ~held[s]) != '0 || $countones(ready[s]) >= 2) begin
        stall_gap[s]++;
        if (stall_gap[s] > stall_gap_worst[s])
          stall_gap_worst[s] = stall_gap[s];
        if (stall_gap[s] == stall_gap_bound + 1)
          fail($sformatf("stream %0d: no beat for %0d cycles while hosts %b have a message ready for it", s,
                         stall_gap[s], ready[s]));
      end
      else begin
        stall_gap[s] = 0;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    if (judge) begin
      check_link();
      check_streams();
      if (watch_stall)
        sample_stall();
      if (watch_idle)
        sample_idle();
      if (stall_after != null && stall_after.done) begin
        ready_mode[stall_after_stream] = 0;
        stall_after = null;
      end
      for (int p = 0; p < PORTS; p++)
        hosts[p].tick();
    end
    for (int s = 0; s < STREAMS; s++) begin
      case (ready_mode[s])
        0: ready_now[s] = 1'b0;
        1: ready_now[s] = 1'b1;
        default: ready_now[s] = random.chance(ready_percent[s]);
      endcase
    end
    // Inputs change 100 ps after the edge, because the design clocks its registers through gates
    mem_ready <= #0.1 ready_now;
  end

  // Steps shared by the runs

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void ready_all(int mode, int percent);
    for (int s = 0; s < STREAMS; s++) begin
      ready_mode[s] = mode;
      ready_percent[s] = percent;
    end
  endfunction

  function automatic void clear_streams();
    for (int s = 0; s < STREAMS; s++) begin
      open_message[s] = null;
      open_unknown[s] = 0;
      valid_since[s] = -1.0;
      hold_valid[s] = 0;
    end
  endfunction

  // The first column goes out on the next tick, so that every lane starts with the same word
  function automatic longint first_column();
    return longint'($floor($realtime)) + 1;
  endfunction

  function automatic void start_links();
    for (int p = 0; p < PORTS; p++)
      hosts[p].start_link(first_column());
  endfunction

  task automatic core_reset(int length);
    judge = 0;
    core_rst_n = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      hosts[p].link_reset();
      hosts[p].open = 0;
      hosts[p].limit = '{24, 16, 24, 32, 32};
      port_mode[p] = PORT_LIVE;
    end
    board.reset();
    clear_streams();
    cycles(length);
    #0.3;
    core_rst_n = 1'b1;
    start_links();
    clear_streams();
    judge = 1;
  endtask

  task automatic wait_open();
    for (int p = 0; p < PORTS; p++) begin
      int count;
      count = 0;
      while (!(hosts[p].state == LINK_RUN && hosts[p].open) && count < 800) begin
        cycles(1);
        count++;
      end
      if (count >= 800)
        fail($sformatf("port %0d did not open", p));
    end
  endtask

  function automatic void configure(int host, int offset, logic [31:0] data);
    hosts[0].send(hosts[0].make_config(host, offset, data, 0));
    if (offset < 16 || offset == 6'h12)
      board.latest[host] = config_write(board.latest[host], 6'(offset), data);
  endfunction

  task automatic settle_config();
    int count;
    count = 0;
    while (!hosts[0].config_done() && count < 2000) begin
      cycles(1);
      count++;
    end
    if (count >= 2000)
      fail("configuration writes were not acknowledged");
    cycles(30);
  endtask

  // Four ranges a host, each on its own stream
  function automatic void program_ranges(int host);
    for (int r = 0; r < 4; r++) begin
      configure(host, 4*r + 0, 32'h000100 * (r + 1) + 32'(host) * 16);
      configure(host, 4*r + 1, 8 + r);
      configure(host, 4*r + 2, 32'h800000 + 32'h1000 * host + 32'(r) * 64);
      configure(host, 4*r + 3, {29'b0, 2'((r + host) % 4), 1'b1});
    end
    configure(host, 6'h12, 32'(host % 4));
  endfunction

  function automatic void traffic(bit on);
    for (int p = 0; p < PORTS; p++)
      hosts[p].generate_on = on;
  endfunction

  task automatic drain();
    bit busy;
    int count;
    traffic(0);
    ready_all(1, 100);
    count = 0;
    do begin
      cycles(20);
      count += 20;
      busy = board.outstanding_all() > 0;
      for (int p = 0; p < PORTS; p++)
        if (hosts[p].state == LINK_RUN && !hosts[p].idle())
          busy = 1;
    end while (busy && count < 5000);
    if (busy)
      fail("the run did not drain");
    cycles(200);
  endtask

  task automatic finish();
    drain();
    for (int s = 0; s < STREAMS; s++)
      if (open_message[s] != null || open_unknown[s])
        fail($sformatf("stream %0d: message without its last beat", s));
    board.report_missing();
    for (int p = 0; p < PORTS; p++) begin
      if (hosts[p].state != LINK_RUN || port_mode[p] != PORT_LIVE)
        continue;
      if (!hosts[p].credits_full())
        fail($sformatf("port %0d: credits %p at the end, limits %p", p, hosts[p].credits, hosts[p].limit));
    end
    summary();
    verdict();
  endtask

  function automatic void summary();
    for (int p = 0; p < PORTS; p++)
      $display("port %0d: %0d acknowledgements, %0d retry requests, %0d link errors, %0d credits, %0d messages delivered",
               p, hosts[p].acks_seen, hosts[p].retries_seen, hosts[p].errors_seen, hosts[p].credits_returned,
               board.delivered[p]);
  endfunction

  function automatic void verdict();
    $display("%0s: %0d beats on the streams, %0d errors", test_name, beats, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    wait (setup_done);
    #40000.0;
    fail("watchdog expired");
    verdict();
  end

  // Lane reset of one port, with or without its lane clocks

  task automatic lane_reset(int p, int low_cycles, int clock_delay);
    realtime start;
    start = $realtime;
    lane_rst_n[p] = 1'b0;
    lane_reset_pending[p] = 1'b1;
    hosts[p].running = 0;
    if (clock_delay > 0)
      lane_run[8*p +: 8] = '0;
    cycles(6);
    port_mode[p] = PORT_QUIET;
    board.settle_reset(p, start);
    hosts[p].link_reset();
    cycles(low_cycles);
    #0.2;
    lane_rst_n[p] = 1'b1;
    port_mode[p] = PORT_LIVE;
    lane_reset_pending[p] = 1'b0;
    if (clock_delay > 0) begin
      cycles(clock_delay);
      lane_run[8*p +: 8] = '1;
    end
    hosts[p].start_link(first_column());
  endtask

  // L1 entry and exit of a set of ports

  task automatic enter_l1(bit [7:0] ports);
    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        hosts[p].stop_at_block = 1;
    cycles(30);
    for (int p = 0; p < PORTS; p++)
      if (ports[p] && hosts[p].trace)
        $display("%0.3f ns  port %0d enters L1, flits up to %0d sent, %0d acknowledged, %0d bytes waiting",
                 $realtime, p, hosts[p].next_number - 1, hosts[p].good_number, hosts[p].stream_bytes.size());
    pm_l1 = pm_l1 | ports;
    in_l1 = in_l1 | ports;
    cycles(12);
    if (hosts[0].trace)
      $display("%0.3f ns  lane clocks stop on %b", $realtime, ports);
    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        lane_run[8*p +: 8] = '0;
  endtask

  task automatic leave_l1(bit [7:0] ports);
    if (hosts[0].trace)
      $display("%0.3f ns  pm_l1 falls on %b", $realtime, ports);
    pm_l1 = pm_l1 & ~ports;
    cycles(10);
    if (hosts[0].trace)
      $display("%0.3f ns  lane clocks start on %b", $realtime, ports);
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p])
        continue;
      lane_run[8*p +: 8] = '1;
      hosts[p].stop_at_block = 0;
      hosts[p].running = 1;
      hosts[p].want_sds = 1;
      hosts[p].block_words = 0;
      hosts[p].retry_allowed_until = $realtime + cycles_to_ns(200);
      hosts[p].next_index = first_column();
    end
    in_l1 = in_l1 & ~ports;
  endtask

  // Runs

  // All ports at line rate with every stream ready. Utilisation is counted over a window after
  // the warm-up, and each stream's share of the beats is printed beside it.
  task automatic sustained(string figure);
    longint beats_before;
    longint stream_before [STREAMS];
    int window;
    real utilisation;
    string shares;
    for (int p = 0; p < PORTS; p++) begin
      hosts[p].skp_gap_min = 40;
      hosts[p].skp_gap_max = 60;
    end
    settle_config();
    traffic(1);
    cycles(400);
    window = 1500;
    beats_before = beats;
    stream_before = turn_beats;
    cycles(window);
    utilisation = 100.0 * (beats - beats_before) / (4.0 * window);
    shares = "";
    for (int s = 0; s < STREAMS; s++)
      shares = {shares, $sformatf(" %0.1f", 100.0 * (turn_beats[s] - stream_before[s]) / (beats - beats_before))};
    $display("share of the beats on streams 0 to 3 (%%):%0s", shares);
    $display("FIGURE %0s %0.1f", figure, utilisation);
    finish();
  endtask

  // Every CXL.mem address hits one of its host's four ranges, which target the four streams and
  // are used evenly, and IO_STREAM puts two hosts on each stream
  task automatic run_workload();
    int io_percent;
    int posted_percent;
    int miss_percent;
    io_percent = 15;
    posted_percent = 20;
    miss_percent = 0;
    void'($value$plusargs("io_percent=%d", io_percent));
    void'($value$plusargs("posted_percent=%d", posted_percent));
    void'($value$plusargs("miss_percent=%d", miss_percent));
    for (int p = 0; p < PORTS; p++) begin
      hosts[p].io_percent = io_percent;
      hosts[p].posted_percent = posted_percent;
      hosts[p].miss_percent = miss_percent;
    end
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    sustained("stream_util_pct");
  endtask

  // A quarter of the CXL.mem requests miss and go to stream 0
  task automatic run_hdm_miss();
    for (int p = 0; p < PORTS; p++) begin
      hosts[p].io_percent = 15;
      hosts[p].posted_percent = 20;
      hosts[p].miss_percent = 25;
    end
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    sustained("miss_stream_util_pct");
  endtask

  // Hosts 0 to 3 send CXL.mem alone, 70% of it to stream 1. Hosts 4 to 7 send 60% CXL.io with
  // 40% posted writes, all on stream 3, and CXL.mem evenly over the four streams.
  task automatic run_skewed();
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    for (int p = 0; p < PORTS; p++) begin
      if (p < 4) begin
        hosts[p].io_percent = 0;
        hosts[p].stream_weight = '{1, 7, 1, 1};
      end
      else begin
        hosts[p].io_percent = 60;
        hosts[p].posted_percent = 40;
        configure(p, 6'h12, 3);
      end
    end
    sustained("skewed_stream_util_pct");
  endtask

  // Host 0's posted write waits on stream 0, whose memory side takes nothing for STALL_CYCLES,
  // while host 0 goes on with requests for streams 1 to 3. The other hosts have no order with
  // host 0: hosts 1 and 5 use stream 1 alone, the others streams 2 and 3, so each of the three
  // streams is offered more than it can carry. Over the stall each of them must take a beat in
  // STALL_STREAM_USE_PCT of the cycles, within the gap bound of sample_stall.
  // +stall_followers=0 sends nothing of host 0 after the write.
  task automatic run_stream_stall();
    rxb_message posted;
    int followers;
    int count;
    real worst_use;
    int worst_gap;
    followers = 1;
    void'($value$plusargs("stall_followers=%d", followers));
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    for (int h = 1; h < PORTS; h++)
      configure(h, 6'h12, h == 1 || h == 5 ? 1 : 2 + h % 2);
    configure(0, 6'h12, 0);
    settle_config();
    for (int p = 0; p < PORTS; p++) begin
      hosts[p].skp_gap_min = 40;
      hosts[p].skp_gap_max = 60;
      hosts[p].miss_percent = 0;
      hosts[p].io_percent = 15;
      hosts[p].posted_percent = 30;
      hosts[p].stream_weight = p == 1 || p == 5 ? '{0, 1, 0, 0} : '{0, 0, 1, 1};
    end
    hosts[0].io_percent = 0;
    hosts[0].stream_weight = '{0, 1, 1, 1};
    for (int p = 1; p < PORTS; p++)
      hosts[p].generate_on = 1;
    cycles(300);

    // The posted write reaches the head of the stalled stream
    ready_mode[0] = 0;
    posted = hosts[0].make_header(0, 2, '0);
    posted.stream = 0;
    hosts[0].send(posted);
    hosts[0].generate_on = followers != 0;
    count = 0;
    while (valid_since[0] < 0 && count < 400) begin
      cycles(1);
      count++;
    end
    if (valid_since[0] < 0)
      fail("host 0: the posted write never reached stream 0");

    stall_stream = 0;
    for (int s = 0; s < STREAMS; s++) begin
      stall_beats[s] = 0;
      stall_gap[s] = 0;
      stall_gap_worst[s] = 0;
    end
    watch_stall = 1;
    cycles(STALL_CYCLES);
    watch_stall = 0;
    if (posted.started)
      fail("host 0: the posted write was taken while stream 0 stalled");

    worst_use = 100.0;
    worst_gap = 0;
    for (int s = 1; s < STREAMS; s++) begin
      real busy_percent;
      busy_percent = 100.0 * stall_beats[s] / STALL_CYCLES;
      $display("stream %0d: a beat in %0.1f%% of the stall's cycles, longest gap %0d cycles with a message ready", s,
               busy_percent, stall_gap_worst[s]);
      if (busy_percent < worst_use)
        worst_use = busy_percent;
      if (stall_gap_worst[s] > worst_gap)
        worst_gap = stall_gap_worst[s];
      if (busy_percent < STALL_STREAM_USE_PCT)
        fail($sformatf("stream %0d takes a beat in %0.1f%% of the cycles while stream 0 stalls", s, busy_percent));
    end
    $display("FIGURE stall_stream_use_pct %0.1f", worst_use);
    $display("FIGURE stall_gap_cycles %0d", worst_gap);
    finish();
  endtask

  // Host 2 sends M1 (class 3, stream 1), a posted write (stream 0) and M2 (class 3, stream 2),
  // with one of the three streams stalled for a while. M2 must follow both, which the
  // ordering checks judge on the accepted beats.
  task automatic run_ordering_two_waits();
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    configure(2, 6'h12, 0);
    settle_config();
    for (int stalled = 0; stalled < 3; stalled++)
      for (int gap = 0; gap < 2; gap++)
        two_predecessors(stalled, gap * 60);
    finish();
  endtask

  task automatic two_predecessors(int stalled, int gap);
    rxb_message first;
    rxb_message posted;
    rxb_message follower;
    string during;
    int count;
    ready_all(1, 100);
    ready_mode[stalled] = 0;
    first = hosts[2].make_header(3, 0, hosts[2].address_for(1, 0));
    posted = hosts[2].make_header(0, 2, '0);
    follower = hosts[2].make_header(3, 0, hosts[2].address_for(2, 0));
    hosts[2].send(first);
    hosts[2].send(posted);
    cycles(gap);
    hosts[2].send(follower);
    cycles(1000);
    during = $sformatf("M1 %0s, posted write %0s, M2 %0s", first.done ? "taken" : "waiting",
                       posted.done ? "taken" : "waiting", follower.done ? "taken" : "waiting");
    ready_mode[stalled] = 1;
    count = 0;
    while (!(first.done && posted.done && follower.done) && count < 400) begin
      cycles(1);
      count++;
    end
    $display("stream %0d stalled, M2 sent %0d cycles after the write: %0s during the stall", stalled, gap, during);
    if (!(first.done && posted.done && follower.done))
      fail($sformatf("host 2: the three messages did not drain after stream %0d ran again", stalled));
    cycles(20);
  endtask

  // Host h sends a class 4 request M for stream b, which the other hosts keep busy, and then a
  // posted write P for its stalled IO_STREAM. P reached the partition after M, so M owes it
  // nothing and must come out in stream b's round robin within POSTED_LATER_BOUND cycles.
  task automatic run_posted_later();
    real worst;
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
    traffic(0);
    worst = 0.0;
    for (int round = 0; round < 16; round++) begin
      real latency;
      int h;
      h = (3 * round + 1) % PORTS;
      posted_later_round(h, (board.latest[h].io_stream + 1 + round % 3) % STREAMS, latency);
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE posted_later_cycles %0.1f", worst);
    finish();
  endtask

  task automatic posted_later_round(int h, int busy, output real latency);
    rxb_message first;
    rxb_message posted;
    realtime first_end;
    realtime last_end;
    int stalled;
    int count;
    stalled = board.latest[h].io_stream;
    ready_all(1, 100);
    ready_mode[stalled] = 0;

    // Twelve CXL.mem messages of every other host on the busy stream
    for (int p = 0; p < PORTS; p++) begin
      if (p == h)
        continue;
      for (int i = 0; i < 12; i++)
        hosts[p].send(i % 2 == 0 ? request(p, 3, 0, busy) : request(p, 4, random.range(1, 2), busy));
    end
    cycles(40);

    first = request(h, 4, 1, busy);
    hosts[h].send(first);
    for (count = 0; count < 100 && first.header_flit == null; count++)
      cycles(1);
    posted = request(h, 0, random.range(0, 2), stalled);
    hosts[h].send(posted);

    for (count = 0; count < 600 && !first.started; count++)
      cycles(1);
    latency = 600.0;
    if (first.started) begin
      flit_times(first.header_flit, first_end, last_end);
      latency = (first.first_valid - last_end) / period;
    end
    $display("host %0d: M on stream %0d valid %0.1f cycles after its flit, P on stalled stream %0d %0s", h, busy,
             latency, stalled, posted.started ? "taken" : "waiting");
    if (!first.started)
      fail($sformatf("host %0d: M on stream %0d not valid 600 cycles after its flit, behind the later posted write on stalled stream %0d",
                     h, busy, stalled));
    else if (latency > POSTED_LATER_BOUND)
      fail($sformatf("host %0d: M on stream %0d valid %0.1f cycles after its flit, bound %0d", h, busy, latency,
                     POSTED_LATER_BOUND));

    ready_mode[stalled] = 1;
    wait_drained(3000);
    cycles(50);
  endtask

  // A backlog of header-only class 3 messages drains from the SRAM through the parked header
  // until its stream stalls again. Then a posted write of the same host arrives for its idle
  // IO_STREAM and must meet the latency bound, as beside a held message in the latency run. The
  // drain stops after 6, 9 or 12 cycles, by host.
  task automatic run_parked_stall();
    for (int h = 0; h < PORTS; h++) begin
      program_ranges(h);
      configure(h, 6'h12, (h + 2) % 4);
    end
    settle_config();
    ready_all(1, 100);
    latency_worst = 0.0;
    for (int p = 0; p < PORTS; p++)
      parked_stall(p, 6 + 3 * (p % 3));
    $display("FIGURE parked_latency_cycles %0.2f", latency_worst);
    finish();
  endtask

  task automatic parked_stall(int p, int stop);
    rxb_message watched;
    realtime first_end;
    realtime last_end;
    real latency;
    int stalled;
    int count;
    stalled = p % 4;
    ready_mode[stalled] = 0;
    for (int i = 0; i < 20; i++)
      hosts[p].send(hosts[p].make_header(3, 0, hosts[p].address_for(stalled, 0)));
    count = 0;
    while (!hosts[p].idle() && count < 600) begin
      cycles(1);
      count++;
    end
    cycles(20);
    ready_mode[stalled] = 1;
    cycles(stop);
    ready_mode[stalled] = 0;
    cycles(20);

    watched = hosts[p].make_header(0, 0, '0);
    hosts[p].send(watched);
    count = 0;
    while (!watched.started && count < 300) begin
      cycles(1);
      count++;
    end
    ready_mode[stalled] = 1;
    count = 0;
    while (!watched.started && count < 200) begin
      cycles(1);
      count++;
    end
    if (!watched.started) begin
      fail($sformatf("host %0d: posted write for an idle stream never started", p));
    end
    else begin
      flit_times(watched.header_flit, first_end, last_end);
      latency = (watched.first_valid - last_end) / period - QUEUE_TO_STREAM;
      if (latency > latency_worst)
        latency_worst = latency;
      $display("host %0d, drain stopped after %0d cycles: posted write latency %0.2f cycles", p, stop, latency);
      if (latency > LATENCY_BOUND)
        fail($sformatf("host %0d: posted write for an idle stream took %0.2f cycles beside a header for a stalled stream",
                       p, latency));
    end
    count = 0;
    while (board.outstanding_all() > 0 && count < 400) begin
      cycles(10);
      count += 10;
    end
  endtask

  // Runs of the two-cycle scheduler loop

  // A case folded into the end of another run starts from idle hosts, ready streams, drained
  // queues and the ranges of program_ranges
  task automatic quiet_start();
    traffic(0);
    ready_all(1, 100);
    for (int count = 0; count < 2000 && !hosts_idle(); count += 10)
      cycles(10);
    wait_drained(2000);
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
  endtask

  task automatic wait_idle(int p);
    int count;
    count = 0;
    while (!hosts[p].idle() && count < 800) begin
      cycles(1);
      count++;
    end
    if (!hosts[p].idle())
      fail($sformatf("host %0d: its messages were not acknowledged", p));
  endtask

  task automatic wait_done(rxb_message message, int limit);
    for (int count = 0; count < limit && !message.done; count++)
      cycles(1);
  endtask

  task automatic wait_drained(int limit);
    for (int count = 0; count < limit && board.outstanding_all() > 0; count += 10)
      cycles(10);
    if (board.outstanding_all() > 0)
      fail($sformatf("%0d beats still queued after %0d cycles", board.outstanding_all(), limit));
  endtask

  // A message of one class for one stream. CXL.io classes go to the host's IO_STREAM, which
  // the caller has set to that stream.
  function automatic rxb_message request(int p, int class_id, int length, int stream);
    rxb_message message;
    message = hosts[p].make_header(class_id, length, class_id >= 3 ? hosts[p].address_for(stream, 0) : '0);
    message.stream = stream;
    return message;
  endfunction

  // Cycles from the lane edge of a message's last flit word to its first valid beat, less
  // QUEUE_TO_STREAM
  function automatic real latency_of(rxb_message message);
    realtime first_end;
    realtime last_end;
    flit_times(message.header_flit, first_end, last_end);
    return (message.first_valid - last_end) / period - QUEUE_TO_STREAM;
  endfunction

  // Worst latency of a few lone posted writes of host p to its IO_STREAM, which is ready
  task automatic lone_latency(int p, output real low, output real high);
    low = 1.0e6;
    high = 0.0;
    for (int i = 0; i < 4; i++) begin
      rxb_message message;
      real latency;
      message = request(p, 0, 0, board.latest[p].io_stream);
      hosts[p].send(message);
      wait_done(message, 300);
      if (!message.done) begin
        fail($sformatf("host %0d: a lone posted write was not delivered", p));
        return;
      end
      latency = latency_of(message);
      if (latency < low)
        low = latency;
      if (latency > high)
        high = latency;
      cycles(17 + 3 * i);
    end
    $display("host %0d: lone posted writes take %0.2f to %0.2f cycles", p, low, high);
  endtask

  // RV-1. Host 3 queues 32 one-entry class 3 requests for stream 1 while stream 1 stalls, then
  // the stream takes every beat. Six of them are granted into the output buffer during the
  // stall. The others must be granted in consecutive cycles, so every one of the 32 first beats
  // is taken in the cycle after the one before it.
  task automatic run_backlog_burst();
    rxb_message burst [$];
    longint taken [$];
    int idle_cycles;
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
    ready_mode[1] = 0;
    for (int i = 0; i < 32; i++) begin
      burst.push_back(request(3, 3, 0, 1));
      hosts[3].send(burst[i]);
    end
    wait_idle(3);
    cycles(LOADED_AFTER + 20);

    beat_log.delete();
    log_beats = 1;
    ready_mode[1] = 1;
    wait_done(burst[31], 400);
    log_beats = 0;
    foreach (beat_log[i])
      if (beat_log[i].host == 3 && beat_log[i].stream == 1)
        taken.push_back(beat_log[i].cycle);
    if (inject == "burst" && taken.size() > 20)
      for (int i = 20; i < taken.size(); i++)
        taken[i]++;
    if (taken.size() != 32) begin
      fail($sformatf("host 3: %0d of its 32 requests taken on stream 1", taken.size()));
    end
    else begin
      idle_cycles = int'(taken[31] - taken[0]) - 31;
      $display("FIGURE burst_idle_cycles %0d", idle_cycles);
      for (int i = 1; i < 32; i++)
        if (taken[i] != taken[i-1] + 1)
          fail($sformatf("host 3: request %0d of the backlog taken %0d cycles after request %0d", i,
                         taken[i] - taken[i-1], i - 1));
    end
    finish();
  endtask

  // Host 2 sends two-beat writes to stream 1 while mem1_ready is low, more than the output
  // buffer holds, and host 3 then sends one more. When the stream runs again, it picks its hosts
  // round robin from the host after host 2, so host 3's write is the first grant after the first
  // acceptance. The beats taken ahead of it are the beats granted before that acceptance.
  task automatic run_output_space();
    rxb_message last;
    int ahead;
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
    ready_mode[1] = 0;
    for (int i = 0; i < 5; i++)
      hosts[2].send(request(2, 4, 1, 1));
    wait_idle(2);
    cycles(LOADED_AFTER + 30);
    last = request(3, 4, 1, 1);
    hosts[3].send(last);
    wait_idle(3);
    cycles(LOADED_AFTER + 30);

    beat_log.delete();
    log_beats = 1;
    ready_mode[1] = 1;
    wait_drained(400);
    log_beats = 0;
    ahead = 0;
    foreach (beat_log[i]) begin
      if (beat_log[i].stream != 1)
        continue;
      if (beat_log[i].host == 3)
        break;
      ahead++;
    end
    if (inject == "space")
      ahead += 3;
    $display("FIGURE beats_before_acceptance %0d", ahead);
    if (ahead > OUTPUT_ENTRIES)
      fail($sformatf("stream 1: %0d beats granted before the first acceptance, at most %0d fit", ahead,
                     OUTPUT_ENTRIES));
    if (ahead == 0)
      fail("stream 1: no beat granted while the stream stalled");
    finish();
  endtask

  // Side slots. A read held behind a posted write on a stalled stream waits in its own stream's
  // side slot, and beats of other messages pass it.
  task automatic run_side_slot();
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    configure(3, 6'h12, 1);
    configure(0, 6'h12, 1);
    configure(6, 6'h12, 2);
    configure(2, 6'h12, 0);
    settle_config();
    ready_all(1, 100);
    read_passed();
    held_passed();
    for (int delay = 0; delay < 5; delay++)
      slot_inputs(delay);
    for (int delay = 0; delay < 4; delay++)
      report_in_flight(delay);
    finish();
  endtask

  // Host 2 sends a posted write to stream 0 and two requests to stream 1 close behind it, with
  // every stream ready, so the write is taken while the first request's grant is on its way.
  // The request must leave the side slot as soon as its beats are in, and the second follow. A
  // request that reaches its queue after the write is taken goes as a lone message would, so
  // the later of the two times is the bound.
  task automatic report_in_flight(int delay);
    rxb_message posted;
    rxb_message first;
    rxb_message second;
    real low;
    real high;
    real after_write;
    lone_latency(2, low, high);
    posted = request(2, 0, 0, 0);
    first = request(2, 3, 0, 1);
    second = request(2, 3, 0, 1);
    hosts[2].send(posted);
    cycles(delay);
    hosts[2].send(first);
    hosts[2].send(second);
    wait_done(second, 200);
    if (!first.done || !second.done) begin
      fail($sformatf("host 2: requests sent %0d cycles after a posted write were not delivered", delay));
    end
    else begin
      after_write = (first.first_valid - posted.last_taken) / period;
      $display("host 2, requests %0d cycles after the write: first valid %0.1f cycles after the write was taken, latency %0.2f",
               delay, after_write, latency_of(first));
      if (inject == "in_flight")
        high -= 20.0;
      if (after_write > (inject == "in_flight" ? 0 : SIDE_RELEASE_BOUND) + 0.5
          && latency_of(first) > high + PHASE_ALLOWANCE)
        fail($sformatf("host 2: request valid %0.1f cycles after the posted write was taken, latency %0.2f",
                       after_write, latency_of(first)));
    end
    wait_drained(400);
  endtask

  // Host 3 sends a posted write to stream 1 and a read to stream 0 while mem1_ready is low, and
  // host 5 a request to stream 0. Host 5's request must be taken while the read waits. Once the
  // write is taken in cycle a, the read leaves the side slot within SIDE_RELEASE_BOUND cycles. A
  // read still in its queue would be granted from the table of a+1 and valid 6 cycles after a
  // at best.
  task automatic read_passed();
    rxb_message posted;
    rxb_message read;
    rxb_message other;
    real release_cycles;
    ready_mode[1] = 0;
    posted = request(3, 0, 1, 1);
    read = request(3, 3, 0, 0);
    hosts[3].send(posted);
    hosts[3].send(read);
    wait_idle(3);
    cycles(LOADED_AFTER + 10);
    other = request(5, 3, 0, 0);
    hosts[5].send(other);
    wait_done(other, 120);
    if (!other.done || inject == "side_slot")
      fail("host 5: its request to stream 0 was not taken while host 3's read waited for stream 1");
    if (read.started)
      fail("host 3: the read was taken before the posted write");
    ready_mode[1] = 1;
    wait_done(read, 200);
    if (!read.done) begin
      fail("host 3: the read was not taken after the posted write");
      return;
    end
    release_cycles = (read.first_valid - posted.last_taken) / period;
    $display("FIGURE side_release_cycles %0.1f", release_cycles);
    if (release_cycles > SIDE_RELEASE_BOUND + 0.5)
      fail($sformatf("host 3: the read was valid %0.1f cycles after the posted write was taken, so it was not in the side slot",
                     release_cycles));
    cycles(20);
  endtask

  // Host 0 sends a request to stream 2, one of the same class to stream 1 and a posted write to
  // stream 1, then host 1 a request to stream 1, while stream 2 stalls. The posted write and
  // host 1's request pass host 0's second request, which waits in stream 1's side slot, and
  // stream 1 meets the gap bound of the stall_one run.
  task automatic held_passed();
    rxb_message first;
    rxb_message second;
    rxb_message posted;
    rxb_message other;
    ready_mode[2] = 0;
    first = request(0, 3, 0, 2);
    second = request(0, 3, 0, 1);
    posted = request(0, 0, 0, 1);
    hosts[0].send(first);
    hosts[0].send(second);
    hosts[0].send(posted);
    other = request(1, 3, 0, 1);
    hosts[1].send(other);
    stall_stream = 2;
    stall_gap_bound = STALL_ONE_GAP_BOUND;
    for (int s = 0; s < STREAMS; s++) begin
      stall_gap[s] = 0;
      stall_gap_worst[s] = 0;
    end
    watch_stall = 1;
    wait_done(posted, 200);
    wait_done(other, 100);
    watch_stall = 0;
    $display("stream 1: longest gap %0d cycles with a message ready beside the held request", stall_gap_worst[1]);
    if (!posted.done)
      fail("host 0: its posted write did not pass the request held for stalled stream 2");
    if (!other.done)
      fail("host 1: its request did not pass host 0's request held for stalled stream 2");
    if (second.started)
      fail("host 0: the second request was taken before the first");
    ready_mode[2] = 1;
    wait_drained(400);
    stall_gap_bound = STALL_GAP_BOUND;
  endtask

  // Host 1 sends two-beat requests of one class to streams 1 and 2, and host 0 a posted write to
  // stream 2 a few cycles later, with stream 1 stalled. The second request is held in stream
  // 2's side slot, and its reads take stream 2's crossbar input for two cycles. The posted write
  // must pass it. The delay is stepped because two ports cannot be lined up to the cycle.
  task automatic slot_inputs(int delay);
    rxb_message first;
    rxb_message second;
    rxb_message posted;
    ready_mode[1] = 0;
    first = request(1, 4, 1, 1);
    second = request(1, 4, 1, 2);
    posted = request(6, 0, 0, 2);
    hosts[1].send(first);
    hosts[1].send(second);
    cycles(delay);
    hosts[6].send(posted);
    wait_done(posted, 150);
    if (!posted.done)
      fail($sformatf("host 6: posted write sent %0d cycles later did not pass host 1's held request", delay));
    if (second.started)
      fail("host 1: its second request was taken before the first");
    ready_mode[1] = 1;
    wait_drained(400);
  endtask

  // Host 4 queues one-entry requests of class 3 for stream 1 and of class 4 for stream 2 while
  // both streams stall, and then both take every beat, so both streams pick host 4 in every
  // cycle. It must accept the two classes in turn. Once a stream's output buffer has drained, a
  // first beat is valid a fixed time after its grant, so the order of the first beats is the
  // order of the grants. The first 2 x OUTPUT_ENTRIES + 2 first beats of each stream may have
  // waited in its buffer and are not judged. No request here follows another on another stream,
  // so none goes to a side slot.
  task automatic run_class_accept();
    int left [CLASSES];
    int judged;
    int last_class;
    longint last_cycle;
    int seen [STREAMS];
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
    ready_mode[1] = 0;
    ready_mode[2] = 0;
    left = '{0, 0, 0, 0, 0};
    for (int i = 0; i < 64; i++) begin
      int class_id;
      class_id = 3 + i % 2;
      hosts[4].send(request(4, class_id, 0, class_id - 2));
      left[class_id]++;
    end
    wait_idle(4);
    cycles(LOADED_AFTER + 20);

    beat_log.delete();
    log_beats = 1;
    ready_mode[1] = 1;
    ready_mode[2] = 1;
    wait_drained(400);
    log_beats = 0;
    seen = '{0, 0, 0, 0};
    judged = 0;
    last_class = -1;
    last_cycle = -1;
    foreach (beat_log[i]) begin
      int class_id;
      if (beat_log[i].host != 4 || !beat_log[i].first)
        continue;
      class_id = beat_log[i].class_id;
      if (inject == "turns" && judged == 4)
        class_id = last_class;
      left[beat_log[i].class_id]--;
      seen[beat_log[i].stream]++;
      if (seen[beat_log[i].stream] <= 2 * OUTPUT_ENTRIES + 2)
        continue;
      if (beat_log[i].cycle == last_cycle)
        fail($sformatf("host 4: first beats on two streams in one cycle (%0d)", beat_log[i].cycle));
      if (class_id == last_class && left[7 - class_id] > 0)
        fail($sformatf("host 4: class %0d accepted twice in a row while class %0d had %0d requests waiting", class_id,
                       7 - class_id, left[7 - class_id]));
      last_class = class_id;
      last_cycle = beat_log[i].cycle;
      judged++;
    end
    $display("host 4: %0d grants judged", judged);
    if (judged < 20)
      fail($sformatf("host 4: only %0d grants judged", judged));
    finish();
  endtask

  // RV-F1. Host 5 alone, with backlogs of two-entry class 1 messages for stream 0 and class 2
  // messages for stream 3, built while both streams stall. A posted write for stream 1 arrives
  // as the backlogs start to drain. It must be granted after at most CLASS_TURN_GRANTS grants of
  // its host from the cycle in which it stands in the head table. A first beat is valid a fixed
  // time after its grant, so the grants that came first are the host's first beats valid
  // between the cycle in which the write would have been valid alone and its own first beat.
  task automatic run_class_turns_streams();
    real low;
    real high;
    int worst;
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    configure(5, 6'h12, 1);
    settle_config();
    lone_latency(5, low, high);
    worst = 0;
    for (int phase = 0; phase < 4; phase++) begin
      int grants;
      turns_phase(phase, low, grants);
      if (grants > worst)
        worst = grants;
    end
    $display("FIGURE grants_before_write %0d", worst);
    finish();
  endtask

  function automatic int turns_phase_count(rxb_message backlog [$], rxb_message posted, real alone);
    realtime from;
    int grants;
    from = posted.first_valid - (latency_of(posted) - alone) * period;
    if (inject == "head_table")
      from -= 10.0 * period;
    grants = 0;
    foreach (backlog[i])
      if (backlog[i].started && backlog[i].first_valid >= from - 0.1 && backlog[i].first_valid < posted.first_valid - 0.1)
        grants++;
    return grants;
  endfunction

  task automatic turns_phase(int phase, real alone, output int grants);
    rxb_message backlog [$];
    rxb_message posted;
    ready_mode[0] = 0;
    ready_mode[3] = 0;
    configure(5, 6'h12, 0);
    settle_config();
    for (int i = 0; i < 8; i++) begin
      backlog.push_back(request(5, 1, 1, 0));
      hosts[5].send(backlog[$]);
    end
    wait_idle(5);
    configure(5, 6'h12, 3);
    settle_config();
    for (int i = 0; i < 12; i++) begin
      backlog.push_back(request(5, 2, 1, 3));
      hosts[5].send(backlog[$]);
    end
    wait_idle(5);
    configure(5, 6'h12, 1);
    settle_config();

    posted = request(5, 0, 0, 1);
    hosts[5].send(posted);
    cycles(10 - phase);
    ready_mode[0] = 1;
    ready_mode[3] = 1;
    wait_done(posted, 300);
    if (!posted.done) begin
      fail($sformatf("phase %0d: the posted write was not delivered", phase));
      grants = 0;
      return;
    end
    wait_drained(400);
    grants = turns_phase_count(backlog, posted, alone);
    $display("phase %0d: posted write %0.2f cycles, %0d grants of its host before it", phase, latency_of(posted),
             grants);
    if (grants > CLASS_TURN_GRANTS)
      fail($sformatf("phase %0d: the posted write waited for %0d grants of its host", phase, grants));
  endtask

  // A class 3 request waits for a stalled stream that another host has filled, with more of
  // its class behind it, so that their headers are parked and then given back (RV-F10). A
  // posted write of the same host for its empty IO_STREAM must then be valid as soon as alone,
  // and at most PARKED_EXTRA_BOUND cycles later while the host's other classes have messages
  // for ready streams. The time of the queue write is not seen at the pins, so the write is
  // judged against lone posted writes of its host, with PHASE_ALLOWANCE for the lane phase. The
  // wait before the write and the release of the stalled stream are stepped by host, so that
  // grants come at several ages of the parked headers (RV-F15).
  task automatic run_parked_header();
    real worst;
    worst = 0.0;
    for (int h = 0; h < PORTS; h++) begin
      program_ranges(h);
      configure(h, 6'h12, (h + 2) % 4);
    end
    settle_config();
    ready_all(1, 100);
    for (int p = 0; p < PORTS; p += 2) begin
      real extra;
      parked_case(p, extra);
      if (extra > worst)
        worst = extra;
    end
    $display("FIGURE parked_extra_cycles %0.2f", worst);
    finish();
  endtask

  task automatic parked_case(int p, output real worst);
    rxb_message alone;
    rxb_message busy;
    real low;
    real high;
    real extra;
    int stalled;
    int filler;
    stalled = p % 4;
    filler = (p + 5) % PORTS;
    worst = 0.0;
    lone_latency(p, low, high);
    if (inject == "parked")
      high -= 2.0;

    // The stalled stream fills, then the class backlog waits behind it
    ready_mode[stalled] = 0;
    for (int i = 0; i < OUTPUT_ENTRIES; i++)
      hosts[filler].send(request(filler, 3, 0, stalled));
    wait_idle(filler);
    cycles(20);
    for (int i = 0; i < 5; i++)
      hosts[p].send(request(p, 3, 0, stalled));
    wait_idle(p);
    cycles(LOADED_AFTER + p);

    // Alone beside the stalled class
    alone = request(p, 0, 0, (p + 2) % 4);
    hosts[p].send(alone);
    wait_done(alone, 200);
    if (!alone.done) begin
      fail($sformatf("host %0d: posted write for an idle stream held behind a class for a stalled stream", p));
    end
    else begin
      extra = latency_of(alone) - high;
      $display("host %0d: posted write %0.2f cycles beside the stalled class, %0.2f alone", p, latency_of(alone),
               high);
      if (extra > worst)
        worst = extra;
      if (extra > PHASE_ALLOWANCE)
        fail($sformatf("host %0d: posted write %0.2f cycles later than alone beside a class for a stalled stream", p,
                       extra));
    end
    cycles(10);

    // Behind messages of three other classes for ready streams
    hosts[p].send(request(p, 4, 2, (p + 1) % 4));
    hosts[p].send(request(p, 1, 2, (p + 2) % 4));
    hosts[p].send(request(p, 2, 2, (p + 2) % 4));
    busy = request(p, 0, 0, (p + 2) % 4);
    hosts[p].send(busy);
    wait_done(busy, 200);
    if (!busy.done) begin
      fail($sformatf("host %0d: posted write behind other classes was not delivered", p));
    end
    else begin
      extra = latency_of(busy) - high;
      $display("host %0d: posted write %0.2f cycles behind three other classes", p, latency_of(busy));
      if (extra > PARKED_EXTRA_BOUND + PHASE_ALLOWANCE)
        fail($sformatf("host %0d: posted write %0.2f cycles later than alone behind other classes", p, extra));
    end

    cycles(p);
    ready_mode[stalled] = 1;
    wait_drained(400);
  endtask

  // RV-3. Stream 0 stops taking beats for STALL_ONE_CYCLES. Hosts 0 to 3 send a posted write to
  // it (their IO_STREAM) as one in eight of their messages, and CXL.mem requests of the workload
  // spread evenly and at random over streams 1 to 3. Hosts 4 to 7 send the same requests alone.
  // Each of streams 1 to 3 must take a beat in STALL_STREAM_USE_PCT of the stall's cycles and
  // must not go more than STALL_ONE_GAP_BOUND cycles without a beat, judged as in sample_stall.
  task automatic run_stall_one();
    real worst_use;
    int worst_gap;
    for (int h = 0; h < PORTS; h++) begin
      program_ranges(h);
      configure(h, 6'h12, 0);
    end
    settle_config();
    for (int p = 0; p < PORTS; p++) begin
      hosts[p].skp_gap_min = 40;
      hosts[p].skp_gap_max = 60;
      hosts[p].miss_percent = 0;
      hosts[p].io_percent = 0;
      hosts[p].posted_every = p < 4 ? 8 : 0;
      hosts[p].stream_weight = '{0, 1, 1, 1};
    end
    traffic(1);
    cycles(300);

    ready_mode[0] = 0;
    stall_stream = 0;
    stall_gap_bound = inject == "stall_gap" ? 2 : STALL_ONE_GAP_BOUND;
    for (int s = 0; s < STREAMS; s++) begin
      stall_beats[s] = 0;
      stall_gap[s] = 0;
      stall_gap_worst[s] = 0;
    end
    watch_stall = 1;
    cycles(STALL_ONE_CYCLES);
    watch_stall = 0;
    stall_gap_bound = STALL_GAP_BOUND;

    worst_use = 100.0;
    worst_gap = 0;
    for (int s = 1; s < STREAMS; s++) begin
      real busy_percent;
      busy_percent = 100.0 * stall_beats[s] / STALL_ONE_CYCLES;
      $display("stream %0d: a beat in %0.1f%% of the stall's cycles, longest gap %0d cycles with a message ready", s,
               busy_percent, stall_gap_worst[s]);
      if (busy_percent < worst_use)
        worst_use = busy_percent;
      if (stall_gap_worst[s] > worst_gap)
        worst_gap = stall_gap_worst[s];
      if (busy_percent < STALL_STREAM_USE_PCT)
        fail($sformatf("stream %0d takes a beat in %0.1f%% of the cycles while stream 0 stalls", s, busy_percent));
    end
    $display("FIGURE stall_one_use_pct %0.1f", worst_use);
    $display("FIGURE stall_one_gap_cycles %0d", worst_gap);
    finish();
  endtask

  // Posted writes in order across streams, and a message behind the last of them
  task automatic run_ordering_two_posted();
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    configure(2, 6'h12, 0);
    configure(6, 6'h12, 0);
    configure(7, 6'h12, 0);
    settle_config();
    ready_all(1, 100);
    last_posted();
    oldest_posted();
    posted_pair();
    class_pair();
    finish();
  endtask

  // Host 2 sends P1 and P2 to stream 0 and then M (class 3, stream 1). Stream 0 stops after
  // P1's last beat is taken, and M must not be taken before P2.
  task automatic last_posted();
    rxb_message first;
    rxb_message second;
    rxb_message follower;
    first = request(2, 0, 1, 0);
    second = request(2, 0, 1, 0);
    follower = request(2, 3, 0, 1);
    stall_after = first;
    stall_after_stream = 0;
    hosts[2].send(first);
    hosts[2].send(second);
    hosts[2].send(follower);
    cycles(300);
    if (!first.done)
      fail("host 2: P1 was not taken");
    if (second.started)
      fail("host 2: P2 was taken while stream 0 stalled");
    if (follower.started && !second.done)
      fail("host 2: M was taken before P2");
    ready_mode[0] = 1;
    wait_drained(400);
  endtask

  // Host 2 sends posted writes to streams 0 and 1 and then a request to stream 0, with both
  // streams stalled. Stream 0 runs again, and the request must still wait for the second
  // write, which stream 1 holds.
  task automatic oldest_posted();
    rxb_message first;
    rxb_message second;
    rxb_message follower;
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    first = request(2, 0, 0, 0);
    hosts[2].send(first);
    wait_idle(2);
    configure(2, 6'h12, 1);
    settle_config();
    second = request(2, 0, 0, 1);
    follower = request(2, 3, 0, 0);
    hosts[2].send(second);
    hosts[2].send(follower);
    wait_idle(2);
    cycles(LOADED_AFTER + 10);
    ready_mode[0] = 1;
    cycles(200);
    if (!first.done)
      fail("host 2: the first posted write was not taken on stream 0");
    if (follower.started || inject == "oldest")
      fail("host 2: the request was taken before the second posted write");
    ready_mode[1] = 1;
    wait_drained(400);
    configure(2, 6'h12, 0);
    settle_config();
  endtask

  // Host 6 sends a posted write to stream 0 and one to stream 1 while mem0_ready is low. The
  // second write's valid must rise only after the first write's last beat is taken.
  task automatic posted_pair();
    rxb_message first;
    rxb_message second;
    ready_mode[0] = 0;
    first = request(6, 0, 1, 0);
    hosts[6].send(first);
    wait_idle(6);
    configure(6, 6'h12, 1);
    settle_config();
    second = request(6, 0, 1, 1);
    hosts[6].send(second);
    wait_idle(6);
    cycles(LOADED_AFTER + 6);
    ready_mode[0] = 1;
    wait_done(first, 100);
    wait_done(second, 100);
    if (!first.done || !second.done) begin
      fail("host 6: the two posted writes did not drain");
    end
    else begin
      $display("host 6: second write valid %0.1f cycles after the first was taken",
               (second.first_valid - first.last_taken) / period);
      if (second.first_valid <= first.last_taken - 0.1 || inject == "posted_valid")
        fail("host 6: the second posted write was valid before the first was taken");
    end
    wait_drained(400);
  endtask

  // Host 7 sends a posted write and a request to stream 0, then a request of the same class to
  // stream 1. Stream 0 stops after the write, and the second request must wait for the first.
  task automatic class_pair();
    rxb_message posted;
    rxb_message first;
    rxb_message second;
    posted = request(7, 0, 0, 0);
    first = request(7, 4, 1, 0);
    second = request(7, 4, 1, 1);
    stall_after = posted;
    stall_after_stream = 0;
    hosts[7].send(posted);
    hosts[7].send(first);
    hosts[7].send(second);
    cycles(300);
    if (!posted.done)
      fail("host 7: the posted write was not taken");
    if (second.started && !first.done)
      fail("host 7: the second request was taken before the first");
    ready_mode[0] = 1;
    wait_drained(400);
  endtask

  task automatic run_latency();
    real pause_worst;
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
    measure_latency = 1;
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        rxb_message message;
        int earlier;
        message = hosts[p].make_header(3, 0, hosts[p].address_for((p + round) % 4, 0));
        earlier = board.delivered[p];
        hosts[p].send(message);
        for (int count = 0; count < 200 && board.delivered[p] == earlier; count++)
          cycles(1);
        if (board.delivered[p] == earlier)
          fail($sformatf("port %0d: latency message not delivered", p));
        cycles(20 + round * 3 + p);
      end
    end
    measure_latency = 0;
    $display("FIGURE latency_cycles %0.2f", latency_worst);
    for (int half = 0; half < 2; half++)
      beside_held(half);
    wait_drained(2000);
    lane_pauses(pause_worst);
    finish();
  endtask

  // Each host of one half sends a message to a stalled stream, then one of another class to an
  // empty stream. The second must come out within the latency bound while the first waits.
  task automatic beside_held(int half);
    rxb_message watched [PORTS];
    for (int p = 0; p < PORTS; p++)
      watched[p] = null;
    stall_half(half);

    // One message of each host reaches the stalled stream's buffer first
    for (int p = 0; p < PORTS; p++)
      if (p % 4 / 2 == half)
        hosts[p].send(hosts[p].make_header(3, 0, hosts[p].address_for(p % 4, 0)));
    cycles(50);
    fill_stalled(half);

    // A second message for the stalled stream, then one of class 4 for an empty stream
    for (int p = 0; p < PORTS; p++) begin
      if (p % 4 / 2 != half)
        continue;
      hosts[p].send(hosts[p].make_header(3, 0, hosts[p].address_for(p % 4, 0)));
      watched[p] = hosts[p].make_header(4, 0, hosts[p].address_for((p + 2) % 4, 0));
      hosts[p].send(watched[p]);
    end
    judge_beside(watched);
  endtask

  // The same case when the host's last grant was of another class. The held message is of
  // class 1, whose IO_STREAM (host % 4) is the stalled stream, and the watched one of class 3.
  task automatic beside_held_cross_class(int half);
    rxb_message watched [PORTS];
    rxb_message granted [PORTS];
    int count;
    for (int p = 0; p < PORTS; p++) begin
      watched[p] = null;
      granted[p] = null;
    end
    stall_half(half);

    // A class 1 message of each host reaches the stalled stream's buffer first. It is not of
    // class 3, because a class 3 message waiting there would rightly hold the watched one.
    for (int p = 0; p < PORTS; p++)
      if (p % 4 / 2 == half)
        hosts[p].send(hosts[p].make_header(1, 0, '0));
    cycles(50);
    fill_stalled(half);

    // Last grant of class 4, to an empty stream
    for (int p = 0; p < PORTS; p++) begin
      if (p % 4 / 2 != half)
        continue;
      granted[p] = hosts[p].make_header(4, 0, hosts[p].address_for((p + 2) % 4, 0));
      hosts[p].send(granted[p]);
    end
    count = 0;
    for (int p = 0; p < PORTS; p++)
      while (granted[p] != null && !granted[p].done && count < 200) begin
        cycles(1);
        count++;
      end
    for (int p = 0; p < PORTS; p++)
      if (granted[p] != null && !granted[p].done)
        fail($sformatf("host %0d: class 4 message for an empty stream not delivered", p));
    cycles(10);

    // A class 1 message held for the stalled stream, then one of class 3 for an empty stream
    for (int p = 0; p < PORTS; p++) begin
      if (p % 4 / 2 != half)
        continue;
      hosts[p].send(hosts[p].make_header(1, 0, '0));
      watched[p] = hosts[p].make_header(3, 0, hosts[p].address_for((p + 2) % 4, 0));
      hosts[p].send(watched[p]);
    end
    judge_beside(watched);
  endtask

  // Streams of one half stall, the others take every beat
  function automatic void stall_half(int half);
    for (int s = 0; s < STREAMS; s++)
      ready_mode[s] = s / 2 == half ? 0 : 1;
  endfunction

  // A host of the other half fills the buffer and holds the stream
  task automatic fill_stalled(int half);
    for (int s = 0; s < STREAMS; s++) begin
      int filler;
      filler = (s + 2) % 4;
      if (s / 2 == half)
        for (int i = 0; i < 3; i++)
          hosts[filler].send(hosts[filler].make_header(3, 0, hosts[filler].address_for(s, 0)));
    end
    cycles(50);
  endtask

  // Latency of each watched message against the bound, then the stalled streams drain
  task automatic judge_beside(rxb_message watched [PORTS]);
    int count;
    count = 0;
    for (int p = 0; p < PORTS; p++)
      while (watched[p] != null && !watched[p].started && count < 200) begin
        cycles(1);
        count++;
      end
    for (int p = 0; p < PORTS; p++) begin
      realtime first_end;
      realtime last_end;
      if (watched[p] == null)
        continue;
      flit_times(watched[p].header_flit, first_end, last_end);
      if (!watched[p].started)
        fail($sformatf("host %0d: message for an empty stream held behind one for a stalled stream", p));
      else if ((watched[p].first_valid - last_end) / period - QUEUE_TO_STREAM > LATENCY_BOUND)
        fail($sformatf("host %0d: message for an empty stream took %0.2f cycles beside one for a stalled stream", p,
                       (watched[p].first_valid - last_end) / period - QUEUE_TO_STREAM));
    end

    ready_all(1, 100);
    count = 0;
    while (board.outstanding_all() > 0 && count < 400) begin
      cycles(10);
      count += 10;
    end
  endtask

  task automatic run_latency_cross_class();
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
    for (int half = 0; half < 2; half++)
      beside_held_cross_class(half);
    finish();
  endtask

  // Every host queues two classes for one stream behind stalled streams, then all streams
  // take every beat. Hosts 0 to 3 use classes 1 and 2 on their IO_STREAM (host % 4), and
  // hosts 4 to 7 classes 3 and 4 on a range of the same stream, so two hosts share each stream
  // and a host is not granted in every cycle. With one stream and no posted write, no head
  // waits for another message.
  task automatic run_class_turns();
    for (int h = 0; h < PORTS; h++) begin
      program_ranges(h);
      turn_pair[h] = h < 4 ? '{1, 2} : '{3, 4};
      turn_longest[h] = 0;
      turn_judged[h] = 0;
    end
    settle_config();

    for (int round = 0; round < 4; round++) begin
      int count;

      // Backlog within the class limits, so every message commits before the release
      ready_all(0, 0);
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 16; i++) begin
          int class_id;
          int length;
          class_id = turn_pair[p][(i + round + p) % 2];
          length = round == 3 ? 0 : random.range(0, class_id == 1 ? 1 : 2);
          hosts[p].send(hosts[p].make_header(class_id, length,
                                             class_id >= 3 ? hosts[p].address_for(p % 4, 0) : '0));
        end
      end
      count = 0;
      for (int p = 0; p < PORTS; p++)
        while (!hosts[p].idle() && count < 600) begin
          cycles(1);
          count++;
        end
      if (count >= 600)
        fail("class_turns: backlog not acknowledged");
      cycles(30);

      for (int p = 0; p < PORTS; p++)
        turn_class[p] = -1;
      for (int s = 0; s < STREAMS; s++)
        turn_beats[s] = 0;
      watch_turns = 1;
      ready_all(1, 100);
      count = 0;
      while (board.outstanding_all() > 0 && count < 1000) begin
        cycles(10);
        count += 10;
      end
      watch_turns = 0;
      if (count >= 1000)
        fail("class_turns: backlog did not drain");
    end
    for (int p = 0; p < PORTS; p++) begin
      $display("host %0d: %0d grants judged, longest run of class %0d or %0d with the other waiting %0d", p,
               turn_judged[p], turn_pair[p][0], turn_pair[p][1], turn_longest[p]);
      if (turn_judged[p] < 20)
        fail($sformatf("host %0d: only %0d grants with classes %0d and %0d both waiting", p, turn_judged[p],
                       turn_pair[p][0], turn_pair[p][1]));
    end
    finish();
  endtask

  task automatic run_core_reset();
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    configure(2, 6'h10, 32'h10101010);
    settle_config();
    ready_all(2, 70);
    traffic(1);
    cycles(300 + random.range(0, 40));
    core_reset(12);
    ready_all(1, 100);
    traffic(1);
    wait_open();
    cycles(400);

    // Reset with full queues
    ready_all(0, 0);
    for (int p = 0; p < PORTS; p++)
      hosts[p].io_percent = 40;
    cycles(250);
    for (int p = 0; p < PORTS; p += 2)
      hosts[p].hold_last_unit = 1;
    cycles(60);
    for (int p = 0; p < PORTS; p++)
      if (board.outstanding(p, 0) < 30)
        fail($sformatf("port %0d: only %0d beats queued before the reset", p, board.outstanding(p, 0)));
    core_reset(12);
    ready_all(2, 60);
    traffic(1);
    wait_open();
    cycles(400);
    finish();
  endtask

  task automatic run_lane_reset();
    rxb_message message;
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
    hosts[0].generate_on = 0;
    for (int p = 1; p < PORTS; p++)
      hosts[p].generate_on = 1;
    ready_all(0, 0);
    cycles(150);

    // A message cut between its flits, with the queue of its host held full
    hosts[3].generate_on = 0;
    message = hosts[3].make_header(4, 2, hosts[3].address_for(1, 0));
    hosts[3].hold_last_unit = 1;
    hosts[3].send(message);
    for (int count = 0; count < 400 && !(message.header_flit != null && message.header_flit.accepted); count++)
      cycles(1);
    cycles(8);
    lane_reset(3, 20, 0);
    configure(3, 6'h10, 32'h1C140C14);
    cycles(200);
    ready_all(2, 80);
    hosts[3].generate_on = 1;
    cycles(300);

    // Lane clocks that start only after the release
    lane_reset(5, 20, 60);
    cycles(400);

    // Cut messages under limits that cannot apply
    for (int h = 0; h < PORTS; h++)
      configure(h, 6'h10, 32'h28282828);
    settle_config();
    ready_all(2, 50);
    fork
      cut_and_reset(0);
      cut_and_reset(1);
      cut_and_reset(2);
      cut_and_reset(3);
      cut_and_reset(4);
      cut_and_reset(5);
      cut_and_reset(6);
      cut_and_reset(7);
    join
    ready_all(2, 70);
    cycles(500);
    finish();
  endtask

  task automatic cut_and_reset(int p);
    rxb_message message;
    hosts[p].generate_on = 0;
    cycles(20 * p);
    message = hosts[p].make_header(p % 2 == 0 ? 4 : 1, 2, hosts[p].address_for(-1, 0));
    hosts[p].hold_last_unit = 1;
    hosts[p].send(message);
    for (int count = 0; count < 400 && !(message.header_flit != null && message.header_flit.accepted); count++)
      cycles(1);
    cycles(8);
    lane_reset(p, 20, 0);
    hosts[p].generate_on = 1;
  endtask

  task automatic run_retry();
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
    ready_all(2, 85);
    for (int p = 0; p < PORTS; p++)
      hosts[p].io_percent = 10;
    traffic(1);
    cycles(200);
    hosts[1].corrupt_next = 1;
    hosts[2].ignore_requests = 1;
    hosts[2].check_timer = 1;
    hosts[2].corrupt_next = 1;
    hosts[3].check_timer = 1;
    hosts[3].late_reply_cycles = RETRY_TIMEOUT + 100;
    hosts[3].corrupt_next = 1;
    hosts[4].cut_flit = 1;
    hosts[5].limit_mode = 1;
    hosts[5].check_timer = 1;
    hosts[5].ignore_requests = RETRY_LIMIT + 1;
    hosts[5].error_free = 1;
    hosts[5].errors_expected = 1;
    hosts[5].error_deadline = $realtime + cycles_to_ns((RETRY_LIMIT + 1) * RETRY_TIMEOUT + 200);
    hosts[5].corrupt_next = 1;
    hosts[6].corrupt_next = 1;
    hosts[6].late_reply_cycles = 200;
    hosts[6].bogus_replay = 3;
    hosts[6].bogus_time = $realtime + cycles_to_ns(150);
    cycles(900);
    hosts[7].corrupt_next = 2;
    cycles((RETRY_LIMIT + 1) * RETRY_TIMEOUT - 600);
    if (hosts[2].timer_checked == 0 || hosts[3].timer_checked == 0)
      fail("the retry timer never repeated a request");
    hosts[5].limit_mode = 0;
    drain();
    if (hosts[5].errors_seen == 0)
      fail("port 5: no link_error at the retry limit");
    replays_ahead();
    finish();
  endtask

  task automatic run_l1();
    int queued [PORTS];
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
    ready_mode[1] = 0;
    ready_mode[2] = 0;
    traffic(1);
    hosts[0].generate_on = 0;
    cycles(300);
    traffic(0);
    cycles(120);

    // Ports 1 to 7 sleep while port 0 writes their ranges and the stalled streams drain
    for (int p = 0; p < PORTS; p++)
      queued[p] = board.outstanding(p, 1);
    enter_l1(8'hFE);
    for (int h = 1; h < PORTS; h++) begin
      configure(h, 2, 32'h400000 + 32'(h));
      configure(h, 6'h12, 32'((h + 1) % 4));
    end
    cycles(100);
    ready_all(1, 100);
    cycles(200);
    settle_config();
    for (int p = 1; p < PORTS; p++)
      if (board.outstanding(p, 1) > 0)
        fail($sformatf("port %0d: queue did not drain during L1", p));
    enter_l1(8'h01);
    cycles(500);
    leave_l1(8'hFF);
    for (int p = 1; p < PORTS; p++) begin
      $display("port %0d: %0d beats queued at L1 entry, %0d credits returned during L1", p, queued[p],
               credits_in_l1[p]);
      if (credits_in_l1[p] < queued[p] - 40)
        fail($sformatf("port %0d: %0d credits returned during L1 for %0d beats queued", p, credits_in_l1[p], queued[p]));
    end
    traffic(1);
    cycles(400);
    finish();
  endtask

  task automatic run_config();
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    configure(5, 6'h12, 2);
    settle_config();
    ready_all(2, 75);
    traffic(1);
    hosts[5].generate_on = 0;
    hosts[0].posted_percent = 50;

    // Writes mixed with the traffic of port 0
    fork
      for (int i = 0; i < 24; i++) begin
        int host;
        int range_index;
        host = random.range(0, 7);
        range_index = random.range(0, 3);
        if (host == 5)
          continue;
        if (random.chance(70))
          configure(host, 4 * range_index + 2, 32'(random.word()) & 32'hFFFFFF);
        else
          configure(host, 4 * range_index + 3, {29'b0, 2'(random.range(0, 3)), 1'(random.range(0, 1))});
        cycles(random.range(5, 30));
      end
      begin
        for (int i = 0; i < 30; i++)
          hosts[3].send(hosts[3].make_config(random.range(0, 7), 6'h12, 32'(i), 1));
      end
      begin
        for (int i = 0; i < 3; i++) begin
          rxb_message message;
          message = hosts[6].make_header(5 + i, 0, '0);
          message.kind = KIND_MALFORMED;
          hosts[6].send(message);
          cycles(80);
        end
      end
    join

    // Range 1 of host 2 switched on and off under a stream of requests that hit it
    hosts[2].fixed_class = 3;
    hosts[2].fixed_range = 1;
    hosts[2].generate_on = 1;
    for (int i = 0; i < 60; i++) begin
      configure(2, 7, i % 2 == 0 ? 32'h0 : 32'h7);
      cycles(3 + i % 9);
    end
    hosts[2].fixed_class = -1;
    hosts[2].fixed_range = -1;
    settle_config();

    // Class 1 of host 5 runs dry behind a stalled stream, then overruns
    ready_mode[2] = 0;
    for (int round = 0; round < 20 && hosts[5].credits[1] > 0; round++) begin
      while (hosts[5].queue.size() < hosts[5].credits[1])
        hosts[5].send(hosts[5].make_header(1, 0, '0));
      cycles(40);
    end
    cycles(40);
    if (hosts[5].credits[1] == 0) begin
      rxb_message message;
      message = hosts[5].make_header(1, 2, '0);
      message.kind = KIND_OVERRUN;
      hosts[5].send(message);
      message = hosts[5].make_header(1, 0, '0);
      message.kind = KIND_OVERRUN;
      hosts[5].send(message);
    end
    else begin
      fail("port 5: class 1 credits never ran out behind the stalled stream");
    end
    cycles(100);
    ready_mode[2] = 2;
    cycles(300);

    // Bases and sizes with every other bit clear, so that each bit of the bound's carry counts
    range_edges(24'hFFFFFF);
    range_edges(24'h555555);
    range_edges(24'hAAAAAA);
    dev_base_first();
    finish();
  endtask

  // Requests on and around the range ends
  task automatic range_edges(logic [23:0] mask);
    logic [23:0] base [PORTS][4];
    logic [23:0] size [PORTS][4];
    traffic(0);
    ready_all(1, 100);
    for (int h = 0; h < PORTS; h++) begin
      for (int r = 0; r < 4; r++) begin
        base[h][r] = 24'(random.word()) & mask;
        size[h][r] = (24'(random.word() >> random.range(8, 31)) & mask) + 24'd1;
        configure(h, 4*r + 0, 32'(base[h][r]));
        configure(h, 4*r + 1, 32'(size[h][r]));
        configure(h, 4*r + 2, random.word() & 32'hFFFFFF);
        configure(h, 4*r + 3, {29'b0, 2'(random.range(0, 3)), 1'(random.range(0, 7) != 0)});
      end
    end
    settle_config();
    for (int h = 0; h < PORTS; h++) begin
      for (int r = 0; r < 4; r++) begin
        logic [23:0] top;
        logic [23:0] edges [$];
        top = base[h][r] + size[h][r];
        edges = '{base[h][r] - 24'd1, base[h][r], top - 24'd1, top};
        for (int k = 0; k < 24; k++) begin
          if (k < 12 || k % 3 == 0)
            edges.push_back(top + (24'd1 << k));
          if (k % 3 == 0)
            edges.push_back(top - 24'd1 - (24'd1 << k));
          if (k % 6 == 0) begin
            edges.push_back(base[h][r] + (24'd1 << k));
            edges.push_back(base[h][r] - (24'd1 << k));
          end
        end
        foreach (edges[i])
          if (random.chance(80))
            hosts[h].send(hosts[h].make_header(3, 0, {edges[i], 28'(random.word())}));
          else
            hosts[h].send(hosts[h].make_header(4, 1, {edges[i], 28'(random.word())}));
      end
    end
    for (int count = 0; count < 5000 && board.outstanding_all() > 0; count += 10)
      cycles(10);
  endtask

  // Every range of every host gets a base and a size with no bit in common, so that their sum
  // is all ones below some bit and a request there sits exactly on the top. Each bit of the
  // bound's carry then decides a hit.
  task automatic run_hdm_carry();
    ready_all(1, 100);
    for (int pass = 0; pass < 4; pass++) begin
      logic [23:0] top;
      top = 24'hFFFFFF >> (pass == 0 ? 0 : random.range(0, 12));
      for (int h = 0; h < PORTS; h++)
        carry_ranges(h, top);
      settle_config();
      for (int h = 0; h < PORTS; h++)
        for (int r = 0; r < 4; r++)
          carry_requests(h, top, board.latest[h].base[r]);
      for (int count = 0; count < 5000 && board.outstanding_all() > 0; count += 10)
        cycles(10);
    end
    finish();
  endtask

  function automatic void carry_ranges(int host, logic [23:0] top);
    for (int r = 0; r < 4; r++) begin
      logic [23:0] base;
      do
        base = 24'(random.word()) & top;
      while (base == 24'd0 || base == top);
      configure(host, 4*r + 0, 32'(base));
      configure(host, 4*r + 1, 32'(top & ~base));
      configure(host, 4*r + 2, random.word() & 32'hFFFFFF);
      configure(host, 4*r + 3, {29'b0, 2'(random.range(0, 3)), 1'b1});
    end
  endfunction

  function automatic void carry_requests(int host, logic [23:0] top, logic [23:0] base);
    logic [23:0] edges [$];
    edges = '{top, top - 24'd1, base - 24'd1, base};
    foreach (edges[i])
      if (random.chance(70))
        hosts[host].send(hosts[host].make_header(3, 0, {edges[i], 28'(random.word())}));
      else
        hosts[host].send(hosts[host].make_header(4, 1, {edges[i], 28'(random.word())}));
  endfunction

  // A request to stream 0 that commits after the posted write before it was granted to a stalled
  // stream 1. The queue then names the write from its grant record, and the request must wait
  // for that write's last beat. The second round comes after 70 more writes a host, so that the
  // posted-write counts have passed 64.
  task automatic run_granted_write();
    for (int h = 0; h < PORTS; h++) begin
      program_ranges(h);
      configure(h, 6'h12, 1);
    end
    settle_config();
    ready_all(1, 100);
    for (int round = 0; round < 2; round++) begin
      for (int h = 0; h < PORTS; h++)
        for (int c = 3; c < CLASSES; c++)
          granted_write(h, c);
      for (int i = 0; i < 70; i++)
        for (int h = 0; h < PORTS; h++)
          hosts[h].send(request(h, 0, i % 2, 1));
      for (int count = 0; count < 3000 && !hosts_idle(); count += 10)
        cycles(10);
      wait_drained(1000);
    end
    finish();
  endtask

  function automatic bit hosts_idle();
    for (int p = 0; p < PORTS; p++)
      if (!hosts[p].idle())
        return 0;
    return 1;
  endfunction

  task automatic granted_write(int p, int class_id);
    rxb_message write;
    rxb_message follower;
    write = request(p, 0, 1, 1);
    follower = request(p, class_id, class_id == 4 ? 1 : 0, 0);
    ready_mode[1] = 0;
    hosts[p].send(write);
    cycles(60);
    hosts[p].send(follower);
    cycles(80);
    if (write.done)
      fail($sformatf("host %0d: posted write taken while stream 1 stalled", p));
    if (follower.started)
      fail($sformatf("host %0d: class %0d request taken before the granted posted write", p, class_id));
    ready_mode[1] = 1;
    wait_drained(400);
  endtask

  // Host 2 queues 32 header-only class 3 requests for stream 1 while it stalls. Past the
  // class's descriptors they leave as parked headers alone, and the stream takes one every
  // cycle. The bound allows the two idle cycles of the descriptor handover (RV-1).
  task automatic run_header_burst();
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
    header_burst();
    finish();
  endtask

  task automatic header_burst();
    rxb_message burst [$];
    longint taken [$];
    int span;
    ready_mode[1] = 0;
    for (int i = 0; i < 32; i++) begin
      burst.push_back(request(2, 3, 0, 1));
      hosts[2].send(burst[i]);
    end
    wait_idle(2);
    cycles(LOADED_AFTER + 20);

    beat_log.delete();
    log_beats = 1;
    ready_mode[1] = 1;
    wait_done(burst[31], 400);
    log_beats = 0;
    foreach (beat_log[i])
      if (beat_log[i].host == 2 && beat_log[i].stream == 1)
        taken.push_back(beat_log[i].cycle);
    if (taken.size() != 32) begin
      fail($sformatf("host 2: %0d of its 32 requests taken on stream 1", taken.size()));
    end
    else begin
      span = int'(taken[31] - taken[0]);
      $display("FIGURE header_burst_cycles %0d", span);
      if (span > HEADER_BURST_CYCLES)
        fail($sformatf("host 2: 32 header-only requests taken over %0d cycles, bound %0d", span,
                       HEADER_BURST_CYCLES));
    end
  endtask

  // Host 7 queues class 2 completions for stream 3 and, after its IO_STREAM moves to a stalled
  // stream, a posted write and one more completion there. The earlier completions owe the
  // write nothing. Stream 3 then runs beside other hosts' requests, which leaves host 7's read
  // port idle in some cycles so that its descriptors are refilled from the SRAM while it is
  // granted, and every earlier completion must be taken while the write still waits.
  task automatic run_completion_refill();
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
    completion_refills();
    finish();
  endtask

  task automatic completion_refills();
    for (int round = 0; round < 6; round++)
      completion_refill(round % 3, 1 + round % 4, round >= 3);
  endtask

  task automatic completion_refill(int stalled, int others, bit ready_random);
    rxb_message early [$];
    rxb_message posted;
    int count;
    int left;
    ready_all(1, 100);
    configure(7, 6'h12, 3);
    settle_config();
    ready_mode[3] = 0;
    ready_mode[stalled] = 0;
    for (int i = 0; i < 14; i++) begin
      early.push_back(request(7, 2, i % 3 == 0 ? 1 : 0, 3));
      hosts[7].send(early[i]);
    end
    wait_idle(7);
    cycles(LOADED_AFTER + 20);

    configure(7, 6'h12, stalled);
    settle_config();
    posted = request(7, 0, 1, stalled);
    hosts[7].send(posted);
    hosts[7].send(request(7, 2, 0, stalled));
    for (int p = 1; p <= others; p++)
      for (int i = 0; i < 10; i++)
        hosts[p].send(request(p, i % 2 == 0 ? 3 : 4, i % 3 == 2 ? 1 : 0, 3));
    wait_idle(7);
    cycles(LOADED_AFTER + 20);

    if (ready_random) begin
      ready_percent[3] = 70;
      ready_mode[3] = 2;
    end
    else begin
      ready_mode[3] = 1;
    end
    for (count = 0; count < 600; count++) begin
      left = 0;
      foreach (early[i])
        if (!early[i].done)
          left++;
      if (left == 0)
        break;
      cycles(1);
    end
    $display("host 7: %0d of 14 completions on stream 3 taken in %0d cycles beside %0d hosts, posted write on stalled stream %0d %0s",
             14 - left, count, others, stalled, posted.started ? "taken" : "waiting");
    if (left > 0)
      fail($sformatf("host 7: %0d completions on stream 3 not taken in 600 cycles, held behind the later posted write on stalled stream %0d",
                     left, stalled));
    ready_all(1, 100);
    wait_drained(1000);
    cycles(50);
  endtask

  // Every host queues messages of one class behind a stalled stream, so that the later ones
  // are held in the SRAM alone and get their descriptors from their headers as the stream
  // drains. A message of another class waits on a second stalled, full stream throughout, which
  // keeps the backlog on descriptors instead of a head park. A posted write and one more
  // message of the class follow on that second stream, and the backlog owes the write nothing,
  // so all of it must be taken while the write waits. The reference model checks every beat.
  task automatic run_descriptor_refill();
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
    ready_all(1, 100);
    for (int pass = 0; pass < 2; pass++)
      for (int c = 0; c < CLASSES; c++)
        descriptor_refill(c, (c + pass) % STREAMS, (c + pass + 1 + pass) % STREAMS, pass == 1);
    finish();
  endtask

  task automatic descriptor_refill(int class_id, int s, int a, bit ready_random);
    rxb_message backlog [PORTS][$];
    rxb_message posted [PORTS];
    int keeper_class;
    int filler;
    int count;
    int left;
    keeper_class = class_id == 3 ? 4 : 3;
    filler = (class_id * 3 + s) % PORTS;

    // The CXL.io classes on s. A class's first message after a posted write waits for the
    // class's latest barrier, which here would name this round's write, so one message of the
    // class is sent and taken first to clear the previous round's write.
    for (int h = 0; h < PORTS; h++)
      configure(h, 6'h12, s);
    settle_config();
    if (class_id != 0) begin
      for (int h = 0; h < PORTS; h++)
        hosts[h].send(request(h, class_id, 0, s));
      for (int h = 0; h < PORTS; h++)
        wait_idle(h);
      wait_drained(400);
    end

    // Stream a full and stalled, stream s stalled
    ready_mode[s] = 0;
    ready_mode[a] = 0;
    for (int i = 0; i < 6; i++)
      hosts[filler].send(request(filler, keeper_class, 0, a));
    wait_idle(filler);
    cycles(LOADED_AFTER + 20);

    // Keeper, then the backlog
    for (int h = 0; h < PORTS; h++) begin
      hosts[h].send(request(h, keeper_class, 0, a));
      for (int i = 0; i < 7; i++) begin
        backlog[h].push_back(request(h, class_id, (h + i) % 3, s));
        hosts[h].send(backlog[h][i]);
      end
    end
    for (int h = 0; h < PORTS; h++)
      wait_idle(h);

    // Posted write and a follower of the class on stream a
    for (int h = 0; h < PORTS; h++)
      configure(h, 6'h12, a);
    settle_config();
    for (int h = 0; h < PORTS; h++) begin
      posted[h] = request(h, 0, 0, a);
      hosts[h].send(posted[h]);
      if (class_id != 0)
        hosts[h].send(request(h, class_id, 0, a));
    end
    for (int h = 0; h < PORTS; h++)
      wait_idle(h);
    cycles(LOADED_AFTER + 20);

    if (ready_random) begin
      ready_percent[s] = 70;
      ready_mode[s] = 2;
    end
    else begin
      ready_mode[s] = 1;
    end
    for (count = 0; count < REFILL_BOUND; count++) begin
      left = 0;
      for (int h = 0; h < PORTS; h++)
        foreach (backlog[h][i])
          if (!backlog[h][i].done)
            left++;
      if (left == 0)
        break;
      cycles(1);
    end
    $display("class %0d: %0d of %0d backlog messages taken on stream %0d in %0d cycles, posted writes on stalled stream %0d",
             class_id, PORTS * 7 - left, PORTS * 7, s, count, a);
    for (int h = 0; h < PORTS; h++) begin
      left = 0;
      foreach (backlog[h][i])
        if (!backlog[h][i].done)
          left++;
      if (left > 0)
        fail($sformatf("host %0d: %0d class %0d messages on stream %0d not taken in %0d cycles, held behind the later posted write on stalled stream %0d",
                       h, left, class_id, s, REFILL_BOUND, a));
      if (posted[h].started)
        fail($sformatf("host %0d: posted write taken on stalled stream %0d", h, a));
    end
    ready_all(1, 100);
    wait_drained(1000);
    cycles(50);
  endtask

  // One host at a time queues a backlog of one class for stalled stream s, behind messages of
  // another class that fill stalled stream a and leave one more waiting there. That keeper holds
  // the backlog on descriptors instead of a head park, and it also takes the offer for the cycle
  // after each grant of the backlog, so with s always ready the class is granted every other cycle
  // and a fill never lands on a grant. With a random ready, a cycle without room for a beat lets
  // a fill land on the next grant while the class holds two or three descriptors. A posted write
  // for a and one more message of the class follow the backlog, which owes the write nothing and
  // must all be taken while it waits.
  bit watch_lone = 0;
  int lone_host = 0;
  int lone_class = 0;
  int lone_lined_up = 0;

`ifdef RXB_TB_QUEUE_PROBE
  for (genvar h = 0; h < PORTS; h++) begin : lone
    always @(posedge core_clk)
      if (watch_lone && lone_host == h && dut.g_host[h].u_queue.pop[lone_class]
          && dut.g_host[h].u_queue.fill[lone_class] && dut.g_host[h].u_queue.prefetched[lone_class] >= 2'd2)
        lone_lined_up++;
  end
`endif

  task automatic run_lone_refill();
    int lined_up [PORTS][CLASSES];
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
    ready_all(1, 100);

    // Always ready with either kind of backlog, then a random ready with each
    for (int pass = 0; pass < 3; pass++)
      for (int h = 0; h < PORTS; h++)
        for (int c = 0; c < CLASSES; c++) begin
          int s;
          s = (h + c + pass) % STREAMS;
          lone_refill(h, c, s, (s + 1 + h % 3) % STREAMS, pass == 0 ? (h + c) % 2 == 1 : pass == 2, pass > 0);
          lined_up[h][c] += lone_lined_up;
        end

`ifdef RXB_TB_QUEUE_PROBE
    // Fills that landed on a grant with two or more descriptors held, read inside the queue
    begin
      int total;
      int missed;
      total = 0;
      missed = 0;
      for (int h = 0; h < PORTS; h++)
        for (int c = 0; c < CLASSES; c++) begin
          total += lined_up[h][c];
          if (lined_up[h][c] == 0) begin
            missed++;
            fail($sformatf("host %0d: no fill of class %0d landed on a grant with two descriptors held", h, c));
          end
        end
      $display("FIGURE lone_refill_lined_up %0d", total);
      $display("FIGURE lone_refill_missed %0d", missed);
    end
`endif
    finish();
  endtask

  task automatic lone_refill(int h, int class_id, int s, int a, bit mixed, bit ready_random);
    rxb_message backlog [$];
    rxb_message posted;
    int keeper_class;
    int entries;
    int length;
    int count;
    int left;
    keeper_class = class_id == 3 ? 4 : 3;

    // The CXL.io classes reach s through IO_STREAM, and the posted write reaches a. The class's
    // first message after the last round's write would wait for this round's write, because a
    // head behind a posted write waits for the class's latest barrier, so one goes ahead.
    configure(h, 6'h12, class_id < 3 ? s : a);
    settle_config();
    if (class_id != 0)
      hosts[h].send(request(h, class_id, 0, s));

    // Keeper, then as much backlog as the class's credits allow beside the two single messages
    ready_mode[s] = 0;
    ready_mode[a] = 0;
    for (int i = 0; i < OUTPUT_ENTRIES + 1; i++)
      hosts[h].send(request(h, keeper_class, 0, a));
    entries = 0;
    for (int i = 0; ; i++) begin
      length = !mixed || i % 2 == 0 ? 0 : i % 4 == 1 ? 1 : 2;
      if (entries + length + 1 > hosts[h].limit[class_id] - 2)
        break;
      entries += length + 1;
      backlog.push_back(request(h, class_id, length, s));
      hosts[h].send(backlog[i]);
    end
    wait_idle(h);

    // Posted write and a follower of the class on stream a
    if (class_id < 3) begin
      configure(h, 6'h12, a);
      settle_config();
    end
    posted = request(h, 0, 0, a);
    hosts[h].send(posted);
    if (class_id != 0)
      hosts[h].send(request(h, class_id, 0, a));
    wait_idle(h);
    cycles(LOADED_AFTER + 20);

    lone_host = h;
    lone_class = class_id;
    lone_lined_up = 0;
    watch_lone = 1;
    if (ready_random) begin
      ready_percent[s] = 50;
      ready_mode[s] = 2;
    end
    else begin
      ready_mode[s] = 1;
    end
    for (count = 0; count < LONE_REFILL_BOUND; count++) begin
      left = 0;
      foreach (backlog[i])
        if (!backlog[i].done)
          left++;
      if (left == 0)
        break;
      cycles(1);
    end
    watch_lone = 0;
    $display("host %0d class %0d: %0d of %0d backlog messages taken on stream %0d in %0d cycles, posted write on stalled stream %0d",
             h, class_id, backlog.size() - left, backlog.size(), s, count, a);
    if (left > 0)
      fail($sformatf("host %0d: %0d class %0d messages on stream %0d not taken in %0d cycles, held behind the later posted write on stalled stream %0d",
                     h, left, class_id, s, LONE_REFILL_BOUND, a));
    if (posted.started)
      fail($sformatf("host %0d: posted write taken on stalled stream %0d", h, a));
    ready_all(1, 100);
    wait_drained(1000);
    cycles(20);
  endtask

  task automatic run_ordering();
    int start;
    int delivered;
    real rate;
    real line_rate;
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    configure(3, 6'h12, 1);
    configure(2, 6'h12, 1);
    settle_config();
    for (int c = 1; c < CLASSES; c++)
      posted_among(c);
    ready_all(1, 100);

    // Posted write held on stream 1, reads behind it on stream 0
    ready_mode[1] = 0;
    hosts[3].send(hosts[3].make_header(0, 1, '0));
    for (int i = 0; i < 4; i++)
      hosts[3].send(hosts[3].make_header(3, 0, hosts[3].address_for(0, 0)));
    hosts[3].send(hosts[3].make_header(4, 1, hosts[3].address_for(2, 0)));
    cycles(60);
    ready_mode[1] = 1;
    cycles(40);

    // One class split over two streams, the first one stalled
    ready_mode[0] = 0;
    for (int i = 0; i < 3; i++) begin
      hosts[3].send(hosts[3].make_header(3, 0, hosts[3].address_for(0, 0)));
      hosts[3].send(hosts[3].make_header(3, 0, hosts[3].address_for(2, 0)));
    end
    cycles(50);
    ready_mode[0] = 1;

    // Write then read with no later write
    hosts[2].send(hosts[2].make_header(0, 0, '0));
    hosts[2].send(hosts[2].make_header(3, 0, hosts[2].address_for(0, 0)));
    cycles(150);
    if (board.outstanding(2, 1) > 0)
      fail("host 2: read behind a posted write is still held");

    // One host alternating between two streams
    line_rate = 2.0 * 32.0 * period / 68.0;
    for (int pair = 0; pair < 2; pair++) begin
      hosts[1].alternate = 1;
      hosts[1].alternate_base = 2 * pair;
      hosts[1].generate_on = 1;
      cycles(150);
      start = board.delivered[1];
      cycles(600);
      delivered = board.delivered[1] - start;
      hosts[1].generate_on = 0;
      rate = delivered / 600.0;
      $display("host 1 alternating on streams %0d and %0d: %0.3f messages a cycle, line rate %0.3f", 2 * pair,
               2 * pair + 1, rate, line_rate);
      if (rate < 0.40 * line_rate)
        fail($sformatf("host 1 alternating between streams gets %0.0f%% of its line rate", 100.0 * rate / line_rate));
      hosts[1].alternate = 0;
      cycles(50);
    end

    // Random stalls
    ready_all(2, 60);
    traffic(1);
    cycles(600);

    // Posted writes on slow streams
    for (int p = 0; p < PORTS; p++) begin
      hosts[p].io_percent = 75;
      hosts[p].posted_percent = 40;
    end
    ready_all(2, 35);
    cycles(500);
    ready_all(2, 15);
    cycles(300);

    quiet_start();
    completion_refills();
    finish();
  endtask

  // Every host queues two messages of one class, four posted writes and a third message of the
  // class on its CXL.io stream while all streams stall, so the third one commits while the first
  // two still wait. It must not pass the writes when the streams run again.
  task automatic posted_among(int class_id);
    int count;

    // A message of the class after the last posted write, so the first two follow no write
    for (int h = 0; h < PORTS; h++)
      hosts[h].send(hosts[h].make_header(class_id, 0,
                                         class_id >= 3 ? hosts[h].address_for(board.latest[h].io_stream, 0) : '0));
    count = 0;
    do begin
      cycles(10);
      count += 10;
    end while ((count < 40 || board.outstanding_all() > 0) && count < 400);

    // Five beats fill each output buffer, so the stream holds whatever comes next
    ready_all(0, 0);
    for (int s = 0; s < STREAMS; s++)
      for (int i = 0; i < 5; i++)
        hosts[s].send(hosts[s].make_header(3, 0, hosts[s].address_for(s, 0)));
    cycles(60);

    // Two of the class, four posted writes, one of the class
    for (int h = 0; h < PORTS; h++) begin
      int stream;
      stream = board.latest[h].io_stream;
      for (int i = 0; i < 7; i++) begin
        int message_class;
        message_class = i >= 2 && i < 6 ? 0 : class_id;
        hosts[h].send(hosts[h].make_header(message_class, 0,
                                           message_class >= 3 ? hosts[h].address_for(stream, 0) : '0));
      end
    end
    count = 0;
    for (int h = 0; h < PORTS; h++)
      while (!hosts[h].idle() && count < 400) begin
        cycles(1);
        count++;
      end
    cycles(40);

    ready_all(1, 100);
    count = 0;
    while (board.outstanding_all() > 0 && count < 400) begin
      cycles(10);
      count += 10;
    end
    if (count >= 400)
      fail($sformatf("class %0d behind posted writes did not drain", class_id));
  endtask

  // Lane clocks take their phases at time 0, so the skew is set before they start
  function automatic void skew_lanes();
    for (int p = 0; p < PORTS; p++) begin
      real low;
      real high;
      for (int l = 0; l < 8; l++) begin
        case (p % 4)
          0: begin
            lane_skew[8*p+l] = l % 5;
            lane_phase[8*p+l] = 0.0;
          end
          1: begin
            lane_skew[8*p+l] = l == 7 ? 3 : 0;
            lane_phase[8*p+l] = l * 0.14;
          end
          2: begin
            lane_skew[8*p+l] = l == 0 ? 3 : 0;
            lane_phase[8*p+l] = (7 - l) * 0.142;
          end
          default: begin
            lane_skew[8*p+l] = random.range(0, 3);
            lane_phase[8*p+l] = random.range(0, 999) / 1000.0;
          end
        endcase
      end
      low = 100.0;
      high = 0.0;
      for (int l = 0; l < 8; l++) begin
        if (lane_skew[8*p+l] + lane_phase[8*p+l] < low)
          low = lane_skew[8*p+l] + lane_phase[8*p+l];
        if (lane_skew[8*p+l] + lane_phase[8*p+l] > high)
          high = lane_skew[8*p+l] + lane_phase[8*p+l];
      end
      $display("port %0d: lane skew %0.3f ns", p, high - low);
      hosts[p].skp_gap_min = 2;
      hosts[p].skp_gap_max = 6;
    end
  endfunction

  task automatic run_skew();
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
    ready_all(2, 90);
    traffic(1);
    cycles(900);
    finish();
  endtask

  task automatic run_backlog();
    int start;
    int sent;
    int delivered;
    int starved;
    configure(4, 0, 32'h000300);
    configure(4, 1, 32'h10);
    configure(4, 2, 32'h000700);
    configure(4, 3, {29'b0, 2'd2, 1'b1});
    program_ranges(6);
    settle_config();
    ready_all(1, 100);

    // The class fills behind a stalled stream, then must run at line rate
    ready_mode[2] = 0;
    hosts[4].fixed_class = 3;
    hosts[4].generate_on = 1;
    for (int count = 0; count < 1000 && !(hosts[4].credits[3] == 0 && board.outstanding(4, 1) >= 32); count++)
      cycles(1);
    if (!(hosts[4].credits[3] == 0 && board.outstanding(4, 1) >= 32))
      fail("host 4: class 3 never filled");
    cycles(20);
    ready_mode[2] = 1;
    cycles(150);
    start = board.delivered[4];
    sent = hosts[4].sent_messages;
    starved = hosts[4].starved;
    cycles(600);
    delivered = board.delivered[4] - start;
    sent = hosts[4].sent_messages - sent;
    starved = hosts[4].starved - starved;
    $display("host 4 after the backlog: %0d messages sent, %0d delivered, %0d flits short of credit in 600 cycles",
             sent, delivered, starved);
    if (starved > 0)
      fail("host 4 ran out of credits after its backlog drained");
    if (delivered < sent - 40)
      fail("host 4 does not keep up with its line rate after the backlog");
    hosts[4].generate_on = 0;

    // One port at line rate over every stream
    cycles(100);
    hosts[6].generate_on = 1;
    cycles(150);
    starved = hosts[6].starved;
    cycles(600);
    starved = hosts[6].starved - starved;
    $display("host 6 at line rate: %0d flits short of credit in 600 cycles", starved);
    if (starved > 0)
      fail("host 6 at line rate ran out of credits");

    quiet_start();
    header_burst();
    finish();
  endtask

  // Hosts fed at line rate

  // A fed host keeps four messages of feed_class waiting, alternating between its two streams
  bit [7:0] feed_on = '0;
  int feed_pair [PORTS][2];
  bit feed_turn [PORTS];
  int feed_class = 3;
  int feed_length = 0;

  always @(posedge core_clk)
    for (int p = 0; p < PORTS; p++)
      if (feed_on[p] && hosts[p].queue.size() < 4) begin
        hosts[p].send(request(p, feed_class, feed_length, feed_pair[p][feed_turn[p]]));
        feed_turn[p] = !feed_turn[p];
      end

  task automatic stop_feeding();
    feed_on = '0;
    for (int p = 0; p < PORTS; p++)
      wait_idle(p);
    wait_drained(2000);
  endtask

  // Cycle of a message's first valid counted from the take of the message before it, so
  // 1 is the cycle after that take
  function automatic int valid_after(rxb_message earlier, rxb_message later);
    return int'($floor((later.first_valid - earlier.last_taken) / period + 0.5)) + 1;
  endfunction

  // Followers on another stream. Each must be valid in the cycle after its predecessor's last
  // beat is taken, so a host that alternates between streams keeps its line rate.
  task automatic run_follower_next();
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
    for (int p = 0; p < PORTS; p++) begin
      hosts[p].skp_gap_min = 40;
      hosts[p].skp_gap_max = 60;
    end
    ready_all(1, 100);
    for (int stall = 2; stall < 6; stall++)
      posted_follower(stall);
    follower_burst();
    follower_line_rate();
    follower_all_hosts();
    finish();
  endtask

  // Host 5 sends a posted write to stream 0 while stream 0 stalls and a posted write to
  // stream 1 after it. Stream 0 runs again a few cycles after the second write is queued.
  task automatic posted_follower(int stall);
    rxb_message first;
    rxb_message second;
    int after;
    configure(5, 6'h12, 0);
    settle_config();
    ready_mode[0] = 0;
    first = request(5, 0, 1, 0);
    hosts[5].send(first);
    wait_idle(5);
    configure(5, 6'h12, 1);
    settle_config();
    second = request(5, 0, 1, 1);
    hosts[5].send(second);
    wait_idle(5);
    cycles(LOADED_AFTER + stall);
    ready_mode[0] = 1;
    wait_done(first, 100);
    wait_done(second, 100);
    if (!first.done || !second.done) begin
      fail("host 5: the two posted writes did not drain");
      return;
    end
    after = valid_after(first, second);
    $display("host 5, stream 0 run %0d cycles after the second write was queued: second write valid in cycle T + %0d",
             stall, after);
    if (after > FOLLOWER_VALID_CYCLES)
      fail($sformatf("host 5: second posted write valid in cycle T + %0d after the first was taken in cycle T", after));
    wait_drained(400);
  endtask

  // Host 1 queues 32 one-beat class 3 requests alternating between streams 0 and 1 while both
  // stall, then both take every beat
  task automatic follower_burst();
    rxb_message burst [$];
    int worst;
    int late;
    int first_late;
    int span;
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    for (int i = 0; i < 32; i++) begin
      burst.push_back(request(1, 3, 0, i % 2));
      hosts[1].send(burst[i]);
    end
    wait_idle(1);
    cycles(LOADED_AFTER + 20);
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    wait_done(burst[31], 400);
    if (!burst[31].done) begin
      fail("host 1: its 32 alternating requests did not drain");
      return;
    end

    // The followers granted into the two output buffers during the stall show the release
    // alone. The later ones also need their grants in time, which the span bounds.
    worst = 0;
    late = 0;
    first_late = -1;
    for (int i = 1; i < 32; i++) begin
      int after;
      after = valid_after(burst[i-1], burst[i]);
      if (after > FOLLOWER_VALID_CYCLES)
        late++;
      if (i > FOLLOWER_BUFFERED)
        continue;
      if (after > worst)
        worst = after;
      if (after > FOLLOWER_VALID_CYCLES && first_late < 0)
        first_late = i;
    end
    span = int'($floor((burst[31].first_taken - burst[0].first_taken) / period + 0.5));
    $display("host 1: %0d of 31 followers valid later than the cycle after their predecessor's take", late);
    $display("FIGURE follower_valid_cycle %0d", worst);
    $display("FIGURE follower_burst_cycles %0d", span);
    if (first_late > 0)
      fail($sformatf("host 1: request %0d valid in cycle T + %0d after request %0d was taken in cycle T", first_late,
                     valid_after(burst[first_late-1], burst[first_late]), first_late - 1));
    if (span > FOLLOWER_BURST_CYCLES)
      fail($sformatf("host 1: 32 alternating requests taken over %0d cycles", span));
    wait_drained(400);
  endtask

  // Host 1 at line rate, first on stream 0 alone for reference, then alternating between
  // streams 0 and 1
  task automatic follower_line_rate();
    for (int pair = 0; pair < 2; pair++) begin
      int delivered;
      int sent;
      real rate;
      feed_class = 3;
      feed_length = 0;
      feed_pair[1] = '{0, pair};
      feed_on[1] = 1;
      cycles(300);
      delivered = board.delivered[1];
      sent = hosts[1].sent_messages;
      cycles(LINE_RATE_WINDOW);
      delivered = board.delivered[1] - delivered;
      sent = hosts[1].sent_messages - sent;
      rate = 1.0 * delivered / LINE_RATE_WINDOW;
      stop_feeding();
      if (pair == 0) begin
        $display("host 1 on stream 0 alone: %0.3f beats a cycle, %0.3f messages sent a cycle", rate,
                 1.0 * sent / LINE_RATE_WINDOW);
        continue;
      end
      $display("host 1 alternating between streams 0 and 1: %0.3f beats a cycle, %0.3f messages sent a cycle", rate,
               1.0 * sent / LINE_RATE_WINDOW);
      $display("FIGURE follower_line_rate %0.3f", rate);
      if (rate < LINE_RATE_BEATS)
        fail($sformatf("host 1 alternating between streams 0 and 1 is carried at %0.3f beats a cycle", rate));
    end
  endtask

  // Every host at line rate, host h alternating between streams h mod 4 and (h + 2) mod 4, so
  // each stream is offered two hosts' worth of one-beat requests. The figure has no bound here,
  // because it moves between 80 and 100% with the lane phases.
  task automatic follower_all_hosts();
    longint beats_before;
    real utilisation;
    feed_class = 3;
    feed_length = 0;
    for (int p = 0; p < PORTS; p++)
      feed_pair[p] = '{p % 4, (p + 2) % 4};
    feed_on = '1;
    cycles(400);
    beats_before = beats;
    cycles(LINE_RATE_USE_WINDOW);
    utilisation = 100.0 * (beats - beats_before) / (4.0 * LINE_RATE_USE_WINDOW);
    stop_feeding();
    $display("FIGURE follower_stream_util_pct %0.1f", utilisation);
  endtask

  // A backlog of two-entry messages of one class. It must drain at a beat a cycle, and after a
  // stall the host must be carried at its line rate again.
  task automatic run_backlog_data();
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
    for (int p = 0; p < PORTS; p++) begin
      hosts[p].skp_gap_min = 40;
      hosts[p].skp_gap_max = 60;
    end
    ready_all(1, 100);
    data_burst();
    data_line_rate();
    finish();
  endtask

  // Host 2 queues 16 class 4 messages with one data unit each for stream 3 while it stalls,
  // then the stream takes every beat
  task automatic data_burst();
    rxb_message burst [$];
    longint taken [$];
    int span;
    int widest;
    ready_mode[3] = 0;
    for (int i = 0; i < 16; i++) begin
      burst.push_back(request(2, 4, 1, 3));
      hosts[2].send(burst[i]);
    end
    wait_idle(2);
    cycles(LOADED_AFTER + 20);

    beat_log.delete();
    log_beats = 1;
    ready_mode[3] = 1;
    wait_done(burst[15], 400);
    log_beats = 0;
    foreach (beat_log[i])
      if (beat_log[i].host == 2 && beat_log[i].stream == 3)
        taken.push_back(beat_log[i].cycle);
    if (taken.size() != 32) begin
      fail($sformatf("host 2: %0d of the 32 beats of its backlog taken on stream 3", taken.size()));
      return;
    end
    span = int'(taken[31] - taken[0]);
    widest = 1;
    for (int i = 1; i < 32; i++)
      if (taken[i] - taken[i-1] > widest)
        widest = int'(taken[i] - taken[i-1]);
    $display("host 2: 32 beats of its backlog taken over %0d cycles, at most %0d cycles apart", span, widest);
    $display("FIGURE data_burst_cycles %0d", span);
    if (span > DATA_BURST_CYCLES)
      fail($sformatf("host 2: the 32 beats of 16 two-entry messages taken over %0d cycles", span));
    wait_drained(400);
  endtask

  // Host 2 at line rate with a header and its data in every flit to stream 3, first with the
  // stream ready throughout, then after one stall that lasts until class 4 is full
  task automatic data_line_rate();
    feed_class = 4;
    feed_length = 1;
    feed_pair[2] = '{3, 3};
    for (int stalled = 0; stalled < 2; stalled++) begin
      longint beats_before;
      int starved;
      real rate;
      int count;
      feed_on[2] = 1;
      if (stalled) begin
        ready_mode[3] = 0;
        count = 0;
        while (!(hosts[2].credits[4] < 2 && board.outstanding(2, 1) >= 30) && count < 1000) begin
          cycles(1);
          count++;
        end
        if (count >= 1000)
          fail("host 2: class 4 never filled behind stalled stream 3");
        cycles(20);
        ready_mode[3] = 1;
        cycles(DATA_RECOVERY_CYCLES);
      end
      else begin
        cycles(300);
      end
      beats_before = turn_beats[3];
      starved = hosts[2].starved;
      cycles(LINE_RATE_WINDOW);
      rate = 1.0 * (turn_beats[3] - beats_before) / LINE_RATE_WINDOW;
      starved = hosts[2].starved - starved;
      $display("host 2 %0s: %0.3f beats a cycle, %0d flits short of credit, %0d beats queued at the end",
               stalled ? "after the stall" : "without a stall", rate, starved, board.outstanding(2, 1));
      stop_feeding();
      if (!stalled)
        continue;
      $display("FIGURE data_line_rate %0.3f", rate);
      if (rate < LINE_RATE_BEATS)
        fail($sformatf("host 2 is carried at %0.3f beats a cycle %0d cycles after its stall", rate,
                       DATA_RECOVERY_CYCLES));
      if (starved > 0)
        fail($sformatf("host 2: %0d flits short of credit %0d cycles after its stall", starved, DATA_RECOVERY_CYCLES));
    end
  endtask

  // Host 0's posted write waits on stalled stream 0 with 12 requests of its host for streams
  // 1 to 3 behind it. Hosts 1 to 7 then send 20 requests each for those streams, which have no
  // order with host 0's and must pass them.
  task automatic run_stall_hosts();
    rxb_message posted;
    rxb_message others [$];
    int count;
    int busy_cycles;
    int widest;
    longint beats_before;
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    configure(0, 6'h12, 0);
    settle_config();
    ready_all(1, 100);
    ready_mode[0] = 0;
    posted = request(0, 0, 1, 0);
    hosts[0].send(posted);
    for (int i = 0; i < 12; i++)
      hosts[0].send(request(0, 3 + i % 2, i % 2, 1 + i % 3));
    wait_idle(0);
    cycles(LOADED_AFTER + 20);

    stall_stream = 0;
    stall_gap_bound = STALL_ONE_GAP_BOUND;
    for (int s = 0; s < STREAMS; s++) begin
      stall_gap[s] = 0;
      stall_gap_worst[s] = 0;
    end
    watch_stall = 1;
    beats_before = beats;
    for (int h = 1; h < PORTS; h++)
      for (int i = 0; i < 20; i++) begin
        others.push_back(request(h, 3 + i % 2, i % 2, 1 + (i + h) % 3));
        hosts[h].send(others[$]);
      end
    count = 0;
    busy_cycles = -1;
    while (count < STALL_HOSTS_CYCLES && busy_cycles < 0) begin
      cycles(1);
      count++;
      busy_cycles = count;
      foreach (others[i])
        if (!others[i].done)
          busy_cycles = -1;
    end
    watch_stall = 0;
    stall_gap_bound = STALL_GAP_BOUND;
    count = 0;
    foreach (others[i])
      if (others[i].done)
        count++;
    widest = 0;
    for (int s = 1; s < STREAMS; s++)
      if (stall_gap_worst[s] > widest)
        widest = stall_gap_worst[s];
    $display("hosts 1 to 7: %0d of %0d requests taken, %0d beats on streams 1 to 3, longest gap %0d cycles",
             count, others.size(), beats - beats_before, widest);
    $display("FIGURE stall_hosts_taken %0d", count);
    if (busy_cycles < 0)
      fail($sformatf("hosts 1 to 7: %0d of %0d requests taken in %0d cycles beside host 0's held requests", count,
                     others.size(), STALL_HOSTS_CYCLES));
    if (posted.started)
      fail("host 0: the posted write was taken while stream 0 stalled");
    finish();
  endtask

  // Host h queues 4 to 12 messages of one CXL.mem class for stalled stream h mod 4, so that the
  // later ones wait in the SRAM behind a parked header. A posted write (hosts 0 to 3) or a
  // message of the other CXL.mem class (hosts 4 to 7) for empty stream (h + 2) mod 4 must then
  // meet the latency bound.
  task automatic run_parked_other_class();
    int backlog [PORTS] = '{4, 5, 6, 8, 9, 10, 11, 12};
    int missed;
    for (int h = 0; h < PORTS; h++) begin
      program_ranges(h);
      configure(h, 6'h12, (h + 2) % 4);
    end
    settle_config();
    ready_all(1, 100);
    latency_worst = 0.0;
    missed = 0;
    for (int p = 0; p < PORTS; p++)
      parked_other(p, backlog[p], missed);
    $display("FIGURE parked_other_latency_cycles %0.2f", latency_worst);
    $display("FIGURE parked_other_missed %0d", missed);
    finish();
  endtask

  task automatic parked_other(int p, int count, inout int missed);
    rxb_message watched;
    real latency;
    int stalled;
    int idle_stream;
    int class_id;
    stalled = p % 4;
    idle_stream = (p + 2) % 4;
    class_id = 3 + p % 2;
    ready_mode[stalled] = 0;
    for (int i = 0; i < count; i++)
      hosts[p].send(request(p, class_id, class_id - 3, stalled));
    wait_idle(p);
    cycles(LOADED_AFTER + 20);

    watched = p < 4 ? request(p, 0, 0, idle_stream) : request(p, 7 - class_id, 0, idle_stream);
    hosts[p].send(watched);
    wait_done(watched, PARKED_OTHER_WAIT);
    if (!watched.done) begin
      missed++;
      fail($sformatf("host %0d: class %0d message for idle stream %0d not valid %0d cycles after it was sent, with %0d class %0d messages for stalled stream %0d",
                     p, watched.class_id, idle_stream, PARKED_OTHER_WAIT, count, class_id, stalled));
    end
    else begin
      latency = latency_of(watched);
      if (latency > latency_worst)
        latency_worst = latency;
      $display("host %0d, %0d class %0d messages for stalled stream %0d: class %0d message latency %0.2f cycles", p,
               count, class_id, stalled, watched.class_id, latency);
      if (latency > LATENCY_BOUND)
        fail($sformatf("host %0d: class %0d message for an idle stream took %0.2f cycles beside class %0d for a stalled stream",
                       p, watched.class_id, latency, class_id));
    end
    ready_mode[stalled] = 1;
    wait_drained(400);
  endtask

  // Host h queues header-only messages of one CXL.mem class for stalled stream h mod 4, so that
  // a header is parked and stands aside. Its IO_STREAM then stalls, and the host sends a posted
  // write there and a message of the other CXL.mem class for a ready stream, which must wait for
  // the write. In the converse case the parked header is the one behind a posted write, and the
  // offered message has no posted write of its own before it since the one its class named.
  // Cycles in which a host's parked header stands aside while the queue offers a message behind
  // a posted write. Read inside the queue, since the pins do not show a parked header.
  bit watch_aside = 0;
  int aside_offers = 0;

  // The sign-off command builds this testbench around flattened netlists too, which have no
  // queue hierarchy, so the probe is built only where tb/run.sh defines RXB_TB_QUEUE_PROBE.
`ifdef RXB_TB_QUEUE_PROBE
  for (genvar h = 0; h < PORTS; h++) begin : aside
    always @(posedge core_clk)
      if (watch_aside && dut.g_host[h].u_queue.parked && !dut.g_host[h].u_queue.offer_parked
          && dut.g_host[h].u_queue.offer_valid && dut.g_host[h].u_queue.shown_class != 3'd0
          && dut.g_host[h].u_queue.head_barrier[dut.g_host[h].u_queue.shown_class][0])
        aside_offers++;
  end
`endif

  task automatic run_parked_aside_order();
    int early;
    int late;
    for (int h = 0; h < PORTS; h++) begin
      program_ranges(h);
      configure(h, 6'h12, (h + 2) % 4);
    end
    settle_config();
    ready_all(1, 100);
    early = 0;
    late = 0;
    watch_aside = 1;
    for (int p = 0; p < PORTS; p++)
      aside_follower(p, early);
    for (int p = 0; p < PORTS; p++)
      aside_parked_behind(p, late);
    watch_aside = 0;
    $display("FIGURE aside_offers_behind_write %0d", aside_offers);
    $display("FIGURE aside_taken_early %0d", early);
    $display("FIGURE aside_converse_late %0d", late);
    finish();
  endtask

  // A full output buffer and three descriptors ahead leave the tenth and later headers to be parked
  task automatic park_backlog(int p, int class_id, int stalled);
    for (int i = 0; i < 12; i++)
      hosts[p].send(request(p, class_id, 0, stalled));
  endtask

  task automatic aside_follower(int p, inout int early);
    rxb_message posted;
    rxb_message follower;
    int stalled;
    int io_stream;
    int free_stream;
    int parked_class;
    stalled = p % 4;
    io_stream = (p + 2) % 4;
    free_stream = (p + 1) % 4;
    parked_class = 3 + p % 2;

    // Parked header for the stalled stream
    ready_mode[stalled] = 0;
    park_backlog(p, parked_class, stalled);
    wait_idle(p);
    cycles(LOADED_AFTER + 20);

    // Posted write held on its stalled stream, follower for a ready one
    ready_mode[io_stream] = 0;
    posted = request(p, 0, 2, io_stream);
    follower = request(p, 7 - parked_class, p % 3, free_stream);
    hosts[p].send(posted);
    cycles(p % 3);
    hosts[p].send(follower);
    wait_idle(p);
    cycles(60);
    $display("host %0d: %0d cycles so far with a parked header aside and a message behind a posted write offered", p,
             aside_offers);
    $display("host %0d: posted write on stalled stream %0d %0s, class %0d follower on stream %0d %0s", p, io_stream,
             posted.started ? "taken" : "waiting", follower.class_id, free_stream,
             follower.started ? "taken" : "waiting");
    if (follower.started && !posted.done) begin
      early++;
      fail($sformatf("host %0d: class %0d message taken on stream %0d while its posted write waits on stalled stream %0d, beside a parked class %0d header",
                     p, follower.class_id, free_stream, io_stream, parked_class));
    end

    ready_mode[io_stream] = 1;
    wait_done(follower, 200);
    if (!follower.done)
      fail($sformatf("host %0d: class %0d message not taken after its posted write", p, follower.class_id));
    ready_mode[stalled] = 1;
    wait_drained(400);
  endtask

  task automatic aside_parked_behind(int p, inout int late);
    rxb_message posted;
    rxb_message named;
    rxb_message follower;
    int stalled;
    int io_stream;
    int free_stream;
    int parked_class;
    int count;
    stalled = p % 4;
    io_stream = (p + 2) % 4;
    free_stream = (p + 1) % 4;
    parked_class = 3 + p % 2;

    // The parked class comes after a posted write held on its stalled stream
    ready_mode[stalled] = 0;
    ready_mode[io_stream] = 0;
    posted = request(p, 0, 1, io_stream);
    hosts[p].send(posted);
    park_backlog(p, parked_class, stalled);

    // The other class names the write from its own stream, then sends one with no write before it
    named = request(p, 7 - parked_class, 0, io_stream);
    follower = request(p, 7 - parked_class, 1, free_stream);
    hosts[p].send(named);
    hosts[p].send(follower);
    wait_idle(p);
    cycles(LOADED_AFTER + 20);
    if (follower.started)
      fail($sformatf("host %0d: class %0d message taken before the one before it in its class", p,
                     follower.class_id));

    // Its predecessor goes, and then it must follow as a message with no posted write before it
    ready_mode[io_stream] = 1;
    wait_done(named, 200);
    count = 0;
    while (!follower.started && count < LATENCY_BOUND + QUEUE_TO_STREAM) begin
      cycles(1);
      count++;
    end
    $display("host %0d: class %0d message %0s %0d cycles after the one before it", p, follower.class_id,
             follower.started ? "taken" : "waiting", count);
    if (!follower.started) begin
      late++;
      fail($sformatf("host %0d: class %0d message for ready stream %0d waiting %0d cycles after its predecessor, beside a parked class %0d header behind a posted write",
                     p, follower.class_id, free_stream, count, parked_class));
    end
    ready_mode[stalled] = 1;
    wait_drained(400);
  endtask

  // Host h queues 20 to 30 header-only class 3 requests for stalled stream 3, lets the stream
  // run for 2 to 12 cycles so that the backlog drains through parked headers, and stalls it
  // again. A class 3 header is then parked for a full stream and stands aside. With stream 2,
  // the host's IO_STREAM, stalled as well, the host sends a posted write P and, in the next
  // flit, a class 4 request M for ready stream 0. M must not be taken before P.
  // Rounds in which M was offered while a parked header stood aside, read inside the queue
  bit watch_posted_aside = 0;
  int posted_aside_host = 0;
  int posted_aside_cycles = 0;

`ifdef RXB_TB_QUEUE_PROBE
  for (genvar h = 0; h < PORTS; h++) begin : posted_aside
    always @(posedge core_clk)
      if (watch_posted_aside && posted_aside_host == h && dut.g_host[h].u_queue.parked
          && !dut.g_host[h].u_queue.offer_parked && dut.g_host[h].u_queue.offer_valid
          && dut.g_host[h].u_queue.offer_stream == 2'd0)
        posted_aside_cycles++;
  end
`endif

  task automatic run_parked_aside_posted();
    int reached;
    int early;
    for (int h = 0; h < PORTS; h++) begin
      program_ranges(h);
      configure(h, 6'h12, 2);
    end
    settle_config();
    reached = 0;
    early = 0;
    for (int round = 0; round < 8; round++)
      aside_posted_round(round % 2 == 0 ? 4 : random.range(0, PORTS - 1), reached, early);
    $display("FIGURE aside_posted_reached %0d", reached);
    $display("FIGURE aside_posted_early %0d", early);
`ifndef RXB_TB_QUEUE_PROBE
    fail("the queue probe is not built, so the parked header cannot be seen");
`endif
    if (reached == 0)
      fail("no round offered M while a parked header stood aside");
    finish();
  endtask

  task automatic aside_posted_round(int h, inout int reached, inout int early);
    rxb_message posted;
    rxb_message follower;
    int backlog;
    int run_cycles;
    int count;
    ready_all(1, 100);
    ready_mode[2] = 0;
    ready_mode[3] = 0;
    backlog = random.range(20, 30);
    run_cycles = random.range(2, 12);

    // Backlog for stream 3, drained a few cycles and stalled again
    for (int i = 0; i < backlog; i++)
      hosts[h].send(request(h, 3, 0, 3));
    wait_idle(h);
    cycles(LOADED_AFTER + 20);
    ready_mode[3] = 1;
    cycles(run_cycles);
    ready_mode[3] = 0;
    cycles(20);

    // P for stalled stream 2, then M for stream 0 in the next flit
    posted_aside_host = h;
    posted_aside_cycles = 0;
    watch_posted_aside = 1;
    posted = request(h, 0, 0, 2);
    hosts[h].send(posted);
    for (count = 0; count < 100 && posted.header_flit == null; count++)
      cycles(1);
    follower = request(h, 4, 1, 0);
    hosts[h].send(follower);
    wait_idle(h);
    for (count = 0; count < 150 && !follower.started; count++)
      cycles(1);
    watch_posted_aside = 0;
    if (posted_aside_cycles > 0)
      reached++;
    $display("host %0d, %0d requests, stream 3 ran %0d cycles: M offered %0d cycles beside a parked header aside, P %0s, M %0s",
             h, backlog, run_cycles, posted_aside_cycles, posted.started ? "taken" : "waiting",
             follower.started ? "taken" : "waiting");
    if (follower.started && !posted.done) begin
      early++;
      fail($sformatf("host %0d: class 4 request taken on stream 0 while its posted write waits on stalled stream 2, beside a parked class 3 header for stalled stream 3",
                     h));
    end

    ready_mode[2] = 1;
    wait_done(follower, 200);
    if (!follower.done)
      fail($sformatf("host %0d: class 4 request not taken after its posted write", h));
    ready_mode[3] = 1;
    wait_drained(1000);
    cycles(20);
  endtask

  // Host h sends M0 for stream b and a posted write P1 for its IO_STREAM a, which are taken.
  // With stream a stalled and the other hosts keeping stream b busy, it then sends M1, a
  // posted write P2 and M2, one header a flit, with M0, M1 and M2 of class 4. M1 follows P1
  // alone and must come out in stream b's round robin within POSTED_LATER_BOUND cycles of its
  // flit. Only M2 waits for P2.
  task automatic run_posted_wait_own();
    real worst;
    int missed;
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
    traffic(0);
    worst = 0.0;
    missed = 0;
    for (int round = 0; round < 8; round++) begin
      real latency;
      int h;
      int stalled;
      h = random.range(0, PORTS - 1);
      stalled = random.range(0, STREAMS - 1);
      posted_wait_round(h, stalled, (stalled + random.range(1, STREAMS - 1)) % STREAMS, latency);
      if (latency > worst)
        worst = latency;
      if (latency >= 600.0)
        missed++;
    end
    $display("FIGURE own_wait_cycles %0.1f", worst);
    $display("FIGURE own_wait_missed %0d", missed);
    finish();
  endtask

  task automatic posted_wait_round(int h, int stalled, int busy, output real latency);
    rxb_message leading;
    rxb_message first_posted;
    rxb_message first;
    rxb_message posted;
    rxb_message second;
    realtime first_end;
    realtime last_end;
    int count;
    configure(h, 6'h12, stalled);
    settle_config();
    ready_all(1, 100);

    // M0 and P1, both taken
    leading = request(h, 4, 1, busy);
    first_posted = request(h, 0, 0, stalled);
    hosts[h].send(leading);
    hosts[h].send(first_posted);
    wait_done(leading, 300);
    wait_done(first_posted, 300);
    if (!leading.done || !first_posted.done)
      fail($sformatf("host %0d: M0 or P1 not taken with every stream ready", h));

    // Twelve CXL.mem messages of every other host on the busy stream
    ready_mode[stalled] = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (p == h)
        continue;
      for (int i = 0; i < 12; i++)
        hosts[p].send(i % 2 == 0 ? request(p, 3, 0, busy) : request(p, 4, random.range(1, 2), busy));
    end
    cycles(40);

    // M1, P2 and M2, one header a flit
    first = request(h, 4, 1, busy);
    posted = request(h, 0, random.range(0, 1), stalled);
    second = request(h, 4, 1, busy);
    hosts[h].send(first);
    for (count = 0; count < 100 && first.header_flit == null; count++)
      cycles(1);
    hosts[h].send(posted);
    for (count = 0; count < 100 && posted.header_flit == null; count++)
      cycles(1);
    hosts[h].send(second);

    for (count = 0; count < 600 && !first.started; count++)
      cycles(1);
    latency = 600.0;
    if (first.started) begin
      flit_times(first.header_flit, first_end, last_end);
      latency = (first.first_valid - last_end) / period;
    end
    $display("host %0d: M1 on stream %0d valid %0.1f cycles after its flit, P2 on stalled stream %0d %0s, M2 %0s", h,
             busy, latency, stalled, posted.started ? "taken" : "waiting", second.started ? "taken" : "waiting");
    if (!first.started)
      fail($sformatf("host %0d: M1 on stream %0d not valid 600 cycles after its flit, held for the later posted write P2 on stalled stream %0d",
                     h, busy, stalled));
    else if (latency > POSTED_LATER_BOUND)
      fail($sformatf("host %0d: M1 on stream %0d valid %0.1f cycles after its flit, bound %0d", h, busy, latency,
                     POSTED_LATER_BOUND));

    ready_mode[stalled] = 1;
    wait_drained(3000);
    cycles(50);
  endtask

  // Stream a stalls with one free output entry after host x's three-beat message. Host h,
  // whose last grant was of class 3 so that its round starts at class 4, sends a two-beat
  // class 4 message for stream a, which the stream cannot take, and then a one-beat class 3 or
  // CXL.io message for empty, ready stream b. Nothing orders the second behind the first, so it
  // must meet the latency bound. Every host runs once with each kind.
  task automatic run_stream_fit_offer();
    real worst;
    int missed;
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
    worst = 0.0;
    missed = 0;
    for (int round = 0; round < 2 * PORTS; round++) begin
      int stalled;
      stalled = random.range(0, STREAMS - 1);
      fit_offer_round(round % PORTS, stalled, (stalled + random.range(1, STREAMS - 1)) % STREAMS,
                      round < PORTS ? 3 : random.range(0, 2), worst, missed);
    end
    $display("FIGURE fit_offer_latency_cycles %0.2f", worst);
    $display("FIGURE fit_offer_missed %0d", missed);
    finish();
  endtask

  task automatic fit_offer_round(int h, int stalled, int free_stream, int class_id, inout real worst,
                                 inout int missed);
    rxb_message filler;
    rxb_message held;
    rxb_message watched;
    real latency;
    int x;
    x = (h + random.range(1, PORTS - 1)) % PORTS;
    configure(h, 6'h12, free_stream);
    settle_config();
    ready_all(1, 100);

    // Host h's last grant is of class 3
    watched = request(h, 3, 0, free_stream);
    hosts[h].send(watched);
    wait_done(watched, 300);

    // Three of the four output entries of stream a, then a message that does not fit
    ready_mode[stalled] = 0;
    filler = request(x, 4, 2, stalled);
    hosts[x].send(filler);
    wait_idle(x);
    cycles(LOADED_AFTER + 10);
    held = request(h, 4, 1, stalled);
    hosts[h].send(held);
    wait_idle(h);
    cycles(LOADED_AFTER + 10);

    watched = request(h, class_id, 0, free_stream);
    hosts[h].send(watched);
    wait_done(watched, PARKED_OTHER_WAIT);
    if (!watched.done) begin
      missed++;
      latency = PARKED_OTHER_WAIT;
      fail($sformatf("host %0d: class %0d message for idle stream %0d not valid %0d cycles after it was sent, beside its class 4 message that stalled stream %0d cannot take",
                     h, class_id, free_stream, PARKED_OTHER_WAIT, stalled));
    end
    else begin
      latency = latency_of(watched);
      if (latency > LATENCY_BOUND)
        fail($sformatf("host %0d: class %0d message for an idle stream took %0.2f cycles beside a class 4 message that stalled stream %0d cannot take",
                       h, class_id, latency, stalled));
    end
    $display("host %0d, host %0d's three beats on stalled stream %0d: class %0d message for stream %0d %0s, latency %0.2f cycles",
             h, x, stalled, class_id, free_stream, watched.done ? "taken" : "waiting", latency);
    if (latency > worst)
      worst = latency;

    ready_mode[stalled] = 1;
    wait_drained(1000);
    cycles(20);
  endtask

  // A host's stream stalls while 16 two-entry class 4 messages are committed, then takes
  // every beat. The 32 beats must leave in 32 cycles. Then the same with 32 header-only class
  // 3 messages of another host and stream.
  task automatic run_backlog_gapless();
    int h;
    int s;
    for (int p = 0; p < PORTS; p++)
      program_ranges(p);
    settle_config();
    ready_all(1, 100);
    h = random.range(0, PORTS - 1);
    s = random.range(0, STREAMS - 1);
    gapless_burst(h, s, 4, 1, 16, "gapless_data_cycles");
    h = (h + random.range(1, PORTS - 1)) % PORTS;
    s = (s + random.range(1, STREAMS - 1)) % STREAMS;
    gapless_burst(h, s, 3, 0, 32, "gapless_header_cycles");
    finish();
  endtask

  task automatic gapless_burst(int h, int s, int class_id, int length, int count, string figure);
    rxb_message burst [$];
    longint taken [$];
    int span;
    ready_mode[s] = 0;
    for (int i = 0; i < count; i++) begin
      burst.push_back(request(h, class_id, length, s));
      hosts[h].send(burst[i]);
    end
    wait_idle(h);
    cycles(LOADED_AFTER + 20);

    beat_log.delete();
    log_beats = 1;
    ready_mode[s] = 1;
    wait_done(burst[count - 1], 400);
    log_beats = 0;
    foreach (beat_log[i])
      if (beat_log[i].host == h && beat_log[i].stream == s)
        taken.push_back(beat_log[i].cycle);
    if (taken.size() != 32) begin
      fail($sformatf("host %0d: %0d of the 32 beats of its backlog taken on stream %0d", h, taken.size(), s));
      return;
    end
    span = int'(taken[31] - taken[0]) + 1;
    $display("host %0d: %0d class %0d messages of %0d entries on stream %0d leave as 32 beats in %0d cycles", h, count,
             class_id, length + 1, s, span);
    $display("FIGURE %0s %0d", figure, span);
    for (int i = 1; i < 32; i++)
      if (taken[i] != taken[i-1] + 1)
        $display("host %0d: beat %0d taken %0d cycles after beat %0d", h, i, taken[i] - taken[i-1], i - 1);
    if (span > 32)
      fail($sformatf("host %0d: the 32 beats of %0d class %0d messages taken over %0d cycles, not 32", h, count,
                     class_id, span));
    wait_drained(400);
  endtask

  // Grants of parked headers on one stream, read at the queues' ports
  bit watch_parked = 0;
  int parked_on = 0;
  int parked_grants [PORTS];

`ifdef RXB_TB_QUEUE_PROBE
  for (genvar h = 0; h < PORTS; h++) begin : turn_probe
    always @(posedge core_clk)
      if (watch_parked && dut.g_host[h].u_queue.grant && dut.g_host[h].u_queue.offer_valid
          && dut.g_host[h].u_queue.offer_parked && dut.g_host[h].u_queue.offer_stream == 2'(parked_on))
        parked_grants[h]++;
  end
`endif

  function automatic void watch_parked_grants(int s);
    parked_on = s;
    parked_grants = '{default: 0};
    watch_parked = 1;
  endfunction

  // Turns of host h on stream s, read from the first beats in the beat log. From cycle from to
  // h's first take, no other host may be taken more than first_bound times. Between two takes
  // of h, no other host may be taken more than TURN_OTHERS_TAKEN times, and a gap in which
  // other hosts were taken is held to gap_bound. A take of h before from opens the first gap,
  // and the other takes before from are not counted.
  function automatic void judge_turns(int h, int s, longint from, int first_bound, int gap_bound,
                                      inout int worst_first, inout int worst_gap, inout int worst_taken,
                                      output int judged);
    longint previous;
    int taken [PORTS];
    string order;
    bit started;
    started = 0;
    previous = from;
    judged = 0;
    taken = '{default: 0};
    order = "";
    foreach (beat_log[i]) begin
      int most;
      int busiest;
      int gap;
      if (beat_log[i].stream != s || !beat_log[i].first)
        continue;
      if (!started && beat_log[i].cycle < from) begin
        if (beat_log[i].host == h) begin
          started = 1;
          previous = beat_log[i].cycle;
        end
        continue;
      end
      if (beat_log[i].host != h) begin
        taken[beat_log[i].host]++;
        if (order.len() < 64)
          order = $sformatf("%0s %0d", order, beat_log[i].host);
        continue;
      end

      most = 0;
      busiest = 0;
      for (int g = 0; g < PORTS; g++)
        if (taken[g] > most) begin
          most = taken[g];
          busiest = g;
        end
      gap = int'(beat_log[i].cycle - previous);
      if (!started) begin
        judged++;
        if (most > worst_first)
          worst_first = most;
        if (most > first_bound) begin
          fail($sformatf("host %0d: host %0d had %0d messages taken on stream %0d before its first take (cycles %0d to %0d), bound %0d",
                         h, busiest, most, s, from, beat_log[i].cycle, first_bound));
          $display("      hosts taken before:%0s%0s", order, order.len() >= 64 ? " ..." : "");
        end
      end
      else if (most > 0) begin
        judged++;
        if (gap > worst_gap)
          worst_gap = gap;
        if (most > worst_taken)
          worst_taken = most;
        if (most > TURN_OTHERS_TAKEN)
          fail($sformatf("host %0d: host %0d had %0d messages taken on stream %0d between two of its own (cycles %0d and %0d), bound %0d",
                         h, busiest, most, s, previous, beat_log[i].cycle, TURN_OTHERS_TAKEN));
        if (gap > gap_bound)
          fail($sformatf("host %0d: %0d cycles between two of its messages on stream %0d while other hosts were taken (cycles %0d and %0d), bound %0d",
                         h, gap, s, previous, beat_log[i].cycle, gap_bound));
        if (most > TURN_OTHERS_TAKEN || gap > gap_bound)
          $display("      hosts taken in between:%0s%0s", order, order.len() >= 64 ? " ..." : "");
      end
      started = 1;
      previous = beat_log[i].cycle;
      taken = '{default: 0};
      order = "";
    end
  endfunction

  // First and last take of host h on stream s in the beat log, or of any host with h < 0
  function automatic void take_span(int h, int s, output longint first, output longint last);
    first = -1;
    last = -1;
    foreach (beat_log[i])
      if (beat_log[i].stream == s && beat_log[i].first && (h < 0 || beat_log[i].host == h)) begin
        if (first < 0)
          first = beat_log[i].cycle;
        last = beat_log[i].cycle;
      end
  endfunction

  // Percent of the cycles from first to last in which stream s took a beat
  function automatic real stream_use(int s, longint first, longint last);
    int count;
    count = 0;
    if (last < first)
      return 0.0;
    foreach (beat_log[i])
      if (beat_log[i].stream == s && beat_log[i].cycle >= first && beat_log[i].cycle <= last)
        count++;
    return 100.0 * count / real'(last - first + 1);
  endfunction

  // The watched messages are CXL.mem requests with no posted write among them, so the oldest
  // waiting message of each class of a host may always go.
  function automatic void sample_idle();
    realtime acked_by;
    int waiting;
    acked_by = $realtime - cycles_to_ns(LOADED_AFTER);
    waiting = 0;
    foreach (idle_watched[i])
      if (idle_watched[i].host != idle_host && idle_watched[i].acked && idle_watched[i].ack_time <= acked_by
          && !idle_watched[i].done)
        waiting++;
    if (waiting == 0)
      return;
    if (taken_now[idle_stream] && !(inject == "idle" && injected < 1))
      return;
    if (inject == "idle")
      injected++;

    idle_cycles++;
    if (idle_first < 0)
      idle_first = core_cycle;
    idle_last = core_cycle;
    if (waiting < idle_fewest_waiting)
      idle_fewest_waiting = waiting;
    if (waiting > idle_most_waiting)
      idle_most_waiting = waiting;
  endfunction

  // Seven hosts keep stream s busy with three-beat messages, and host x then sends one-beat
  // messages of one class for s. That class is x's only one, so its head is parked once it has
  // stood 15 cycles unread, and a stream that only takes a parked header while idle would pass
  // it over at every last beat.
  task automatic run_busy_stream_turn();
    int worst_first;
    int worst_gap;
    int worst_taken;
    real lowest_use;
    int fewest_parked;
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
    traffic(0);
    ready_all(1, 100);
    worst_first = 0;
    worst_gap = 0;
    worst_taken = 0;
    lowest_use = 100.0;
    fewest_parked = 1 << 30;
    for (int round = 0; round < 12; round++) begin
      int x;
      int s;
      int class_id;
      x = random.range(0, PORTS - 1);
      s = random.range(0, STREAMS - 1);
      class_id = random.range(3, 4);
      busy_turn_round(round, x, s, class_id, worst_first, worst_gap, worst_taken, lowest_use, fewest_parked);
    end
    $display("FIGURE busy_turn_first_taken %0d", worst_first);
    $display("FIGURE busy_turn_gap_cycles %0d", worst_gap);
    $display("FIGURE busy_turn_others_taken %0d", worst_taken);
    $display("FIGURE busy_turn_use_pct %0.1f", lowest_use);
`ifdef RXB_TB_QUEUE_PROBE
    $display("FIGURE busy_turn_parked_grants %0d", fewest_parked);
`endif
    finish();
  endtask

  task automatic busy_turn_round(int round, int x, int s, int class_id, inout int worst_first, inout int worst_gap,
                                 inout int worst_taken, inout real lowest_use, inout int fewest_parked);
    rxb_message own [$];
    longint queued;
    longint first;
    longint last;
    int ahead;
    int gap;
    int taken;
    int judged;
    int left;
    int count;
    real used;

    // Forty messages of each other host, classes 3 and 4 in turn
    beat_log.delete();
    log_beats = 1;
    watch_parked_grants(s);
    for (int p = 0; p < PORTS; p++) begin
      if (p == x)
        continue;
      for (int i = 0; i < 40; i++)
        hosts[p].send(request(p, 3 + (i + p) % 2, 2, s));
    end
    cycles(150);

    for (int i = 0; i < 24; i++) begin
      own.push_back(request(x, class_id, 0, s));
      hosts[x].send(own[i]);
    end
    queued = -1;
    for (count = 0; count < 2000; count++) begin
      if (queued < 0 && own[0].acked)
        queued = core_cycle + LOADED_AFTER;
      left = 0;
      foreach (own[i])
        if (!own[i].done)
          left++;
      if (left == 0)
        break;
      cycles(1);
    end
    log_beats = 0;
    watch_parked = 0;
    if (left > 0)
      fail($sformatf("host %0d: %0d of its 24 messages on stream %0d not taken in 2000 cycles", x, left, s));

    // From the cycle in which x's first message counts as queued
    ahead = 0;
    gap = 0;
    taken = 0;
    judge_turns(x, s, queued, TURN_OTHERS_TAKEN, BUSY_TURN_GAP, ahead, gap, taken, judged);
    take_span(x, s, first, last);
    used = stream_use(s, first, last);
    $display("round %0d, host %0d class %0d on stream %0d: up to %0d messages of one other host before its first take, 24 messages over %0d cycles, worst gap %0d cycles, up to %0d messages of one other host in a gap, %0d of 24 judged, stream use %0.1f%%, %0d parked headers granted",
             round, x, class_id, s, ahead, last - first + 1, gap, taken, judged, used, parked_grants[x]);
    if (ahead > worst_first)
      worst_first = ahead;
    if (gap > worst_gap)
      worst_gap = gap;
    if (taken > worst_taken)
      worst_taken = taken;
    if (used < lowest_use)
      lowest_use = used;
    if (parked_grants[x] < fewest_parked)
      fewest_parked = parked_grants[x];
`ifdef RXB_TB_QUEUE_PROBE
    if (parked_grants[x] == 0)
      fail($sformatf("host %0d: none of its parked headers granted on stream %0d, so the round missed the case", x, s));
`endif
    wait_drained(3000);
    cycles(20);
  endtask

  // The case of busy_stream_turn, judged from the cycle in which x's last message counts as
  // committed to x's last take. Stream s must take a beat in every cycle while other hosts'
  // committed messages wait, and x must keep its turn with no restart cycles allowed.
  task automatic run_busy_stream_gapless();
    int worst_idle;
    int worst_gap;
    int worst_taken;
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
    traffic(0);
    ready_all(1, 100);
    worst_idle = 0;
    worst_gap = 0;
    worst_taken = 0;
    for (int round = 0; round < 8; round++) begin
      int x;
      int s;
      int class_id;
      x = random.range(0, PORTS - 1);
      s = random.range(0, STREAMS - 1);
      class_id = random.range(3, 4);
      busy_gapless_round(round, x, s, class_id, worst_idle, worst_gap, worst_taken);
    end
    $display("FIGURE busy_gapless_idle_cycles %0d", worst_idle);
    $display("FIGURE busy_gapless_gap_cycles %0d", worst_gap);
    $display("FIGURE busy_gapless_others_taken %0d", worst_taken);
    finish();
  endtask

  task automatic busy_gapless_round(int round, int x, int s, int class_id, inout int worst_idle,
                                    inout int worst_gap, inout int worst_taken);
    rxb_message own [$];
    longint committed;
    longint first;
    longint last;
    int ahead;
    int gap;
    int taken;
    int judged;
    int left;
    int uncommitted;
    int count;

    // Forty three-beat messages of each other host
    beat_log.delete();
    log_beats = 1;
    idle_watched.delete();
    for (int p = 0; p < PORTS; p++) begin
      if (p == x)
        continue;
      for (int i = 0; i < 40; i++) begin
        rxb_message message;
        message = request(p, 3 + (i + p) % 2, 2, s);
        idle_watched.push_back(message);
        hosts[p].send(message);
      end
    end
    cycles(150);

    for (int i = 0; i < 24; i++) begin
      own.push_back(request(x, class_id, 0, s));
      hosts[x].send(own[i]);
    end

    // Watch s from the cycle in which x's last message counts as committed
    idle_stream = s;
    idle_host = x;
    idle_cycles = 0;
    idle_first = -1;
    idle_last = -1;
    idle_fewest_waiting = 1 << 30;
    idle_most_waiting = 0;
    committed = -1;
    for (count = 0; count < 2000; count++) begin
      left = 0;
      uncommitted = 0;
      foreach (own[i]) begin
        if (!own[i].done)
          left++;
        if (!own[i].acked || own[i].ack_time > $realtime - cycles_to_ns(LOADED_AFTER))
          uncommitted++;
      end
      if (committed < 0 && uncommitted == 0) begin
        committed = core_cycle;
        watch_idle = 1;
      end
      if (left == 0)
        break;
      cycles(1);
    end
    watch_idle = 0;
    log_beats = 0;
    if (left > 0)
      fail($sformatf("host %0d: %0d of its 24 messages on stream %0d not taken in 2000 cycles", x, left, s));

    ahead = 0;
    gap = 0;
    taken = 0;
    judge_turns(x, s, committed, TURN_OTHERS_TAKEN, GAPLESS_TURN_GAP, ahead, gap, taken, judged);
    take_span(x, s, first, last);
    $display("round %0d, host %0d class %0d on stream %0d: committed at cycle %0d, last take at %0d, %0d idle cycles, worst gap %0d cycles, up to %0d messages of one other host in a gap, %0d of 24 judged",
             round, x, class_id, s, committed, last, idle_cycles, gap, taken, judged);
    if (idle_cycles > 0)
      fail($sformatf("host %0d: stream %0d took no beat in %0d cycles from cycle %0d to %0d while %0d to %0d committed messages of other hosts waited, bound 0",
                     x, s, idle_cycles, idle_first, idle_last, idle_fewest_waiting, idle_most_waiting));
    if (judged == 0)
      fail($sformatf("host %0d: none of its takes on stream %0d came after its messages were committed and other hosts were taken, so the round missed the case",
                     x, s));
    if (idle_cycles > worst_idle)
      worst_idle = idle_cycles;
    if (gap > worst_gap)
      worst_gap = gap;
    if (taken > worst_taken)
      worst_taken = taken;
    wait_drained(3000);
    cycles(20);
  endtask

  // Every host queues 12 messages of class 3 and then 12 of class 4 for stalled stream s, which
  // then takes every beat. Class 3 is parked while class 4 is still on its way, and once class 3
  // is gone, class 4 is its host's only class. Every host must keep its turn in the round robin
  // from the release to its last take.
  task automatic run_stalled_pair_turn();
    int worst_first;
    int worst_gap;
    int worst_taken;
    real lowest_use;
    int fewest_parked;
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
    traffic(0);
    ready_all(1, 100);
    worst_first = 0;
    worst_gap = 0;
    worst_taken = 0;
    lowest_use = 100.0;
    fewest_parked = 1 << 30;
    for (int round = 0; round < 6; round++)
      stalled_pair_round(round, random.range(0, STREAMS - 1), worst_first, worst_gap, worst_taken, lowest_use,
                         fewest_parked);
    $display("FIGURE pair_turn_first_taken %0d", worst_first);
    $display("FIGURE pair_turn_gap_cycles %0d", worst_gap);
    $display("FIGURE pair_turn_others_taken %0d", worst_taken);
    $display("FIGURE pair_turn_use_pct %0.1f", lowest_use);
`ifdef RXB_TB_QUEUE_PROBE
    $display("FIGURE pair_turn_parked_grants %0d", fewest_parked);
`endif
    finish();
  endtask

  task automatic stalled_pair_round(int round, int s, inout int worst_first, inout int worst_gap,
                                    inout int worst_taken, inout real lowest_use, inout int fewest_parked);
    longint released;
    longint first;
    longint last;
    real used;
    int parked;

    // Two- and three-entry messages in turn, 30 entries a class within its 32 credits
    ready_mode[s] = 0;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 24; i++)
        hosts[p].send(request(p, i < 12 ? 3 : 4, 1 + (i + p) % 2, s));
    for (int p = 0; p < PORTS; p++)
      wait_idle(p);
    cycles(LOADED_AFTER + 20);

    beat_log.delete();
    log_beats = 1;
    watch_parked_grants(s);
    ready_mode[s] = 1;
    released = core_cycle;
    wait_drained(2000);
    log_beats = 0;
    watch_parked = 0;
    parked = 0;
    for (int p = 0; p < PORTS; p++) begin
      int ahead;
      int gap;
      int taken;
      int judged;
      ahead = 0;
      gap = 0;
      taken = 0;
      judge_turns(p, s, released, TURN_FIRST_AFTER_STALL, PAIR_TURN_GAP, ahead, gap, taken, judged);
      $display("round %0d, host %0d on stream %0d: up to %0d messages of one other host before its first take, worst gap %0d cycles, up to %0d messages of one other host in a gap, %0d of 24 judged, %0d parked headers granted",
               round, p, s, ahead, gap, taken, judged, parked_grants[p]);
      if (ahead > worst_first)
        worst_first = ahead;
      if (gap > worst_gap)
        worst_gap = gap;
      if (taken > worst_taken)
        worst_taken = taken;
      parked += parked_grants[p];
    end
    take_span(-1, s, first, last);
    used = stream_use(s, first, last);
    $display("round %0d: stream %0d takes a beat in %0.1f%% of the %0d cycles from its first message to its last", round,
             s, used, last - first + 1);
    if (used < lowest_use)
      lowest_use = used;
    if (parked < fewest_parked)
      fewest_parked = parked;
    cycles(20);
  endtask

  task automatic run_random();
    for (int p = 0; p < PORTS; p++) begin
      hosts[p].empty_flit_percent = 5;
      hosts[p].odd_protocol_percent = 10;
      hosts[p].unit_one_percent = 15;
      hosts[p].skp_gap_min = 3;
      hosts[p].skp_gap_max = 20;
    end
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);

    // Overlapping ranges, so the lowest must win, and a range whose end needs the 25th bit
    configure(1, 4, 32'h000110);
    configure(1, 5, 32'h40);
    configure(3, 12, 32'hFFFFF0);
    configure(3, 13, 32'h20);
    configure(3, 15, 32'h3);
    settle_config();
    ready_all(2, 70);
    traffic(1);
    fork
      for (int i = 0; i < 30; i++) begin
        int offset;
        offset = random.range(0, 19);
        if (offset == 16)
          offset = 6'h12;
        else if (offset > 16)
          offset = random.range(6'h13, 6'h3F);
        configure(random.range(0, 7), offset, random.word() & 32'h00FFFFFF);
        cycles(random.range(10, 60));
      end
      begin
        cycles(300);
        hosts[2].corrupt_next = 1;
        cycles(500);
        hosts[6].cut_flit = 1;
      end
      begin
        cycles(400);
        lane_reset(7, 10, 0);
      end
      begin
        cycles(200);
        hosts[5].generate_on = 0;
        cycles(100);
        enter_l1(8'h20);
        cycles(150);
        leave_l1(8'h20);
        hosts[5].generate_on = 1;
      end
    join
    cycles(300);
    finish();
  endtask

  // Class limits and credit counts

  // Reopen every port
  task automatic reopen_all();
    fork
      lane_reset(0, 20, 0);
      lane_reset(1, 23, 0);
      lane_reset(2, 26, 0);
      lane_reset(3, 29, 0);
      lane_reset(4, 32, 0);
      lane_reset(5, 35, 0);
      lane_reset(6, 38, 0);
      lane_reset(7, 41, 0);
    join
    wait_open();
    cycles(160);
    for (int p = 0; p < PORTS; p++)
      if (!hosts[p].credits_full())
        fail($sformatf("port %0d: credits %p after reopening, limits %p", p, hosts[p].credits, hosts[p].limit));
  endtask

  function automatic void write_limits(int host, int limits [CLASSES]);
    configure(host, 6'h10, {8'(limits[3]), 8'(limits[2]), 8'(limits[1]), 8'(limits[0])});
    configure(host, 6'h11, 32'(limits[4]));
  endfunction

  function automatic rxb_message credit_message(int p, int class_id, int length);
    return hosts[p].make_header(class_id, length, class_id >= 3 ? hosts[p].address_for(-1, 0) : '0);
  endfunction

  // Every class is spent down to keep credits, then the lengths in tail follow, and those
  // that need more than is left go as overruns
  task automatic credit_pass(int keep, int tail [$]);
    // Entries that move on to a stream return their credits while the stream is stalled, so the
    // streams are filled first and the counts settle before the pass
    ready_all(0, 0);
    for (int p = 0; p < PORTS; p++) begin
      int class_id;
      if (!hosts[p].credits_full())
        fail($sformatf("port %0d: credits %p before a pass, limits %p", p, hosts[p].credits, hosts[p].limit));
      class_id = hosts[p].credits[3] >= hosts[p].credits[4] ? 3 : 4;
      for (int s = 0; s < STREAMS && s < hosts[p].credits[class_id]; s++)
        hosts[p].send(hosts[p].make_header(class_id, 0, hosts[p].address_for(s, 0)));
    end
    cycles(200);

    for (int p = 0; p < PORTS; p++) begin
      rxb_message_list lists [CLASSES];
      rxb_message_list list;
      int left;
      if (!hosts[p].idle())
        fail($sformatf("port %0d: still sending before a pass", p));
      left = 0;
      for (int c = 0; c < CLASSES; c++) begin
        int held;
        list = new();
        lists[c] = list;
        held = hosts[p].credits[c];
        while (held > keep) begin
          int length;
          length = held - keep >= 3 ? random.range(0, 2) : held - keep - 1;
          list.items.push_back(credit_message(p, c, length));
          held -= 1 + length;
        end
        foreach (tail[i]) begin
          rxb_message message;
          message = credit_message(p, c, tail[i]);
          if (held < 1 + tail[i])
            message.kind = KIND_OVERRUN;
          else
            held -= 1 + tail[i];
          list.items.push_back(message);
        end
        left += list.items.size();
      end
      while (left > 0) begin
        list = lists[random.range(0, CLASSES - 1)];
        if (list.items.size() == 0)
          continue;
        hosts[p].send(list.items.pop_front());
        left--;
      end
    end
  endtask

  task automatic run_credits();
    int sets [PORTS][CLASSES];
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
    ready_all(1, 100);

    // Limit sets of 128, then 129
    sets = '{'{20, 20, 24, 32, 32}, '{40, 40, 40, 7, 1}, '{3, 4, 8, 16, 97}, '{60, 4, 4, 4, 56},
             '{16, 16, 16, 16, 64}, '{10, 20, 30, 40, 28}, '{4, 100, 4, 4, 16}, '{30, 30, 30, 30, 8}};
    for (int round = 0; round < 3; round++) begin
      for (int h = 0; h < PORTS; h++)
        write_limits(h, sets[(h + 3 * round) % PORTS]);
      settle_config();
      reopen_all();
    end
    for (int h = 0; h < PORTS; h++) begin
      int more [CLASSES];
      more = sets[(h + 6) % PORTS];
      more[h % CLASSES]++;
      if (h % CLASSES == 4)
        configure(h, 6'h11, 32'(more[4]));
      else
        configure(h, 6'h10, {8'(more[3]), 8'(more[2]), 8'(more[1]), 8'(more[0])});
    end
    settle_config();
    reopen_all();

    // Exact and short credits
    credit_pass(3, '{2, 1});
    cycles(300);

    // New sets under load
    ready_all(2, 40);
    cycles(50);
    for (int h = 0; h < PORTS; h++)
      write_limits(h, sets[(h + 1) % PORTS]);
    cycles(250);
    drain();
    settle_config();
    reopen_all();

    credit_pass(2, '{2, 1, 0});
    cycles(300);
    ready_mode[0] = 2;
    ready_percent[0] = 50;
    ready_mode[2] = 2;
    ready_percent[2] = 30;
    cycles(200);
    ready_all(2, 70);
    cycles(50);
    for (int h = 0; h < PORTS; h++)
      write_limits(h, sets[(h + 4) % PORTS]);
    cycles(150);
    drain();
    settle_config();
    reopen_all();

    credit_pass(1, '{1, 0, 2});
    cycles(300);
    ready_mode[1] = 1;
    ready_mode[3] = 2;
    ready_percent[3] = 25;
    cycles(200);
    drain();

    // Core reset of idle queues
    core_reset(12);
    wait_open();
    cycles(160);
    credit_pass(0, '{0});

    // The streams run again only once every header of the pass has been checked, since a
    // credit freed earlier would cover a planned overrun
    for (int p = 0; p < PORTS; p++)
      wait_idle(p);
    cycles(200);
    ready_all(2, 50);
    cycles(200);
    finish();
  endtask

  // Class limits refused at a reopening

  // Host h gets CLASS_LIMIT_A = 10/8/9/40, which fits, and then 40/40/40/40, which does not, so the
  // reopening keeps the limits in force. Timing 1 writes the first set while the port is closed,
  // the others while it is open. Timing 2 lands the refused write near the reopening, which may
  // then take either set. Every class is filled on the credits returned while the streams stall,
  // and every message must come out once and in order.
  localparam logic [31:0] REFUSED_LIMITS = 32'h28282828;

  task automatic run_limit_refused();
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
    traffic(0);
    ready_all(1, 100);
    for (int h = 1; h < PORTS; h++)
      refused_round(h, 0, 0);
    for (int h = 1; h < PORTS; h += 2)
      refused_round(h, 1, 0);
    for (int k = 0; k < 10; k++)
      refused_round(1 + k % (PORTS - 1), 2, 5 * k - 30);
    finish();
  endtask

  function automatic bit same_limits(int first [CLASSES], int second [CLASSES]);
    for (int c = 0; c < CLASSES; c++)
      if (first[c] != second[c])
        return 0;
    return 1;
  endfunction

  function automatic string limit_text(int limits [CLASSES]);
    return $sformatf("%0d/%0d/%0d/%0d/%0d", limits[0], limits[1], limits[2], limits[3], limits[4]);
  endfunction

  task automatic refused_round(int h, int timing, int offset);
    int kept [CLASSES];
    int fitting [CLASSES];
    int taken [CLASSES];
    rxb_message sent [$];
    realtime write_first;
    realtime write_last;
    real gap;
    int count;
    int missing;
    int delivered;
    int returned;
    logic [31:0] fitting_word;
    kept = hosts[h].limit;

    // After a reopening that took 10/8/9/40, a smaller set keeps class 0 short of the limit in force
    if (kept[0] == 10)
      fitting = '{5, 5, 5, 5, kept[4]};
    else
      fitting = '{10, 8, 9, 40, kept[4]};
    fitting_word = {8'(fitting[3]), 8'(fitting[2]), 8'(fitting[1]), 8'(fitting[0])};

    if (timing != 1) begin
      configure(h, 6'h10, fitting_word);
      settle_config();
    end
    for (count = 0; count < 2000 && (board.outstanding(h, 1) > 0 || !hosts[h].idle()); count++)
      cycles(1);

    // Close the port, write while it is closed, reopen
    if (timing == 2) begin
      for (int c = 0; c < CLASSES; c++)
        hosts[h].limit_either[c] = kept[c] > fitting[c] ? kept[c] : fitting[c];
      hosts[h].limit_choice = 1;
      fork
        lane_reset(h, 60, 0);
        begin
          cycles(66 + offset);
          configure(h, 6'h10, REFUSED_LIMITS);
        end
      join
    end
    else begin
      fork
        lane_reset(h, timing == 1 ? 200 : 120, 0);
        begin
          cycles(10);
          if (timing == 1) begin
            configure(h, 6'h10, fitting_word);
            settle_config();
          end
          configure(h, 6'h10, REFUSED_LIMITS);
          settle_config();
        end
      join
    end
    for (count = 0; count < 800 && !(hosts[h].state == LINK_RUN && hosts[h].open); count++)
      cycles(1);
    settle_config();
    returned = hosts[h].credits_returned;
    for (count = 0; count < 400; count++) begin
      cycles(20);
      if (hosts[h].credits_returned == returned)
        break;
      returned = hosts[h].credits_returned;
    end
    hosts[h].limit_choice = 0;
    if (!hosts[h].open) begin
      fail($sformatf("port %0d did not reopen", h));
      return;
    end

    // Which set the reopening took
    flit_times(hosts[0].last_config_flit, write_first, write_last);
    gap = (write_last - hosts[h].open_time) / period;
    taken = hosts[h].credits;
    $display("%0.3f ns  host %0d, timing %0d: refused write %0.1f cycles from the reopening, credits %0s", $realtime, h,
             timing, gap, limit_text(taken));
    if (timing != 2 && gap > -CONFIG_SETTLE)
      fail($sformatf("host %0d: the refused write ends %0.1f cycles from the reopening, not before it", h, gap));
    if (same_limits(taken, kept) || (timing == 2 && same_limits(taken, fitting)))
      hosts[h].limit = taken;
    else
      fail($sformatf("host %0d: reopened with credits %0s, limits in force %0s", h, limit_text(taken), limit_text(kept)));

    // Every class filled while the streams stall
    ready_all(0, 0);
    for (int c = 0; c < CLASSES; c++) begin
      for (int i = 0; i < taken[c]; i++) begin
        rxb_message message;
        message = request(h, c, 0, c < 3 ? board.latest[h].io_stream : i % STREAMS);
        sent.push_back(message);
        hosts[h].send(message);
      end
    end
    wait_idle(h);
    cycles(LOADED_AFTER + 20);
    ready_all(1, 100);
    delivered = board.delivered[h];
    for (count = 0; count < 100 && board.outstanding(h, 1) > 0; count++) begin
      cycles(1);
      if (board.delivered[h] != delivered) begin
        delivered = board.delivered[h];
        count = 0;
      end
    end
    missing = 0;
    foreach (sent[i])
      if (!sent[i].done)
        missing++;
    $display("%0.3f ns  host %0d, timing %0d: %0d of %0d messages delivered", $realtime, h, timing,
             sent.size() - missing, sent.size());
    if (missing > 0)
      fail($sformatf("host %0d: %0d of %0d messages sent on its credits not delivered", h, missing, sent.size()));
    cycles(50);
  endtask

  // Lane faults

  task automatic run_deskew();
    int lost [PORTS];
    int errors_before [PORTS];
    int retries_before [PORTS];
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
    for (int p = 0; p < PORTS; p++) begin
      hosts[p].skp_gap_min = 3;
      hosts[p].skp_gap_max = 8;
    end
    ready_all(2, 80);
    traffic(1);
    cycles(200);

    // One lane of ports 1, 4 and 6 drops a SKP ordered set, and port 4 does so twice
    for (int p = 0; p < PORTS; p++) begin
      errors_before[p] = hosts[p].errors_seen;
      retries_before[p] = hosts[p].retries_seen;
    end
    lost = '{0, 1, 0, 0, 2, 0, 1, 0};
    hosts[1].lose_set_lane = 0;
    hosts[4].lose_set_lane = 5;
    hosts[6].lose_set_lane = 7;
    cycles(300);
    hosts[4].lose_set_lane = 2;
    cycles(300);
    drain();
    for (int p = 0; p < PORTS; p++) begin
      int errors_now;
      int retries_now;
      errors_now = hosts[p].errors_seen - errors_before[p];
      retries_now = hosts[p].retries_seen - retries_before[p];
      if (hosts[p].lose_set_lane >= 0)
        fail($sformatf("port %0d: the lane fault was never sent", p));
      if (errors_now != lost[p])
        fail($sformatf("port %0d: %0d link errors for %0d lost ordered sets", p, errors_now, lost[p]));
      if (retries_now < lost[p])
        fail($sformatf("port %0d: %0d retry requests after %0d retrains", p, retries_now, lost[p]));
    end
    finish();
  endtask

  // Consumed messages

  task automatic run_vendor();
    int errors_before [PORTS];
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
    for (int p = 0; p < PORTS; p++)
      errors_before[p] = hosts[p].errors_seen;
    ready_all(1, 100);
    for (int p = 0; p < PORTS; p++) begin
      hosts[p].io_percent = 100;
      hosts[p].posted_percent = 100;
    end
    traffic(1);
    fork
      vendor_messages(0);
      vendor_messages(1);
      vendor_messages(2);
      vendor_messages(3);
      vendor_messages(4);
      vendor_messages(5);
      vendor_messages(6);
      vendor_messages(7);
    join
    cycles(200);
    drain();
    for (int p = 0; p < PORTS; p++)
      if (hosts[p].errors_seen != errors_before[p])
        fail($sformatf("port %0d: %0d link errors with vendor-defined messages", p,
                       hosts[p].errors_seen - errors_before[p]));
    finish();
  endtask

  // Vendor-defined messages of 0 to 2 data units among the host's posted writes. Port 0 sends
  // configuration writes to unused offsets, which change nothing.
  task automatic vendor_messages(int p);
    for (int i = 0; i < 40; i++) begin
      rxb_message message;
      int length;
      length = random.range(0, 2);
      message = hosts[p].make_config(random.range(0, 7), random.range(6'h13, 6'h3F), random.word(), p != 0);
      if (inject == "vendor" && p == 5 && injected < 1) begin
        injected++;
        length = 0;
        message.header[2:0] = 3'd5;
      end
      message.length = length;
      message.header[4:3] = 2'(length);
      hosts[p].send(message);
      cycles(random.range(4, 16));
    end
  endtask

  // Register order

  task automatic run_config_order();
    dev_base_first();
    finish();
  endtask

  // Each range gets its DEV_BASE before its other registers, and then a new BASE twice with
  // nothing else written, so the translation must keep the DEV_BASE of the first write
  task automatic dev_base_first();
    traffic(0);
    ready_all(1, 100);
    for (int h = 0; h < PORTS; h++)
      for (int r = 0; r < 4; r++)
        configure(h, 4*r + 2, random.word() & 32'hFFFFFF);
    settle_config();

    for (int round = 0; round < 3; round++) begin
      for (int h = 0; h < PORTS; h++) begin
        for (int r = 0; r < 4; r++) begin
          logic [23:0] base;
          base = {2'(r), 22'(random.word())} & 24'hFFFF00;
          configure(h, 4*r + 0, 32'(base));
          if (round == 0) begin
            configure(h, 4*r + 1, 32'(random.range(1, 200)));
            configure(h, 4*r + 3, {29'b0, 2'((r + h) % 4), 1'b1});
          end
        end
      end
      settle_config();
      ordered_requests();
    end
  endtask

  // Three requests for every range of every host, one of them with data
  task automatic ordered_requests();
    for (int h = 0; h < PORTS; h++)
      for (int s = 0; s < STREAMS; s++)
        for (int i = 0; i < 3; i++)
          hosts[h].send(hosts[h].make_header(i == 2 ? 4 : 3, i == 2 ? 1 : 0, hosts[h].address_for(s, 0)));
    wait_drained(2000);
  endtask

  // Replay starts ahead of E

  // A replay start with R 1 to 127 ahead of E must only raise link_error. In the normal state the
  // flits after it are accepted as before, and in the retry state the timer still repeats the
  // request that the host left unanswered.
  task automatic run_replay_ahead();
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
    replays_ahead();
    finish();
  endtask

  task automatic replays_ahead();
    int distances [4] = '{1, 2, 64, 127};
    traffic(0);
    ready_all(1, 100);
    for (int p = 0; p < PORTS; p++)
      ahead_while_open(p, distances[p % 4]);
    for (int p = 0; p < PORTS; p++)
      ahead_in_retry(p, distances[(p + 1) % 4]);
  endtask

  task automatic ahead_while_open(int p, int distance);
    rxb_message messages [4];
    int errors_before;
    wait_idle(p);
    errors_before = hosts[p].errors_seen;
    hosts[p].bogus_replay = distance;
    hosts[p].bogus_time = $realtime;
    for (int count = 0; count < 100 && hosts[p].bogus_replay > 0; count++)
      cycles(1);
    foreach (messages[i]) begin
      messages[i] = request(p, 3, 0, i);
      hosts[p].send(messages[i]);
    end
    foreach (messages[i]) begin
      wait_done(messages[i], 300);
      if (!messages[i].done) begin
        fail($sformatf("port %0d: flits after a replay start %0d ahead of E in the normal state were not accepted",
                       p, distance));
        break;
      end
    end
    if (hosts[p].errors_seen == errors_before)
      fail($sformatf("port %0d: no link_error for a replay start %0d ahead of E", p, distance));
  endtask

  task automatic ahead_in_retry(int p, int distance);
    rxb_message message;
    int retries_before;
    int count;
    wait_idle(p);
    retries_before = hosts[p].retries_seen;
    hosts[p].check_timer = 1;
    hosts[p].ignore_requests = 1;
    hosts[p].corrupt_next = 1;
    message = request(p, 3, 0, p % 4);
    hosts[p].send(message);
    for (count = 0; count < 200 && hosts[p].retries_seen == retries_before; count++)
      cycles(1);
    if (hosts[p].retries_seen == retries_before) begin
      fail($sformatf("port %0d: no link_retry after a bad flit", p));
      return;
    end

    // The host answers the request with a replay start ahead of E only
    hosts[p].bogus_replay = distance;
    hosts[p].bogus_time = $realtime;
    for (count = 0; count < RETRY_TIMEOUT + 40 && hosts[p].retries_seen == retries_before + 1; count++)
      cycles(1);
    if (hosts[p].retries_seen == retries_before + 1)
      fail($sformatf("port %0d: no repeated link_retry %0d cycles after a replay start %0d ahead of E", p, count,
                     distance));
    wait_done(message, 300);
    if (!message.done)
      fail($sformatf("port %0d: the message of the bad flit was not delivered after its replay", p));
    hosts[p].check_timer = 0;
  endtask

  // Lane pauses

  // The lanes of a port send nothing for PAUSE_COLUMNS lane cycles right after the last word of
  // a lone message's flit. Nothing after that word may be needed to deliver it, so the message
  // must still meet the latency bound. A port is done once it has paused after the first and
  // the third word of a data block, where every elastic buffer holds an odd count of words.
  localparam int PAUSE_COLUMNS = 40;
  localparam int PAUSE_ROUNDS = 24;

  task automatic run_lane_pause();
    real worst;
    for (int h = 0; h < PORTS; h++)
      program_ranges(h);
    settle_config();
    lane_pauses(worst);
    $display("FIGURE pause_latency_cycles %0.2f", worst);
    finish();
  endtask

  task automatic lane_pauses(output real worst);
    worst = 0.0;
    traffic(0);
    ready_all(1, 100);
    for (int p = 0; p < PORTS; p++) begin
      bit [3:0] positions;
      positions = '0;
      for (int round = 0; round < PAUSE_ROUNDS && !(positions[0] && positions[2]); round++) begin
        real latency;
        int position;
        paused_message(p, round % STREAMS, latency, position);
        if (position >= 0)
          positions[position] = 1'b1;
        if (latency > worst)
          worst = latency;
        cycles(random.range(1, 12));
      end
      if (!(positions[0] && positions[2]))
        fail($sformatf("port %0d: pauses only after block words %b", p, positions));
    end
  endtask

  // Sends one message and stops the port's lanes after the last word of its flit. The columns
  // are made on whole nanoseconds, so the flit is looked for just after each one.
  task automatic paused_message(int p, int stream, output real latency, output int position);
    rxb_message message;
    int count;
    latency = 0.0;
    position = -1;
    wait_idle(p);
    message = request(p, 3, 0, stream);
    hosts[p].send(message);
    #($ceil($realtime) + 0.05 - $realtime);
    for (count = 0; count < 400; count++) begin
      if (message.header_flit != null && message.header_flit.sent_end.size() > 0
          && !flit_waiting(p, message.header_flit))
        break;
      #1.0;
    end
    if (count >= 400) begin
      fail($sformatf("port %0d: the flit of a lone message was never made", p));
      return;
    end
    if (hosts[p].block_kind == BLOCK_DATA)
      position = (hosts[p].block_word + 3) % 4;
    hosts[p].next_index += PAUSE_COLUMNS;

    wait_done(message, 300);
    if (!message.done) begin
      fail($sformatf("port %0d: a message was not delivered while its lanes paused after block word %0d", p,
                     position));
      return;
    end
    latency = latency_of(message);
    $display("port %0d: pause after block word %0d, latency %0.2f cycles", p, position, latency);
    if (latency > LATENCY_BOUND)
      fail($sformatf("port %0d: latency %0.2f cycles with the lanes paused after block word %0d, bound %0d", p,
                     latency, position, LATENCY_BOUND));
  endtask

  function automatic bit flit_waiting(int p, rxb_flit flit);
    foreach (hosts[p].stream_sends[i]) begin
      int id;
      id = hosts[p].stream_sends[i];
      if (id >= 0 && hosts[p].sends[id].flit == flit)
        return 1;
    end
    return 0;
  endfunction

  initial begin
    wait (setup_done);
    crc_self_test();
    $display("run %0s, seed %0d, core_clk period %0.4f ns", test_name, seed, period);
    ready_all(1, 100);
    for (int p = 0; p < PORTS; p++)
      port_mode[p] = PORT_LIVE;
    core_reset(24);
    wait_open();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "latency_cross_class": run_latency_cross_class();
      "class_turns": run_class_turns();
      "l1": run_l1();
      "core_reset": run_core_reset();
      "lane_reset": run_lane_reset();
      "retry": run_retry();
      "config": run_config();
      "ordering": run_ordering();
      "skew": run_skew();
      "backlog": run_backlog();
      "follower_next": run_follower_next();
      "backlog_data": run_backlog_data();
      "stall_hosts": run_stall_hosts();
      "parked_other_class": run_parked_other_class();
      "parked_aside_order": run_parked_aside_order();
      "parked_aside_posted": run_parked_aside_posted();
      "posted_wait_own": run_posted_wait_own();
      "stream_fit_offer": run_stream_fit_offer();
      "backlog_gapless": run_backlog_gapless();
      "random": run_random();
      "credits": run_credits();
      "limit_refused": run_limit_refused();
      "deskew": run_deskew();
      "vendor": run_vendor();
      "hdm_miss": run_hdm_miss();
      "skewed": run_skewed();
      "stream_stall": run_stream_stall();
      "ordering_two_waits": run_ordering_two_waits();
      "posted_later": run_posted_later();
      "parked_stall": run_parked_stall();
      "backlog_burst": run_backlog_burst();
      "output_space": run_output_space();
      "side_slot": run_side_slot();
      "class_accept": run_class_accept();
      "class_turns_streams": run_class_turns_streams();
      "parked_header": run_parked_header();
      "stall_one": run_stall_one();
      "ordering_two_posted": run_ordering_two_posted();
      "config_order": run_config_order();
      "replay_ahead": run_replay_ahead();
      "lane_pause": run_lane_pause();
      "hdm_carry": run_hdm_carry();
      "granted_write": run_granted_write();
      "header_burst": run_header_burst();
      "completion_refill": run_completion_refill();
      "descriptor_refill": run_descriptor_refill();
      "lone_refill": run_lone_refill();
      "busy_stream_turn": run_busy_stream_turn();
      "stalled_pair_turn": run_stalled_pair_turn();
      "busy_stream_gapless": run_busy_stream_gapless();
      default: begin
        fail($sformatf("no run named %0s", test_name));
        verdict();
      end
    endcase
  end

endmodule
