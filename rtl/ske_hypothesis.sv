// One skew hypothesis: fractional-delay filter on Q, tone terms and the two accumulators.
module ske_hypothesis (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  coef_write,
  input  logic [34:0]           coef_word,

  input  logic                  pipe_busy,       // a window beat is in stages 2 to 7
  input  logic [4:0][7:0]       q_window,        // Q[2b-3] .. Q[2b+1], stage 2
  input  logic                  qf_valid,        // stage 4
  input  logic                  qf_first,
  input  logic [3:0][15:0]      i_square_diff,   // by I delay m, stage 6
  input  logic [3:0][15:0]      i_lag_diff,
  input  logic                  late_valid,      // stage 5
  input  logic                  late_first,

  output logic                  enabled,
  output logic signed [39:0]    acc_a,
  output logic signed [39:0]    acc_b
);

  // ROUNDED Q TO 10 BITS
  function automatic logic signed [9:0] saturate(input logic signed [11:0] value);
    if (value > 12'sd511) begin
      return 10'sd511;
    end
    if (value < -12'sd512) begin
      return -10'sd512;
    end
    return value[9:0];
  endfunction

  // CLOCK GATE
  // Open while a beat is in flight, while the bank loads, and in reset so
  // that the gated registers see the synchronous reset.
  logic gated_clk;
  logic gate_enable;

  assign gate_enable = (pipe_busy && enabled) || coef_write || !rst_n;

  ske_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // COEFFICIENT BANK
  // The bank holds its words through every window, so it has a gate of its
  // own that opens only for its write and in reset.
  logic bank_clk;
  logic bank_enable;

  assign bank_enable = coef_write || !rst_n;

  ske_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  logic [3:0][7:0] taps;
  logic [1:0]      i_delay;

  always_ff @(posedge bank_clk) begin
    if (coef_write) begin
      taps    <= coef_word[31:0];
      i_delay <= coef_word[33:32];
    end
  end

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
    end else if (coef_write) begin
      enabled <= coef_word[34];
    end
  end

  // FILTER TREE
  // The partial products of a sample's four products are reduced to a
  // carry-save pair by rows of full adders, so that synthesis keeps the pair in
  // front of the register. Each tap is recoded in radix-4 Booth digits. A
  // digit's row holds its selected sample, inverted when the digit is negative,
  // with an inverted sign bit, and its negation carry goes into the next row's
  // free low bits. The last digits' carries are counted apart from the samples
  // and join the second level. The sign corrections of the sixteen rows and the
  // rounding half add up to one constant (2^18 - 2^16 - 2^14 - 2^12 - 2^10 +
  // 2^5), which joins the third level. Both take a level's free place, so the
  // tree stays six levels deep.
  localparam int          TREE_LEVELS   = 6;
  localparam int          TREE_ROWS [7] = '{16, 12, 9, 6, 4, 3, 2};
  localparam logic [17:0] TREE_CONSTANT = 18'h2ac20;

  function automatic logic [1:0][17:0] filter_tree(input logic [3:0][7:0] coefs,
                                                   input logic [3:0][7:0] samples);
    logic [17:0] rows [16];
    logic [17:0] next [16];
    logic [8:0]  coef;
    logic [8:0]  flipped;
    logic        one;
    logic        two;
    logic [3:0]  negative;
    logic [2:0]  last_carries;

    // Digit rows, by digit and then by product
    last_carries = '0;
    for (int k = 0; k < 4; k++) begin
      coef = {coefs[k], 1'b0};
      for (int m = 0; m < 4; m++) begin
        one         = coef[2*m+1] ^ coef[2*m];
        two         = (coef[2*m+2] & !coef[2*m+1] & !coef[2*m]) | (!coef[2*m+2] & coef[2*m+1] & coef[2*m]);
        negative[m] = coef[2*m+2] & !(coef[2*m+1] & coef[2*m]);
        flipped     = {samples[k][7], samples[k]} ^ {9{negative[m]}};
        rows[4*m+k] = 18'({!((one & flipped[8]) | (two & flipped[7])),
                           ({8{one}} & flipped[7:0]) | ({8{two}} & {flipped[6:0], negative[m]})}) << (2*m);
        if (m > 0) begin
          rows[4*m+k][2*m-2] = negative[m-1];
        end
      end
      last_carries = last_carries + 3'(negative[3]);
    end

    // Rows of 3:2 compressors
    for (int level = 0; level < TREE_LEVELS; level++) begin
      if (level == 1) begin
        rows[11] = 18'(last_carries) << 6;
      end
      if (level == 2) begin
        rows[8] = TREE_CONSTANT;
      end
      next = '{default: '0};
      for (int group = 0; group < TREE_ROWS[level] / 3; group++) begin
        next[2*group]   = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
        next[2*group+1] = ((rows[3*group] & rows[3*group+1]) | (rows[3*group+2] & (rows[3*group] | rows[3*group+1]))) << 1;
      end
      for (int rest = 0; rest < TREE_ROWS[level] % 3; rest++) begin
        next[2*(TREE_ROWS[level]/3)+rest] = rows[3*(TREE_ROWS[level]/3)+rest];
      end
      rows = next;
    end
    return {rows[1], rows[0]};
  endfunction

  // Bits below the rounding point are added here, and only their carry goes on.
  logic [1:0][17:0] tree_even;
  logic [1:0][17:0] tree_odd;
  logic [6:0]       low_even;
  logic [6:0]       low_odd;
  logic [11:0]      tree_sum_even;
  logic [11:0]      tree_carry_even;
  logic             low_carry_even;
  logic [11:0]      tree_sum_odd;
  logic [11:0]      tree_carry_odd;
  logic             low_carry_odd;

  // Sample 2b takes Q[2b-k] and sample 2b+1 takes Q[2b+1-k] on tap k.
  assign tree_even = filter_tree(taps, {q_window[0], q_window[1], q_window[2], q_window[3]});
  assign tree_odd  = filter_tree(taps, {q_window[1], q_window[2], q_window[3], q_window[4]});
  assign low_even  = 7'(tree_even[0][5:0]) + 7'(tree_even[1][5:0]);
  assign low_odd   = 7'(tree_odd[0][5:0]) + 7'(tree_odd[1][5:0]);

  always_ff @(posedge gated_clk) begin
    tree_sum_even   <= tree_even[0][17:6];
    tree_carry_even <= tree_even[1][17:6];
    low_carry_even  <= low_even[6];
    tree_sum_odd    <= tree_odd[0][17:6];
    tree_carry_odd  <= tree_odd[1][17:6];
    low_carry_odd   <= low_odd[6];
  end

  // FILTER SUM, ROUNDING AND SATURATION
  logic signed [11:0] round_even;
  logic signed [11:0] round_odd;
  logic signed [9:0]  qf_even;
  logic signed [9:0]  qf_odd;

  assign round_even = tree_sum_even + tree_carry_even + 12'(low_carry_even);
  assign round_odd  = tree_sum_odd + tree_carry_odd + 12'(low_carry_odd);

  always_ff @(posedge gated_clk) begin
    qf_even <= saturate(round_even);
    qf_odd  <= saturate(round_odd);
  end

  // SQUARES AND LAG DIFFERENCE
  // The lag terms of a beat combine as Qf[2b]*Qf[2b-1] - Qf[2b+1]*Qf[2b],
  // which is one product Qf[2b] * (Qf[2b-1] - Qf[2b+1]). Both samples are held
  // for one stage, and the difference of their squares is formed from there.
  logic signed [9:0]  qf_last;        // Qf of the last sample of the previous beat
  logic signed [9:0]  qf_before;
  logic signed [9:0]  qf_even_late;
  logic signed [9:0]  qf_odd_late;
  logic signed [10:0] qf_step;

  assign qf_before = qf_first ? 10'sd0 : qf_last;

  always_ff @(posedge gated_clk) begin
    if (qf_valid) begin
      qf_last <= qf_odd;
    end
  end

  always_ff @(posedge gated_clk) begin
    qf_even_late <= qf_even;
    qf_odd_late  <= qf_odd;
    qf_step      <= 11'(qf_before) - 11'(qf_odd);
  end

  // Q TONE TERMS
  // The lag product lies within +-512 * 1023, so 20 bits hold it.
  logic signed [19:0] q_square_diff;
  logic signed [19:0] q_lag_diff;

  always_ff @(posedge gated_clk) begin
    q_square_diff <= 20'(qf_even_late * qf_even_late) - 20'(qf_odd_late * qf_odd_late);
    q_lag_diff    <= 20'(qf_even_late * qf_step);
  end

  // STAGE 6 FLAGS
  // Each hypothesis keeps its own copy, so the wide clears below are driven
  // locally. The gate is open while a beat is in stage 5, so the copies are
  // zero whenever it closes.
  logic tone_valid;
  logic acc_restart;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      tone_valid  <= 1'b0;
      acc_restart <= 1'b0;
    end else begin
      tone_valid  <= late_valid;
      acc_restart <= late_first;
    end
  end

  // SUMS WITH THE I TERMS
  // The I terms arrive as I^2 and I*I' on 8-bit samples, so they are scaled by
  // four to the 1-fractional-bit format of If.
  logic signed [15:0] i_square_term;
  logic signed [15:0] i_lag_term;
  logic signed [17:0] i_square_scaled;
  logic signed [17:0] i_lag_scaled;
  logic signed [19:0] tone_a;
  logic signed [20:0] tone_b;

  assign i_square_term   = i_square_diff[i_delay];
  assign i_lag_term      = i_lag_diff[i_delay];
  assign i_square_scaled = {i_square_term, 2'b00};
  assign i_lag_scaled    = {i_lag_term, 2'b00};

  // An empty stage carries zero, so the accumulators need no enable.
  always_ff @(posedge gated_clk) begin
    if (!rst_n || !tone_valid) begin
      tone_a <= '0;
      tone_b <= '0;
    end else begin
      tone_a <= q_square_diff + 20'(i_square_scaled);
      tone_b <= 21'(q_lag_diff) + 21'(i_lag_scaled);
    end
  end

  // ACCUMULATORS
  // The sums are cleared while a first beat is one stage short of them, so
  // that the wide restart select stays out of the adder loop. The beat that
  // is dropped at that edge belongs to the window being discarded.
  //
  // Each sum is split at its term's width. The low bits add the term's bits,
  // sign bit included, as unsigned numbers. The high bits then move by that
  // sum's carry less the term's sign, which is +1, 0 or -1, so they are
  // chosen among the high bits plus one, minus one and as they stand, all
  // three built from the register alone. This is acc + sign-extended term
  // bit for bit. Written as one sum, the sign bit reached every high bit on
  // one adder input and again through the carry that it drives, and a timer
  // that times such inputs as switching together charged the loop up to
  // 76 ps (Release 1.0, accumulator loops with joint input switching).
  localparam int A_LOW = 20;
  localparam int B_LOW = 21;

  logic [A_LOW:0]    acc_a_low;
  logic [B_LOW:0]    acc_b_low;
  logic [39-A_LOW:0] acc_a_up;
  logic [39-A_LOW:0] acc_a_down;
  logic [39-B_LOW:0] acc_b_up;
  logic [39-B_LOW:0] acc_b_down;
  logic [39:0]       acc_a_next;
  logic [39:0]       acc_b_next;

  assign acc_a_low  = {1'b0, acc_a[A_LOW-1:0]} + {1'b0, tone_a};
  assign acc_a_up   = acc_a[39:A_LOW] + 1'b1;
  assign acc_a_down = acc_a[39:A_LOW] - 1'b1;
  assign acc_b_low  = {1'b0, acc_b[B_LOW-1:0]} + {1'b0, tone_b};
  assign acc_b_up   = acc_b[39:B_LOW] + 1'b1;
  assign acc_b_down = acc_b[39:B_LOW] - 1'b1;

  always_comb begin
    acc_a_next[A_LOW-1:0] = acc_a_low[A_LOW-1:0];
    case ({acc_a_low[A_LOW], tone_a[A_LOW-1]})
      2'b10:   acc_a_next[39:A_LOW] = acc_a_up;
      2'b01:   acc_a_next[39:A_LOW] = acc_a_down;
      default: acc_a_next[39:A_LOW] = acc_a[39:A_LOW];
    endcase
    acc_b_next[B_LOW-1:0] = acc_b_low[B_LOW-1:0];
    case ({acc_b_low[B_LOW], tone_b[B_LOW-1]})
      2'b10:   acc_b_next[39:B_LOW] = acc_b_up;
      2'b01:   acc_b_next[39:B_LOW] = acc_b_down;
      default: acc_b_next[39:B_LOW] = acc_b[39:B_LOW];
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || acc_restart) begin
      acc_a[A_LOW-1:0] <= '0;
      acc_b[B_LOW-1:0] <= '0;
    end else begin
      acc_a[A_LOW-1:0] <= acc_a_next[A_LOW-1:0];
      acc_b[B_LOW-1:0] <= acc_b_next[B_LOW-1:0];
    end
  end

  // HIGH BITS
  // The high bits move only when the low bits wrap, so each sum's high bits
  // have a gate of their own. A term below 2^(LOW-3) in size can wrap the
  // low bits only from their top eighth upwards or from their bottom eighth
  // downwards, so the gate opens for larger terms and for low bits in those
  // eighths. The enable then comes from registers alone, clear of the carry
  // chain, and the high bits load exactly as before whenever they can move.
  logic high_a_clk;
  logic high_b_clk;
  logic high_a_enable;
  logic high_b_enable;
  logic wrap_a;
  logic wrap_b;

  assign wrap_a = (tone_a[A_LOW-1:A_LOW-3] != '0 && tone_a[A_LOW-1:A_LOW-3] != '1)
                  || (tone_a[A_LOW-1] ? acc_a[A_LOW-1:A_LOW-3] == '0 : acc_a[A_LOW-1:A_LOW-3] == '1);
  assign wrap_b = (tone_b[B_LOW-1:B_LOW-3] != '0 && tone_b[B_LOW-1:B_LOW-3] != '1)
                  || (tone_b[B_LOW-1] ? acc_b[B_LOW-1:B_LOW-3] == '0 : acc_b[B_LOW-1:B_LOW-3] == '1);

  assign high_a_enable = gate_enable && (wrap_a || acc_restart || !rst_n);
  assign high_b_enable = gate_enable && (wrap_b || acc_restart || !rst_n);

  ske_clock_gate u_high_a_gate (
    .clk         (clk),
    .enable      (high_a_enable),
    .test_enable (scan_en),
    .gated_clk   (high_a_clk)
  );

  ske_clock_gate u_high_b_gate (
    .clk         (clk),
    .enable      (high_b_enable),
    .test_enable (scan_en),
    .gated_clk   (high_b_clk)
  );

  always_ff @(posedge high_a_clk) begin
    if (!rst_n || acc_restart) begin
      acc_a[39:A_LOW] <= '0;
    end else begin
      acc_a[39:A_LOW] <= acc_a_next[39:A_LOW];
    end
  end

  always_ff @(posedge high_b_clk) begin
    if (!rst_n || acc_restart) begin
      acc_b[39:B_LOW] <= '0;
    end else begin
      acc_b[39:B_LOW] <= acc_b_next[39:B_LOW];
    end
  end

endmodule
