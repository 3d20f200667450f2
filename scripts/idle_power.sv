// Testbench top for power activity: ends a run at the start or the end of its steady window
`timescale 1ns/1ps

module rxb_power_tb;

  rxb_tb tb ();

  // Window of each run, in core cycles
  // workload: from 400 cycles after all four streams first hold a beat together
  // l1: from 50 cycles after every port is in L1 with its lane clocks stopped
  string window_name = "workload";
  string stop_at = "end";
  string saif_file = "activity.saif";
  int settle_cycles = 400;
  int window_cycles = 1000;
  realtime window_start = 0.0;

  function automatic bit window_opens();
    if (window_name == "l1")
      return tb.pm_l1 == 8'hFF && tb.lane_run == '0;
    return tb.mem0_valid && tb.mem1_valid && tb.mem2_valid && tb.mem3_valid;
  endfunction

  initial begin
    void'($value$plusargs("window=%s", window_name));
    void'($value$plusargs("stop_at=%s", stop_at));
    if (window_name == "l1") begin
      settle_cycles = 50;
      window_cycles = 400;
    end
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("saif=%s", saif_file));
    $dumpfile(saif_file);
    $dumpvars(0, tb.dut);

    do @(posedge tb.core_clk); while (!(tb.core_rst_n && window_opens()));
    repeat (settle_cycles) @(posedge tb.core_clk);
    window_start = $realtime;
    if (stop_at == "start") begin
      $display("POWER_WINDOW %s start %0.4f ns", window_name, window_start);
      $finish;
    end
    repeat (window_cycles) @(posedge tb.core_clk);
    $display("POWER_WINDOW %s start %0.4f ns end %0.4f ns cycles %0d", window_name, window_start,
             $realtime, window_cycles);
    $finish;
  end

endmodule
