// Harness that compares every hypothesis's filtered Q and accumulators in one tile with the specification's formulas.
`timescale 1ns/1ps

module filter_taps_tb;

  localparam real CLK_PERIOD   = 0.625;
  localparam int  H            = ske_pkg::HYPS_PER_TILE;
  localparam int  TILE         = 2;
  localparam int  SWEEP        = 256;      // windows that step every tap through its 256 values
  localparam int  EXTRA        = 48;       // windows with extreme taps and a disabled hypothesis
  localparam int  SLOT_WAIT    = 170;      // cycles from the last beat past the tile's score slot
  localparam int  REPORT_LIMIT = 5;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        stream_valid = 1'b0;
  logic        stream_first = 1'b0;
  logic        stream_last = 1'b0;
  logic [15:0] stream_i = '0;
  logic [15:0] stream_q = '0;
  logic        coef_valid = 1'b0;
  logic [5:0]  coef_index = '0;
  logic [34:0] coef_data = '0;
  logic        score_valid;
  logic [5:0]  score_index;
  logic [31:0] score_data;
  logic [7:0]  scan_out;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  ske_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tile_id      (3'(TILE)),
    .stream_valid (stream_valid),
    .stream_first (stream_first),
    .stream_last  (stream_last),
    .stream_i     (stream_i),
    .stream_q     (stream_q),
    .coef_valid   (coef_valid),
    .coef_index   (coef_index),
    .coef_data    (coef_data),
    .score_valid  (score_valid),
    .score_index  (score_index),
    .score_data   (score_data),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // PROBES
  logic signed [9:0] probe_even [H];
  logic signed [9:0] probe_odd  [H];

  for (genvar h = 0; h < H; h++) begin : gen_probe
    assign probe_even[h] = dut.gen_hyp[h].u_hypothesis.qf_even;
    assign probe_odd[h]  = dut.gen_hyp[h].u_hypothesis.qf_odd;
  end

  // RANDOM WORDS
  // A counter through a mixing function, so that the stimulus is the same
  // on any simulator.
  logic [31:0] random_state = 32'h2545f491;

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

  // WINDOW UNDER TEST
  logic [7:0]      q_samples [$];
  logic [7:0]      i_samples [$];
  logic [3:0][7:0] taps      [H];
  logic [1:0]      i_delay   [H];
  logic            enable    [H];

  // REFERENCE
  int saturated_high;
  int saturated_low;

  function automatic int signed_byte(input logic [7:0] value);
    logic signed [7:0] word;
    word = value;
    return word;
  endfunction

  function automatic int filtered(input int h, input int n, input bit count);
    int y;
    y = 0;
    for (int k = 0; k < 4; k++) begin
      if (n - k >= 0) begin
        y += signed_byte(taps[h][k]) * signed_byte(q_samples[n - k]);
      end
    end
    y = (y + 32) >>> 6;
    if (y > 511) begin
      saturated_high += count;
      return 511;
    end
    if (y < -512) begin
      saturated_low += count;
      return -512;
    end
    return y;
  endfunction

  function automatic int scaled_i(input int h, input int n);
    if (n - int'(i_delay[h]) < 0) begin
      return 0;
    end
    return 2 * signed_byte(i_samples[n - int'(i_delay[h])]);
  endfunction

  // FIRST SUMMED SAMPLE
  // 0 sums every sample of a window; valid-mode sums (release 1.8) start at
  // sample 4, and samples 0 to 3 only fill the history.
  int sum_from = 0;

  function automatic void tone_sums(input int h, output longint sum_a, output longint sum_b);
    longint qf;
    longint qf_previous;
    longint scaled;
    longint scaled_previous;
    longint sign;
    sum_a = 0;
    sum_b = 0;
    qf_previous = 0;
    scaled_previous = 0;
    for (int n = 0; n < q_samples.size(); n++) begin
      qf     = filtered(h, n, 1'b1);
      scaled = scaled_i(h, n);
      sign   = (n % 2 == 0) ? 1 : -1;
      if (n >= sum_from) begin
        sum_a += sign * (scaled * scaled + qf * qf);
        sum_b += sign * (scaled * scaled_previous + qf * qf_previous);
      end
      qf_previous = qf;
      scaled_previous = scaled;
    end
  endfunction

  // BOOTH DIGITS SEEN
  // Digit d of a tap is -2 * t[2d + 1] + t[2d] + t[2d - 1], with t[-1] = 0,
  // so the lowest digit is never +2 and a tap has 19 digit values to see.
  localparam int DIGIT_BINS = H * 4 * 19;

  bit digit_seen [H][4][4][5];

  function automatic int booth_digit(input logic [7:0] tap, input int position);
    logic [8:0] extended;
    extended = {tap, 1'b0};
    return -2 * int'(extended[2 * position + 2]) + int'(extended[2 * position + 1]) + int'(extended[2 * position]);
  endfunction

  function automatic int digits_seen();
    int count;
    count = 0;
    for (int h = 0; h < H; h++)
      for (int k = 0; k < 4; k++)
        for (int position = 0; position < 4; position++)
          for (int value = 0; value < 5; value++)
            count += digit_seen[h][k][position][value];
    return count;
  endfunction

  // MONITORS
  int window_count;
  int sample_count;
  int qf_compared;
  int sums_compared;
  int disabled_held;
  int mismatches;
  int qf_beat;
  bit window_done;
  logic [39:0] held_a [H];
  logic [39:0] held_b [H];

  always @(negedge clk) begin
    if (rst_n && dut.qf_valid) begin
      qf_beat = dut.qf_first ? 0 : qf_beat + 1;
      for (int h = 0; h < H; h++) begin
        if (enable[h]) begin
          int expected_even;
          int expected_odd;
          expected_even = filtered(h, 2 * qf_beat, 1'b0);
          expected_odd  = filtered(h, 2 * qf_beat + 1, 1'b0);
          qf_compared += 2;
          if (probe_even[h] !== 10'(expected_even) || probe_odd[h] !== 10'(expected_odd)) begin
            mismatches++;
            if (mismatches <= REPORT_LIMIT)
              $display("filter_taps_tb: Qf mismatch, window %0d hypothesis %0d beat %0d, taps %h, Qf %0d %0d (expected %0d %0d)",
                       window_count, h, qf_beat, taps[h], probe_even[h], probe_odd[h], expected_even, expected_odd);
          end
        end
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n && dut.window_end) begin
      longint sum_a;
      longint sum_b;
      for (int h = 0; h < H; h++) begin
        if (enable[h]) begin
          tone_sums(h, sum_a, sum_b);
          sums_compared++;
          if (dut.acc_a[h] !== 40'(sum_a) || dut.acc_b[h] !== 40'(sum_b)) begin
            mismatches++;
            if (mismatches <= REPORT_LIMIT)
              $display("filter_taps_tb: sum mismatch, window %0d hypothesis %0d, taps %h, delay %0d, A %h (expected %h), B %h (expected %h)",
                       window_count, h, taps[h], i_delay[h], dut.acc_a[h], 40'(sum_a), dut.acc_b[h], 40'(sum_b));
          end
        end else begin
          disabled_held++;
          if (dut.acc_a[h] !== held_a[h] || dut.acc_b[h] !== held_b[h]) begin
            mismatches++;
            if (mismatches <= REPORT_LIMIT)
              $display("filter_taps_tb: disabled hypothesis %0d moved in window %0d, A %h (held %h), B %h (held %h)",
                       h, window_count, dut.acc_a[h], held_a[h], dut.acc_b[h], held_b[h]);
          end
        end
      end
      window_done = 1'b1;
    end
  end

  // STIMULUS
  function automatic logic [7:0] extreme(input bit positive);
    return positive ? 8'h7f : 8'h80;
  endfunction

  function automatic logic [7:0] random_sample(input int kind, input int n);
    case (kind)
      0: return random_word()[7:0];
      1: return extreme(random_word()[0]);
      2: return 8'(random_below(9) - 4);
      3: return (n / 6) % 2 == 0 ? 8'h80 : 8'h7f;        // runs at both limits
      default: return random_below(4) == 0 ? extreme(random_word()[0]) : random_word()[7:0];
    endcase
  endfunction

  // Tap k of hypothesis h steps through all 256 values over the sweep, each
  // by its own odd stride, so that the taps of a set vary against each other.
  function automatic logic [7:0] sweep_tap(input int window, input int h, input int k);
    return 8'(window * (2 * (7 * h + k) + 1) + 53 * h + 101 * k);
  endfunction

  function automatic logic [7:0] extreme_tap(input int window, input int h, input int k);
    case ((window + h) % 4)
      0: return 8'h80;
      1: return 8'h7f;
      2: return k % 2 == 0 ? 8'h80 : 8'h7f;
      default: return random_word()[0] ? 8'h80 : 8'h7f;
    endcase
  endfunction

  task automatic load_coefficients();
    for (int h = 0; h < H; h++) begin
      @(negedge clk);
      coef_valid = 1'b1;
      coef_index = 6'(TILE * H + h);
      coef_data  = {enable[h], i_delay[h], taps[h]};
    end
    @(negedge clk);
    coef_valid = 1'b0;
    coef_index = '0;
    coef_data  = '0;
    repeat (2) @(negedge clk);
  endtask

  task automatic send_window(input int beats, input int kind);
    q_samples.delete();
    i_samples.delete();
    for (int n = 0; n < 2 * beats; n++) begin
      q_samples.push_back(random_sample(kind, n));
      i_samples.push_back(random_sample((kind + 1) % 5, n));
    end
    for (int h = 0; h < H; h++) begin
      held_a[h] = dut.acc_a[h];
      held_b[h] = dut.acc_b[h];
    end
    window_done = 1'b0;
    for (int b = 0; b < beats; b++) begin
      if (b > 0 && random_below(8) == 0) begin
        @(negedge clk);
        stream_valid = 1'b0;
        stream_q     = random_word()[15:0];
        stream_i     = random_word()[15:0];
        repeat (random_below(3)) @(negedge clk);
      end
      @(negedge clk);
      stream_valid = 1'b1;
      stream_first = b == 0;
      stream_last  = b == beats - 1;
      stream_q     = {q_samples[2 * b + 1], q_samples[2 * b]};
      stream_i     = {i_samples[2 * b + 1], i_samples[2 * b]};
      sample_count += 2;
    end
    @(negedge clk);
    stream_valid = 1'b0;
    stream_first = 1'b0;
    stream_last  = 1'b0;
    repeat (SLOT_WAIT) @(negedge clk);
    if (!window_done) begin
      mismatches++;
      $display("filter_taps_tb: window %0d did not end", window_count);
    end
  endtask

  task automatic run_window(input int window, input bit sweep);
    for (int h = 0; h < H; h++) begin
      for (int k = 0; k < 4; k++)
        taps[h][k] = sweep ? sweep_tap(window, h, k) : extreme_tap(window, h, k);
      i_delay[h] = 2'(window + h);
      enable[h]  = sweep || (window % H != h);
      if (enable[h])
        for (int k = 0; k < 4; k++)
          for (int position = 0; position < 4; position++)
            digit_seen[h][k][position][booth_digit(taps[h][k], position) + 2] = 1'b1;
    end
    window_count = window;
    load_coefficients();
    send_window(sweep ? 4 + random_below(13) : 16 + random_below(24), random_below(5));
  endtask

  initial begin
    void'($value$plusargs("sum_from=%d", sum_from));
    for (int h = 0; h < H; h++)
      enable[h] = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    for (int window = 0; window < SWEEP + EXTRA; window++)
      run_window(window, window < SWEEP);
    $display("filter_taps_tb: sums from sample %0d", sum_from);
    $display("filter_taps_tb: %0d windows, %0d samples, Booth digits %0d of %0d, saturated %0d high and %0d low, Qf %0d compared, sums %0d compared, disabled %0d held, %0d mismatches",
             SWEEP + EXTRA, sample_count, digits_seen(), DIGIT_BINS, saturated_high, saturated_low,
             qf_compared, sums_compared, disabled_held, mismatches);
    $finish;
  end

endmodule
