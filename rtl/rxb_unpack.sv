// Splits released flits into units, checks headers and tracks the current message. Units leave
// the unit buffer one a cycle, and a unit is data while the message still expects data. Every good
// header is checked against the host's credits for the whole message, and vendor-defined messages
// are consumed here with their credits returned at once (on port 0 they leave on cfgo_*).
module rxb_unpack (
  input  logic         clk,
  input  logic         reset,
  input  logic [2:0]   port_id,

  input  logic         release_load,
  input  logic         release_valid,
  input  logic         release_mem,
  input  logic [1:0]   release_present,
  input  logic [511:0] release_units,

  output logic         header_check,
  output logic [2:0]   header_class,
  output logic [1:0]   header_length,
  input  logic         header_credit_ok,
  output logic         unit_credit,
  output logic [2:0]   unit_credit_class,

  output logic         unit_valid,
  output logic         unit_first,
  output logic         unit_last,
  output logic [2:0]   unit_class,
  output logic         unit_mem,
  output logic [255:0] unit_data,
  output logic [23:0]  unit_address,

  output logic         message_error,
  output logic         cfgo_valid,
  output logic [8:0]   cfgo_addr,
  output logic [31:0]  cfgo_data,
  output logic         busy
);

  localparam logic [1:0] MODE_QUEUE   = 2'd0;
  localparam logic [1:0] MODE_CONSUME = 2'd1;
  localparam logic [1:0] MODE_DROP    = 2'd2;

  // Unit buffer, with the header fields of both units decoded as they are loaded
  logic [511:0]    units;
  logic            units_mem;
  logic [1:0]      pending;
  logic            data_select;
  logic            address_select;
  logic [1:0]      pending_left;
  logic            present;
  logic [255:0]    unit;
  logic [1:0][2:0] field_class;
  logic [1:0][1:0] field_length;
  logic [1:0]      field_malformed;
  logic [1:0]      field_vendor;

  assign present      = |pending;
  assign unit         = data_select ? units[255:0] : units[511:256];
  assign pending_left = pending[0] ? {pending[1], 1'b0} : 2'b00;

  // Two copies of pending[0] select the unit and its address bits 51:28, so neither the credit
  // check nor the range match waits for the buffer tree of the wide select
  always_ff @(posedge clk) begin
    if (reset) begin
      pending        <= '0;
      data_select    <= 1'b0;
      address_select <= 1'b0;
    end else begin
      pending        <= release_valid ? release_present : pending_left;
      data_select    <= release_valid ? release_present[0] : pending_left[0];
      address_select <= release_valid ? release_present[0] : pending_left[0];
    end
  end

  always_ff @(posedge clk) begin
    if (release_load) begin
      units     <= release_units;
      units_mem <= release_mem;
      for (int k = 0; k < 2; k++) begin
        logic [2:0] class_in;
        logic [1:0] length_in;
        class_in           = release_units[256*k +: 3];
        length_in          = release_units[256*k + 3 +: 2];
        field_class[k]     <= class_in;
        field_length[k]    <= length_in;
        field_malformed[k] <= length_in == 2'd3
                              || (release_mem ? class_in != 3'd3 && class_in != 3'd4 : class_in > 3'd2);
        field_vendor[k]    <= class_in == 3'd0 && release_units[256*k + 8 +: 8] == 8'h7F;
      end
    end
  end

  // Flits complete at most every two cycles, so a new flit never meets a unit still waiting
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
      assert (data_select == pending[0] && address_select == pending[0]);
      if (release_load) begin
        assert (pending_left == 2'b00);
      end
    end
  end
`endif

  // Current unit and message
  logic [1:0] data_left;
  logic [2:0] message_class;
  logic [1:0] message_mode;
  logic       is_header;
  logic       malformed;
  logic       vendor;

  assign is_header     = data_left == '0;
  assign header_class  = pending[0] ? field_class[0] : field_class[1];
  assign header_length = pending[0] ? field_length[0] : field_length[1];
  assign malformed     = pending[0] ? field_malformed[0] : field_malformed[1];
  assign vendor        = pending[0] ? field_vendor[0] : field_vendor[1];
  assign header_check  = present && is_header && !malformed;

  logic header_taken;
  logic vendor_taken;
  logic overrun;
  logic data_unit;

  assign header_taken = header_check && header_credit_ok;
  assign vendor_taken = header_taken && vendor;
  assign overrun      = header_check && !header_credit_ok;
  assign data_unit    = present && !is_header;

  // A malformed header is dropped alone, because its length field cannot be trusted
  always_ff @(posedge clk) begin
    if (reset) begin
      data_left     <= '0;
      message_class <= '0;
      message_mode  <= MODE_QUEUE;
    end else if (header_check) begin
      data_left     <= header_length;
      message_class <= header_class;
      message_mode  <= overrun ? MODE_DROP : (vendor ? MODE_CONSUME : MODE_QUEUE);
    end else if (data_unit) begin
      data_left <= data_left - 1'b1;
    end
  end

  // Entry towards the decoder
  assign unit_valid = (header_taken && !vendor) || (data_unit && message_mode == MODE_QUEUE);
  assign unit_first = is_header;
  assign unit_last  = is_header ? header_length == 2'd0 : data_left == 2'd1;
  assign unit_class = is_header ? header_class : message_class;
  assign unit_mem   = is_header && units_mem;
  assign unit_data    = unit;
  assign unit_address = address_select ? units[92 +: 24] : units[256 + 92 +: 24];

  // Credits of consumed units, errors and configuration writes
  always_ff @(posedge clk) begin
    if (reset) begin
      unit_credit       <= 1'b0;
      unit_credit_class <= '0;
      message_error     <= 1'b0;
      cfgo_valid        <= 1'b0;
      cfgo_addr         <= '0;
      cfgo_data         <= '0;
    end else begin
      unit_credit       <= vendor_taken || (data_unit && message_mode == MODE_CONSUME);
      unit_credit_class <= is_header ? header_class : message_class;
      message_error     <= overrun || (present && is_header && malformed);
      cfgo_valid        <= vendor_taken && port_id == 3'd0;
      if (vendor_taken && port_id == 3'd0) begin
        cfgo_addr <= unit[40:32];
        cfgo_data <= unit[95:64];
      end
    end
  end

  assign busy = present || unit_credit || message_error || cfgo_valid;

endmodule
