rtl/rxb_clock_gate.sv
rtl/rxb_clock_mux.sv
rtl/rxb_sync.sv
rtl/rxb_reset_sync.sv
rtl/rxb_lane_eb.sv
rtl/rxb_deskew.sv
rtl/rxb_crc16.sv
rtl/rxb_flit_rx.sv
rtl/rxb_unpack.sv
rtl/rxb_hdm_decode.sv
rtl/rxb_credit.sv
rtl/rxb_port_cfg.sv
rtl/rxb_port_pm.sv
rtl/rxb_port.sv
rtl/rxb_cfg.sv
rtl/rxb_queue_ram.sv
rtl/rxb_queue.sv
rtl/rxb_sched.sv
rtl/rxb_xbar.sv
rtl/rxb_stream_out.sv
rtl/rxb_top.sv
