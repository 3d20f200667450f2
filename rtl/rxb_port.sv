// Port partition: one host link from its eight lanes to the host's queue write bus. Lane words
// cross into the core through the elastic buffers, are aligned, assembled into checked flits and
// decoded into queue entries on a root-gated core clock. Credits, configuration registers and the
// synchronizers run ahead of that gate.
module rxb_port #(
  // Six entries bring eight placed partitions and the top nearest the planned 233,000 cells
  parameter int EB_DEPTH = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [2:0]   port_id,

  input  logic [7:0]   lane_clk,
  input  logic         lane_rst_n,
  input  logic         pm_l1,
  input  logic [255:0] rx_data,
  input  logic [7:0]   rx_valid,
  input  logic [7:0]   rx_start,
  input  logic [15:0]  rx_sync,

  output logic         link_ack,
  output logic [7:0]   link_ack_seq,
  output logic         link_retry,
  output logic         link_credit,
  output logic [2:0]   link_credit_class,
  output logic         link_error,

  output logic         q_valid,
  output logic [2:0]   q_class,
  output logic         q_first,
  output logic         q_last,
  output logic [1:0]   q_target,
  output logic [255:0] q_data,
  output logic         q_flush,
  input  logic         q_empty,
  input  logic         deq_valid,
  input  logic [2:0]   deq_class,

  input  logic         cfg_valid,
  input  logic [8:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  output logic         cfgo_valid,
  output logic [8:0]   cfgo_addr,
  output logic [31:0]  cfgo_data
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Resets
  logic       core_released;
  logic       link_released;
  logic       core_reset;
  logic       link_reset;
  logic [7:0] lane_clock;
  logic [7:0] lane_released;
  logic [7:0] lane_released_seen;
  logic [7:0] read_reset;
  logic       rx_reset;

  rxb_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_released)
  );

  // Assertion and release of the link reset are both synchronized, so every core register enters
  // and leaves it in the same cycle
  rxb_sync u_link_reset_sync (
    .clk      (core_clk),
    .data_in  (lane_rst_n),
    .data_out (link_released)
  );

  assign core_reset = !core_released;
  assign link_reset = core_reset || !link_released;

  // Lane clock roots and write-side resets
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_clock
    rxb_clock_mux u_lane_clock_mux (
      .clk_func  (lane_clk[lane]),
      .clk_scan  (scan_clk),
      .scan_mode (scan_mode),
      .clk_out   (lane_clock[lane])
    );

    rxb_reset_sync u_lane_reset_sync (
      .clk         (lane_clock[lane]),
      .reset_in_n  (core_rst_n && lane_rst_n),
      .scan_mode   (scan_mode),
      .reset_out_n (lane_released[lane])
    );
  end

  // A read side leaves reset only once its write side has seen lane clock edges
  rxb_sync #(.WIDTH(8)) u_lane_released_sync (
    .clk      (core_clk),
    .data_in  (lane_released),
    .data_out (lane_released_seen)
  );

  assign read_reset = {8{link_reset}} | ~lane_released_seen;
  assign rx_reset   = |read_reset;

  // Root clock gate
  logic rx_clk;
  logic rx_busy;

  rxb_port_pm u_pm (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .pm_l1    (pm_l1),
    .rx_reset (rx_reset),
    .rx_busy  (rx_busy),
    .rx_clk   (rx_clk)
  );

  // Elastic buffers
  logic [7:0]       lane_empty;
  logic [7:0]       lane_read;
  logic [7:0][31:0] lane_data;
  logic [7:0]       lane_marker;
  logic [7:0]       lane_sds;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    rxb_lane_eb #(.EB_DEPTH(EB_DEPTH)) u_eb (
      .lane_clk    (lane_clock[lane]),
      .lane_reset  (!lane_released[lane]),
      .rx_data     (rx_data[32*lane +: 32]),
      .rx_valid    (rx_valid[lane]),
      .rx_start    (rx_start[lane]),
      .rx_sync     (rx_sync[2*lane +: 2]),
      .core_clk    (rx_clk),
      .core_reset  (read_reset[lane]),
      .read        (lane_read[lane]),
      .empty       (lane_empty[lane]),
      .read_data   (lane_data[lane]),
      .read_marker (lane_marker[lane]),
      .read_sds    (lane_sds[lane])
    );
  end

  // Deskew
  logic         word_valid;
  logic [255:0] word_data;
  logic         word_sds;
  logic         skew_error;
  logic         deskew_busy;

  rxb_deskew u_deskew (
    .clk         (rx_clk),
    .reset       (rx_reset),
    .lane_empty  (lane_empty),
    .lane_data   (lane_data),
    .lane_marker (lane_marker),
    .lane_sds    (lane_sds),
    .lane_read   (lane_read),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_sds    (word_sds),
    .skew_error  (skew_error),
    .busy        (deskew_busy)
  );

  // Flit check
  logic         port_open;
  logic         message_error;
  logic         release_load;
  logic         release_valid;
  logic         release_mem;
  logic [1:0]   release_present;
  logic [511:0] release_units;
  logic         flit_busy;

  rxb_flit_rx u_flit_rx (
    .clk             (rx_clk),
    .reset           (rx_reset),
    .port_open       (port_open),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_sds        (word_sds),
    .skew_error      (skew_error),
    .message_error   (message_error),
    .release_load    (release_load),
    .release_valid   (release_valid),
    .release_mem     (release_mem),
    .release_present (release_present),
    .release_units   (release_units),
    .link_ack        (link_ack),
    .link_ack_seq    (link_ack_seq),
    .link_retry      (link_retry),
    .link_error      (link_error),
    .busy            (flit_busy)
  );

  // Units and messages
  logic         header_check;
  logic [2:0]   header_class;
  logic [1:0]   header_length;
  logic         header_credit_ok;
  logic         unit_credit;
  logic [2:0]   unit_credit_class;
  logic         unit_valid;
  logic         unit_first;
  logic         unit_last;
  logic [2:0]   unit_class;
  logic         unit_mem;
  logic [255:0] unit_data;
  logic [23:0]  unit_address;
  logic         unpack_busy;

  rxb_unpack u_unpack (
    .clk               (rx_clk),
    .reset             (rx_reset),
    .port_id           (port_id),
    .release_load      (release_load),
    .release_valid     (release_valid),
    .release_mem       (release_mem),
    .release_present   (release_present),
    .release_units     (release_units),
    .header_check      (header_check),
    .header_class      (header_class),
    .header_length     (header_length),
    .header_credit_ok  (header_credit_ok),
    .unit_credit       (unit_credit),
    .unit_credit_class (unit_credit_class),
    .unit_valid        (unit_valid),
    .unit_first        (unit_first),
    .unit_last         (unit_last),
    .unit_class        (unit_class),
    .unit_mem          (unit_mem),
    .unit_data         (unit_data),
    .unit_address      (unit_address),
    .message_error     (message_error),
    .cfgo_valid        (cfgo_valid),
    .cfgo_addr         (cfgo_addr),
    .cfgo_data         (cfgo_data),
    .busy              (unpack_busy)
  );

  // Configuration registers
  logic [3:0][23:0] hdm_base;
  logic [3:0][23:0] hdm_size;
  logic [3:0][23:0] hdm_delta;
  logic [3:0]       hdm_enable;
  logic [3:0][1:0]  hdm_target;
  logic [1:0]       io_stream;
  logic [4:0][7:0]  limit_pending;
  logic             limits_fit;

  rxb_port_cfg u_cfg (
    .core_clk      (core_clk),
    .scan_en       (scan_en),
    .core_reset    (core_reset),
    .port_id       (port_id),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .hdm_base      (hdm_base),
    .hdm_size      (hdm_size),
    .hdm_delta     (hdm_delta),
    .hdm_enable    (hdm_enable),
    .hdm_target    (hdm_target),
    .io_stream     (io_stream),
    .limit_pending (limit_pending),
    .limits_fit    (limits_fit)
  );

  // Decode and queue write bus
  logic decode_busy;

  rxb_hdm_decode u_decode (
    .clk          (rx_clk),
    .reset        (rx_reset),
    .unit_valid   (unit_valid),
    .unit_first   (unit_first),
    .unit_last    (unit_last),
    .unit_class   (unit_class),
    .unit_mem     (unit_mem),
    .unit_data    (unit_data),
    .unit_address (unit_address),
    .hdm_base     (hdm_base),
    .hdm_size     (hdm_size),
    .hdm_delta    (hdm_delta),
    .hdm_enable   (hdm_enable),
    .hdm_target   (hdm_target),
    .io_stream    (io_stream),
    .q_valid      (q_valid),
    .q_class      (q_class),
    .q_first      (q_first),
    .q_last       (q_last),
    .q_target     (q_target),
    .q_data       (q_data),
    .busy         (decode_busy)
  );

  // Credits and port state
  rxb_credit u_credit (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .core_reset        (core_reset),
    .reset             (rx_reset),
    .deq_valid         (deq_valid),
    .deq_class         (deq_class),
    .q_empty           (q_empty),
    .limit_pending     (limit_pending),
    .limits_fit        (limits_fit),
    .header_check      (header_check),
    .header_class      (header_class),
    .header_length     (header_length),
    .header_credit_ok  (header_credit_ok),
    .unit_credit       (unit_credit),
    .unit_credit_class (unit_credit_class),
    .link_credit       (link_credit),
    .link_credit_class (link_credit_class),
    .q_flush           (q_flush),
    .port_open         (port_open)
  );

  assign rx_busy = !(&lane_empty) || deskew_busy || flit_busy || unpack_busy || decode_busy;

endmodule
