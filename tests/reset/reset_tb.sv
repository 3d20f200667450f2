// Four-state reset of rxb_top from unknown registers, with every clock running
`timescale 1ns/1fs

module reset_tb;

  localparam real CORE_PERIOD = 0.8888;
  localparam real LANE_PERIOD = 0.9997;
  localparam real SCAN_PERIOD = 10.0;

  // Pins

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [63:0] lane_clk = '0;
  logic [7:0] lane_rst_n = '0;
  logic scan_clk = 1'b0;
  logic [3:0] mem_ready = '1;

  wire [7:0] link_ack;
  wire [63:0] link_ack_seq;
  wire [7:0] link_retry;
  wire [7:0] link_credit;
  wire [23:0] link_credit_class;
  wire [7:0] link_error;
  wire [39:0] scan_out;
  wire [3:0] mem_valid;
  wire [3:0] mem_first;
  wire [3:0] mem_last;
  wire [3:0][2:0] mem_host;
  wire [3:0][2:0] mem_class;
  wire [3:0][255:0] mem_data;

  rxb_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_clk          (scan_clk),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (40'b0),
    .scan_out          (scan_out),
    .lane_clk          (lane_clk),
    .lane_rst_n        (lane_rst_n),
    .pm_l1             (8'b0),
    .rx_data           (2048'b0),
    .rx_valid          (64'b0),
    .rx_start          (64'b0),
    .rx_sync           (128'b0),
    .link_ack          (link_ack),
    .link_ack_seq      (link_ack_seq),
    .link_retry        (link_retry),
    .link_credit       (link_credit),
    .link_credit_class (link_credit_class),
    .link_error        (link_error),
    .mem0_valid        (mem_valid[0]),
    .mem0_data         (mem_data[0]),
    .mem0_first        (mem_first[0]),
    .mem0_last         (mem_last[0]),
    .mem0_host         (mem_host[0]),
    .mem0_class        (mem_class[0]),
    .mem0_ready        (mem_ready[0]),
    .mem1_valid        (mem_valid[1]),
    .mem1_data         (mem_data[1]),
    .mem1_first        (mem_first[1]),
    .mem1_last         (mem_last[1]),
    .mem1_host         (mem_host[1]),
    .mem1_class        (mem_class[1]),
    .mem1_ready        (mem_ready[1]),
    .mem2_valid        (mem_valid[2]),
    .mem2_data         (mem_data[2]),
    .mem2_first        (mem_first[2]),
    .mem2_last         (mem_last[2]),
    .mem2_host         (mem_host[2]),
    .mem2_class        (mem_class[2]),
    .mem2_ready        (mem_ready[2]),
    .mem3_valid        (mem_valid[3]),
    .mem3_data         (mem_data[3]),
    .mem3_first        (mem_first[3]),
    .mem3_last         (mem_last[3]),
    .mem3_host         (mem_host[3]),
    .mem3_class        (mem_class[3]),
    .mem3_ready        (mem_ready[3])
  );

  // Clocks, the lanes each at their own phase

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  for (genvar i = 0; i < 64; i++) begin : g_lane_clock
    initial begin
      #(0.013 * ((i * 37) % 64));
      forever #(LANE_PERIOD / 2.0) lane_clk[i] = ~lane_clk[i];
    end
  end

  // Verdicts

  bit checking = 0;
  int cycle = 0;
  int outputs_checked = 0;
  int registers_checked = 0;
  int outputs_unknown = 0;
  int registers_unknown = 0;
  string reported [string];

  // The generate indices of a path, [p], [l] and [s], are replaced by their values. A lane passes
  // 8P+L as its index.
  function automatic string place(string path, int index);
    string result;
    bit lane;
    lane = 0;
    for (int i = 0; i + 2 < path.len(); i++)
      if (path.substr(i, i + 2) == "[l]")
        lane = 1;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (i + 2 < path.len() && path.substr(i, i + 2) == "[p]") begin
        result = {result, $sformatf("[%0d]", lane ? index / 8 : index)};
        i += 2;
      end else if (i + 2 < path.len() && path.substr(i, i + 2) == "[l]") begin
        result = {result, $sformatf("[%0d]", index % 8)};
        i += 2;
      end else if (i + 2 < path.len() && path.substr(i, i + 2) == "[s]") begin
        result = {result, $sformatf("[%0d]", index)};
        i += 2;
      end else begin
        result = {result, path.substr(i, i)};
      end
    end
    return result;
  endfunction

  function automatic void note(string kind, string name, int index, logic unknown);
    string label;
    label = index < 0 ? name : place(name, index);
    if (!unknown || reported.exists(label))
      return;
    reported[label] = kind;
    if (kind == "output")
      outputs_unknown++;
    else
      registers_unknown++;
    $display("RESET X  %s %s unknown %0d cycles after release", kind == "output" ? "output  " : kind, label, cycle);
  endfunction

  // Control outputs: every output but the stream data buses, which carry no value until valid

  always @(negedge core_clk) begin
    if (checking) begin
      for (int p = 0; p < 8; p++) begin
        note("output", $sformatf("link_ack[%0d]", p), -1, $isunknown(link_ack[p]));
        note("output", $sformatf("link_ack_seq[%0d:%0d]", 8*p + 7, 8*p), -1, $isunknown(link_ack_seq[8*p +: 8]));
        note("output", $sformatf("link_retry[%0d]", p), -1, $isunknown(link_retry[p]));
        note("output", $sformatf("link_credit[%0d]", p), -1, $isunknown(link_credit[p]));
        note("output", $sformatf("link_credit_class[%0d:%0d]", 3*p + 2, 3*p), -1,
             $isunknown(link_credit_class[3*p +: 3]));
        note("output", $sformatf("link_error[%0d]", p), -1, $isunknown(link_error[p]));
        note("output", $sformatf("scan_out[%0d:%0d]", 4*p + 3, 4*p), -1, $isunknown(scan_out[4*p +: 4]));
      end
      note("output", "scan_out[39:32]", -1, $isunknown(scan_out[39:32]));
      for (int s = 0; s < 4; s++) begin
        note("output", $sformatf("mem%0d_valid", s), -1, $isunknown(mem_valid[s]));
        note("output", $sformatf("mem%0d_first", s), -1, $isunknown(mem_first[s]));
        note("output", $sformatf("mem%0d_last", s), -1, $isunknown(mem_last[s]));
        note("output", $sformatf("mem%0d_host", s), -1, $isunknown(mem_host[s]));
        note("output", $sformatf("mem%0d_class", s), -1, $isunknown(mem_class[s]));
      end
      outputs_checked = 8 * 7 + 1 + 4 * 5;
    end
  end

  // Registers behind the control outputs: every register that has a reset, and the input
  // registers and synchronizers in front of them. A field that travels with a valid bit is
  // checked whenever that bit is not 0, because it reloads from storage that has no reset.
  // Storage guarded by a valid or count register (buffer entries, descriptors, tags, stream
  // data) may stay unknown and is left out.

  `define KNOWN(path, index) \
    begin note("register", `"path`", index, $isunknown(path)); count++; end

  `define KNOWN_WITH(valid, path, index) \
    begin note("register", `"path`", index, valid !== 1'b0 && $isunknown(path)); count++; end

  int top_registers = 0;
  int port_registers [8];
  int lane_registers [64];
  int stream_registers [4];

  always @(negedge core_clk) begin
    if (checking) begin
      int count;
      count = 0;
      `KNOWN(dut.u_reset_sync.stage_first, -1)
      `KNOWN(dut.u_reset_sync.stage_second, -1)
      `KNOWN(dut.reset_cfg, -1)
      `KNOWN(dut.reset_sched, -1)
      `KNOWN(dut.reset_stream, -1)
      `KNOWN(dut.u_cfg.cfg_valid, -1)
      `KNOWN(dut.u_cfg.cfg_addr, -1)
      `KNOWN(dut.u_cfg.cfg_data, -1)
      top_registers = count;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_port
    always @(negedge core_clk) begin
      if (checking) begin
        int count;
        count = 0;

        // Resets and the root clock gate
        `KNOWN(dut.g_host[p].u_port.u_core_reset_sync.stage_second, p)
        `KNOWN(dut.g_host[p].u_port.u_link_reset_sync.stage_second, p)
        `KNOWN(dut.g_host[p].u_port.u_lane_released_sync.stage_second, p)
        `KNOWN(dut.g_host[p].u_port.u_pm.u_l1_sync.stage_second, p)
        `KNOWN(dut.g_host[p].u_port.u_pm.busy_seen, p)

        // Deskew
        `KNOWN(dut.g_host[p].u_port.u_deskew.aligned, p)
        `KNOWN(dut.g_host[p].u_port.u_deskew.wait_count, p)
        `KNOWN(dut.g_host[p].u_port.u_deskew.word_valid, p)
        `KNOWN(dut.g_host[p].u_port.u_deskew.word_sds, p)
        `KNOWN(dut.g_host[p].u_port.u_deskew.skew_error, p)

        // Flit check
        `KNOWN(dut.g_host[p].u_port.u_flit_rx.framing, p)
        `KNOWN(dut.g_host[p].u_port.u_flit_rx.offset, p)
        `KNOWN(dut.g_host[p].u_port.u_flit_rx.phase, p)
        `KNOWN(dut.g_host[p].u_port.u_flit_rx.flit_valid, p)
        `KNOWN(dut.g_host[p].u_port.u_flit_rx.flit_restart, p)
        `KNOWN(dut.g_host[p].u_port.u_flit_rx.check_valid, p)
        `KNOWN(dut.g_host[p].u_port.u_flit_rx.check_restart, p)
        `KNOWN(dut.g_host[p].u_port.u_flit_rx.retry_state, p)
        `KNOWN(dut.g_host[p].u_port.u_flit_rx.sds_seen, p)
        `KNOWN(dut.g_host[p].u_port.u_flit_rx.expected, p)
        `KNOWN(dut.g_host[p].u_port.u_flit_rx.next_seq, p)
        `KNOWN(dut.g_host[p].u_port.u_flit_rx.retry_timer, p)
        `KNOWN(dut.g_host[p].u_port.u_flit_rx.attempts, p)
        `KNOWN(dut.g_host[p].u_port.u_flit_rx.link_ack, p)
        `KNOWN(dut.g_host[p].u_port.u_flit_rx.link_ack_seq, p)
        `KNOWN(dut.g_host[p].u_port.u_flit_rx.link_retry, p)
        `KNOWN(dut.g_host[p].u_port.u_flit_rx.link_error, p)

        // Units and messages
        `KNOWN(dut.g_host[p].u_port.u_unpack.pending, p)
        `KNOWN(dut.g_host[p].u_port.u_unpack.data_select, p)
        `KNOWN(dut.g_host[p].u_port.u_unpack.address_select, p)
        `KNOWN(dut.g_host[p].u_port.u_unpack.data_left, p)
        `KNOWN(dut.g_host[p].u_port.u_unpack.message_class, p)
        `KNOWN(dut.g_host[p].u_port.u_unpack.message_mode, p)
        `KNOWN(dut.g_host[p].u_port.u_unpack.unit_credit, p)
        `KNOWN_WITH(dut.g_host[p].u_port.u_unpack.unit_credit, dut.g_host[p].u_port.u_unpack.unit_credit_class, p)
        `KNOWN(dut.g_host[p].u_port.u_unpack.message_error, p)
        `KNOWN(dut.g_host[p].u_port.u_unpack.cfgo_valid, p)
        `KNOWN(dut.g_host[p].u_port.u_unpack.cfgo_addr, p)
        `KNOWN(dut.g_host[p].u_port.u_unpack.cfgo_data, p)

        // Configuration registers
        `KNOWN(dut.g_host[p].u_port.u_cfg.write_seen, p)
        `KNOWN(dut.g_host[p].u_port.u_cfg.hdm_base, p)
        `KNOWN(dut.g_host[p].u_port.u_cfg.hdm_size, p)
        `KNOWN(dut.g_host[p].u_port.u_cfg.hdm_dev_base, p)
        `KNOWN(dut.g_host[p].u_port.u_cfg.hdm_delta, p)
        `KNOWN(dut.g_host[p].u_port.u_cfg.hdm_enable, p)
        `KNOWN(dut.g_host[p].u_port.u_cfg.hdm_target, p)
        `KNOWN(dut.g_host[p].u_port.u_cfg.io_stream, p)
        `KNOWN(dut.g_host[p].u_port.u_cfg.limit_pending, p)
        `KNOWN(dut.g_host[p].u_port.u_cfg.limit_sum_low, p)

        // Decode and the queue write bus
        `KNOWN(dut.g_host[p].u_port.u_decode.decode_valid, p)
        `KNOWN(dut.g_host[p].u_port.u_decode.q_valid, p)
        `KNOWN_WITH(dut.g_host[p].u_port.u_decode.q_valid, dut.g_host[p].u_port.u_decode.q_class, p)
        `KNOWN(dut.g_host[p].u_port.u_decode.q_first, p)
        `KNOWN_WITH(dut.g_host[p].u_port.u_decode.q_valid, dut.g_host[p].u_port.u_decode.q_last, p)
        `KNOWN(dut.g_host[p].u_port.u_decode.q_target, p)

        // Credits and port state
        `KNOWN(dut.g_host[p].u_port.u_credit.deq_seen, p)
        `KNOWN(dut.g_host[p].u_port.u_credit.deq_seen_class, p)
        `KNOWN(dut.g_host[p].u_port.u_credit.empty_seen, p)
        `KNOWN(dut.g_host[p].u_port.u_credit.closed, p)
        `KNOWN(dut.g_host[p].u_port.u_credit.q_flush, p)
        `KNOWN(dut.g_host[p].u_port.u_credit.held, p)
        `KNOWN(dut.g_host[p].u_port.u_credit.waiting, p)
        `KNOWN(dut.g_host[p].u_port.u_credit.limit_applied, p)
        `KNOWN(dut.g_host[p].u_port.u_credit.link_credit, p)
        `KNOWN(dut.g_host[p].u_port.u_credit.link_credit_class, p)

        // Queue
        `KNOWN(dut.g_host[p].u_queue.reset, p)
        `KNOWN(dut.g_host[p].u_queue.busy, p)
        `KNOWN(dut.g_host[p].u_queue.limit_pending, p)
        `KNOWN(dut.g_host[p].u_queue.pending_base, p)
        `KNOWN(dut.g_host[p].u_queue.pending_last, p)
        `KNOWN(dut.g_host[p].u_queue.pending_fits, p)
        `KNOWN(dut.g_host[p].u_queue.base, p)
        `KNOWN(dut.g_host[p].u_queue.last, p)
        `KNOWN(dut.g_host[p].u_queue.open, p)
        `KNOWN(dut.g_host[p].u_queue.open_count, p)
        `KNOWN(dut.g_host[p].u_queue.write_tail, p)
        `KNOWN(dut.g_host[p].u_queue.posted_committed, p)
        `KNOWN(dut.g_host[p].u_queue.posted_granted, p)
        `KNOWN(dut.g_host[p].u_queue.posted_since, p)
        `KNOWN(dut.g_host[p].u_queue.barrier, p)
        `KNOWN(dut.g_host[p].u_queue.barrier_done, p)
        `KNOWN(dut.g_host[p].u_queue.prefetched, p)
        `KNOWN(dut.g_host[p].u_queue.stored, p)
        `KNOWN(dut.g_host[p].u_queue.fetch_address, p)
        `KNOWN(dut.g_host[p].u_queue.record_pending, p)
        `KNOWN(dut.g_host[p].u_queue.record_read, p)
        `KNOWN(dut.g_host[p].u_queue.offer, p)
        `KNOWN(dut.g_host[p].u_queue.later, p)
        `KNOWN(dut.g_host[p].u_queue.reading, p)
        `KNOWN(dut.g_host[p].u_queue.reading_class, p)
        `KNOWN(dut.g_host[p].u_queue.reading_stream, p)
        `KNOWN(dut.g_host[p].u_queue.reading_left, p)
        `KNOWN(dut.g_host[p].u_queue.reading_first, p)
        `KNOWN(dut.g_host[p].u_queue.parked_late, p)
        `KNOWN(dut.g_host[p].u_queue.landing, p)
        `KNOWN(dut.g_host[p].u_queue.staged, p)
        `KNOWN(dut.g_host[p].u_queue.parked, p)
        `KNOWN(dut.g_host[p].u_queue.parked_class, p)
        `KNOWN(dut.g_host[p].u_queue.header_read, p)
        `KNOWN(dut.g_host[p].u_queue.header_fill, p)
        `KNOWN(dut.g_host[p].u_queue.read_head, p)
        `KNOWN(dut.g_host[p].u_queue.count, p)
        `KNOWN(dut.g_host[p].u_queue.deq_valid, p)
        `KNOWN(dut.g_host[p].u_queue.deq_class, p)
        `KNOWN(dut.g_host[p].u_queue.tag_valid, p)
        `KNOWN(dut.g_host[p].u_queue.read_valid, p)
        port_registers[p] = count;
      end
    end

    // Each lane's write and read side, and its deskew FIFO pointers
    for (genvar l = 0; l < 8; l++) begin : g_lane
      always @(negedge core_clk) begin
        if (checking) begin
          int count;
          count = 0;
          `KNOWN(dut.g_host[p].u_port.g_lane_clock[l].u_lane_reset_sync.stage_second, 8*p + l)
          `KNOWN(dut.g_host[p].u_port.g_lane[l].u_eb.in_valid, 8*p + l)
          `KNOWN(dut.g_host[p].u_port.g_lane[l].u_eb.in_start, 8*p + l)
          `KNOWN(dut.g_host[p].u_port.g_lane[l].u_eb.in_sync, 8*p + l)
          `KNOWN(dut.g_host[p].u_port.g_lane[l].u_eb.in_ordered_set, 8*p + l)
          `KNOWN(dut.g_host[p].u_port.g_lane[l].u_eb.marker_pending, 8*p + l)
          `KNOWN(dut.g_host[p].u_port.g_lane[l].u_eb.sds_pending, 8*p + l)
          `KNOWN(dut.g_host[p].u_port.g_lane[l].u_eb.wr_count, 8*p + l)
          `KNOWN(dut.g_host[p].u_port.g_lane[l].u_eb.wr_ptr_gray, 8*p + l)
          `KNOWN(dut.g_host[p].u_port.g_lane[l].u_eb.rd_count, 8*p + l)
          `KNOWN(dut.g_host[p].u_port.g_lane[l].u_eb.rd_ptr_gray, 8*p + l)
          `KNOWN(dut.g_host[p].u_port.g_lane[l].u_eb.u_rd_ptr_sync.stage_second, 8*p + l)
          `KNOWN(dut.g_host[p].u_port.g_lane[l].u_eb.u_wr_ptr_sync.stage_second, 8*p + l)
          `KNOWN(dut.g_host[p].u_port.u_deskew.g_lane[l].wr_ptr, 8*p + l)
          `KNOWN(dut.g_host[p].u_port.u_deskew.g_lane[l].rd_ptr, 8*p + l)
          `KNOWN(dut.g_host[p].u_port.u_deskew.g_lane[l].flag_ptr, 8*p + l)
          lane_registers[8*p + l] = count;
        end
      end
    end
  end

  // Scheduler and stream outputs
  for (genvar s = 0; s < 4; s++) begin : g_stream
    always @(negedge core_clk) begin
      if (checking) begin
        int count;
        count = 0;
        `KNOWN(dut.u_sched.space[s], s)
        `KNOWN(dut.u_sched.read_before[s], s)
        `KNOWN(dut.u_sched.grant_number[s], s)
        `KNOWN(dut.u_sched.g_stream[s].free, s)
        `KNOWN(dut.u_sched.g_stream[s].busy, s)
        `KNOWN(dut.u_sched.g_stream[s].beats, s)
        `KNOWN(dut.u_sched.g_stream[s].later, s)
        `KNOWN(dut.u_sched.g_stream[s].room, s)
        `KNOWN(dut.u_sched.g_stream[s].side_free, s)
        `KNOWN(dut.u_sched.g_stream[s].side_accept, s)
        `KNOWN(dut.u_sched.g_stream[s].side_owner, s)
        `KNOWN(dut.u_sched.g_stream[s].side_classes, s)
        `KNOWN(dut.u_sched.g_stream[s].side_reading, s)
        `KNOWN(dut.u_sched.side_numbers[s], s)
        `KNOWN(dut.g_stream[s].u_stream.head_tag, s)
        `KNOWN(dut.g_stream[s].u_stream.head_full, s)
        `KNOWN(dut.g_stream[s].u_stream.head_side, s)
        `KNOWN(dut.g_stream[s].u_stream.main_count, s)
        `KNOWN(dut.g_stream[s].u_stream.main_write, s)
        `KNOWN(dut.g_stream[s].u_stream.main_read, s)
        `KNOWN(dut.g_stream[s].u_stream.side_count, s)
        `KNOWN(dut.g_stream[s].u_stream.side_write, s)
        `KNOWN(dut.g_stream[s].u_stream.side_read, s)
        `KNOWN(dut.g_stream[s].u_stream.open_main, s)
        `KNOWN(dut.g_stream[s].u_stream.open_side, s)
        `KNOWN(dut.g_stream[s].u_stream.route_head, s)
        `KNOWN(dut.g_stream[s].u_stream.route_tail, s)
        `KNOWN(dut.g_stream[s].u_stream.main_waiting, s)
        `KNOWN(dut.g_stream[s].u_stream.main_wait_head, s)
        `KNOWN(dut.g_stream[s].u_stream.main_wait_tail, s)
        `KNOWN(dut.g_stream[s].u_stream.main_open, s)
        `KNOWN(dut.g_stream[s].u_stream.waiting, s)
        `KNOWN(dut.g_stream[s].u_stream.wait_head, s)
        `KNOWN(dut.g_stream[s].u_stream.wait_tail, s)
        `KNOWN(dut.g_stream[s].u_stream.mem_valid, s)
        `KNOWN(dut.g_stream[s].u_stream.done_valid, s)
        `KNOWN(dut.g_stream[s].u_stream.done_number, s)
        `KNOWN(dut.g_stream[s].u_stream.busy, s)
        stream_registers[s] = count;
      end
    end
  end

  // Every port must open after the reset and return its class limits, so the cycles after the
  // release carry the reopening and its credits
  int credits [8];

  always @(posedge core_clk) begin
    if (checking) begin
      for (int p = 0; p < 8; p++) begin
        if (link_credit[p] === 1'b1)
          credits[p]++;
      end
    end
  end

  // Sequence

  initial begin
    int reset_cycles;
    int check_cycles;
    int ports_open;
    bit started_unknown;
    reset_cycles = 24;
    check_cycles = 300;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));

    // A simulator that starts registers at 0 would pass this bench without proving anything
    #(CORE_PERIOD / 4.0);
    started_unknown = $isunknown(dut.g_stream[0].u_stream.mem_valid)
                   && $isunknown(dut.g_host[0].u_port.u_credit.closed)
                   && $isunknown(dut.g_host[0].u_queue.count);
    if (!started_unknown)
      $display("reset: registers did not start unknown");

    repeat (reset_cycles) @(posedge core_clk);
    #(CORE_PERIOD / 3.0);
    core_rst_n = 1'b1;
    lane_rst_n = '1;

    checking = 1;
    repeat (check_cycles) begin
      @(posedge core_clk);
      cycle++;
    end
    @(negedge core_clk);
    checking = 0;

    registers_checked = top_registers;
    for (int p = 0; p < 8; p++)
      registers_checked += port_registers[p];
    for (int i = 0; i < 64; i++)
      registers_checked += lane_registers[i];
    for (int s = 0; s < 4; s++)
      registers_checked += stream_registers[s];
    ports_open = 0;
    for (int p = 0; p < 8; p++) begin
      if (credits[p] == 128)
        ports_open++;
      else
        $display("reset: port %0d returned %0d credits after the release, expected 128", p, credits[p]);
    end

    $display("reset: %0d control outputs and %0d registers checked for %0d cycles after a reset of %0d, %0d outputs and %0d registers unknown, %0d of 8 ports opened",
             outputs_checked, registers_checked, check_cycles, reset_cycles, outputs_unknown, registers_unknown,
             ports_open);
    if (started_unknown && outputs_checked > 0 && registers_checked > 0 && outputs_unknown == 0
        && registers_unknown == 0 && ports_open == 8) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
      $error("reset check failed");
    end
    $finish;
  end

endmodule
