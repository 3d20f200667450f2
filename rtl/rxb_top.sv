// Receive buffer top: eight port partitions, their queues, scheduler and streams
module rxb_top (
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           scan_clk,
  input  logic           scan_mode,
  input  logic           scan_en,
  input  logic [39:0]    scan_in,
  output logic [39:0]    scan_out,

  input  logic [63:0]    lane_clk,
  input  logic [7:0]     lane_rst_n,
  input  logic [7:0]     pm_l1,
  input  logic [2047:0]  rx_data,
  input  logic [63:0]    rx_valid,
  input  logic [63:0]    rx_start,
  input  logic [127:0]   rx_sync,

  output logic [7:0]     link_ack,
  output logic [63:0]    link_ack_seq,
  output logic [7:0]     link_retry,
  output logic [7:0]     link_credit,
  output logic [23:0]    link_credit_class,
  output logic [7:0]     link_error,

  output logic           mem0_valid,
  output logic [255:0]   mem0_data,
  output logic           mem0_first,
  output logic           mem0_last,
  output logic [2:0]     mem0_host,
  output logic [2:0]     mem0_class,
  input  logic           mem0_ready,
  output logic           mem1_valid,
  output logic [255:0]   mem1_data,
  output logic           mem1_first,
  output logic           mem1_last,
  output logic [2:0]     mem1_host,
  output logic [2:0]     mem1_class,
  input  logic           mem1_ready,
  output logic           mem2_valid,
  output logic [255:0]   mem2_data,
  output logic           mem2_first,
  output logic           mem2_last,
  output logic [2:0]     mem2_host,
  output logic [2:0]     mem2_class,
  input  logic           mem2_ready,
  output logic           mem3_valid,
  output logic [255:0]   mem3_data,
  output logic           mem3_first,
  output logic           mem3_last,
  output logic [2:0]     mem3_host,
  output logic [2:0]     mem3_class,
  input  logic           mem3_ready
);

  // Core clock root and reset
  logic clk;
  logic reset_n;
  logic reset;

  rxb_clock_mux u_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk)
  );

  rxb_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (reset_n)
  );

  assign reset = !reset_n;

  // Every block below takes the reset through its own register, placed among its loads,
  // to keep the synchronizer's net from crossing the die in one cycle. The queues keep
  // theirs inside.
  logic       reset_cfg;
  logic       reset_sched;
  logic [3:0] reset_stream;

  always_ff @(posedge clk) begin
    reset_cfg    <= reset;
    reset_sched  <= reset;
    reset_stream <= {4{reset}};
  end

  // The top's own chains are stitched after synthesis
  assign scan_out[39:32] = '0;

  // Configuration broadcast
  logic        cfgo_valid;
  logic [8:0]  cfgo_addr;
  logic [31:0] cfgo_data;
  logic        cfg_valid;
  logic [8:0]  cfg_addr;
  logic [31:0] cfg_data;

  rxb_cfg u_cfg (
    .clk        (clk),
    .reset      (reset_cfg),
    .cfgo_valid (cfgo_valid),
    .cfgo_addr  (cfgo_addr),
    .cfgo_data  (cfgo_data),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data)
  );

  // Scheduler and stream signals shared by the hosts
  logic [7:0]           grant;
  logic [3:0]           space;
  logic [3:0]           read_before;
  logic [3:0]           stream_idle;
  logic [3:0][3:0]      grant_number;
  logic [3:0]           done_valid;
  logic [3:0][3:0]      done_number;
  logic [3:0]           beat_taken;
  logic [3:0]           side_taken;

  logic [7:0]           offer_valid;
  logic [7:0]           offer_blocked;
  logic [7:0]           offer_parked;
  logic [7:0][1:0]      offer_stream;
  logic [7:0][1:0]      offer_length;
  logic [7:0][2:0]      offer_class;
  logic [7:0][1:0]      offer_wait_valid;
  logic [7:0][1:0][1:0] offer_wait_stream;
  logic [7:0][1:0][3:0] offer_wait_number;

  logic [7:0]           read_valid;
  logic [7:0][1:0]      read_stream;
  logic [7:0]           read_first;
  logic [7:0]           read_last;
  logic [7:0][2:0]      read_class;
  logic [7:0][255:0]    read_data;

  // Ports and their queues
  for (genvar p = 0; p < 8; p++) begin : g_host
    logic         q_valid;
    logic [2:0]   q_class;
    logic         q_first;
    logic         q_last;
    logic [1:0]   q_target;
    logic [255:0] q_data;
    logic         q_flush;
    logic         q_empty;
    logic         deq_valid;
    logic [2:0]   deq_class;
    logic         port_cfgo_valid;
    logic [8:0]   port_cfgo_addr;
    logic [31:0]  port_cfgo_data;

    rxb_port u_port (
      .core_clk          (clk),
      .core_rst_n        (reset_n),
      .scan_clk          (scan_clk),
      .scan_mode         (scan_mode),
      .scan_en           (scan_en),
      .scan_in           (scan_in[4*p +: 4]),
      .scan_out          (scan_out[4*p +: 4]),
      .port_id           (3'(p)),
      .lane_clk          (lane_clk[8*p +: 8]),
      .lane_rst_n        (lane_rst_n[p]),
      .pm_l1             (pm_l1[p]),
      .rx_data           (rx_data[256*p +: 256]),
      .rx_valid          (rx_valid[8*p +: 8]),
      .rx_start          (rx_start[8*p +: 8]),
      .rx_sync           (rx_sync[16*p +: 16]),
      .link_ack          (link_ack[p]),
      .link_ack_seq      (link_ack_seq[8*p +: 8]),
      .link_retry        (link_retry[p]),
      .link_credit       (link_credit[p]),
      .link_credit_class (link_credit_class[3*p +: 3]),
      .link_error        (link_error[p]),
      .q_valid           (q_valid),
      .q_class           (q_class),
      .q_first           (q_first),
      .q_last            (q_last),
      .q_target          (q_target),
      .q_data            (q_data),
      .q_flush           (q_flush),
      .q_empty           (q_empty),
      .deq_valid         (deq_valid),
      .deq_class         (deq_class),
      .cfg_valid         (cfg_valid),
      .cfg_addr          (cfg_addr),
      .cfg_data          (cfg_data),
      .cfgo_valid        (port_cfgo_valid),
      .cfgo_addr         (port_cfgo_addr),
      .cfgo_data         (port_cfgo_data)
    );

    rxb_queue #(
      .HOST (3'(p))
    ) u_queue (
      .clk               (clk),
      .reset_in          (reset),
      .scan_en           (scan_en),
      .q_valid           (q_valid),
      .q_class           (q_class),
      .q_first           (q_first),
      .q_last            (q_last),
      .q_target          (q_target),
      .q_data            (q_data),
      .q_flush           (q_flush),
      .q_empty           (q_empty),
      .deq_valid         (deq_valid),
      .deq_class         (deq_class),
      .cfg_valid         (cfg_valid),
      .cfg_addr          (cfg_addr),
      .cfg_data          (cfg_data),
      .grant             (grant[p]),
      .space             (space),
      .read_before       (read_before),
      .stream_idle       (stream_idle),
      .grant_number      (grant_number),
      .done_valid        (done_valid),
      .done_number       (done_number),
      .offer_valid       (offer_valid[p]),
      .offer_blocked     (offer_blocked[p]),
      .offer_parked      (offer_parked[p]),
      .offer_stream      (offer_stream[p]),
      .offer_length      (offer_length[p]),
      .offer_class       (offer_class[p]),
      .offer_wait_valid  (offer_wait_valid[p]),
      .offer_wait_stream (offer_wait_stream[p]),
      .offer_wait_number (offer_wait_number[p]),
      .read_valid        (read_valid[p]),
      .read_stream       (read_stream[p]),
      .read_first        (read_first[p]),
      .read_last         (read_last[p]),
      .read_class        (read_class[p]),
      .read_data         (read_data[p])
    );
  end

  // Only port 0 takes configuration writes in-band
  assign cfgo_valid = g_host[0].port_cfgo_valid;
  assign cfgo_addr  = g_host[0].port_cfgo_addr;
  assign cfgo_data  = g_host[0].port_cfgo_data;

  // Scheduler
  logic [3:0]           wait_push;
  logic [3:0]           wait_side;
  logic [3:0][1:0]      wait_valid;
  logic [3:0][1:0][1:0] wait_stream;
  logic [3:0][1:0][3:0] wait_number;

  rxb_sched u_sched (
    .clk               (clk),
    .reset             (reset_sched),
    .offer_valid       (offer_valid),
    .offer_blocked     (offer_blocked),
    .offer_parked      (offer_parked),
    .offer_stream      (offer_stream),
    .offer_length      (offer_length),
    .offer_class       (offer_class),
    .offer_wait_valid  (offer_wait_valid),
    .offer_wait_stream (offer_wait_stream),
    .offer_wait_number (offer_wait_number),
    .beat_taken        (beat_taken),
    .side_taken        (side_taken),
    .done_valid        (done_valid),
    .done_number       (done_number),
    .stream_ready      ({mem3_ready, mem2_ready, mem1_ready, mem0_ready}),
    .grant             (grant),
    .space             (space),
    .read_before       (read_before),
    .stream_idle       (stream_idle),
    .grant_number      (grant_number),
    .wait_push         (wait_push),
    .wait_side         (wait_side),
    .wait_valid        (wait_valid),
    .wait_stream       (wait_stream),
    .wait_number       (wait_number)
  );

  // Crossbar
  logic [3:0]        beat_valid;
  logic [3:0]        beat_first;
  logic [3:0]        beat_last;
  logic [3:0][2:0]   beat_host;
  logic [3:0][2:0]   beat_class;
  logic [3:0][255:0] beat_data;

  rxb_xbar u_xbar (
    .read_valid  (read_valid),
    .read_stream (read_stream),
    .read_first  (read_first),
    .read_last   (read_last),
    .read_class  (read_class),
    .read_data   (read_data),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_last   (beat_last),
    .beat_host   (beat_host),
    .beat_class  (beat_class),
    .beat_data   (beat_data)
  );

  // Stream outputs
  logic [3:0]        stream_valid;
  logic [3:0][255:0] stream_data;
  logic [3:0]        stream_first;
  logic [3:0]        stream_last;
  logic [3:0][2:0]   stream_host;
  logic [3:0][2:0]   stream_class;
  logic [3:0]        stream_ready;
  logic [3:0]        last_valid;
  logic [3:0][3:0]   last_number;

  assign stream_ready = {mem3_ready, mem2_ready, mem1_ready, mem0_ready};

  for (genvar s = 0; s < 4; s++) begin : g_stream
    rxb_stream_out #(
      .STREAM (2'(s))
    ) u_stream (
      .clk             (clk),
      .reset           (reset_stream[s]),
      .scan_en         (scan_en),
      .beat_valid      (beat_valid[s]),
      .beat_first      (beat_first[s]),
      .beat_last       (beat_last[s]),
      .beat_host       (beat_host[s]),
      .beat_class      (beat_class[s]),
      .beat_data       (beat_data[s]),
      .wait_push       (wait_push[s]),
      .wait_side       (wait_side[s]),
      .wait_id         (grant_number[s]),
      .wait_valid      (wait_valid[s]),
      .wait_stream     (wait_stream[s]),
      .wait_number     (wait_number[s]),
      .done_valid_all  (done_valid),
      .done_number_all (done_number),
      .done_valid      (done_valid[s]),
      .done_number     (done_number[s]),
      .main_take       (beat_taken[s]),
      .side_take       (side_taken[s]),
      .last_valid_all  (last_valid),
      .last_number_all (last_number),
      .ready_all       (stream_ready),
      .last_valid      (last_valid[s]),
      .last_number     (last_number[s]),
      .mem_valid       (stream_valid[s]),
      .mem_data        (stream_data[s]),
      .mem_first       (stream_first[s]),
      .mem_last        (stream_last[s]),
      .mem_host        (stream_host[s]),
      .mem_class       (stream_class[s]),
      .mem_ready       (stream_ready[s])
    );
  end

  assign mem0_valid = stream_valid[0];
  assign mem0_data  = stream_data[0];
  assign mem0_first = stream_first[0];
  assign mem0_last  = stream_last[0];
  assign mem0_host  = stream_host[0];
  assign mem0_class = stream_class[0];

  assign mem1_valid = stream_valid[1];
  assign mem1_data  = stream_data[1];
  assign mem1_first = stream_first[1];
  assign mem1_last  = stream_last[1];
  assign mem1_host  = stream_host[1];
  assign mem1_class = stream_class[1];

  assign mem2_valid = stream_valid[2];
  assign mem2_data  = stream_data[2];
  assign mem2_first = stream_first[2];
  assign mem2_last  = stream_last[2];
  assign mem2_host  = stream_host[2];
  assign mem2_class = stream_class[2];

  assign mem3_valid = stream_valid[3];
  assign mem3_data  = stream_data[3];
  assign mem3_first = stream_first[3];
  assign mem3_last  = stream_last[3];
  assign mem3_host  = stream_host[3];
  assign mem3_class = stream_class[3];

endmodule
