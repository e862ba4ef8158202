// Harness that powers the engine up from X, resets it for the minimum lengths and watches its control outputs.
`timescale 1ps/100fs

module reset_x_tb;

  localparam real CLK_PERIOD       = 625.0;
  localparam int RING_PERIOD       = 5000;
  localparam int RESET_CYCLES      = 8;
  localparam int RING_RESET_CYCLES = 4;

  int run_cycles = 50;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;

  // Qualifiers are driven low. Data stays X, because no control output may
  // depend on data whose qualifier is low.
  logic        smp_valid = 1'b0;
  logic        smp_first = 1'bx;
  logic        smp_last = 1'bx;
  logic [15:0] smp_i = 'x;
  logic [15:0] smp_q = 'x;
  logic        skw_ready = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 'x;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = 'x;

  logic        smp_ready;
  logic        skw_valid;
  logic [15:0] skw_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [8:0]  scan_out;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  corvus_ske dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_last       (smp_last),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_ready      (smp_ready),
    .skw_valid      (skw_valid),
    .skw_data       (skw_data),
    .skw_ready      (skw_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RESETS
  // Each reset is released on the falling edge that ends its minimum length.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // CORE OUTPUTS
  int core_samples;
  int core_unknown;
  int ring_samples;
  int ring_unknown;

  always @(negedge clk) begin
    if (rst_n) begin
      core_samples++;
      if ($isunknown(smp_ready) || $isunknown(skw_valid) || (skw_valid === 1'b1 && $isunknown(skw_data))) begin
        if (core_unknown == 0)
          $display("reset_x_tb: at %0t ps smp_ready=%b skw_valid=%b skw_data=%h", $time, smp_ready, skw_valid, skw_data);
        core_unknown++;
      end
    end
  end

  // RING OUTPUTS
  always @(negedge ring_clk) begin
    if (ring_rst_n) begin
      ring_samples++;
      if ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data))) begin
        if (ring_unknown == 0)
          $display("reset_x_tb: at %0t ps ring_out_valid=%b ring_out_data=%h", $time, ring_out_valid, ring_out_data);
        ring_unknown++;
      end
    end
  end

  // RUN
  // The run ends CYCLES core cycles after the later release, plus a few ring
  // cycles so that the last ring outputs are seen too.
  initial begin
    void'($value$plusargs("cycles=%d", run_cycles));
    wait (rst_n && ring_rst_n);
    repeat (run_cycles) @(posedge clk);
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    $display("reset_x_tb: core %0d of %0d samples unknown, ring %0d of %0d samples unknown",
             core_unknown, core_samples, ring_unknown, ring_samples);
    $finish;
  end

endmodule
