// Harness that compares one hypothesis's accumulators with plain 40-bit sums of its terms.
`timescale 1ns/1ps

module accumulators_tb;

  localparam real CLK_PERIOD    = 0.625;
  localparam int  RESET_CYCLES  = 4;
  localparam int  RUN_CYCLES    = 4000;         // a seed
  localparam int  FIRST_SEED    = 1;
  localparam int  SEEDS         = 4;
  localparam int  REPORT_LIMIT  = 5;
  localparam int  A_LOW         = 20;
  localparam int  B_LOW         = 21;

  // Taps 3 to 0. With mixed signs one window can drive its even and odd
  // samples to opposite limits, which the lag term needs for its largest
  // values of both signs.
  localparam logic [31:0] TAPS    = 32'h7f_80_7f_7f;
  localparam logic [1:0]  I_DELAY = 2'd2;

  // PORTS
  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               scan_en = 1'b0;
  logic               coef_write = 1'b0;
  logic [34:0]        coef_word = '0;
  logic               pipe_busy = 1'b0;
  logic [4:0][7:0]    q_window = '0;
  logic               qf_valid = 1'b0;
  logic               qf_first = 1'b0;
  logic [3:0][15:0]   i_square_diff = '0;
  logic [3:0][15:0]   i_lag_diff = '0;
  logic               late_valid = 1'b0;
  logic               late_first = 1'b0;
  logic               enabled;
  logic signed [39:0] acc_a;
  logic signed [39:0] acc_b;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  ske_hypothesis dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .coef_write    (coef_write),
    .coef_word     (coef_word),
    .pipe_busy     (pipe_busy),
    .q_window      (q_window),
    .qf_valid      (qf_valid),
    .qf_first      (qf_first),
    .i_square_diff (i_square_diff),
    .i_lag_diff    (i_lag_diff),
    .late_valid    (late_valid),
    .late_first    (late_first),
    .enabled       (enabled),
    .acc_a         (acc_a),
    .acc_b         (acc_b)
  );

  // RANDOM WORDS
  // A counter through a mixing function, so that every seed gives the same
  // stimulus on any simulator.
  logic [31:0] random_state;

  function automatic logic [31:0] mix(input logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    return value ^ (value >> 16);
  endfunction

  function logic [31:0] random_word();
    random_state = random_state + 32'h9e3779b9;
    return mix(random_state);
  endfunction

  function int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // REFERENCE SUMS
  logic [39:0] sum_a;
  logic [39:0] sum_b;
  logic [19:0] term_a;
  logic [20:0] term_b;
  int          seed;
  int          edges;
  int          edges_compared;
  int          high_a_edges;
  int          high_b_edges;
  int          large_a;
  int          large_b;
  int          middle_wraps_a;
  int          middle_wraps_b;
  int          mismatches;

  function automatic bit large_term(input logic [2:0] top);
    return top != 3'b000 && top != 3'b111;
  endfunction

  // A wrap moves the high bits. It starts in the middle when the low bits
  // lie outside the eighth that the gate watches for the term's sign.
  function automatic bit middle_wrap(input logic [39:0] sum, input logic [20:0] term, input int low);
    logic [21:0] mask;
    logic [21:0] low_sum;
    logic        sign;
    logic [2:0]  top;
    mask    = (22'd1 << low) - 1;
    low_sum = ({1'b0, sum[20:0]} & mask) + ({1'b0, term} & mask);
    sign    = term[low - 1];
    top     = 3'(sum >> (low - 3));
    return low_sum[low] != sign && top != {3{!sign}};
  endfunction

  always @(posedge dut.gated_clk) begin
    edges++;
    if (rst_n && !dut.acc_restart) begin
      if (large_term(dut.tone_a[A_LOW-1:A_LOW-3])) begin
        large_a++;
        middle_wraps_a += middle_wrap(sum_a, 21'(dut.tone_a), A_LOW);
      end
      if (large_term(dut.tone_b[B_LOW-1:B_LOW-3])) begin
        large_b++;
        middle_wraps_b += middle_wrap(sum_b, dut.tone_b, B_LOW);
      end
    end
    if (!rst_n || dut.acc_restart) begin
      sum_a <= '0;
      sum_b <= '0;
    end else begin
      sum_a <= sum_a + {{(40 - A_LOW){dut.tone_a[A_LOW-1]}}, dut.tone_a};
      sum_b <= sum_b + {{(40 - B_LOW){dut.tone_b[B_LOW-1]}}, dut.tone_b};
    end
    term_a <= dut.tone_a;
    term_b <= dut.tone_b;
  end

  always @(posedge dut.high_a_clk)
    high_a_edges++;

  always @(posedge dut.high_b_clk)
    high_b_edges++;

  always @(negedge clk) begin
    if (edges != edges_compared) begin
      edges_compared = edges;
      if (acc_a !== sum_a || acc_b !== sum_b || $isunknown({acc_a, acc_b})) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT)
          $display("accumulators_tb: mismatch, seed %0d edge %0d, acc_a %h (sum %h), acc_b %h (sum %h), terms %h %h",
                   seed, edges, acc_a, sum_a, acc_b, sum_b, term_a, term_b);
      end
    end
  end

  // BEAT PIPELINE
  // A beat enters at stage 2 with its Q window. Its flags reach the
  // hypothesis at stage 4 and 5, and the I terms at stage 6.
  logic [7:2] beat_valid = '0;
  logic [7:2] beat_first = '0;
  int         cycles_driven;

  function automatic logic [7:0] extreme(input bit positive);
    return positive ? 8'h7f : 8'h80;
  endfunction

  function logic [4:0][7:0] random_window();
    logic [4:0][7:0] samples;
    bit              positive;
    case (random_below(5))
      0: begin
        for (int k = 0; k < 5; k++)
          samples[k] = 8'(random_below(9) - 4);
      end
      1: begin
        for (int k = 0; k < 5; k++)
          samples[k] = random_word()[7:0];
      end
      2, 3: begin
        for (int k = 0; k < 5; k++)
          samples[k] = extreme(random_word()[0]);
      end
      default: begin
        // Even sample at a limit through the taps, odd sample at random
        positive = random_word()[0];
        for (int k = 0; k < 4; k++)
          samples[3 - k] = extreme(positive ^ TAPS[8 * k + 7]);
        samples[4] = extreme(random_word()[0]);
      end
    endcase
    return samples;
  endfunction

  function logic [3:0][15:0] random_i_terms();
    logic [3:0][15:0] terms;
    int               mode;
    mode = random_below(4);
    for (int lane = 0; lane < 4; lane++) begin
      case (mode)
        0: terms[lane] = '0;
        1: terms[lane] = 16'(random_below(129) - 64);
        2: terms[lane] = random_word()[15:0];
        default: begin
          case (random_below(4))
            0: terms[lane] = 16'h7fff;
            1: terms[lane] = 16'h8000;
            2: terms[lane] = 16'hffff;
            default: terms[lane] = 16'h0000;
          endcase
        end
      endcase
    end
    return terms;
  endfunction

  // Invalid beats carry random data, which the hypothesis must not add.
  task automatic beat(input bit valid, input bit first);
    @(negedge clk);
    cycles_driven++;
    for (int stage = 7; stage > 2; stage--) begin
      beat_valid[stage] = beat_valid[stage - 1];
      beat_first[stage] = beat_first[stage - 1];
    end
    beat_valid[2] = valid;
    beat_first[2] = valid && first;
    q_window      = random_window();
    qf_valid      = beat_valid[4];
    qf_first      = beat_first[4];
    late_valid    = beat_valid[5];
    late_first    = beat_first[5];
    i_square_diff = random_i_terms();
    i_lag_diff    = random_i_terms();
    pipe_busy     = |beat_valid;
  endtask

  // WINDOWS
  // Most windows are short and restart the sums often. One in eight is long,
  // so that the high bits travel further. Gaps inside a window longer than
  // the pipeline close the hypothesis gate with the sums held.
  task automatic send_window();
    int beats;
    beats = (random_below(8) == 0) ? 200 + random_below(600) : 1 + random_below(40);
    for (int count = 0; count < beats; count++) begin
      if (count > 0 && random_below(10) == 0)
        repeat (1 + random_below(10)) beat(1'b0, 1'b0);
      beat(1'b1, count == 0);
    end
    if (random_below(3) != 0)
      repeat (random_below(12)) beat(1'b0, 1'b0);
  endtask

  task automatic run_seed(input int seed_value);
    int start_edges;
    int start_large_a;
    int start_large_b;
    int start_wraps_a;
    int start_wraps_b;
    int start_mismatches;

    seed = seed_value;
    random_state = mix(32'(seed_value));
    start_edges = edges;
    start_large_a = large_a;
    start_large_b = large_b;
    start_wraps_a = middle_wraps_a;
    start_wraps_b = middle_wraps_b;
    start_mismatches = mismatches;

    // RESET AND LOAD
    @(negedge clk);
    rst_n = 1'b0;
    beat_valid = '0;
    beat_first = '0;
    pipe_busy = 1'b0;
    qf_valid = 1'b0;
    late_valid = 1'b0;
    qf_first = 1'b0;
    late_first = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    coef_write = 1'b1;
    coef_word = {1'b1, I_DELAY, TAPS};
    @(negedge clk);
    coef_write = 1'b0;
    coef_word = '0;

    // RUN
    cycles_driven = 0;
    while (cycles_driven < RUN_CYCLES)
      send_window();
    repeat (8) beat(1'b0, 1'b0);

    $display("accumulators_tb: seed %0d, %0d edges, a %0d of %0d and b %0d of %0d large terms wrapped from the middle, %0d mismatches",
             seed, edges - start_edges, middle_wraps_a - start_wraps_a, large_a - start_large_a,
             middle_wraps_b - start_wraps_b, large_b - start_large_b, mismatches - start_mismatches);
  endtask

  initial begin
    for (int run = 0; run < SEEDS; run++)
      run_seed(FIRST_SEED + run);
    $display("accumulators_tb: %0d seeds from %0d, %0d edges, a %0d of %0d and b %0d of %0d large terms wrapped from the middle, high gates a %0d and b %0d of %0d edges, %0d mismatches",
             SEEDS, FIRST_SEED, edges, middle_wraps_a, large_a, middle_wraps_b, large_b,
             high_a_edges, high_b_edges, edges, mismatches);
    $finish;
  end

endmodule
