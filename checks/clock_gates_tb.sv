// Harness that counts the edges of the core's clock gates through reset, idle, coefficient loads and a window.
`timescale 1ns/1ps

module clock_gates_tb;

  import ske_tb_pkg::*;

  localparam int  H             = ske_pkg::HYPS_PER_TILE;
  localparam int  GATES         = HYPS + 8;     // gate g < HYPS is hypothesis g, then one magnitude unit a tile
  localparam real CLK_PERIOD    = 0.625;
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

  // Each load writes one word into every bank.
  localparam int  WORDS_PER_BANK = 1;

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

  // GROUP GATES
  // Gate g < HYPS is the coefficient bank of hypothesis g, then come the
  // coefficient input gate and the report gate of each tile, then the top's.
  localparam int BANK      = 0;
  localparam int INPUT     = 1;
  localparam int REPORT    = 2;
  localparam int GENERATOR = 3;
  localparam int SPINE     = 4;
  localparam int SCORE     = 5;
  localparam int TRACK     = 6;
  localparam int PASS      = 7;
  localparam int RESULT    = 8;
  localparam int DIVIDER   = 9;
  localparam int HIGH      = 10;
  localparam int GROUPS    = 11;

  localparam int INPUT_GATE  = HYPS;
  localparam int REPORT_GATE = HYPS + 8;
  localparam int TOP_GATE    = HYPS + 16;
  localparam int PASS_GATE   = TOP_GATE + 6;
  localparam int RESULT_GATE = TOP_GATE + 7;
  localparam int GROUP_GATES = TOP_GATE + 9;

  logic [GROUP_GATES-1:0] group_clk;
  logic [7:0]             last_taken;
  logic [7:0]             report_valid;

  for (genvar h = 0; h < H; h++) begin : gen_bank_clocks
    assign group_clk[0 * H + h] = dut.u_tile_0.gen_hyp[h].u_hypothesis.bank_clk;
    assign group_clk[1 * H + h] = dut.u_tile_1.gen_hyp[h].u_hypothesis.bank_clk;
    assign group_clk[2 * H + h] = dut.u_tile_2.gen_hyp[h].u_hypothesis.bank_clk;
    assign group_clk[3 * H + h] = dut.u_tile_3.gen_hyp[h].u_hypothesis.bank_clk;
    assign group_clk[4 * H + h] = dut.u_tile_4.gen_hyp[h].u_hypothesis.bank_clk;
    assign group_clk[5 * H + h] = dut.u_tile_5.gen_hyp[h].u_hypothesis.bank_clk;
    assign group_clk[6 * H + h] = dut.u_tile_6.gen_hyp[h].u_hypothesis.bank_clk;
    assign group_clk[7 * H + h] = dut.u_tile_7.gen_hyp[h].u_hypothesis.bank_clk;
  end

  assign group_clk[INPUT_GATE + 0] = dut.u_tile_0.u_front.coef_clk;
  assign group_clk[INPUT_GATE + 1] = dut.u_tile_1.u_front.coef_clk;
  assign group_clk[INPUT_GATE + 2] = dut.u_tile_2.u_front.coef_clk;
  assign group_clk[INPUT_GATE + 3] = dut.u_tile_3.u_front.coef_clk;
  assign group_clk[INPUT_GATE + 4] = dut.u_tile_4.u_front.coef_clk;
  assign group_clk[INPUT_GATE + 5] = dut.u_tile_5.u_front.coef_clk;
  assign group_clk[INPUT_GATE + 6] = dut.u_tile_6.u_front.coef_clk;
  assign group_clk[INPUT_GATE + 7] = dut.u_tile_7.u_front.coef_clk;

  assign group_clk[REPORT_GATE + 0] = dut.u_tile_0.u_report.gated_clk;
  assign group_clk[REPORT_GATE + 1] = dut.u_tile_1.u_report.gated_clk;
  assign group_clk[REPORT_GATE + 2] = dut.u_tile_2.u_report.gated_clk;
  assign group_clk[REPORT_GATE + 3] = dut.u_tile_3.u_report.gated_clk;
  assign group_clk[REPORT_GATE + 4] = dut.u_tile_4.u_report.gated_clk;
  assign group_clk[REPORT_GATE + 5] = dut.u_tile_5.u_report.gated_clk;
  assign group_clk[REPORT_GATE + 6] = dut.u_tile_6.u_report.gated_clk;
  assign group_clk[REPORT_GATE + 7] = dut.u_tile_7.u_report.gated_clk;

  assign group_clk[TOP_GATE + 0] = dut.u_coef_gen.gated_clk;
  assign group_clk[TOP_GATE + 1] = dut.u_spine.centre_coef_clk;
  assign group_clk[TOP_GATE + 2] = dut.u_spine.west_coef_clk;
  assign group_clk[TOP_GATE + 3] = dut.u_spine.east_coef_clk;
  assign group_clk[TOP_GATE + 4] = dut.u_search.score_clk;
  assign group_clk[TOP_GATE + 5] = dut.u_search.track_clk;
  assign group_clk[PASS_GATE]    = dut.u_search.pass_clk;
  assign group_clk[RESULT_GATE]  = dut.u_search.result_clk;
  assign group_clk[TOP_GATE + 8] = dut.u_search.u_divider.gated_clk;

  assign last_taken = {dut.u_tile_7.u_report.last_taken, dut.u_tile_6.u_report.last_taken,
                       dut.u_tile_5.u_report.last_taken, dut.u_tile_4.u_report.last_taken,
                       dut.u_tile_3.u_report.last_taken, dut.u_tile_2.u_report.last_taken,
                       dut.u_tile_1.u_report.last_taken, dut.u_tile_0.u_report.last_taken};
  assign report_valid = {dut.u_tile_7.u_report.score_valid, dut.u_tile_6.u_report.score_valid,
                         dut.u_tile_5.u_report.score_valid, dut.u_tile_4.u_report.score_valid,
                         dut.u_tile_3.u_report.score_valid, dut.u_tile_2.u_report.score_valid,
                         dut.u_tile_1.u_report.score_valid, dut.u_tile_0.u_report.score_valid};

  function automatic int group_of(int gate);
    if (gate < INPUT_GATE)
      return BANK;
    if (gate < REPORT_GATE)
      return INPUT;
    if (gate < TOP_GATE)
      return REPORT;
    case (gate - TOP_GATE)
      0:       return GENERATOR;
      1, 2, 3: return SPINE;
      4:       return SCORE;
      5:       return TRACK;
      6:       return PASS;
      7:       return RESULT;
      default: return DIVIDER;
    endcase
  endfunction

  function automatic string group_name(int group);
    string names [GROUPS] = '{"bank", "input", "report", "generator", "spine", "score", "track", "pass", "result", "divider",
                                 "high"};
    return names[group];
  endfunction

  function automatic string group_gate_name(int gate);
    string spines [3] = '{"centre", "west", "east"};
    case (group_of(gate))
      BANK:    return $sformatf("u_tile_%0d bank %0d", gate / H, gate % H);
      INPUT:   return $sformatf("u_tile_%0d coefficient input", gate - INPUT_GATE);
      REPORT:  return $sformatf("u_tile_%0d report", gate - REPORT_GATE);
      SPINE:   return $sformatf("spine %0s coefficient", spines[gate - TOP_GATE - 1]);
      DIVIDER: return "divider";
      default: return $sformatf("search %0s", group_name(group_of(gate)));
    endcase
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

  // GROUP PHASES
  // A phase changes only at a falling edge of clk, so every rising edge
  // belongs to one phase. The drain after the core reset counts in none.
  localparam int PHASE_OFF       = 0;
  localparam int PHASE_RESET     = 1;
  localparam int PHASE_IDLE      = 2;
  localparam int PHASE_SEARCH    = 3;
  localparam int PHASE_LOAD      = 4;
  localparam int PHASE_WINDOW    = 5;
  localparam int PHASE_FINE_LOAD = 6;
  localparam int PHASE_SETTLED   = 7;
  localparam int PHASES          = 8;

  function automatic string phase_name(int phase);
    string names [PHASES] = '{"", "reset", "idle", "the rest of the first search", "the load", "the window",
                              "the fine load", "the wait after the fine load"};
    return names[phase];
  endfunction

  // The search's state is read by its labels in the RTL. Code STATES
  // stands for an unknown state.
  localparam int STATES = 16;

  int    phase = PHASE_OFF;
  int    state_seen = 0;
  string state_names [STATES + 1];

  // The window phase ends when the search takes its fine base, and the fine
  // load when smp_ready rises again.
  always @(negedge clk) begin
    if ($isunknown(dut.u_search.state)) begin
      state_seen = STATES;
      state_names[STATES] = "unknown";
    end else begin
      state_seen = int'(dut.u_search.state);
      state_names[state_seen] = dut.u_search.state.name();
    end
    if (phase == PHASE_WINDOW && dut.u_search.state == dut.u_search.FINE_BASE)
      phase = PHASE_FINE_LOAD;
    else if (phase == PHASE_FINE_LOAD && smp_ready === 1'b1)
      phase = PHASE_SETTLED;
  end

  // SLOT STEPS
  // In the window each report gate is counted before the tile's last beat,
  // in its slot and after it. The slot runs from the edge that takes the
  // last beat's flag to the edge that clears the outputs after score H - 1.
  int slot_step [8];
  int slot_left [8];
  int slot_edges [8][3];

  // Score k of a tile leaves its register SCORE_DELAY + tile * H + k cycles
  // after the last beat, and the RTL holds that constant.
  function automatic int slot_length(int tile);
    return dut.u_tile_0.u_report.SCORE_DELAY + tile * H + H;
  endfunction

  for (genvar tile = 0; tile < 8; tile++) begin : gen_slot
    always @(negedge clk) begin
      if (slot_step[tile] == 1) begin
        slot_left[tile]--;
        if (slot_left[tile] == 1 && report_valid[tile] !== 1'b1) begin
          faults++;
          $display("clock_gates_tb: fault, u_tile_%0d sends no score in the last cycle of its slot", tile);
        end
        if (slot_left[tile] == 0) begin
          slot_step[tile] = 2;
          if (report_valid[tile] !== 1'b0) begin
            faults++;
            $display("clock_gates_tb: fault, u_tile_%0d holds its score outputs past its slot", tile);
          end
        end
      end else if (slot_step[tile] == 0 && phase == PHASE_WINDOW && last_taken[tile] === 1'b1) begin
        slot_step[tile] = 1;
        slot_left[tile] = slot_length(tile);
      end
    end
  end

  // GROUP EDGE COUNTS
  // The pass and result gates are also counted by the search state that
  // their edge ends, against the cycles spent in each state.
  int group_edges [PHASES][GROUP_GATES];
  int group_unknown [PHASES][GROUP_GATES];
  int state_cycles [STATES + 1];
  int pass_edges [STATES + 1];
  int result_edges [STATES + 1];

  for (genvar gate = 0; gate < GROUP_GATES; gate++) begin : gen_group_count
    logic previous = 1'b0;

    always @(group_clk[gate]) begin
      if (phase != PHASE_OFF) begin
        if ($isunknown(group_clk[gate])) begin
          group_unknown[phase][gate]++;
        end else if (group_clk[gate] && previous === 1'b0) begin
          group_edges[phase][gate]++;
          if (gate >= REPORT_GATE && gate < TOP_GATE && phase == PHASE_WINDOW)
            slot_edges[gate - REPORT_GATE][slot_step[gate - REPORT_GATE]]++;
          if (gate == PASS_GATE && phase != PHASE_RESET)
            pass_edges[state_seen]++;
          if (gate == RESULT_GATE && phase != PHASE_RESET)
            result_edges[state_seen]++;
        end
      end
      previous = group_clk[gate];
    end
  end

  always @(posedge clk) begin
    if (phase != PHASE_OFF && phase != PHASE_RESET)
      state_cycles[state_seen]++;
  end

  // HIGH BIT GATES
  // Gate 2h clocks the high bits of acc_a in hypothesis h and gate 2h + 1
  // those of acc_b. Their enables are the hypothesis gate's enable cut down,
  // so the hypothesis gates are counted by phase as well.
  localparam int HIGH_GATES = 2 * HYPS;

  logic [HIGH_GATES-1:0] high_clk;

  for (genvar h = 0; h < H; h++) begin : gen_high_clocks
    assign high_clk[2 * (0 * H + h)]     = dut.u_tile_0.gen_hyp[h].u_hypothesis.high_a_clk;
    assign high_clk[2 * (0 * H + h) + 1] = dut.u_tile_0.gen_hyp[h].u_hypothesis.high_b_clk;
    assign high_clk[2 * (1 * H + h)]     = dut.u_tile_1.gen_hyp[h].u_hypothesis.high_a_clk;
    assign high_clk[2 * (1 * H + h) + 1] = dut.u_tile_1.gen_hyp[h].u_hypothesis.high_b_clk;
    assign high_clk[2 * (2 * H + h)]     = dut.u_tile_2.gen_hyp[h].u_hypothesis.high_a_clk;
    assign high_clk[2 * (2 * H + h) + 1] = dut.u_tile_2.gen_hyp[h].u_hypothesis.high_b_clk;
    assign high_clk[2 * (3 * H + h)]     = dut.u_tile_3.gen_hyp[h].u_hypothesis.high_a_clk;
    assign high_clk[2 * (3 * H + h) + 1] = dut.u_tile_3.gen_hyp[h].u_hypothesis.high_b_clk;
    assign high_clk[2 * (4 * H + h)]     = dut.u_tile_4.gen_hyp[h].u_hypothesis.high_a_clk;
    assign high_clk[2 * (4 * H + h) + 1] = dut.u_tile_4.gen_hyp[h].u_hypothesis.high_b_clk;
    assign high_clk[2 * (5 * H + h)]     = dut.u_tile_5.gen_hyp[h].u_hypothesis.high_a_clk;
    assign high_clk[2 * (5 * H + h) + 1] = dut.u_tile_5.gen_hyp[h].u_hypothesis.high_b_clk;
    assign high_clk[2 * (6 * H + h)]     = dut.u_tile_6.gen_hyp[h].u_hypothesis.high_a_clk;
    assign high_clk[2 * (6 * H + h) + 1] = dut.u_tile_6.gen_hyp[h].u_hypothesis.high_b_clk;
    assign high_clk[2 * (7 * H + h)]     = dut.u_tile_7.gen_hyp[h].u_hypothesis.high_a_clk;
    assign high_clk[2 * (7 * H + h) + 1] = dut.u_tile_7.gen_hyp[h].u_hypothesis.high_b_clk;
  end

  function automatic string high_gate_name(int gate);
    return $sformatf("u_tile_%0d high %0s %0d", gate / (2 * H), (gate % 2) ? "b" : "a", (gate / 2) % H);
  endfunction

  int high_edges [PHASES][HIGH_GATES];
  int high_unknown [PHASES][HIGH_GATES];
  int hypothesis_edges [PHASES][HYPS];

  for (genvar gate = 0; gate < HIGH_GATES; gate++) begin : gen_high_count
    logic previous = 1'b0;

    always @(high_clk[gate]) begin
      if (phase != PHASE_OFF) begin
        if ($isunknown(high_clk[gate]))
          high_unknown[phase][gate]++;
        else if (high_clk[gate] && previous === 1'b0)
          high_edges[phase][gate]++;
      end
      previous = high_clk[gate];
    end
  end

  // HIGH GATE REFERENCE
  // At each edge of its hypothesis gate a high gate must open in reset, at a
  // restart, and when the term can wrap the low bits. A term from
  // -2^(LOW-3) to 2^(LOW-3) - 1 wraps them only from their top eighth when it
  // is zero or more and from their bottom eighth when it is negative. Any
  // larger term can wrap them from anywhere.
  localparam int A_LOW = 20;
  localparam int B_LOW = 21;

  typedef struct packed {
    logic               reset_n;
    logic               restart;
    logic signed [19:0] tone_a;
    logic signed [39:0] acc_a;
    logic signed [20:0] tone_b;
    logic signed [39:0] acc_b;
  } accumulator_view_t;

  accumulator_view_t accumulator [HYPS];

  `define ACCUMULATOR_VIEW(hypothesis) \
    {hypothesis.rst_n, hypothesis.acc_restart, hypothesis.tone_a, hypothesis.acc_a, hypothesis.tone_b, hypothesis.acc_b}

  for (genvar h = 0; h < H; h++) begin : gen_accumulator_views
    assign accumulator[0 * H + h] = `ACCUMULATOR_VIEW(dut.u_tile_0.gen_hyp[h].u_hypothesis);
    assign accumulator[1 * H + h] = `ACCUMULATOR_VIEW(dut.u_tile_1.gen_hyp[h].u_hypothesis);
    assign accumulator[2 * H + h] = `ACCUMULATOR_VIEW(dut.u_tile_2.gen_hyp[h].u_hypothesis);
    assign accumulator[3 * H + h] = `ACCUMULATOR_VIEW(dut.u_tile_3.gen_hyp[h].u_hypothesis);
    assign accumulator[4 * H + h] = `ACCUMULATOR_VIEW(dut.u_tile_4.gen_hyp[h].u_hypothesis);
    assign accumulator[5 * H + h] = `ACCUMULATOR_VIEW(dut.u_tile_5.gen_hyp[h].u_hypothesis);
    assign accumulator[6 * H + h] = `ACCUMULATOR_VIEW(dut.u_tile_6.gen_hyp[h].u_hypothesis);
    assign accumulator[7 * H + h] = `ACCUMULATOR_VIEW(dut.u_tile_7.gen_hyp[h].u_hypothesis);
  end

  `undef ACCUMULATOR_VIEW

  function automatic bit can_wrap(input longint term, input longint sum, input int low);
    longint eighth;
    longint low_bits;
    eighth = longint'(1) << (low - 3);
    low_bits = sum & ((longint'(1) << low) - 1);
    if (term < -eighth || term >= eighth)
      return 1'b1;
    return (term >= 0) ? low_bits >= 7 * eighth : low_bits < eighth;
  endfunction

  function automatic bit high_moves(input longint term, input longint sum, input int low);
    return ((sum + term) >>> low) != (sum >>> low);
  endfunction

  int reference_edges [PHASES][HIGH_GATES];
  int reference_unknown = 0;
  int window_moves [2];
  int moves_shut = 0;

  // The view is read as the hypothesis gate rises, before any register of
  // the hypothesis takes its new value. The sums also give the edges at
  // which the high bits must move, and the gate must be open at each.
  task automatic count_reference(input int hypothesis, input accumulator_view_t view);
    bit open [2];
    bit moves [2];
    if (view.reset_n === 1'b0 || view.restart === 1'b1) begin
      open = '{1'b1, 1'b1};
      moves = '{1'b0, 1'b0};
    end else if ($isunknown(view)) begin
      reference_unknown++;
      return;
    end else begin
      open[0] = can_wrap(view.tone_a, view.acc_a, A_LOW);
      open[1] = can_wrap(view.tone_b, view.acc_b, B_LOW);
      moves[0] = high_moves(view.tone_a, view.acc_a, A_LOW);
      moves[1] = high_moves(view.tone_b, view.acc_b, B_LOW);
    end

    for (int side = 0; side < 2; side++) begin
      reference_edges[phase][2 * hypothesis + side] += open[side];
      if (phase == PHASE_WINDOW)
        window_moves[side] += moves[side];
      if (moves[side] && !open[side])
        moves_shut++;
    end
  endtask

  for (genvar gate = 0; gate < HYPS; gate++) begin : gen_hypothesis_phase_count
    logic previous = 1'b0;

    always @(gated_clk[gate]) begin
      if (phase != PHASE_OFF && gated_clk[gate] === 1'b1 && previous === 1'b0) begin
        hypothesis_edges[phase][gate]++;
        count_reference(gate, accumulator[gate]);
      end
      previous = gated_clk[gate];
    end
  end

  // GROUP BOUNDS
  // In reset only the gates whose registers are reset or loaded there are
  // judged. A load sends one word to each hypothesis, and every word passes
  // the spine and the input register of every tile. The generator passes
  // one edge as each word enters its first stage and three more until the
  // last word's valid has fallen. Scores return one a cycle, so the score
  // stages stay busy two edges past the last one. A division takes its
  // start edge, one edge a quotient bit and the edge that clears done. The
  // pass and result gates are judged by state.
  function automatic bit reset_judged(int group);
    return group inside {BANK, INPUT, REPORT, GENERATOR, RESULT, DIVIDER, HIGH};
  endfunction

  function automatic bit bounded(input int phase, input int gate, output int low, output int high);
    int group;
    group = group_of(gate);
    low = 0;
    high = 0;
    case (phase)
      PHASE_RESET: begin
        low = RESET_CYCLES - RESET_REACH;
        high = low;
        return reset_judged(group);
      end
      PHASE_IDLE, PHASE_SETTLED: begin
        return 1'b1;
      end
      PHASE_SEARCH: begin
        low = dut.u_search.u_divider.QUOTIENT_WIDTH + 2;
        high = low;
        return group == DIVIDER;
      end
      PHASE_LOAD, PHASE_FINE_LOAD: begin
        case (group)
          BANK:        begin low = 1;        high = WORDS_PER_BANK; end
          INPUT, SPINE: begin low = HYPS;    high = HYPS;           end
          GENERATOR:   begin low = HYPS + 3; high = HYPS + 3;       end
          TRACK:       begin low = 1;        high = 1;              end
          default:     ;
        endcase
        return group != PASS;
      end
      PHASE_WINDOW: begin
        case (group)
          SCORE:   begin low = HYPS + 2; high = HYPS + 2; end
          TRACK:   begin low = HYPS;     high = HYPS;     end
          default: ;
        endcase
        return !(group inside {REPORT, RESULT});
      end
      default: begin
        return 1'b0;
      end
    endcase
  endfunction

  function automatic bit state_open(int gate, int state);
    bit window;
    bit scores;
    bit fit_sum;
    window  = (state == int'(dut.u_search.WINDOW));
    scores  = (state == int'(dut.u_search.SCORES));
    fit_sum = (state == int'(dut.u_search.FIT_SUM));
    if (gate == PASS_GATE)
      return !(window || scores || fit_sum);
    return scores || fit_sum;
  endfunction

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
  int group_good [GROUPS];
  int group_total [GROUPS];
  int group_reported = 0;

  task automatic report_gate(input string phase, input int gate);
    if (reported < 10)
      $display("clock_gates_tb: in %0s, %0s passed %0d edges, %0d unknown", phase, gate_name(gate), edges[gate], unknown[gate]);
    reported++;
  endtask

  task automatic report_group_gate(input string text);
    if (group_reported < 10)
      $display("clock_gates_tb: in %0s", text);
    group_reported++;
  endtask

  task automatic judge_group_gate(input int gate);
    int  low;
    int  high;
    int  tile;
    bit  good;
    good = 1'b1;

    for (int phase = PHASE_RESET; phase < PHASES; phase++) begin
      if (bounded(phase, gate, low, high)) begin
        if (group_edges[phase][gate] < low || group_edges[phase][gate] > high) begin
          good = 1'b0;
          report_group_gate($sformatf("%0s, %0s passed %0d edges, bounds %0d to %0d", phase_name(phase),
                                      group_gate_name(gate), group_edges[phase][gate], low, high));
        end
      end
      if ((phase != PHASE_RESET || reset_judged(group_of(gate))) && group_unknown[phase][gate] != 0) begin
        good = 1'b0;
        report_group_gate($sformatf("%0s, %0s went unknown %0d times", phase_name(phase),
                                    group_gate_name(gate), group_unknown[phase][gate]));
      end
    end

    if (group_of(gate) == REPORT) begin
      tile = gate - REPORT_GATE;
      if (slot_edges[tile][0] != 0 || slot_edges[tile][1] != slot_length(tile) || slot_edges[tile][2] != 0
          || slot_step[tile] != 2) begin
        good = 1'b0;
        report_group_gate($sformatf("the window, %0s passed %0d edges before the last beat, %0d of %0d in its slot and %0d after it",
                                    group_gate_name(gate), slot_edges[tile][0], slot_edges[tile][1],
                                    slot_length(tile), slot_edges[tile][2]));
      end
    end

    if (gate == PASS_GATE || gate == RESULT_GATE) begin
      for (int state = 0; state < STATES; state++) begin
        int passed;
        passed = (gate == PASS_GATE) ? pass_edges[state] : result_edges[state];
        if (passed != (state_open(gate, state) ? state_cycles[state] : 0)) begin
          good = 1'b0;
          report_group_gate($sformatf("state %0s, %0s passed %0d edges in %0d cycles, expected %0s",
                                      state_names[state], group_gate_name(gate), passed, state_cycles[state],
                                      state_open(gate, state) ? "all" : "none"));
        end
      end
    end

    group_total[group_of(gate)]++;
    if (good)
      group_good[group_of(gate)]++;
  endtask

  // A high gate passes every reset edge, none while idle and none in the
  // window for a disabled hypothesis. Otherwise it never passes more than
  // its hypothesis gate.
  int high_window [2];
  int hypothesis_window = 0;

  task automatic judge_high_gate(input int gate, input bit shut);
    int  hypothesis;
    int  passed;
    int  limit;
    bit  good;
    hypothesis = gate / 2;
    good = 1'b1;

    for (int phase = PHASE_RESET; phase < PHASES; phase++) begin
      passed = high_edges[phase][gate];
      case (phase)
        PHASE_RESET:                limit = RESET_CYCLES - RESET_REACH;
        PHASE_IDLE, PHASE_SETTLED:  limit = 0;
        PHASE_WINDOW:               limit = shut ? 0 : hypothesis_edges[phase][hypothesis];
        default:                    limit = hypothesis_edges[phase][hypothesis];
      endcase
      if (passed > limit || (phase == PHASE_RESET && passed != limit)) begin
        good = 1'b0;
        report_group_gate($sformatf("%0s, %0s passed %0d edges, %0s %0d", phase_name(phase), high_gate_name(gate),
                                    passed, (phase == PHASE_RESET) ? "expected" : "at most", limit));
      end
      if (high_unknown[phase][gate] != 0) begin
        good = 1'b0;
        report_group_gate($sformatf("%0s, %0s went unknown %0d times", phase_name(phase), high_gate_name(gate),
                                    high_unknown[phase][gate]));
      end
    end

    high_window[gate % 2] += high_edges[PHASE_WINDOW][gate];
    if (gate % 2 == 0)
      hypothesis_window += hypothesis_edges[PHASE_WINDOW][hypothesis];
    group_total[HIGH]++;
    if (good)
      group_good[HIGH]++;
  endtask

  // Every high gate must pass exactly its reference's edges in every phase.
  int high_exact = 0;
  int reference_window [2];

  task automatic judge_high_reference(input int gate);
    bit good;
    good = 1'b1;
    for (int phase = PHASE_RESET; phase < PHASES; phase++) begin
      if (high_edges[phase][gate] != reference_edges[phase][gate]) begin
        good = 1'b0;
        report_group_gate($sformatf("%0s, %0s passed %0d edges, reference %0d", phase_name(phase),
                                    high_gate_name(gate), high_edges[phase][gate], reference_edges[phase][gate]));
      end
    end
    reference_window[gate % 2] += reference_edges[PHASE_WINDOW][gate];
    if (good)
      high_exact++;
  endtask

  task automatic report_high_reference();
    $display("clock_gates_tb: high %0d of %0d gates at their reference in every phase, reference a %0d and b %0d edges in the window, high bits moved on a %0d and b %0d, %0d moves with the gate shut, %0d unknown",
             high_exact, HIGH_GATES, reference_window[0], reference_window[1], window_moves[0], window_moves[1],
             moves_shut, reference_unknown);
  endtask

  // The high gates of each sum must together pass fewer window edges than
  // their hypothesis gates, or they save nothing.
  task automatic report_high_saving();
    real ratio;
    ratio = (hypothesis_window > 0) ? real'(high_window[0] + high_window[1]) / real'(2 * hypothesis_window) : 1.0;
    for (int side = 0; side < 2; side++) begin
      if (high_window[side] >= hypothesis_window)
        $display("clock_gates_tb: in the window, the high %0s gates passed %0d of their hypothesis gates' %0d edges",
                 side ? "b" : "a", high_window[side], hypothesis_window);
    end
    $display("clock_gates_tb: high a %0d and high b %0d of %0d hypothesis edges in the window, ratio %.3f (%.1f%% saved)",
             high_window[0], high_window[1], hypothesis_window, ratio, 100.0 * (1.0 - ratio));
  endtask

  task automatic report_groups();
    string line;
    string unjudged [$];
    string list;
    line = "clock_gates_tb:";
    for (int group = 0; group < GROUPS; group++) begin
      line = {line, (group == 0) ? " " : ", ", $sformatf("%0s %0d of %0d", group_name(group), group_good[group], group_total[group])};
      if (!reset_judged(group))
        unjudged.push_back(group_name(group));
    end
    list = "";
    foreach (unjudged[index])
      list = {list, (index == 0) ? "" : (index == unjudged.size() - 1) ? " and " : ", ", unjudged[index]};
    $display("%0s gates in bounds (%0s not judged in reset)", line, list);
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
    phase = PHASE_RESET;
    repeat (RESET_CYCLES - RESET_REACH) @(posedge clk);
    @(negedge clk);
    stop_count();
    phase = PHASE_OFF;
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
    phase = PHASE_IDLE;
    repeat (IDLE_CYCLES) @(negedge clk);
    stop_count();
    phase = PHASE_SEARCH;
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
      phase = PHASE_LOAD;
      wait_ready("for the search with hypotheses disabled", ready);
    end

    start_count();
    phase = PHASE_WINDOW;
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

    // FINE LOAD AND AFTER
    // The window's scores start the fine pass. Its load is judged like the
    // coarse one, and then every group gate stays shut while the engine
    // waits for the fine window.
    if (ready && taken) begin
      for (int count = 0; phase != PHASE_SETTLED && count < WAIT_LIMIT; count++)
        @(negedge clk);
      if (phase == PHASE_SETTLED)
        repeat (IDLE_CYCLES) @(negedge clk);
      else begin
        faults++;
        $display("clock_gates_tb: fault, the fine pass was not loaded within %0d cycles", WAIT_LIMIT);
      end
    end
    phase = PHASE_OFF;

    // Every state of the search must be seen, or the pass and result gates
    // go partly unjudged.
    begin
      int states_seen;
      states_seen = 0;
      for (int state = 0; state < STATES; state++)
        states_seen += (state_cycles[state] != 0);
      if (states_seen != dut.u_search.state.num()) begin
        faults++;
        $display("clock_gates_tb: fault, the search was in %0d of its %0d states", states_seen, dut.u_search.state.num());
      end
    end
    if (state_cycles[STATES] != 0) begin
      faults++;
      $display("clock_gates_tb: fault, the search state was unknown for %0d cycles", state_cycles[STATES]);
    end

    for (int gate = 0; gate < GROUP_GATES; gate++)
      judge_group_gate(gate);
    for (int gate = 0; gate < HIGH_GATES; gate++)
      judge_high_gate(gate, disabled[gate / 2]);
    for (int gate = 0; gate < HIGH_GATES; gate++)
      judge_high_reference(gate);

    faults += failures;
    $display("clock_gates_tb: reset %0d of %0d gates open, drain %0d of %0d gates long (at most %0d edges), idle %0d of %0d gates open, window %0d of %0d disabled and %0d of %0d enabled hypothesis gates open, magnitude %0d of %0d gates open, %0d faults",
             reset_open, GATES, drain_long, GATES, drain_most, idle_open, GATES,
             disabled_open, disabled_count, enabled_open, enabled_count, magnitude_open, 8, faults);
    report_groups();
    report_high_saving();
    report_high_reference();
    $finish;
  end

endmodule
