// Host model, reference model and checkers of the rxb_top testbench
`timescale 1ns/1ps

package rxb_tb_pkg;

  localparam int PORTS = 8;
  localparam int STREAMS = 4;
  localparam int CLASSES = 5;
  localparam int RETRY_TIMEOUT = 512;
  localparam int RETRY_LIMIT = 4;
  localparam int QUEUE_TO_STREAM = 5;
  localparam int LATENCY_BOUND = 18;
  localparam int CONFIG_SETTLE = 16;
  localparam int REPLAY_WINDOW = 64;

  // A stalled stream and the streams beside it, in core cycles and percent
  localparam int STALL_CYCLES = 5000;
  localparam int STALL_STREAM_USE_PCT = 85;
  localparam int STALL_GAP_BOUND = 16;

  // Bounds of the two-cycle scheduler loop, in core cycles and percent
  localparam int OUTPUT_ENTRIES = 6;
  localparam int STALL_ONE_CYCLES = 4000;
  localparam int STALL_ONE_GAP_BOUND = 20;
  localparam int PARKED_EXTRA_BOUND = 12;
  localparam int CLASS_TURN_GRANTS = 4;
  localparam int SIDE_RELEASE_BOUND = 5;
  localparam int PHASE_ALLOWANCE = 1;

  // A request for a busy ready stream, counted from the last word of its flit: a lone message's
  // bound, a full output buffer ahead of it, and one message of up to three beats from each of
  // the other hosts in the stream's round robin
  localparam int POSTED_LATER_BOUND = LATENCY_BOUND + QUEUE_TO_STREAM + OUTPUT_ENTRIES + (PORTS - 1) * 3;

  // Followers on other streams and hosts at line rate, in core cycles and beats a cycle
  localparam int FOLLOWER_VALID_CYCLES = 1;
  localparam int FOLLOWER_BURST_CYCLES = 36;
  localparam int FOLLOWER_BUFFERED = 7;
  localparam int LINE_RATE_WINDOW = 600;
  localparam real LINE_RATE_BEATS = 0.8;
  localparam int LINE_RATE_USE_WINDOW = 1500;

  // Backlogs with data and messages beside a stalled stream, in core cycles
  localparam int DATA_BURST_CYCLES = 34;
  localparam int HEADER_BURST_CYCLES = 33;
  localparam int DATA_RECOVERY_CYCLES = 400;
  localparam int STALL_HOSTS_CYCLES = 500;
  localparam int PARKED_OTHER_WAIT = 350;

  // Eight hosts' backlogs of 7 messages (about 112 beats) on one stream that takes a beat in
  // 70% of the cycles or more, with room to spare
  localparam int REFILL_BOUND = 400;

  // One host's backlog of at most 30 beats, granted every other cycle, on a stream that takes a
  // beat in half of the cycles, with room to spare
  localparam int LONE_REFILL_BOUND = 200;

  // Round robin of a stream under load, in messages and core cycles. Between two takes of one
  // host, the stream grants every other host at most once and keeps the order of its grants.
  // A host granted during a stall may be taken once more before another host's first take.
  // A gap holds the host's own message, one message of up to three beats from each other host
  // and the restart of a stream held for a parked header.
  localparam int TURN_OTHERS_TAKEN = 1;
  localparam int TURN_FIRST_AFTER_STALL = TURN_OTHERS_TAKEN + 1;
  localparam int TURN_RESTART_CYCLES = 2;
  localparam int BUSY_TURN_GAP = 1 + (PORTS - 1) * 3 + TURN_RESTART_CYCLES;
  localparam int PAIR_TURN_GAP = 3 + (PORTS - 1) * 3 + TURN_RESTART_CYCLES;

  // A stream that takes a beat every cycle while other hosts' messages wait has no restart to
  // allow for
  localparam int GAPLESS_TURN_GAP = 1 + (PORTS - 1) * 3;

  localparam int KIND_DATA = 0;
  localparam int KIND_CONFIG = 1;
  localparam int KIND_VENDOR = 2;
  localparam int KIND_OVERRUN = 3;
  localparam int KIND_MALFORMED = 4;

  localparam int BLOCK_NONE = 0;
  localparam int BLOCK_DATA = 1;
  localparam int BLOCK_SKP = 2;
  localparam int BLOCK_SDS = 3;

  localparam int LINK_DOWN = 0;
  localparam int LINK_PROBE = 1;
  localparam int LINK_WAIT = 2;
  localparam int LINK_RUN = 3;

  int errors = 0;
  real period = 0.8888;

  function automatic void fail(string text);
    errors++;
    if (errors <= 60)
      $display("%0.3f ns  BENCH ERROR  %s", $realtime, text);
  endfunction

  function automatic real cycles_to_ns(real count);
    return count * period;
  endfunction

  // Random numbers

  class rxb_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] word();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(word() % span);
    endfunction

    function bit chance(int percent);
      return int'(word() % 100) < percent;
    endfunction

    function logic [255:0] wide();
      logic [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32*i +: 32] = word();
      return value;
    endfunction
  endclass

  // CRC-16 over bytes 0 to 65

  logic [15:0] crc_table [256];
  bit crc_table_ready = 0;

  // The bitwise definition, one byte at a time through a table
  function automatic logic [15:0] crc16(logic [543:0] flit);
    logic [15:0] crc;
    if (!crc_table_ready) begin
      for (int value = 0; value < 256; value++) begin
        crc = 16'(value) << 8;
        for (int i = 0; i < 8; i++)
          crc = crc[15] ? {crc[14:0], 1'b0} ^ 16'hF053 : {crc[14:0], 1'b0};
        crc_table[value] = crc;
      end
      crc_table_ready = 1;
    end
    crc = 16'hFFFF;
    for (int b = 0; b < 66; b++)
      crc = {crc[7:0], 8'h00} ^ crc_table[crc[15:8] ^ flit[8*b +: 8]];
    return crc;
  endfunction

  function automatic logic [543:0] seal(logic [543:0] flit);
    logic [15:0] crc;
    crc = crc16(flit);
    flit[8*66 +: 8] = crc[15:8];
    flit[8*67 +: 8] = crc[7:0];
    return flit;
  endfunction

  // Values from a polynomial division written apart from crc16
  function automatic void crc_self_test();
    logic [543:0] flit;
    flit = '0;
    if (crc16(flit) !== 16'hC942)
      fail($sformatf("CRC of 66 zero bytes is %h, expected c942", crc16(flit)));
    for (int b = 0; b < 66; b++)
      flit[8*b +: 8] = 8'(b);
    if (crc16(flit) !== 16'h5BEB)
      fail($sformatf("CRC of bytes 0..65 is %h, expected 5beb", crc16(flit)));
  endfunction

  // Configuration of one host

  typedef struct packed {
    logic [3:0][23:0] base;
    logic [3:0][23:0] size;
    logic [3:0][23:0] device;
    logic [3:0][2:0] control;
    logic [1:0] io_stream;
  } host_config_t;

  function automatic host_config_t config_write(host_config_t setting, logic [5:0] offset, logic [31:0] data);
    if (offset < 6'd16) begin
      case (offset[1:0])
        2'd0: setting.base[offset[3:2]] = data[23:0];
        2'd1: setting.size[offset[3:2]] = data[23:0];
        2'd2: setting.device[offset[3:2]] = data[23:0];
        default: setting.control[offset[3:2]] = data[2:0];
      endcase
    end
    else if (offset == 6'h12) begin
      setting.io_stream = data[1:0];
    end
    return setting;
  endfunction

  function automatic void decode(host_config_t setting, logic [255:0] header, output int target,
                                 output logic [255:0] result);
    logic [23:0] address;
    result = header;
    target = 0;
    if (header[2:0] <= 3'd2) begin
      target = setting.io_stream;
      return;
    end
    address = header[115:92];
    for (int r = 0; r < 4; r++) begin
      if (setting.control[r][0] && address >= setting.base[r]
          && {1'b0, address} < {1'b0, setting.base[r]} + {1'b0, setting.size[r]}) begin
        result[115:92] = address - setting.base[r] + setting.device[r];
        target = setting.control[r][2:1];
        return;
      end
    end
    result[7] = 1'b1;
  endfunction

  // Records

  typedef class rxb_flit;

  class rxb_message;
    int host;
    int class_id;
    int length;
    int kind;
    int arrival;
    logic [255:0] header;
    logic [255:0] data [2];
    rxb_flit header_flit;
    bit acked;
    realtime ack_time;
    bit optional;
    bit started;
    bit done;
    int beat;
    realtime first_valid;
    realtime first_taken;
    realtime last_taken;
    int config_register;
    logic [31:0] config_data;
    int stream = -1;
  endclass

  class rxb_flit;
    int number;
    logic [543:0] bits;
    rxb_message heads [$];
    rxb_message endings [$];
    realtime sent_end [$];
    bit accepted;
  endclass

  class rxb_send;
    rxb_flit flit;
    int copy;
  endclass

  class rxb_config_event;
    int host;
    logic [5:0] offset;
    logic [31:0] data;
    rxb_flit flit;
  endclass

  typedef struct {
    longint index;
    logic [31:0] data;
    bit start;
    logic [1:0] sync;
    int send_low;
    int send_high;
  } lane_word_t;

  function automatic void flit_times(rxb_flit flit, output realtime earliest, output realtime latest);
    earliest = 1.0e12;
    latest = 0.0;
    if (flit == null)
      return;
    foreach (flit.sent_end[i]) begin
      if (flit.sent_end[i] < earliest)
        earliest = flit.sent_end[i];
      if (flit.sent_end[i] > latest)
        latest = flit.sent_end[i];
    end
    if (flit.sent_end.size() == 0)
      earliest = 0.0;
  endfunction

  // Arrays of queues are kept in small classes, which every simulator handles alike

  class rxb_message_list;
    rxb_message items [$];
  endclass

  class rxb_write_list;
    rxb_config_event items [$];
  endclass

  class rxb_word_list;
    lane_word_t items [$];
  endclass

  // Reference model of the queues and the memory side

  class rxb_board;
    rxb_message_list expected [PORTS*CLASSES];
    int arrivals [PORTS];
    rxb_write_list writes [PORTS];
    host_config_t latest [PORTS];
    int pending_limit [PORTS][CLASSES];
    int delivered [PORTS];

    function new();
      for (int i = 0; i < PORTS*CLASSES; i++)
        expected[i] = new();
      for (int h = 0; h < PORTS; h++)
        writes[h] = new();
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < PORTS*CLASSES; i++)
        expected[i] = new();
      for (int h = 0; h < PORTS; h++) begin
        writes[h] = new();
        latest[h] = '0;
        arrivals[h] = 0;
        pending_limit[h] = '{24, 16, 24, 32, 32};
      end
    endfunction

    // Queues are changed through a local handle, because Verilator 5.046 loses a push_back
    // made through an indexed array of handles
    function void add(rxb_message message);
      rxb_message_list list;
      message.arrival = arrivals[message.host]++;
      list = expected[message.host*CLASSES + message.class_id];
      list.items.push_back(message);
    endfunction

    function int outstanding(int host, bit mandatory_only);
      int count = 0;
      for (int c = 0; c < CLASSES; c++)
        foreach (expected[host*CLASSES+c].items[i])
          if (!mandatory_only || !expected[host*CLASSES+c].items[i].optional)
            count += 1 + expected[host*CLASSES+c].items[i].length - expected[host*CLASSES+c].items[i].beat;
      return count;
    endfunction

    function int outstanding_all();
      int count = 0;
      for (int h = 0; h < PORTS; h++)
        count += outstanding(h, 1);
      return count;
    endfunction

    // An accepted configuration write
    function void config_accepted(rxb_message message);
      rxb_config_event event_record;
      rxb_write_list write_list;
      int host;
      int offset;
      host = message.config_register >> 6;
      offset = message.config_register & 63;
      if (offset < 16 || offset == 6'h12) begin
        event_record = new();
        event_record.host = host;
        event_record.offset = 6'(offset);
        event_record.data = message.config_data;
        event_record.flit = message.header_flit;
        write_list = writes[host];
        write_list.items.push_back(event_record);
      end
      else if (offset == 6'h10) begin
        for (int c = 0; c < 4; c++)
          pending_limit[host][c] = int'(message.config_data[8*c +: 8]);
      end
      else if (offset == 6'h11) begin
        pending_limit[host][4] = int'(message.config_data[7:0]);
      end
    endfunction

    // Every decode that the configuration in force may give
    function void options(rxb_message message, ref int targets [$], ref logic [255:0] headers [$]);
      realtime header_first;
      realtime header_last;
      realtime write_first;
      realtime write_last;
      host_config_t setting;
      int low;
      int high;
      int target;
      logic [255:0] result;
      bit known;
      targets.delete();
      headers.delete();
      flit_times(message.header_flit, header_first, header_last);
      low = 0;
      high = 0;
      foreach (writes[message.host].items[i]) begin
        flit_times(writes[message.host].items[i].flit, write_first, write_last);
        if (header_first >= write_last + cycles_to_ns(CONFIG_SETTLE) + 2.0)
          low = i + 1;
        if (!(header_last < write_first - cycles_to_ns(25)))
          high = i + 1;
      end
      if (high < low)
        high = low;
      setting = '0;
      for (int i = 0; i < low; i++)
        setting = config_write(setting, writes[message.host].items[i].offset, writes[message.host].items[i].data);
      for (int k = low; k <= high; k++) begin
        if (k > low)
          setting = config_write(setting, writes[message.host].items[k-1].offset, writes[message.host].items[k-1].data);
        decode(setting, message.header, target, result);
        known = 0;
        foreach (targets[i])
          if (targets[i] == target && headers[i] === result)
            known = 1;
        if (!known) begin
          targets.push_back(target);
          headers.push_back(result);
        end
      end
    endfunction

    function void show_writes(rxb_message message);
      realtime header_first;
      realtime header_last;
      realtime write_first;
      realtime write_last;
      flit_times(message.header_flit, header_first, header_last);
      $display("      header flit sent at %0.3f to %0.3f ns", header_first, header_last);
      foreach (writes[message.host].items[i]) begin
        flit_times(writes[message.host].items[i].flit, write_first, write_last);
        if (write_last > header_first - 200.0 && write_first < header_last + 200.0)
          $display("      write of offset %0d data %h sent at %0.3f to %0.3f ns", writes[message.host].items[i].offset,
                   writes[message.host].items[i].data, write_first, write_last);
      end
    endfunction

    function string describe(rxb_message message);
      return $sformatf("host %0d class %0d length %0d arrival %0d header %h", message.host, message.class_id,
                       message.length, message.arrival, message.header[127:0]);
    endfunction

    // The message that a first beat on a stream starts, or null
    function rxb_message match_first(int host, int class_id, int stream, logic [255:0] header);
      int targets [$];
      logic [255:0] headers [$];
      rxb_message message;
      rxb_message_list list;
      int index;
      index = host*CLASSES + class_id;
      foreach (expected[index].items[i]) begin
        message = expected[index].items[i];
        if (message.started)
          continue;
        options(message, targets, headers);
        foreach (targets[k]) begin
          if (targets[k] == stream && headers[k] === header) begin
            list = expected[index];
            for (int j = i - 1; j >= 0; j--)
              if (!list.items[j].started && list.items[j].optional)
                list.items.delete(j);
            return message;
          end
        end
        if (!message.optional) begin
          fail($sformatf("stream %0d header %h does not match the next expected message of host %0d class %0d",
                         stream, header[127:0], host, class_id));
          foreach (targets[k])
            $display("      expected stream %0d header %h (%s)", targets[k], headers[k][127:0], describe(message));
          show_writes(message);
          // Bytes 16 to 31 never change on the way, so the message is known and the run goes on
          if (message.header[255:128] === header[255:128])
            return message;
          for (int j = i + 1; j < expected[index].items.size(); j++) begin
            options(expected[index].items[j], targets, headers);
            foreach (targets[k])
              if (targets[k] == stream && headers[k] === header)
                $display("      it is entry %0d of %0d waiting in this class (%s)", j, expected[index].items.size(),
                         describe(expected[index].items[j]));
          end
          return null;
        end
      end
      fail($sformatf("stream %0d carries an unexpected message of host %0d class %0d header %h",
                     stream, host, class_id, header[127:0]));
      return null;
    endfunction

    // Rule 2: nothing passes an earlier posted write of its host
    function void check_posted(rxb_message message, int stream);
      foreach (expected[message.host*CLASSES].items[i]) begin
        rxb_message posted = expected[message.host*CLASSES].items[i];
        if (posted != message && !posted.optional && posted.arrival < message.arrival)
          fail($sformatf("stream %0d: %s accepted before the posted write %s", stream, describe(message),
                         describe(posted)));
      end
    endfunction

    function void complete(rxb_message message);
      rxb_message_list list;
      list = expected[message.host*CLASSES + message.class_id];
      foreach (list.items[i]) begin
        if (list.items[i] == message) begin
          list.items.delete(i);
          break;
        end
      end
      message.done = 1;
      delivered[message.host]++;
    endfunction

    // Messages of a port whose link was reset at reset_time
    function void settle_reset(int host, realtime reset_time);
      rxb_message_list list;
      for (int c = 0; c < CLASSES; c++) begin
        list = expected[host*CLASSES+c];
        for (int i = list.items.size() - 1; i >= 0; i--) begin
          rxb_message message = list.items[i];
          if (message.started)
            continue;
          if (!message.acked)
            list.items.delete(i);
          else if (message.ack_time >= reset_time - cycles_to_ns(12))
            message.optional = 1;
        end
      end
    endfunction

    function void report_missing();
      for (int i = 0; i < PORTS*CLASSES; i++)
        foreach (expected[i].items[k])
          if (!expected[i].items[k].optional)
            fail($sformatf("message never delivered: %s", describe(expected[i].items[k])));
    endfunction
  endclass

  // One host link: messages, flits, replay, credits and lane striping

  class rxb_host;
    int port;
    rxb_board board;
    rxb_random random;

    rxb_word_list lanes [8];
    logic [7:0] stream_bytes [$];
    int stream_sends [$];
    rxb_send sends [int];
    int send_count;
    longint next_index;
    bit running;
    bit want_sds;
    bit cut_flit;
    int block_kind;
    int block_words;
    int block_word;
    int skp_gap;
    int skp_min;
    int skp_max;
    int skp_gap_min;
    int skp_gap_max;
    bit stop_at_block;
    bit hold_last_unit;
    bit limit_mode;
    int lose_set_lane;
    int lost_set_lane;
    bit retrain_on_error;

    int state;
    realtime open_time;
    bit open;
    int next_number;
    int good_number;
    rxb_flit history [int];
    bit replaying;
    int replay_cursor;
    int replies [$];
    realtime hold_replies_until;
    int late_reply_cycles;
    rxb_flit last_config_flit;
    int ignore_requests;
    int bogus_replay;
    realtime bogus_time;
    int retry_count;
    realtime last_retry;
    realtime retry_allowed_until;
    int timer_checked;
    bit expect_retry;
    realtime expect_retry_by;
    int errors_expected;
    realtime error_deadline;
    bit error_free;
    int errors_seen;
    bit check_timer;
    int acks_seen;
    int retries_seen;

    int credits [CLASSES];
    int limit [CLASSES];
    int credits_returned;
    int starved;

    // A class-limit write close to a reopening may or may not apply there, so the credits of
    // that reopening are bounded by limit_either and the run settles which set was taken
    bit limit_choice;
    int limit_either [CLASSES];

    rxb_message queue [$];
    rxb_message current;
    int current_unit;
    int corrupt_next;
    int empty_flit_percent;
    int odd_protocol_percent;
    int unit_one_percent;

    bit generate_on;
    int io_percent;
    int posted_percent;
    int miss_percent;
    int max_length;
    int mem_data_percent;
    int stream_weight [STREAMS];
    int alternate;
    int alternate_base;
    int fixed_class;
    int fixed_range;
    int posted_every;
    int made_messages;
    int sent_messages;
    int sent_flits;
    bit trace;

    function new(int port_number, rxb_board scoreboard, bit [63:0] seed);
      port = port_number;
      board = scoreboard;
      random = new(seed + 64'(port_number) * 64'h1234567);
      for (int l = 0; l < 8; l++)
        lanes[l] = new();
      skp_min = 8;
      skp_max = 24;
      skp_gap_min = 20;
      skp_gap_max = 40;
      limit = '{24, 16, 24, 32, 32};
      io_percent = 20;
      posted_percent = 30;
      miss_percent = 5;
      max_length = 2;
      mem_data_percent = 40;
      stream_weight = '{1, 1, 1, 1};
      fixed_class = -1;
      fixed_range = -1;
      link_reset();
    endfunction

    // Link and framing state back to reset
    function void link_reset();
      state = LINK_DOWN;
      open = 0;
      running = 0;
      want_sds = 0;
      cut_flit = 0;
      block_words = 0;
      stream_bytes.delete();
      stream_sends.delete();
      for (int l = 0; l < 8; l++)
        lanes[l] = new();
      next_number = 0;
      good_number = -1;
      history.delete();
      replaying = 0;
      replies.delete();
      hold_replies_until = 0.0;
      stop_at_block = 0;
      hold_last_unit = 0;
      lose_set_lane = -1;
      lost_set_lane = -1;
      retrain_on_error = 0;
      ignore_requests = 0;
      bogus_replay = 0;
      retry_count = 0;
      expect_retry = 0;
      credits = '{0, 0, 0, 0, 0};
      if (current != null && current_unit > 0)
        current = null;
      current_unit = 0;
      corrupt_next = 0;
      skp_gap = 4;
    endfunction

    function void start_link(longint index);
      state = LINK_PROBE;
      running = 1;
      want_sds = 1;
      block_words = 0;
      next_index = index;
    endfunction

    // Columns of eight lane words, one per lane clock period

    function void produce(longint index);
      if (!running)
        return;
      while (next_index <= index) begin
        produce_column(next_index);
        next_index++;
      end
    endfunction

    function void produce_column(longint index);
      lane_word_t word;
      rxb_word_list list;
      if (block_words == 0 && stop_at_block && !carries_protocol()) begin
        running = 0;
        return;
      end
      if (block_words == 0)
        start_block();
      if (block_kind == BLOCK_NONE)
        return;
      for (int l = 0; l < 8; l++) begin
        // A lane that loses an ordered set sends nothing valid in its place
        if (block_kind == BLOCK_SKP && l == lost_set_lane)
          continue;
        word.index = index;
        word.start = block_word == 0;
        word.sync = block_word != 0 ? 2'b00 : block_kind == BLOCK_DATA ? 2'b10 : 2'b01;
        word.send_low = -1;
        word.send_high = -1;
        if (block_kind == BLOCK_SDS)
          word.data = block_word == 0 ? 32'h555555E1 : 32'h55555555;
        else if (block_kind == BLOCK_SKP)
          word.data = 32'hAAAAAAAA;
        else begin
          for (int k = 0; k < 4; k++) begin
            word.data[8*k +: 8] = stream_bytes[8*k + l];
            if (stream_sends[8*k + l] >= 0) begin
              if (word.send_low < 0)
                word.send_low = stream_sends[8*k + l];
              word.send_high = stream_sends[8*k + l];
            end
          end
        end
        list = lanes[l];
        list.items.push_back(word);
      end
      if (block_kind == BLOCK_DATA) begin
        for (int i = 0; i < 32; i++) begin
          void'(stream_bytes.pop_front());
          void'(stream_sends.pop_front());
        end
      end
      block_word++;
      block_words--;
    endfunction

    function bit carries_protocol();
      foreach (stream_sends[i])
        if (stream_sends[i] >= 0)
          return 1;
      return 0;
    endfunction

    function void start_block();
      block_word = 0;
      lost_set_lane = -1;
      if (want_sds || cut_flit) begin
        if (cut_flit) begin
          retry_allowed_until = $realtime + cycles_to_ns(200);
          expect_retry = 1;
          expect_retry_by = $realtime + 80.0;
        end
        want_sds = 0;
        cut_flit = 0;
        stream_bytes.delete();
        stream_sends.delete();
        block_kind = BLOCK_SDS;
        block_words = 4;
        if (trace)
          $display("%0.3f ns  port %0d sends an SDS", $realtime, port);
        return;
      end
      if (skp_gap <= 0) begin
        block_kind = BLOCK_SKP;
        block_words = random.range(skp_min / 4, skp_max / 4);
        skp_gap = random.range(skp_gap_min, skp_gap_max);
        if (lose_set_lane >= 0) begin
          lost_set_lane = lose_set_lane;
          lose_set_lane = -1;
          retrain_on_error = 1;
          errors_expected++;
          error_deadline = $realtime + cycles_to_ns(150);
          if (trace)
            $display("%0.3f ns  port %0d lane %0d loses a SKP ordered set", $realtime, port, lost_set_lane);
        end
        return;
      end
      skp_gap--;
      block_kind = BLOCK_DATA;
      block_words = 4;
      while (stream_bytes.size() < 128)
        build_flit();
    endfunction

    // Flits

    function void push_flit(logic [543:0] bits, rxb_flit flit);
      rxb_send send;
      int id;
      id = -1;
      if (flit != null) begin
        send = new();
        send.flit = flit;
        send.copy = flit.sent_end.size();
        flit.sent_end.push_back(0.0);
        id = send_count++;
        sends[id] = send;
      end
      for (int b = 0; b < 68; b++) begin
        stream_bytes.push_back(bits[8*b +: 8]);
        stream_sends.push_back(id);
      end
    endfunction

    function logic [543:0] null_flit();
      logic [543:0] bits;
      for (int i = 0; i < 17; i++)
        bits[32*i +: 32] = random.word();
      bits[7:0] = 8'h00;
      if (random.chance(odd_protocol_percent))
        bits[7:0] = 8'(random.range(4, 255));
      return seal(bits);
    endfunction

    function void send_protocol(rxb_flit flit);
      logic [543:0] bits;
      int bit_index;
      bits = flit.bits;
      if (corrupt_next > 0) begin
        corrupt_next--;
        bit_index = 8 * random.range(0, 67);
        bit_index += random.range(0, 7);
        bits[bit_index] ^= 1'b1;
        retry_allowed_until = 1.0e12;
        expect_retry = 1;
        expect_retry_by = $realtime + 60.0;
      end
      push_flit(bits, flit);
      sent_flits++;
    endfunction

    function void build_flit();
      logic [543:0] bits;
      if (replies.size() > 0 && $realtime >= hold_replies_until && !replaying) begin
        int first;
        first = replies.pop_front();
        bits = null_flit();
        bits[23:0] = {8'(first), 8'h01, 8'h01};
        push_flit(seal(bits), null);
        if (trace)
          $display("%0.3f ns  port %0d replay start %0d, next %0d", $realtime, port, first & 255, next_number & 255);
        retry_allowed_until = $realtime + cycles_to_ns(80);
        retry_count = 0;
        expect_retry = 0;
        replay_cursor = first;
        replaying = replay_cursor < next_number;
        return;
      end
      if (bogus_replay > 0 && $realtime >= bogus_time) begin
        bits = null_flit();
        bits[23:0] = {8'(good_number + 1 + bogus_replay), 8'h01, 8'h01};
        bogus_replay = 0;
        errors_expected++;
        error_deadline = $realtime + cycles_to_ns(100);
        push_flit(seal(bits), null);
        return;
      end
      if (replaying) begin
        send_protocol(history[replay_cursor]);
        replay_cursor++;
        replaying = replay_cursor < next_number;
        return;
      end
      if (state == LINK_PROBE && next_number == 0) begin
        new_flit(1);
        return;
      end
      if (state != LINK_RUN || next_number - good_number > REPLAY_WINDOW || stop_at_block) begin
        push_flit(null_flit(), null);
        return;
      end
      new_flit(0);
    endfunction

    function bit fits(rxb_message message, int protocol);
      int message_protocol;
      message_protocol = message.class_id <= 2 ? 2 : 3;
      if (message.kind == KIND_MALFORMED)
        message_protocol = 2;
      return protocol == 0 || protocol == message_protocol;
    endfunction

    function rxb_message next_message();
      if (queue.size() == 0 && generate_on)
        queue.push_back(make_message());
      if (queue.size() == 0)
        return null;
      return queue[0];
    endfunction

    function bit affordable(rxb_message message);
      if (message.kind == KIND_OVERRUN || message.kind == KIND_MALFORMED)
        return 1;
      if (credits[message.class_id] >= 1 + message.length)
        return 1;
      starved++;
      return 0;
    endfunction

    function void new_flit(bit empty);
      rxb_flit flit;
      logic [543:0] bits;
      logic [255:0] units [2];
      bit present [2];
      int protocol;
      int first_slot;
      protocol = 0;
      present = '{0, 0};
      units[0] = random.wide();
      units[1] = random.wide();
      flit = new();
      first_slot = random.chance(unit_one_percent) ? 1 : 0;
      for (int slot = first_slot; slot < 2 && !empty; slot++) begin
        if (current != null) begin
          if (!fits(current, protocol) || (hold_last_unit && current_unit == current.length))
            break;
          protocol = current.class_id <= 2 || current.kind == KIND_MALFORMED ? 2 : 3;
          units[slot] = current.data[current_unit - 1];
          present[slot] = 1;
          current_unit++;
          if (current_unit > current.length) begin
            if (current.kind == KIND_DATA)
              flit.endings.push_back(current);
            current = null;
          end
        end
        else begin
          rxb_message message;
          message = next_message();
          if (message == null || !fits(message, protocol) || !affordable(message))
            break;
          void'(queue.pop_front());
          protocol = message.class_id <= 2 || message.kind == KIND_MALFORMED ? 2 : 3;
          units[slot] = message.header;
          present[slot] = 1;
          message.header_flit = flit;
          if (message.kind == KIND_CONFIG)
            last_config_flit = flit;
          sent_messages++;
          if (message.kind != KIND_OVERRUN && message.kind != KIND_MALFORMED)
            credits[message.class_id] -= 1 + message.length;
          if (message.kind == KIND_OVERRUN || message.kind == KIND_MALFORMED) begin
            if (trace)
              $display("%0.3f ns  port %0d flit %0d sends %s class %0d length %0d, %0d credits held", $realtime, port,
                       next_number, message.kind == KIND_OVERRUN ? "an overrun" : "a malformed header",
                       message.class_id, message.length, credits[message.class_id]);
            errors_expected++;
            error_deadline = $realtime + cycles_to_ns(150);
          end
          if (message.kind == KIND_DATA)
            board.add(message);
          flit.heads.push_back(message);
          if (message.length > 0) begin
            current = message;
            current_unit = 1;
          end
          else if (message.kind == KIND_DATA) begin
            flit.endings.push_back(message);
          end
        end
      end
      if (!present[0] && !present[1] && !empty) begin
        if (!random.chance(empty_flit_percent)) begin
          push_flit(null_flit(), null);
          return;
        end
      end
      if (protocol == 0)
        protocol = random.chance(50) ? 2 : 3;
      bits[7:0] = 8'(protocol);
      bits[15:8] = {6'b0, present[1], present[0]};
      bits[16 +: 256] = units[0];
      bits[272 +: 256] = units[1];
      bits[543:528] = 16'h0;
      flit.bits = seal(bits);
      flit.number = next_number;
      history[next_number] = flit;
      next_number++;
      send_protocol(flit);
    endfunction

    // Messages

    function void send(rxb_message message);
      queue.push_back(message);
    endfunction

    function void mark_sent(int id);
      rxb_send send;
      rxb_flit flit;
      if (id < 0)
        return;
      send = sends[id];
      flit = send.flit;
      flit.sent_end[send.copy] = $realtime;
    endfunction

    function rxb_message make_header(int class_id, int length, logic [51:0] address);
      rxb_message message;
      message = new();
      message.host = port;
      message.class_id = class_id;
      message.length = length;
      message.kind = KIND_DATA;
      message.header = random.wide();
      message.header[7:0] = {3'b000, 2'(length), 3'(class_id)};
      if (class_id == 0 && message.header[15:8] == 8'h7F)
        message.header[15:8] = 8'h7E;
      if (class_id >= 3)
        message.header[115:64] = address;
      message.data[0] = random.wide();
      message.data[1] = random.wide();
      return message;
    endfunction

    function logic [51:0] address_for(int stream, bit miss);
      host_config_t setting;
      int candidates [$];
      logic [23:0] top;
      int r;
      setting = board.latest[port];
      for (int i = 0; i < 4; i++)
        if (setting.control[i][0] && setting.size[i] != 0 && (stream < 0 || setting.control[i][2:1] == 2'(stream)))
          candidates.push_back(i);
      if (miss || candidates.size() == 0) begin
        top = 24'(random.word());
        for (int i = 0; i < 4; i++)
          if (setting.control[i][0] && top >= setting.base[i]
              && {1'b0, top} < {1'b0, setting.base[i]} + {1'b0, setting.size[i]})
            top = setting.base[i] - 1;
        return {top, 28'(random.word())};
      end
      r = candidates[random.range(0, candidates.size() - 1)];
      top = setting.base[r] + 24'(random.word() % 32'(setting.size[r]));
      return {top, 28'(random.word())};
    endfunction

    function rxb_message make_message();
      rxb_message message;
      int class_id;
      int length;
      int stream;
      bit miss;
      if (alternate > 0) begin
        alternate++;
        return make_header(3, 0, address_for(alternate_base + alternate % 2, 0));
      end
      if (fixed_class >= 0 && fixed_range >= 0)
        return make_header(fixed_class, 0, {board.latest[port].base[fixed_range], 28'(random.word())});
      if (fixed_class >= 0)
        return make_header(fixed_class, 0, address_for(fixed_class >= 3 ? -1 : 0, 0));
      stream = pick_stream();
      made_messages++;
      if (posted_every > 0 && made_messages % posted_every == 0) begin
        message = make_header(0, random.range(0, max_length), '0);
        message.stream = board.latest[port].io_stream;
        return message;
      end
      if (random.chance(io_percent)) begin
        class_id = random.chance(posted_percent) ? 0 : random.range(1, 2);
        length = random.range(0, max_length);
        message = make_header(class_id, length, '0);
        message.stream = board.latest[port].io_stream;
        return message;
      end
      if (random.chance(mem_data_percent)) begin
        class_id = 4;
        length = random.range(max_length > 0 ? 1 : 0, max_length);
      end
      else begin
        class_id = 3;
        length = 0;
      end
      miss = random.chance(miss_percent);
      message = make_header(class_id, length, address_for(stream, miss));
      message.stream = miss ? 0 : stream;
      return message;
    endfunction

    // Equal weights give the same draw as range(0, 3), so runs that keep them keep their traffic
    function int pick_stream();
      int total;
      int value;
      total = 0;
      for (int s = 0; s < STREAMS; s++)
        total += stream_weight[s];
      value = random.range(0, total - 1);
      for (int s = 0; s < STREAMS; s++) begin
        if (value < stream_weight[s])
          return s;
        value -= stream_weight[s];
      end
      return STREAMS - 1;
    endfunction

    function rxb_message make_config(int host, int offset, logic [31:0] data, bit vendor_only);
      rxb_message message;
      message = make_header(0, 0, '0);
      message.kind = vendor_only ? KIND_VENDOR : KIND_CONFIG;
      message.header[15:8] = 8'h7F;
      message.header[47:32] = {7'b0, 3'(host), 6'(offset)};
      message.header[95:64] = data;
      message.config_register = host * 64 + offset;
      message.config_data = data;
      return message;
    endfunction

    // Link responses seen at the pins

    function void on_ack(int number);
      int expected_number;
      rxb_flit flit;
      acks_seen++;
      if (!open) begin
        fail($sformatf("port %0d: link_ack while the port is closed", port));
        return;
      end
      expected_number = good_number + 1;
      if (number != (expected_number & 255)) begin
        fail($sformatf("port %0d: link_ack_seq %0d, expected %0d", port, number, expected_number & 255));
        return;
      end
      if (!history.exists(expected_number)) begin
        fail($sformatf("port %0d: acknowledgement of flit %0d, which was never sent", port, expected_number));
        return;
      end
      good_number = expected_number;
      flit = history[expected_number];
      flit.accepted = 1;
      foreach (flit.endings[i]) begin
        flit.endings[i].acked = 1;
        flit.endings[i].ack_time = $realtime;
      end
      foreach (flit.heads[i]) begin
        if (flit.heads[i].kind == KIND_CONFIG)
          board.config_accepted(flit.heads[i]);
      end
      if (history.exists(good_number - 200))
        history.delete(good_number - 200);
    endfunction

    function void on_retry(int number);
      if (trace)
        $display("%0.3f ns  port %0d link_retry %0d", $realtime, port, number);
      if (!open) begin
        fail($sformatf("port %0d: link_retry while the port is closed", port));
        return;
      end
      if (number != (good_number & 255))
        fail($sformatf("port %0d: link_retry with link_ack_seq %0d, last good %0d", port, number, good_number & 255));
      if ($realtime > retry_allowed_until)
        fail($sformatf("port %0d: link_retry without a reason", port));
      if (check_timer && retry_count > 0) begin
        real gap;
        gap = ($realtime - last_retry) / period;
        if (gap < RETRY_TIMEOUT - 4 || gap > RETRY_TIMEOUT + 24)
          fail($sformatf("port %0d: repeated link_retry after %0.1f cycles, expected %0d", port, gap, RETRY_TIMEOUT));
        timer_checked++;
      end
      retry_count++;
      retries_seen++;
      last_retry = $realtime;
      expect_retry = 0;
      if (late_reply_cycles > 0) begin
        hold_replies_until = $realtime + late_reply_cycles * period;
        late_reply_cycles = 0;
      end
      if (ignore_requests > 0) begin
        ignore_requests--;
        return;
      end
      replies.push_back(good_number + 1);
    endfunction

    function void on_credit(int class_id);
      if (class_id >= CLASSES) begin
        fail($sformatf("port %0d: link_credit_class %0d", port, class_id));
        return;
      end
      if (!open) begin
        open = 1;
        open_time = $realtime;
        if (trace)
          $display("%0.3f ns  port %0d opens with %0d beats of its host queued", $realtime, port,
                   board.outstanding(port, 1));
        if (limit_sum(board.pending_limit[port]) <= 128)
          limit = board.pending_limit[port];
        if (limit_choice)
          limit = limit_either;
      end
      credits[class_id]++;
      credits_returned++;
      if (credits[class_id] > limit[class_id])
        fail($sformatf("port %0d: class %0d holds %0d credits, limit %0d", port, class_id, credits[class_id],
                       limit[class_id]));
    endfunction

    function void on_error();
      errors_seen++;
      if (trace)
        $display("%0.3f ns  port %0d link_error", $realtime, port);
      // An SDS in the first lane cycle after a reset can meet lanes that are still in reset, and the
      // deskew error that follows is accepted until the host restarts the link
      if (state == LINK_PROBE || state == LINK_WAIT)
        return;
      if (limit_mode && retry_count < RETRY_LIMIT)
        fail($sformatf("port %0d: link_error after %0d retry requests, limit %0d", port, retry_count, RETRY_LIMIT));
      // A deskew error loses framing, so the host retrains with an SDS
      if (retrain_on_error) begin
        retrain_on_error = 0;
        cut_flit = 1;
      end
      if (errors_expected > 0)
        errors_expected--;
      else if (!error_free)
        fail($sformatf("port %0d: unexpected link_error", port));
    endfunction

    // Once a cycle
    function void tick();
      if (state == LINK_PROBE && open) begin
        state = LINK_WAIT;
        open_time = $realtime;
      end
      if (state == LINK_WAIT && $realtime > open_time + cycles_to_ns(40)) begin
        state = LINK_RUN;
        if (good_number < 0) begin
          next_number = 0;
          history.delete();
          want_sds = 1;
          retry_allowed_until = $realtime + cycles_to_ns(200);
        end
      end
      if (errors_expected > 0 && $realtime > error_deadline) begin
        fail($sformatf("port %0d: link_error expected and not seen", port));
        errors_expected = 0;
      end
      if (expect_retry && $realtime > expect_retry_by) begin
        fail($sformatf("port %0d: no link_retry after a bad flit", port));
        expect_retry = 0;
      end
    endfunction

    function bit config_done();
      foreach (queue[i])
        if (queue[i].kind == KIND_CONFIG)
          return 0;
      return last_config_flit == null || last_config_flit.accepted;
    endfunction

    function int limit_sum(int limits [CLASSES]);
      int sum = 0;
      for (int c = 0; c < CLASSES; c++)
        sum += limits[c];
      return sum;
    endfunction

    function bit credits_full();
      for (int c = 0; c < CLASSES; c++)
        if (credits[c] != limit[c])
          return 0;
      return 1;
    endfunction

    function bit idle();
      return queue.size() == 0 && current == null && !replaying && replies.size() == 0
             && good_number == next_number - 1;
    endfunction
  endclass

endpackage
