// Read registers of the eight hosts to the four streams, a distributed AND-OR
module rxb_xbar (
  input  logic [7:0]          read_valid,
  input  logic [7:0][1:0]     read_stream,
  input  logic [7:0]          read_first,
  input  logic [7:0]          read_last,
  input  logic [7:0][2:0]     read_class,
  input  logic [7:0][255:0]   read_data,

  output logic [3:0]          beat_valid,
  output logic [3:0]          beat_first,
  output logic [3:0]          beat_last,
  output logic [3:0][2:0]     beat_host,
  output logic [3:0][2:0]     beat_class,
  output logic [3:0][255:0]   beat_data
);

  // Only one host reads for a stream in any cycle, so the select is one-hot
  logic [3:0][7:0] select;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int h = 0; h < 8; h++) begin
        select[s][h] = read_valid[h] && read_stream[h] == 2'(s);
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_stream
    logic         first;
    logic         last;
    logic [2:0]   host;
    logic [2:0]   class_id;
    logic [255:0] data;

    always_comb begin
      first    = 1'b0;
      last     = 1'b0;
      host     = '0;
      class_id = '0;
      data     = '0;
      for (int h = 0; h < 8; h++) begin
        first    = first | (select[s][h] & read_first[h]);
        last     = last | (select[s][h] & read_last[h]);
        host     = host | ({3{select[s][h]}} & 3'(h));
        class_id = class_id | ({3{select[s][h]}} & read_class[h]);
        data     = data | ({256{select[s][h]}} & read_data[h]);
      end
    end

    assign beat_valid[s] = |select[s];
    assign beat_first[s] = first;
    assign beat_last[s]  = last;
    assign beat_host[s]  = host;
    assign beat_class[s] = class_id;
    assign beat_data[s]  = data;
  end

endmodule
