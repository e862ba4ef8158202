// Harness that asserts a reset pin between two edges of clk in the cycle in which the bridge performs a ring request.
`timescale 1ps/1fs

module reset_phase_tb;

  import ske_tb_pkg::*;

  localparam real RING_PERIOD       = 5000.0;
  localparam int  RESET_CYCLES      = 8;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  RESPONSE_WAIT     = 64;     // ring cycles from the first request byte
  localparam int  SHOWN             = 10;     // detail lines of each kind
  localparam int  PHASES [5]        = '{5, 25, 50, 75, 95};
  localparam int  SWEEP_STEPS       = 32;     // ring phases of the response time sweep
  localparam int  PHASE_BINS        = 16;

  localparam logic [31:0] WRITE_VALUE = 32'h0000A5A5;
  localparam logic [31:0] HELD_VALUE  = 32'h00005A5A;
  localparam logic [31:0] STEP_VALUE  = 32'h00000111;

  typedef enum int {RING_WRITE, RING_READ, CORE_READ, CORE_WRITE} case_kind_t;
  localparam string CASE_NAMES [4] = '{"ring reset against a write", "ring reset against a read",
                                      "core reset against a read", "core reset against a write"};
  localparam int    CASE_COUNT     = $size(CASE_NAMES) * $size(PHASES);

  // CLOCKS
  // The time of each rising edge of clk is noted before the edge itself, so
  // a change that the edge causes always finds it.
  logic    clk = 1'b0;
  logic    ring_clk = 1'b0;
  realtime clk_period = 625.0;    // +clk_period_ps
  realtime ring_shift = 0.0;
  realtime last_rise = -1.0;
  bit      started = 1'b0;
  longint  ring_cycle = 0;

  initial begin
    int period_ps;
    if ($value$plusargs("clk_period_ps=%d", period_ps))
      clk_period = period_ps;
    $display("reset_phase_tb: clk period %0.0f ps, ring_clk period %0.0f ps", clk_period, RING_PERIOD);
    forever begin
      #(clk_period / 2.0);
      last_rise = $realtime;
      started = 1'b1;
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(RING_PERIOD / 2.0);
      if (ring_shift > 0.0) begin
        #(ring_shift);
        ring_shift = 0.0;
      end
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
    end
  end

  always @(posedge ring_clk) ring_cycle++;

  // RING PHASE
  // One low half of ring_clk is stretched so that its next rising edge falls
  // phase after a rising edge of clk. Every phase that is set is an odd
  // multiple of a 40th or a 64th of the clk period. At 625 ps and at 678 ps
  // such a phase never lands on an edge of clk, nor do the edges that drift
  // from it by 254 ps a cycle at 678 ps, so from the first case on no ring
  // edge shares a time step with an edge of clk.
  task automatic set_ring_phase(input realtime phase);
    realtime shift;
    @(negedge ring_clk);
    shift = clk_period / 2.0 + phase - ($realtime + RING_PERIOD / 2.0);
    ring_shift = shift - clk_period * $floor(shift / clk_period);
  endtask

  function automatic realtime clk_phase(input realtime moment);
    realtime since = moment - clk_period / 2.0;
    return since - clk_period * $floor(since / clk_period);
  endfunction

  // DESIGN
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'h00;
  logic        smp_ready;
  logic        skw_valid;
  logic [15:0] skw_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [8:0]  scan_out;

  corvus_ske dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (1'b0),
    .smp_first      (1'b0),
    .smp_last       (1'b0),
    .smp_i          (16'h0000),
    .smp_q          (16'h0000),
    .smp_ready      (smp_ready),
    .skw_valid      (skw_valid),
    .skw_data       (skw_data),
    .skw_ready      (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (9'h000),
    .scan_out       (scan_out)
  );

  // CHANGES BETWEEN EDGES
  int unsigned between_edges = 0;
  int unsigned request_changes = 0;

  function automatic void note_change(string net, realtime moment);
    between_edges++;
    if (between_edges <= SHOWN)
      $display("reset_phase_tb: at %0.2f ps %0s changed %0.2f ps after the edge of clk", moment, net,
               moment - last_rise);
  endfunction

  always @(dut.u_ring_bridge.access)
    if (started && $realtime != last_rise)
      note_change("access", $realtime);

  always @(dut.u_ring_bridge.bridge_rst_n)
    if (started && $realtime != last_rise)
      note_change("bridge_rst_n", $realtime);

  always @(dut.u_ring_bridge.core_rst_n)
    if (started && $realtime != last_rise)
      note_change("core_rst_n", $realtime);

  // The read path decodes the request's address, which the ring half sets at
  // a rising edge of ring_clk two edges of clk before the core sees the
  // request. A read path change in the same time step as a change of the
  // request's fields is therefore not counted. The two watchers can run in
  // either order, so read path changes are judged at the next edge of clk.
  realtime request_time = -1.0;
  realtime read_times [$];

  always @(dut.u_ring_bridge.access_write or dut.u_ring_bridge.access_address or dut.u_ring_bridge.access_data)
    request_time = $realtime;

  always @(dut.u_ring_bridge.access_status or dut.u_ring_bridge.access_read_data)
    if (started && $realtime != last_rise)
      read_times.push_back($realtime);

  function automatic void judge_read_path();
    foreach (read_times[index]) begin
      if (read_times[index] == request_time)
        request_changes++;
      else
        note_change("access_status or access_read_data", read_times[index]);
    end
    read_times.delete();
  endfunction

  always @(posedge clk) judge_read_path();

  // RESPONSE COLLECTION
  // ring_out is sampled at the falling edge of ring_clk, half a cycle after
  // the node's output register changes.
  logic [6:0][7:0] response_frame = '0;
  int              response_count = 0;
  bit              response_ready = 1'b0;
  longint          response_cycle = 0;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (response_count == 0)
        response_cycle = ring_cycle;
      response_frame[response_count] = ring_out_data;
      response_count++;
      if (response_count == 7) begin
        response_count = 0;
        response_ready = 1'b1;
      end
    end else begin
      response_count = 0;
    end
  end

  // RESPONSE TIME
  // Both ends are taken at the falling edge of ring_clk before the rising
  // edge at which the byte is on the port, so the difference of ring_cycle is
  // the number of ring_clk cycles between those rising edges. The phase is
  // that of the rising edge with the request's last byte, after an edge of
  // clk, in bins of a sixteenth of the clk period.
  int                     timed_requests [int];
  logic [PHASE_BINS-1:0]  phase_map [int];

  function automatic void note_response_time(input int cycles, input realtime phase);
    if (!timed_requests.exists(cycles)) begin
      timed_requests[cycles] = 0;
      phase_map[cycles] = '0;
    end
    timed_requests[cycles]++;
    phase_map[cycles][int'($floor(phase * PHASE_BINS / clk_period))] = 1'b1;
  endfunction

  function automatic string map_text(input logic [PHASE_BINS-1:0] map);
    string text = "";
    for (int bin = 0; bin < PHASE_BINS; bin++)
      text = {text, map[bin] ? "#" : "."};
    return text;
  endfunction

  // RING TRANSFER
  int unsigned bad_answers = 0;
  longint      longest_latency = 0;
  string       case_name = "start";

  function automatic void bad(string what);
    bad_answers++;
    if (bad_answers <= SHOWN)
      $display("reset_phase_tb: at %0.2f ps, %0s: %0s", $realtime, case_name, what);
  endfunction

  // Sends one request and waits RESPONSE_WAIT ring cycles at most for its
  // response. A response of the wrong form counts as bad and as missing.
  // Only requests that no reset strikes are timed.
  task automatic transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output bit got, output int status, output logic [31:0] read_data,
                          input bit timed = 1'b1);
    logic [6:0][7:0] frame;
    longint first;
    longint last;
    realtime phase;

    frame[0] = {7'd0, write};
    frame[1] = 8'd0;
    frame[2] = address;
    frame[3] = data[31:24];
    frame[4] = data[23:16];
    frame[5] = data[15:8];
    frame[6] = data[7:0];
    response_ready = 1'b0;
    got = 1'b0;
    status = -1;
    read_data = 32'h0;

    for (int index = 0; index < 7; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[index];
      if (index == 0)
        first = ring_cycle;
    end
    last = ring_cycle;
    phase = clk_phase($realtime + RING_PERIOD / 2.0);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;

    while (!response_ready && ring_cycle - first < RESPONSE_WAIT)
      @(negedge ring_clk);
    if (!response_ready)
      return;
    response_ready = 1'b0;

    status = int'(response_frame[0][5:4]);
    read_data = {response_frame[3], response_frame[4], response_frame[5], response_frame[6]};
    if (response_frame[0] !== {1'b1, 1'b0, response_frame[0][5:4], 3'b000, write}
        || response_frame[1] !== 8'h00 || response_frame[2] !== address) begin
      bad($sformatf("response %02h %02h %02h to a %0s of 0x%02h", response_frame[0], response_frame[1],
                    response_frame[2], write ? "write" : "read", address));
      return;
    end
    got = 1'b1;
    if (ring_cycle - first > longest_latency)
      longest_latency = ring_cycle - first;
    if (timed)
      note_response_time(int'(response_cycle - last), phase);
  endtask

  // An access outside the strike must be answered with status 0.
  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string name);
    bit got;
    int status;
    logic [31:0] data;
    transfer(1'b0, address, 32'h0, got, status, data);
    if (!got)
      bad($sformatf("no response to a read of %0s", name));
    else if (status != STATUS_OK || data !== expected)
      bad($sformatf("read of %0s answered with status %0d and 0x%08h, expected status 0 and 0x%08h",
                    name, status, data, expected));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input string name);
    bit got;
    int status;
    logic [31:0] echo;
    transfer(1'b1, address, data, got, status, echo);
    if (!got)
      bad($sformatf("no response to a write of %0s", name));
    else if (status != STATUS_OK || echo !== data)
      bad($sformatf("write of 0x%08h to %0s answered with status %0d and 0x%08h", data, name, status, echo));
  endtask

  // RESETS
  // Both pins fall at a rising edge of clk, so that only the pins of the
  // strikes fall between edges.
  task automatic restore();
    @(posedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (4) @(negedge ring_clk);
  endtask

  // STRIKE
  // The pin falls strike_delay after the edge at which access rose and is
  // held low for the minimum length of its reset.
  bit      strike_armed = 1'b0;
  bit      strike_busy = 1'b0;
  bit      strike_core = 1'b0;
  realtime strike_delay = 0.0;

  always @(posedge dut.u_ring_bridge.access) begin
    if (strike_armed) begin
      strike_armed = 1'b0;
      strike_busy = 1'b1;
      #(strike_delay);
      if (strike_core) begin
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end else begin
        ring_rst_n = 1'b0;
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      strike_busy = 1'b0;
    end
  end

  // CASES
  int unsigned cases = 0;

  task automatic run_case(input case_kind_t kind, input int percent, input realtime ring_phase);
    bit          write;
    logic [31:0] data;
    bit          got;
    int          status;
    logic [31:0] answer;
    bit          done;

    case_name = $sformatf("%0s at %0d%%", CASE_NAMES[kind], percent);
    set_ring_phase(ring_phase);
    restore();

    // known state
    case (kind)
      RING_WRITE: expect_read(ADDR_COARSE_START, {16'h0, COARSE_START_RESET}, "COARSE_START");
      RING_READ, CORE_READ: expect_write(ADDR_COARSE_START, HELD_VALUE, "COARSE_START");
      CORE_WRITE: expect_write(ADDR_COARSE_STEP, STEP_VALUE, "COARSE_STEP");
      default: ;
    endcase

    // request under the strike
    write = (kind == RING_WRITE || kind == CORE_WRITE);
    data = write ? WRITE_VALUE : 32'h0;
    strike_core = (kind == CORE_READ || kind == CORE_WRITE);
    strike_delay = clk_period * percent / 100.0;
    strike_armed = 1'b1;
    transfer(write, ADDR_COARSE_START, data, got, status, answer, 1'b0);
    if (strike_armed) begin
      strike_armed = 1'b0;
      bad("the request never raised access");
      return;
    end
    wait (!strike_busy);
    repeat (4) @(negedge ring_clk);

    // response
    if (got)
      $display("reset_phase_tb: %0s, answered with status %0d and 0x%08h", case_name, status, answer);
    else
      $display("reset_phase_tb: %0s, no response", case_name);
    if (!got) begin
      if (strike_core)
        bad("no response, although the ring was not reset");
    end else if (status == STATUS_OK) begin
      if (write && answer !== data)
        bad($sformatf("write answered with status 0 and 0x%08h, not the data sent", answer));
      else if (!write && answer !== HELD_VALUE)
        bad($sformatf("read answered with status 0 and 0x%08h, expected 0x%08h", answer, HELD_VALUE));
    end else if (status == STATUS_IN_RESET && strike_core) begin
      if (!write && answer !== 32'h0)
        bad($sformatf("read answered with status 1 and 0x%08h, expected zero", answer));
      else if (write && answer !== data)
        bad($sformatf("write answered with status 1 and 0x%08h, not the data sent", answer));
    end else begin
      bad($sformatf("answered with status %0d and 0x%08h", status, answer));
    end

    // registers afterwards
    // A write that was answered with status 0 must have been done.
    case (kind)
      RING_WRITE: begin
        done = got && status == STATUS_OK;
        transfer(1'b0, ADDR_COARSE_START, 32'h0, got, status, answer);
        if (!got)
          bad("no response to the read of COARSE_START after the ring reset");
        else if (status != STATUS_OK || (answer !== {16'h0, COARSE_START_RESET} && answer !== WRITE_VALUE)
                 || (done && answer !== WRITE_VALUE))
          bad($sformatf("COARSE_START reads status %0d and 0x%08h after the ring reset", status, answer));
        else
          $display("reset_phase_tb: %0s, COARSE_START reads 0x%08h afterwards", case_name, answer);
      end
      RING_READ: expect_read(ADDR_COARSE_START, HELD_VALUE, "COARSE_START after the ring reset");
      CORE_READ, CORE_WRITE: begin
        expect_read(ADDR_CONTROL, 32'h1, "CONTROL after the core reset");
        expect_read(ADDR_COARSE_START, {16'h0, COARSE_START_RESET}, "COARSE_START after the core reset");
        expect_read(ADDR_COARSE_STEP, {16'h0, COARSE_STEP_RESET}, "COARSE_STEP after the core reset");
        expect_read(ADDR_FINE_STEP, {16'h0, FINE_STEP_RESET}, "FINE_STEP after the core reset");
        expect_read(ADDR_HYP_ENABLE, ENABLE_LOW_FIELD, "HYP_ENABLE after the core reset");
        if (HIGH_PRESENT)
          expect_read(ADDR_HYP_ENABLE_HIGH, ENABLE_HIGH_FIELD, "HYP_ENABLE_HIGH after the core reset");
      end
      default: ;
    endcase
    cases++;
  endtask

  // RESPONSE TIME SWEEP
  // A write and a read of COARSE_STEP at each ring phase, without resets.
  task automatic sweep_step(input int step);
    logic [31:0] value;
    case_name = $sformatf("sweep step %0d", step);
    value = STEP_VALUE + step;
    set_ring_phase((step + 0.5) * clk_period / SWEEP_STEPS);
    expect_write(ADDR_COARSE_STEP, value, "COARSE_STEP");
    expect_read(ADDR_COARSE_STEP, value, "COARSE_STEP");
  endtask

  // RUN
  initial begin
    int index;
    int fastest;
    int slowest;
    int timed;
    logic [PHASE_BINS-1:0] coverage;

    set_ring_phase(0.5 * clk_period / CASE_COUNT);
    restore();
    index = 0;
    for (int kind = RING_WRITE; kind <= CORE_WRITE; kind++)
      foreach (PHASES[percent]) begin
        run_case(case_kind_t'(kind), PHASES[percent], (index + 0.5) * clk_period / CASE_COUNT);
        index++;
      end
    for (int step = 0; step < SWEEP_STEPS; step++)
      sweep_step(step);
    @(posedge clk);
    @(negedge clk);
    judge_read_path();

    // summary
    fastest = 0;
    slowest = 0;
    timed = 0;
    coverage = '0;
    foreach (timed_requests[cycles]) begin
      $display("reset_phase_tb: %0d ring cycles for %0d requests, phase bins %0s", cycles, timed_requests[cycles],
               map_text(phase_map[cycles]));
      if (timed == 0 || cycles < fastest)
        fastest = cycles;
      if (timed == 0 || cycles > slowest)
        slowest = cycles;
      timed += timed_requests[cycles];
      coverage |= phase_map[cycles];
    end
    $display("reset_phase_tb: longest response %0d of %0d ring cycles, %0d read path changes with a new request",
             longest_latency, RESPONSE_WAIT, request_changes);
    $display("reset_phase_tb: response time %0d to %0d ring cycles over %0d requests in %0d of %0d phase bins",
             fastest, slowest, timed, $countones(coverage), PHASE_BINS);
    $display("reset_phase_tb: %0d cases, %0d changes between edges, %0d bad answers", cases, between_edges, bad_answers);
    $finish;
  end

  // A run that hangs ends without its summary.
  initial begin
    #(200_000_000.0);
    $display("reset_phase_tb: stopped after 200 us");
    $finish;
  end

endmodule
