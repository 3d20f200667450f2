// Port state and link credits, clocked ahead of the root clock gate. Each class counts the
// credits the host holds and those waiting to go back, and one goes back a cycle, so events that
// fall together are only delayed. After a link reset the port stays closed until the queue is
// empty, then applies the pending class limits and returns every class limit as credits.
module rxb_credit (
  input  logic            core_clk,
  input  logic            scan_en,
  input  logic            core_reset,
  input  logic            reset,

  input  logic            deq_valid,
  input  logic [2:0]      deq_class,
  input  logic            q_empty,
  input  logic [4:0][7:0] limit_pending,
  input  logic            limits_fit,

  input  logic            header_check,
  input  logic [2:0]      header_class,
  input  logic [1:0]      header_length,
  output logic            header_credit_ok,
  input  logic            unit_credit,
  input  logic [2:0]      unit_credit_class,

  output logic            link_credit,
  output logic [2:0]      link_credit_class,
  output logic            q_flush,
  output logic            port_open
);

  localparam logic [4:0][7:0] LIMIT_RESET = {8'd32, 8'd32, 8'd24, 8'd16, 8'd24};

  logic [4:0][7:0] held;
  logic [4:0][7:0] waiting;
  logic [4:0][7:0] limit_applied;
  logic            deq_seen;
  logic [2:0]      deq_seen_class;
  logic            empty_seen;
  logic            closed;

  // Own clock gate, open while in reset
  logic clk;
  logic enable;

  assign enable = reset || core_reset || deq_valid || deq_seen || header_check || unit_credit
               || link_credit || closed || |waiting;

  rxb_clock_gate u_gate (
    .clk_in      (core_clk),
    .enable      (enable),
    .test_enable (scan_en),
    .clk_out     (clk)
  );

  // Input register
  always_ff @(posedge clk) begin
    if (reset) begin
      deq_seen <= 1'b0;
    end else begin
      deq_seen <= deq_valid;
    end
    deq_seen_class <= deq_class;
    empty_seen     <= q_empty;
  end

  // Reopen
  logic reopen;

  assign reopen = closed && empty_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      limit_applied <= LIMIT_RESET;
    end else if (!reset && reopen && limits_fit) begin
      limit_applied <= limit_pending;
    end
  end

  // closed repeats q_flush for the logic inside, which leaves the output register to its pin
  always_ff @(posedge clk) begin
    if (reset) begin
      closed  <= 1'b1;
      q_flush <= 1'b1;
    end else if (reopen) begin
      closed  <= 1'b0;
      q_flush <= 1'b0;
    end
  end

  assign port_open = !closed;

  // Header check against the whole message, from per-class flags that do not wait for the header
  logic [4:0][2:0] held_enough;
  logic [3:0]      class_enough;

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      held_enough[c][0] = held[c] != '0;
      held_enough[c][1] = held[c][7:1] != '0;
      held_enough[c][2] = held[c][7:2] != '0 || held[c][1:0] == 2'b11;
    end
    case (header_class)
      3'd0:    class_enough[2:0] = held_enough[0];
      3'd1:    class_enough[2:0] = held_enough[1];
      3'd2:    class_enough[2:0] = held_enough[2];
      3'd3:    class_enough[2:0] = held_enough[3];
      default: class_enough[2:0] = held_enough[4];
    endcase
    class_enough[3] = 1'b0;
  end

  assign header_credit_ok = class_enough[header_length];

  // One credit a cycle, lowest class first
  logic [4:0] send;

  always_comb begin
    send = '0;
    for (int c = 4; c >= 0; c--) begin
      if (waiting[c] != '0) begin
        send    = '0;
        send[c] = 1'b1;
      end
    end
  end

  // Every outcome of the header check is ready before the check ends: held - 1 - length + send
  logic [4:0][3:0][7:0] held_less;
  logic [4:0][7:0]      held_kept;
  logic [4:0][1:0]      taken_amount;

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      for (int k = 0; k < 4; k++) begin
        held_less[c][k] = held[c] - 8'(k);
      end
      held_kept[c]    = send[c] ? held[c] + 8'd1 : held[c];
      taken_amount[c] = header_length + 2'(!send[c]);
    end
  end

  // Credits waiting to go back: ready sums for every count of arrivals, chosen by the late send
  logic [4:0][1:0] arrivals;
  logic [4:0][7:0] waiting_next;

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      arrivals[c] = 2'(deq_seen && port_open && deq_seen_class == 3'(c))
                  + 2'(unit_credit && unit_credit_class == 3'(c));
      case ({send[c], arrivals[c]})
        3'b0_01: waiting_next[c] = waiting[c] + 8'd1;
        3'b0_10: waiting_next[c] = waiting[c] + 8'd2;
        3'b1_00: waiting_next[c] = waiting[c] - 8'd1;
        3'b1_10: waiting_next[c] = waiting[c] + 8'd1;
        default: waiting_next[c] = waiting[c];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held    <= '0;
      waiting <= '0;
    end else if (reopen) begin
      held    <= '0;
      waiting <= limits_fit ? limit_pending : limit_applied;
    end else begin
      for (int c = 0; c < 5; c++) begin
        held[c] <= (header_check && header_credit_ok && header_class == 3'(c)) ? held_less[c][taken_amount[c]]
                                                                               : held_kept[c];
        waiting[c] <= waiting_next[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_credit       <= 1'b0;
      link_credit_class <= '0;
    end else begin
      link_credit <= |send;
      if (|send) begin
        link_credit_class <= {send[4], send[3] || send[2], send[3] || send[1]};
      end
    end
  end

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
      assert ((send & (send - 1'b1)) == '0);
      assert (closed == q_flush);
    end
  end
`endif

endmodule
