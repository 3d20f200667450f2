// Scan shift test: a known pattern through every chain at once, on a stitched netlist
`timescale 1ns/1ps
module scan_tb;
  import scan_level::*;

  localparam time PERIOD = 10ns;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_dut dut (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  typedef struct {
    int length;
    int lockups;
    bit inverting;
  } chain_t;

  typedef struct {
    int bit_index;
    bit inverting;
  } passing_t;

  // Chain report lines:
  //   chain BIT length N lockups N inverting 0|1 ...
  //   partition BIT bit PARTITION_BIT inverting 0|1 instance NAME
  function automatic void read_report(string path, ref chain_t chains[int], ref passing_t passing[int]);
    int    file;
    string line;
    int    bit_index;
    int    length;
    int    lockups;
    int    inverting;
    int    partition_bit;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan_tb: cannot read the chain report %s", path);
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d length %d lockups %d inverting %d", bit_index, length, lockups, inverting) == 4)
        chains[bit_index] = '{length, lockups, inverting};
      else if ($sscanf(line, "partition %d bit %d inverting %d", bit_index, partition_bit, inverting) == 3)
        passing[bit_index] = '{partition_bit, inverting};
    end
    $fclose(file);
  endfunction

  chain_t   chain[CHAINS];
  bit       sent[CHAINS][];
  int       checked[CHAINS];
  int       wrong[CHAINS];
  int       first_wrong[CHAINS];

  initial begin
    string    report;
    string    port_report;
    chain_t   own[int];
    chain_t   port[int];
    passing_t passing[int];
    passing_t unused[int];
    int       longest;
    int       cycles;
    int       passed;
    bit [31:0] state;

    if (!$value$plusargs("scan_report=%s", report)) $fatal(1, "scan_tb: +scan_report names no chain report");
    read_report(report, own, passing);
    if (passing.size() > 0) begin
      if (!$value$plusargs("scan_port_report=%s", port_report))
        $fatal(1, "scan_tb: chains pass through partitions, and +scan_port_report names no partition report");
      read_report(port_report, port, unused);
    end

    // Each chain's delay in cycles is its flop count. Lockup latches add none, since they only
    // hold a bit through the high phase of the launching clock.
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (own.exists(c))
        chain[c] = own[c];
      else if (passing.exists(c) && port.exists(passing[c].bit_index)) begin
        chain[c] = port[passing[c].bit_index];
        chain[c].inverting ^= passing[c].inverting;
      end else
        $fatal(1, "scan_tb: scan_in[%0d] is in no chain report", c);
      if (chain[c].length <= 0) $fatal(1, "scan_tb: chain %0d has length %0d", c, chain[c].length);
      longest = chain[c].length > longest ? chain[c].length : longest;
    end

    // Patterns: a few fixed words, then a pseudo-random stream of each chain's own
    cycles = 2 * longest + 32;
    for (int c = 0; c < CHAINS; c++) begin
      sent[c] = new[cycles];
      state = 32'h9e3779b9 * (c + 1);
      for (int k = 0; k < cycles; k++) begin
        if (k < 16) begin
          sent[c][k] = (32'b0011_0101_1111_0000 >> k) & 1'b1;
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          sent[c][k] = state[0];
        end
      end
    end

    // Shift: bits are driven and sampled in the low phase, so the flops take them at the
    // rising edge. A bit sent in cycle k leaves the chain in cycle k + length.
    @(negedge scan_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= chain[c].length) begin
          checked[c]++;
          if (scan_out[c] !== (sent[c][cycle - chain[c].length] ^ chain[c].inverting)) begin
            if (wrong[c] == 0) first_wrong[c] = cycle;
            wrong[c]++;
          end
        end
        scan_in[c] = sent[c][cycle];
      end
      @(negedge scan_clk);
    end

    // Verdicts
    passed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (wrong[c] == 0 && checked[c] > chain[c].length) begin
        passed++;
        $display("chain %0d: %0d flops, %0d lockups, %0s, %0d bits checked: PASS", c, chain[c].length,
                 chain[c].lockups, chain[c].inverting ? "inverting" : "not inverting", checked[c]);
      end else begin
        $display("chain %0d: %0d flops, %0d lockups, %0s, %0d bits checked, %0d wrong from cycle %0d: FAIL", c,
                 chain[c].length, chain[c].lockups, chain[c].inverting ? "inverting" : "not inverting", checked[c],
                 wrong[c], first_wrong[c]);
      end
    end
    if (passed == CHAINS) begin
      $display("scan shift: %0d of %0d chains pass, %0d cycles of %0d ns", passed, CHAINS, cycles, PERIOD);
    end else begin
      $error("scan shift: %0d of %0d chains pass, %0d fail", passed, CHAINS, CHAINS - passed);
    end
    $finish;
  end

endmodule
