// Harness that shifts a random pattern through every scan chain of a netlist and compares it at the chain outputs.
`timescale 1ps/1ps

module scan_shift_tb;

  localparam int PERIOD     = 10000;   // shift clock, 100 MHz
  localparam int MAX_CHAINS = 9;
  localparam int EXTRA_BITS = 64;

`ifdef SCAN_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 8;
`endif

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // DESIGN
  // Functional inputs are left open. With scan_en high no flop takes its D.
`ifdef SCAN_TOP
  corvus_ske dut (
    .clk      (clk),
    .ring_clk (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  ske_tile dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // CHAINS
  int length [MAX_CHAINS];
  int parity [MAX_CHAINS];
  bit listed [MAX_CHAINS];
  bit pattern [MAX_CHAINS][$];
  int compared [MAX_CHAINS];
  int mismatched [MAX_CHAINS];
  int unknown [MAX_CHAINS];
  int edges;

  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int inverts;
    int longest;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan_shift_tb: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan_shift_tb: cannot open %s", path);
    while ($fscanf(file, "%d %d %d", chain, flops, inverts) == 3) begin
      if (chain < 0 || chain >= CHAINS) $fatal(1, "scan_shift_tb: chain %0d out of range", chain);
      length[chain] = flops;
      parity[chain] = inverts;
      listed[chain] = 1'b1;
      if (flops > longest) longest = flops;
    end
    $fclose(file);

    edges = longest + EXTRA_BITS;
    for (int k = 0; k < CHAINS; k++)
      for (int n = 0; n < edges; n++)
        pattern[k].push_back($urandom_range(1));

    // SHIFT
    // Bit n enters at edge n + 1 and leaves the last flop of a chain of L
    // after edge n + L, inverted once per inverting stage.
    for (int n = 0; n < edges; n++) begin
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = pattern[k][n];
      @(posedge clk);
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (!listed[k] || n + 1 < length[k]) continue;
        compared[k]++;
        if ($isunknown(scan_out[k])) begin
          unknown[k]++;
        end else if (scan_out[k] !== (pattern[k][n + 1 - length[k]] ^ parity[k][0])) begin
          if (mismatched[k] == 0)
            $display("scan_shift_tb: chain %0d first mismatch after edge %0d", k, n + 1);
          mismatched[k]++;
        end
      end
    end

    for (int k = 0; k < CHAINS; k++)
      if (listed[k])
        $display("scan_shift_tb: chain %0d length %0d compared %0d mismatched %0d unknown %0d",
                 k, length[k], compared[k], mismatched[k], unknown[k]);
    $finish;
  end

endmodule
