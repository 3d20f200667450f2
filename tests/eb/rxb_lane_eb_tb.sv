// Elastic buffer at depths 6, 8 and 10 against asynchronous lane and core clocks
`timescale 1ps / 100fs

module rxb_lane_eb_tb;

  localparam int DEPTHS = 3;
  localparam int PHASES = 4;
  localparam int BLOCKS = 400;

  logic core_clk = 1'b0;
  logic core_reset = 1'b1;

  always #444.4 core_clk = !core_clk;

  int failures [DEPTHS * PHASES];
  int finished [DEPTHS * PHASES];
  int words [DEPTHS * PHASES];

  function automatic realtime delay_plusarg(string format);
    realtime delay = 0.0;
    void'($value$plusargs(format, delay));
    return delay;
  endfunction

  // Only the first few faults of each buffer are printed
  function automatic logic report(int index);
    failures[index]++;
    return failures[index] <= 5;
  endfunction

  for (genvar d = 0; d < DEPTHS; d++) begin : g_depth
    for (genvar p = 0; p < PHASES; p++) begin : g_phase
      localparam int INDEX = d * PHASES + p;
      localparam int DEPTH = 6 + 2 * d;
      localparam realtime HALF = (p % 2 == 0) ? 499.85 : 500.15;

      logic        lane_clk = 1'b0;
      logic        lane_reset = 1'b1;
      logic [31:0] rx_data = '0;
      logic        rx_valid = 1'b0;
      logic        rx_start = 1'b0;
      logic [1:0]  rx_sync = 2'b00;
      logic        read;
      logic        empty;
      logic [31:0] read_data;
      logic        read_marker;
      logic        read_sds;

      initial begin
        #(p * 237.0 + 11.0);
        forever #HALF lane_clk = !lane_clk;
      end

      // Pointer crossing delays in ps, read by the delayed copy of the buffer
      initial begin
        u_eb.write_delay = delay_plusarg("write_delay=%f");
        u_eb.read_delay  = delay_plusarg("read_delay=%f");
      end

      rxb_lane_eb #(.EB_DEPTH(DEPTH)) u_eb (
        .lane_clk    (lane_clk),
        .lane_reset  (lane_reset),
        .rx_data     (rx_data),
        .rx_valid    (rx_valid),
        .rx_start    (rx_start),
        .rx_sync     (rx_sync),
        .core_clk    (core_clk),
        .core_reset  (core_reset),
        .read        (read),
        .empty       (empty),
        .read_data   (read_data),
        .read_marker (read_marker),
        .read_sds    (read_sds)
      );

      assign read = !empty && !core_reset;

      logic [33:0] expected [$];
      int          sent;
      int          received;
      logic        sending = 1'b1;

      // Lane side: blocks with idle words between them
      task automatic send_word(input logic [31:0] data, input logic start, input logic [1:0] sync);
        while ($urandom_range(9) == 0) begin
          rx_valid <= 1'b0;
          rx_start <= 1'b0;
          rx_data  <= $urandom;
          @(posedge lane_clk);
        end
        rx_valid <= 1'b1;
        rx_start <= start;
        rx_sync  <= start ? sync : 2'(2'b00);
        rx_data  <= data;
        @(posedge lane_clk);
      endtask

      task automatic send_set(input logic [7:0] first_symbol, input int words);
        for (int w = 0; w < words; w++) begin
          send_word({8'($urandom), 8'($urandom), 8'($urandom), (w == 0) ? first_symbol : 8'($urandom)},
                    w == 0, 2'b01);
        end
      endtask

      initial begin
        logic marker;
        logic sds;
        marker = 1'b0;
        sds    = 1'b0;
        sent   = 0;
        repeat (4) @(posedge lane_clk);
        lane_reset <= 1'b0;
        repeat (2) @(posedge lane_clk);
        for (int b = 0; b < BLOCKS; b++) begin
          int kind;
          kind = $urandom_range(9);
          if (kind == 0) begin
            send_set(8'hAA, 2 + $urandom_range(4));
            marker = 1'b1;
          end else if (kind == 1) begin
            send_set(8'hE1, 4);
            marker = 1'b1;
            sds    = 1'b1;
          end else if (kind == 2) begin
            send_set(8'h2D, 4);
            marker = 1'b1;
          end else begin
            for (int w = 0; w < 4; w++) begin
              logic [31:0] data;
              data = $urandom;
              expected.push_back({data, marker, sds});
              send_word(data, w == 0, 2'b10);
              marker = 1'b0;
              sds    = 1'b0;
              sent++;
            end
          end
        end
        rx_valid <= 1'b0;
        rx_start <= 1'b0;
        sending  = 1'b0;
      end

      // Core side: every word once, in order, with its flags
      initial begin
        received = 0;
        failures[INDEX] = 0;
        finished[INDEX] = 0;
        forever begin
          @(posedge core_clk);
          if (read) begin
            if (expected.size() == 0) begin
              if (report(INDEX)) begin
                $display("depth %0d phase %0d: word %h read with none expected", DEPTH, p, read_data);
              end
            end else begin
              logic [33:0] front;
              front = expected.pop_front();
              if (front != {read_data, read_marker, read_sds}) begin
                if (report(INDEX)) begin
                  $display("depth %0d phase %0d: word %0d is %h/%b/%b, expected %h/%b/%b", DEPTH, p,
                           received, read_data, read_marker, read_sds, front[33:2], front[1], front[0]);
                end
              end
            end
            received++;
            words[INDEX] = received;
          end
          if (!sending && received == sent && expected.size() == 0) begin
            finished[INDEX] = 1;
          end
        end
      end

      // One Gray bit a step on both pointers
      logic [$bits(u_eb.wr_ptr_gray)-1:0] wr_seen;
      logic [$bits(u_eb.rd_ptr_gray)-1:0] rd_seen;
      logic [$bits(u_eb.wr_ptr_gray)-1:0] wr_change;
      logic [$bits(u_eb.rd_ptr_gray)-1:0] rd_change;

      always @(posedge lane_clk) begin
        wr_seen <= u_eb.wr_ptr_gray;
        wr_change = wr_seen ^ u_eb.wr_ptr_gray;
        if (!lane_reset && wr_change != '0 && (wr_change & (wr_change - 1'b1)) != '0) begin
          if (report(INDEX)) begin
            $display("depth %0d phase %0d: write pointer %b -> %b", DEPTH, p, wr_seen, u_eb.wr_ptr_gray);
          end
        end
      end

      always @(posedge core_clk) begin
        rd_seen <= u_eb.rd_ptr_gray;
        rd_change = rd_seen ^ u_eb.rd_ptr_gray;
        if (!core_reset && rd_change != '0 && (rd_change & (rd_change - 1'b1)) != '0) begin
          if (report(INDEX)) begin
            $display("depth %0d phase %0d: read pointer %b -> %b", DEPTH, p, rd_seen, u_eb.rd_ptr_gray);
          end
        end
      end
    end
  end

  // Reset, run, count
  initial begin
    int passed;
    int failed;
    repeat (8) @(posedge core_clk);
    core_reset <= 1'b0;
    fork
      begin
        wait (finished.sum() == DEPTHS * PHASES);
        repeat (20) @(posedge core_clk);
      end
      begin
        #(BLOCKS * 12000.0);
        $display("time-out: not every word arrived");
      end
    join_any
    passed = 0;
    failed = 0;
    for (int i = 0; i < DEPTHS * PHASES; i++) begin
      if (failures[i] == 0 && finished[i] == 1) begin
        passed++;
        $display("depth %0d phase %0d: PASS, %0d words", 6 + 2 * (i / PHASES), i % PHASES, words[i]);
      end else begin
        failed++;
        $display("depth %0d phase %0d: FAIL, %0d faults, %0s", 6 + 2 * (i / PHASES), i % PHASES, failures[i],
                 finished[i] == 1 ? "every word arrived" : "not every word arrived");
      end
    end
    $display("%0d data words checked in %0.1f us", words.sum(), $realtime / 1.0e6);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
