// Harness that checks the slot, index and value of every score that tiles of every tile_id at 2 to 5 hypotheses send.
`timescale 1ns/1ps

module score_slot_tb;

  localparam real CLK_PERIOD   = 0.625;
  localparam int  TILES        = 32;       // tile_id 0 to 7 at each H of 2 to 5
  localparam int  MIN_H        = 2;
  localparam int  MAX_H        = 5;
  localparam int  SCORES       = 112;      // a pass, over all tiles
  localparam int  PASSES       = 8;
  localparam int  BEATS        = 12;
  localparam int  PASS_LIMIT   = 400;      // cycles from the last beat to the last score
  localparam int  REPORT_LIMIT = 5;
  localparam longint LIMIT     = 64'sd1 << 33;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        stream_valid = 1'b0;
  logic        stream_first = 1'b0;
  logic        stream_last = 1'b0;
  logic [15:0] stream_i = '0;
  logic [15:0] stream_q = '0;
  logic        coef_valid [TILES];
  logic [5:0]  coef_index [TILES];
  logic [34:0] coef_data  [TILES];

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // SUMS OF THE PASS
  // The accumulators are forced to the pass's sums, which reach |A| and |B|
  // of 2^33 that no window of the bench can give.
  logic signed [39:0] forced_a [TILES][MAX_H];
  logic signed [39:0] forced_b [TILES][MAX_H];
  bit                 enable   [TILES][MAX_H];
  logic [31:0]        expected [TILES][MAX_H];
  logic [31:0]        previous [TILES][MAX_H];

  // MONITORS
  int pass_count;
  int scores_received;
  int scores_changed;
  int scores_at_limit;
  int scores_disabled;
  int mismatches;
  int slots_checked;
  int start_errors;
  int index_errors;
  int cycle;
  int last_cycle;
  int received    [TILES];
  int first_delay [TILES];

  always @(posedge clk)
    cycle++;

  // TILE LIST
  function automatic int size_of(input int t);
    return MIN_H + t / 8;
  endfunction

  function automatic int id_of(input int t);
    return t % 8;
  endfunction

  function automatic int slot_start(input int t);
    int score_delay;
    score_delay = 7 + ske_pkg::magnitude_cycles(size_of(t)) + 1;
    return score_delay + id_of(t) * size_of(t);
  endfunction

  for (genvar t = 0; t < TILES; t++) begin : gen_tile
    localparam int H  = size_of(t);
    localparam int ID = id_of(t);

    logic        score_valid;
    logic [5:0]  score_index;
    logic [31:0] score_data;
    logic [7:0]  scan_out;

    ske_tile #(
      .HYPS_PER_TILE (H)
    ) u_tile (
      .clk          (clk),
      .rst_n        (rst_n),
      .tile_id      (3'(ID)),
      .stream_valid (stream_valid),
      .stream_first (stream_first),
      .stream_last  (stream_last),
      .stream_i     (stream_i),
      .stream_q     (stream_q),
      .coef_valid   (coef_valid[t]),
      .coef_index   (coef_index[t]),
      .coef_data    (coef_data[t]),
      .score_valid  (score_valid),
      .score_index  (score_index),
      .score_data   (score_data),
      .scan_en      (1'b0),
      .scan_in      (8'd0),
      .scan_out     (scan_out)
    );

    for (genvar h = 0; h < H; h++) begin : gen_force
      initial begin
        force u_tile.gen_hyp[h].u_hypothesis.acc_a = forced_a[t][h];
        force u_tile.gen_hyp[h].u_hypothesis.acc_b = forced_b[t][h];
      end
    end

    // Scores come in index order on consecutive cycles, the first one
    // SCORE_DELAY + tile_id * H cycles after the last beat.
    always @(negedge clk) begin
      if (rst_n && score_valid) begin
        int h;
        int delay;
        h     = received[t];
        delay = cycle - last_cycle;
        if (h == 0) begin
          first_delay[t] = delay;
          slots_checked++;
          if (delay != slot_start(t)) begin
            start_errors++;
            if (start_errors <= REPORT_LIMIT)
              $display("score_slot_tb: start error, pass %0d H %0d tile %0d, first score %0d cycles after the last beat (expected %0d)",
                       pass_count, H, ID, delay, slot_start(t));
          end
        end
        if (score_index !== 6'(ID * H + h)) begin
          index_errors++;
          if (index_errors <= REPORT_LIMIT)
            $display("score_slot_tb: index error, pass %0d H %0d tile %0d score %0d, index %0d (expected %0d)",
                     pass_count, H, ID, h, score_index, ID * H + h);
        end
        if (h >= H || score_data !== expected[t][h] || delay != first_delay[t] + h) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT)
            $display("score_slot_tb: mismatch, pass %0d H %0d tile %0d score %0d, data %0d (expected %0d, previous pass %0d), cycle %0d of the slot",
                     pass_count, H, ID, h, score_data, h < H ? expected[t][h] : 0,
                     h < H ? previous[t][h] : 0, delay - first_delay[t]);
        end
        received[t]++;
        scores_received++;
      end
    end
  end

  // REFERENCE
  function automatic logic [31:0] root(input longint unsigned value);
    longint unsigned result;
    longint unsigned place;
    result = 0;
    place  = 64'd1 << 62;
    while (place > value)
      place >>= 2;
    while (place != 0) begin
      if (value >= result + place) begin
        value -= result + place;
        result = (result >> 1) + place;
      end else begin
        result >>= 1;
      end
      place >>= 2;
    end
    return 32'(result);
  endfunction

  function automatic longint unsigned quarter(input logic signed [39:0] sum);
    longint magnitude;
    magnitude = sum;
    if (magnitude < 0)
      magnitude = -magnitude;
    return magnitude >> 2;
  endfunction

  function automatic logic [31:0] score(input logic signed [39:0] sum_a, input logic signed [39:0] sum_b);
    longint unsigned a;
    longint unsigned b;
    a = quarter(sum_a);
    b = quarter(sum_b);
    return root(a * a + b * b);
  endfunction

  // RANDOM WORDS
  logic [31:0] random_state = 32'h6a09e667;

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

  function longint random_sum();
    longint value;
    value = {random_word(), random_word()};
    return value % (LIMIT + 1);
  endfunction

  // Sums at and near the limits, zero, and below one step of the quarter.
  function automatic logic signed [39:0] corner_sum(input int choice);
    case (choice % 12)
      0: return 40'(LIMIT);
      1: return 40'(-LIMIT);
      2: return 40'(LIMIT - 1);
      3: return 40'(-(LIMIT - 3));
      4: return 40'sd0;
      5: return -40'sd3;
      6: return 40'sd5;
      7: return -40'sd5;
      8: return 40'(LIMIT / 2);
      9: return 40'(random_sum());
      10: return 40'(-random_sum());
      default: return 40'(random_word()[15:0]);
    endcase
  endfunction

  // STIMULUS
  task automatic choose_sums(input int pass);
    for (int t = 0; t < TILES; t++) begin
      for (int h = 0; h < size_of(t); h++) begin
        previous[t][h] = expected[t][h];
        do begin
          if (pass < 2) begin
            forced_a[t][h] = corner_sum(3 * h + 5 * t + 7 * pass + random_below(2));
            forced_b[t][h] = corner_sum(5 * h + 3 * t + 11 * pass + random_below(3));
          end else begin
            forced_a[t][h] = corner_sum(random_below(12));
            forced_b[t][h] = corner_sum(random_below(12));
          end
          enable[t][h]   = random_below(6) != 0;
          expected[t][h] = enable[t][h] ? score(forced_a[t][h], forced_b[t][h]) : 32'd0;
        end while (pass > 0 && expected[t][h] == previous[t][h]);
        scores_changed  += pass > 0;
        scores_disabled += !enable[t][h];
        scores_at_limit += enable[t][h] && (quarter(forced_a[t][h]) == 64'(LIMIT >> 2) || quarter(forced_b[t][h]) == 64'(LIMIT >> 2));
      end
    end
  endtask

  function int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  task automatic load_coefficients();
    for (int h = 0; h < MAX_H; h++) begin
      @(negedge clk);
      for (int t = 0; t < TILES; t++) begin
        coef_valid[t] = h < size_of(t);
        coef_index[t] = 6'(id_of(t) * size_of(t) + h);
        coef_data[t]  = {enable[t][h % size_of(t)], 2'(random_below(4)), random_word()};
      end
    end
    @(negedge clk);
    for (int t = 0; t < TILES; t++)
      coef_valid[t] = 1'b0;
  endtask

  task automatic send_window();
    for (int b = 0; b < BEATS; b++) begin
      @(negedge clk);
      stream_valid = 1'b1;
      stream_first = b == 0;
      stream_last  = b == BEATS - 1;
      stream_q     = random_word()[15:0];
      stream_i     = random_word()[15:0];
    end
    @(negedge clk);
    last_cycle   = cycle;
    stream_valid = 1'b0;
    stream_first = 1'b0;
    stream_last  = 1'b0;
  endtask

  // Each pass starts as soon as every score of the last one has come back.
  task automatic run_pass(input int pass);
    int start_received;
    int waited;
    pass_count = pass;
    choose_sums(pass);
    load_coefficients();
    start_received = scores_received;
    for (int t = 0; t < TILES; t++)
      received[t] = 0;
    send_window();
    waited = 0;
    while (scores_received - start_received < SCORES && waited < PASS_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (scores_received - start_received != SCORES) begin
      mismatches++;
      $display("score_slot_tb: pass %0d returned %0d of %0d scores", pass, scores_received - start_received, SCORES);
    end
    repeat (2) @(negedge clk);

    // A tile that sent nothing never opened its slot.
    for (int t = 0; t < TILES; t++) begin
      if (received[t] == 0) begin
        start_errors++;
        $display("score_slot_tb: start error, pass %0d H %0d tile %0d sent no score", pass, size_of(t), id_of(t));
      end
    end
  endtask

  initial begin
    for (int t = 0; t < TILES; t++) begin
      coef_valid[t] = 1'b0;
      coef_index[t] = '0;
      coef_data[t]  = '0;
      for (int h = 0; h < MAX_H; h++) begin
        forced_a[t][h] = '0;
        forced_b[t][h] = '0;
        expected[t][h] = '0;
      end
    end
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    for (int pass = 0; pass < PASSES; pass++)
      run_pass(pass);
    $display("score_slot_tb: %0d tiles of tile_id 0 to 7 and 2 to 5 hypotheses, %0d passes, %0d scores, %0d changed from the previous pass, %0d at the limit, %0d disabled, %0d slots, first score of tile 0 after %0d %0d %0d %0d cycles, %0d start errors, %0d index errors, %0d mismatches",
             TILES, PASSES, scores_received, scores_changed, scores_at_limit, scores_disabled, slots_checked,
             first_delay[0], first_delay[8], first_delay[16], first_delay[24], start_errors, index_errors, mismatches);
    $finish;
  end

endmodule
