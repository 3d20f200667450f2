// CRC-16 of a flit over bytes 0 to 65, in two cycles. The CRC is linear in the data, so each
// result bit is a fixed XOR of data bits and of the start value, and the masks are worked out at
// elaboration from the bitwise definition. The first cycle folds six 11-byte chunks into partial
// sums and the second cycle combines them.
module rxb_crc16 (
  input  logic         clk,
  input  logic [527:0] data,
  output logic [15:0]  crc
);

  localparam int DATA_BITS   = 528;
  localparam int CHUNKS      = 6;
  localparam int CHUNK_BITS  = DATA_BITS / CHUNKS;
  localparam logic [15:0] POLY = 16'hF053;

  typedef logic [DATA_BITS-1:0] mask_t;

  // Bit j of the result is the XOR of the data bits set in mask j
  function automatic mask_t [15:0] data_masks();
    mask_t [15:0] state;
    mask_t        feedback;
    for (int j = 0; j < 16; j++) begin
      state[j] = '0;
    end
    for (int b = 0; b < DATA_BITS / 8; b++) begin
      for (int i = 7; i >= 0; i--) begin
        feedback        = state[15];
        feedback[8*b+i] = !feedback[8*b+i];
        for (int j = 15; j > 0; j--) begin
          state[j] = POLY[j] ? state[j-1] ^ feedback : state[j-1];
        end
        state[0] = feedback;
      end
    end
    return state;
  endfunction

  // Result for all-zero data, from the start value 16'hFFFF
  function automatic logic [15:0] start_term();
    logic [15:0] value = 16'hFFFF;
    for (int n = 0; n < DATA_BITS; n++) begin
      value = value[15] ? {value[14:0], 1'b0} ^ POLY : {value[14:0], 1'b0};
    end
    return value;
  endfunction

  localparam mask_t [15:0] MASKS = data_masks();
  localparam logic  [15:0] START = start_term();

  logic [CHUNKS-1:0][15:0] partial;

  always_ff @(posedge clk) begin
    for (int k = 0; k < CHUNKS; k++) begin
      for (int j = 0; j < 16; j++) begin
        partial[k][j] <= ^(data[k*CHUNK_BITS +: CHUNK_BITS] & MASKS[j][k*CHUNK_BITS +: CHUNK_BITS]);
      end
    end
  end

  always_comb begin
    crc = START;
    for (int k = 0; k < CHUNKS; k++) begin
      crc = crc ^ partial[k];
    end
  end

endmodule
