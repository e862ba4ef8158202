// Harness that counts the edges of every hypothesis and magnitude clock gate through reset, idle and a window.
`timescale 1ns/1ps

module clock_gates_tb;

  import ske_tb_pkg::*;

  localparam int  H             = ske_pkg::HYPS_PER_TILE;
  localparam int  GATES         = HYPS + 8;     // gate g < HYPS is hypothesis g, then one magnitude unit a tile
  localparam real CLK_PERIOD    = 0.678;
  localparam int  RESET_CYCLES  = 8;
  localparam int  IDLE_CYCLES   = 300;
  localparam int  WINDOW_BEATS  = 16;
  localparam int  WINDOW_TAIL   = 160;          // past the last score of the window
  localparam int  WAIT_LIMIT    = 20000;

  // The core reset comes down the stream's spine and through the tile's own
  // reset register, four registers from the synchronizer to the gates, so
  // only the edges after the fourth of the minimum reset are judged. The
  // specification gives no figure for the release. The RTL adds the
  // synchronizer's two edges, so a gate may pass six edges after the
  // release, and a hypothesis gate one more for its word of the load that
  // follows.
  localparam int  RESET_REACH   = 4;
  localparam int  RESET_DRAIN   = 6;

  // CLOCKS AND PORTS
  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       skw_ready = 1'b1;
  logic       scan_en = 1'b0;
  logic [8:0] scan_in = 9'h000;

  logic        smp_valid;
  logic        smp_first;
  logic        smp_last;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic        smp_ready;
  logic        skw_valid;
  logic [15:0] skw_data;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [8:0]  scan_out;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #1.001;
    forever begin
      ring_clk = 1'b1;
      #2.5 ring_clk = 1'b0;
      #2.5;
    end
  end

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

  ske_stream_driver driver (
    .clk       (clk),
    .smp_ready (smp_ready),
    .smp_valid (smp_valid),
    .smp_first (smp_first),
    .smp_last  (smp_last),
    .smp_i     (smp_i),
    .smp_q     (smp_q)
  );

  ske_ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // GATED CLOCKS
  logic [GATES-1:0] gated_clk;

  for (genvar h = 0; h < H; h++) begin : gen_hypothesis_clocks
    assign gated_clk[0 * H + h] = dut.u_tile_0.gen_hyp[h].u_hypothesis.gated_clk;
    assign gated_clk[1 * H + h] = dut.u_tile_1.gen_hyp[h].u_hypothesis.gated_clk;
    assign gated_clk[2 * H + h] = dut.u_tile_2.gen_hyp[h].u_hypothesis.gated_clk;
    assign gated_clk[3 * H + h] = dut.u_tile_3.gen_hyp[h].u_hypothesis.gated_clk;
    assign gated_clk[4 * H + h] = dut.u_tile_4.gen_hyp[h].u_hypothesis.gated_clk;
    assign gated_clk[5 * H + h] = dut.u_tile_5.gen_hyp[h].u_hypothesis.gated_clk;
    assign gated_clk[6 * H + h] = dut.u_tile_6.gen_hyp[h].u_hypothesis.gated_clk;
    assign gated_clk[7 * H + h] = dut.u_tile_7.gen_hyp[h].u_hypothesis.gated_clk;
  end

  assign gated_clk[HYPS + 0] = dut.u_tile_0.u_magnitude.gated_clk;
  assign gated_clk[HYPS + 1] = dut.u_tile_1.u_magnitude.gated_clk;
  assign gated_clk[HYPS + 2] = dut.u_tile_2.u_magnitude.gated_clk;
  assign gated_clk[HYPS + 3] = dut.u_tile_3.u_magnitude.gated_clk;
  assign gated_clk[HYPS + 4] = dut.u_tile_4.u_magnitude.gated_clk;
  assign gated_clk[HYPS + 5] = dut.u_tile_5.u_magnitude.gated_clk;
  assign gated_clk[HYPS + 6] = dut.u_tile_6.u_magnitude.gated_clk;
  assign gated_clk[HYPS + 7] = dut.u_tile_7.u_magnitude.gated_clk;

  function automatic string gate_name(int gate);
    if (gate < HYPS)
      return $sformatf("u_tile_%0d hypothesis %0d", gate / H, gate % H);
    return $sformatf("u_tile_%0d magnitude", gate - HYPS);
  endfunction

  // EDGE COUNTS
  // Only a rise from 0 to 1 counts as an edge. A gated clock that goes to X
  // is counted apart, because it may or may not clock its registers.
  bit counting = 1'b0;
  int edges [GATES];
  int unknown [GATES];

  for (genvar g = 0; g < GATES; g++) begin : gen_count
    logic previous = 1'b0;

    always @(gated_clk[g]) begin
      if (counting) begin
        if ($isunknown(gated_clk[g]))
          unknown[g]++;
        else if (gated_clk[g] && previous === 1'b0)
          edges[g]++;
      end
      previous = gated_clk[g];
    end
  end

  task automatic start_count();
    for (int gate = 0; gate < GATES; gate++) begin
      edges[gate] = 0;
      unknown[gate] = 0;
    end
    counting = 1'b1;
  endtask

  task automatic stop_count();
    counting = 1'b0;
  endtask

  // WAITS
  int faults = 0;

  task automatic wait_ready(input string what, output bit ready);
    int count;
    count = 0;
    while (smp_ready !== 1'b1 && count < WAIT_LIMIT) begin
      @(negedge clk);
      count++;
    end
    ready = (smp_ready === 1'b1);
    if (!ready) begin
      faults++;
      $display("clock_gates_tb: fault, smp_ready did not rise %0s within %0d cycles", what, WAIT_LIMIT);
    end
  endtask

  task automatic wait_word(output bit taken);
    int count;
    count = 0;
    while (!(skw_valid === 1'b1 && skw_ready === 1'b1) && count < WAIT_LIMIT) begin
      @(negedge clk);
      count++;
    end
    taken = (skw_valid === 1'b1);
    if (!taken) begin
      faults++;
      $display("clock_gates_tb: fault, no skew word within %0d cycles", WAIT_LIMIT);
    end
    @(negedge clk);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    int status;
    logic [31:0] echo;
    ring.write(address, data, status, echo);
    if (status != STATUS_OK) begin
      faults++;
      $display("clock_gates_tb: fault, write of 0x%08h to 0x%02h answered with status %0d", data, address, status);
    end
  endtask

  // RESULTS
  int reset_open = 0;
  int drain_long = 0;
  int drain_most = 0;
  int idle_open = 0;
  int disabled_count = 0;
  int disabled_open = 0;
  int enabled_count = 0;
  int enabled_open = 0;
  int magnitude_open = 0;
  int reported = 0;

  task automatic report_gate(input string phase, input int gate);
    if (reported < 10)
      $display("clock_gates_tb: in %0s, %0s passed %0d edges, %0d unknown", phase, gate_name(gate), edges[gate], unknown[gate]);
    reported++;
  endtask

  // RUN
  logic [63:0] disabled = '0;
  bit ready;
  bit taken;

  initial begin
    // power-up resets at their minimum lengths
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    ring.armed = 1'b1;

    // CONTROL.ENABLE resets to 1, so the first pass loads at once
    wait_ready("after the power-up reset", ready);

    // CORE RESET
    // Asserted from a loaded pass, so the gates' registers start known.
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_REACH) @(posedge clk);
    @(negedge clk);
    start_count();
    repeat (RESET_CYCLES - RESET_REACH) @(posedge clk);
    @(negedge clk);
    stop_count();
    rst_n = 1'b1;
    for (int gate = 0; gate < GATES; gate++) begin
      if (edges[gate] == RESET_CYCLES - RESET_REACH && unknown[gate] == 0)
        reset_open++;
      else
        report_gate("reset", gate);
    end

    // DRAIN AND LOAD
    // The first pass loads right after the release, one word a hypothesis,
    // so the idle count starts when smp_ready rises.
    start_count();
    wait_ready("after the core reset", ready);
    stop_count();
    for (int gate = 0; gate < GATES; gate++) begin
      drain_most = (edges[gate] > drain_most) ? edges[gate] : drain_most;
      if (edges[gate] > RESET_DRAIN + ((gate < HYPS) ? 1 : 0) || unknown[gate] != 0) begin
        drain_long++;
        report_gate("drain", gate);
      end
    end

    // IDLE
    // No beat and no ring access while the pass waits for its window.
    start_count();
    repeat (IDLE_CYCLES) @(negedge clk);
    stop_count();
    for (int gate = 0; gate < GATES; gate++) begin
      if (edges[gate] != 0 || unknown[gate] != 0) begin
        idle_open++;
        report_gate("idle", gate);
      end
    end

    // DISABLED HYPOTHESES
    // One hypothesis a tile, a different local index in each, is disabled.
    // The running search keeps its enables, so it is ended with two one-beat
    // windows and the next search loads the new ones.
    for (int tile = 0; tile < 8; tile++)
      disabled[tile * H + tile % H] = 1'b1;
    write_register(ADDR_HYP_ENABLE, ENABLE_LOW_FIELD & ~disabled[31:0]);
    if (HIGH_PRESENT)
      write_register(ADDR_HYP_ENABLE_HIGH, ENABLE_HIGH_FIELD & ~disabled[63:32]);

    for (int beat = 0; beat < WINDOW_BEATS; beat++)
      driver.beats[beat] = $urandom;
    if (ready) begin
      driver.send_window(0, 1, 1'b1);
      wait_ready("for the fine pass", ready);
    end
    if (ready) begin
      driver.send_window(0, 1, 1'b1);
      wait_word(taken);
      wait_ready("for the search with hypotheses disabled", ready);
    end

    start_count();
    if (ready && taken) begin
      driver.send_window(0, WINDOW_BEATS, 1'b1);
      repeat (WINDOW_TAIL) @(negedge clk);
    end
    stop_count();
    for (int gate = 0; gate < HYPS; gate++) begin
      if (disabled[gate]) begin
        disabled_count++;
        if (edges[gate] != 0 || unknown[gate] != 0) begin
          disabled_open++;
          report_gate("the window", gate);
        end
      end else begin
        enabled_count++;
        if (edges[gate] >= WINDOW_BEATS && unknown[gate] == 0)
          enabled_open++;
        else
          report_gate("the window", gate);
      end
    end
    for (int gate = HYPS; gate < GATES; gate++) begin
      if (edges[gate] > 0 && unknown[gate] == 0)
        magnitude_open++;
      else
        report_gate("the window", gate);
    end

    faults += failures;
    $display("clock_gates_tb: reset %0d of %0d gates open, drain %0d of %0d gates long (at most %0d edges), idle %0d of %0d gates open, window %0d of %0d disabled and %0d of %0d enabled hypothesis gates open, magnitude %0d of %0d gates open, %0d faults",
             reset_open, GATES, drain_long, GATES, drain_most, idle_open, GATES,
             disabled_open, disabled_count, enabled_open, enabled_count, magnitude_open, 8, faults);
    $finish;
  end

endmodule
