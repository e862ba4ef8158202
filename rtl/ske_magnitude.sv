// Tone magnitude of every hypothesis of a tile, one shared unit working in turn.
module ske_magnitude #(
  parameter int HYPS_PER_TILE = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           start,
  input  logic [HYPS_PER_TILE-1:0]       enabled,
  input  logic [HYPS_PER_TILE-1:0][39:0] acc_a,
  input  logic [HYPS_PER_TILE-1:0][39:0] acc_b,

  output logic                           busy,
  output logic [HYPS_PER_TILE-1:0][31:0] scores
);

  // The square unit forms x = a^2 + b^2 with one multiplier, five bits of a
  // and then the same five bits of b. The root unit takes two root bits of x
  // a cycle while the square unit goes on with the next hypothesis. The last
  // score is held ske_pkg::magnitude_cycles(HYPS_PER_TILE) cycles after start.
  localparam int LAST         = HYPS_PER_TILE - 1;
  localparam int SQUARE_STEPS = ske_pkg::SQUARE_STEPS;
  localparam int ROOT_STEPS   = ske_pkg::ROOT_STEPS;

  // CLOCK GATE
  logic gated_clk;
  logic gate_enable;

  assign gate_enable = start || busy || !rst_n;

  ske_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // OPERANDS
  // The longest window keeps |A| and |B| at most 2^33, so a and b fit 32
  // bits. They are formed from the accumulators as the square unit loads,
  // and the accumulators hold until every score is sent.
  logic [2:0]  square_hyp;
  logic [2:0]  next_hyp;
  logic [39:0] select_a;
  logic [39:0] select_b;
  logic        select_enabled;
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  always_comb begin
    select_a       = '0;
    select_b       = '0;
    select_enabled = 1'b0;
    for (int h = 0; h < HYPS_PER_TILE; h++) begin
      if (next_hyp == 3'(h)) begin
        select_a       = acc_a[h];
        select_b       = acc_b[h];
        select_enabled = enabled[h];
      end
    end
  end

  assign operand_a = select_enabled ? 32'((select_a[39] ? -select_a : select_a) >> 2) : 32'd0;
  assign operand_b = select_enabled ? 32'((select_b[39] ? -select_b : select_b) >> 2) : 32'd0;

  // SQUARE UNIT
  // Even step 2i adds a * a_i and odd step 2i + 1 adds b * b_i, where a_i is
  // bits 5i + 4 to 5i of a. After each odd step the five low bits of the sum
  // are final and move to square_low.
  logic        square_run;     // digit products in progress
  logic        square_ready;   // x waits for the root unit
  logic [3:0]  square_step;
  logic [31:0] mult_a;
  logic [31:0] mult_b;
  logic [31:0] multiplicand;
  logic [4:0]  digit;
  logic [4:0]  next_digit;
  logic [3:0]  next_step;
  logic [36:0] square_high;
  logic [34:0] square_low;
  logic [37:0] square_sum;
  logic        load_square;
  logic        root_take;
  logic        root_busy;

  assign root_take    = square_ready && !root_busy;
  assign load_square  = start || (root_take && (square_hyp != 3'(LAST)));
  assign next_hyp     = start ? 3'd0 : square_hyp + 3'd1;
  assign next_step    = square_step + 4'd1;
  assign next_digit   = 5'({3'd0, next_step[0] ? mult_b : mult_a} >> (6'(next_step[3:1]) * 6'd5));
  assign multiplicand = square_step[0] ? mult_b : mult_a;
  assign square_sum   = 38'(square_high) + 38'(multiplicand) * 38'(digit);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      square_run   <= 1'b0;
      square_ready <= 1'b0;
      square_hyp   <= '0;
      square_step  <= '0;
    end else if (load_square) begin
      square_run   <= 1'b1;
      square_ready <= 1'b0;
      square_hyp   <= next_hyp;
      square_step  <= '0;
    end else if (square_run) begin
      square_step  <= next_step;
      square_run   <= square_step != 4'(SQUARE_STEPS - 1);
      square_ready <= square_step == 4'(SQUARE_STEPS - 1);
    end else if (root_take) begin
      square_ready <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_square) begin
      mult_a      <= operand_a;
      mult_b      <= operand_b;
      digit       <= operand_a[4:0];
      square_high <= '0;
    end else if (square_run) begin
      digit <= next_digit;
      if (square_step[0]) begin
        square_high <= 37'(square_sum[37:5]);
        square_low  <= {square_sum[4:0], square_low[34:5]};
      end else begin
        square_high <= square_sum[36:0];
      end
    end
  end

  // ROOT UNIT
  // Non-restoring recurrence, two root bits a cycle. A negative remainder
  // adds 4q + 3 in the next iteration instead of subtracting 4q + 1, so each
  // iteration is a single addition. The first two bits come from the top
  // four bits of x at load. The remainder lies within -(2q + 1) to 2q and
  // fits 35 bits, so the sums are kept to 35 bits.
  // The second iteration is summed for both signs of the first, as three
  // operands from registers, and the sign of the first picks one. Chaining
  // the two additions left the tile's worst path at the slow corner.
  logic [2:0]  root_hyp;
  logic [3:0]  root_step;
  logic [59:0] radicand;
  logic [34:0] remainder;
  logic [31:0] root;
  logic [3:0]  top_bits;
  logic [1:0]  first_digit;
  logic [34:0] shifted;
  logic [34:0] operand_1;
  // Only the sign of the first sum is read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] remainder_1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        negative_1;
  logic [34:0] remainder_if_positive;
  logic [34:0] remainder_if_negative;
  logic [34:0] remainder_2;
  logic [31:0] root_2;

  assign top_bits = square_high[28:25];

  always_comb begin
    if (top_bits >= 4'd9) begin
      first_digit = 2'd3;
    end else if (top_bits >= 4'd4) begin
      first_digit = 2'd2;
    end else if (top_bits != 4'd0) begin
      first_digit = 2'd1;
    end else begin
      first_digit = 2'd0;
    end
  end

  assign shifted     = {remainder[32:0], radicand[59:58]};
  assign operand_1   = {!remainder[34], root ^ {32{!remainder[34]}}, 2'b11};
  assign remainder_1 = shifted + operand_1;
  assign negative_1  = remainder_1[34];

  assign remainder_if_positive = {shifted[32:0], radicand[57:56]} + {operand_1[32:0], 2'b00}
                               + {1'b1, ~root[30:0], 3'b011};
  assign remainder_if_negative = {shifted[32:0], radicand[57:56]} + {operand_1[32:0], 2'b00}
                               + {1'b0, root[30:0], 3'b011};

  assign remainder_2 = negative_1 ? remainder_if_negative : remainder_if_positive;
  assign root_2      = {root[29:0], !negative_1, !remainder_2[34]};

  always_ff @(posedge gated_clk) begin
    if (!rst_n || start) begin
      root_busy <= 1'b0;
      root_step <= '0;
      root_hyp  <= '0;
    end else if (root_take) begin
      root_busy <= 1'b1;
      root_step <= '0;
      root_hyp  <= square_hyp;
    end else if (root_busy) begin
      root_step <= root_step + 4'd1;
      root_busy <= root_step != 4'(ROOT_STEPS - 1);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (root_take) begin
      radicand  <= {square_high[24:0], square_low};
      remainder <= 35'(top_bits - 4'(first_digit) * 4'(first_digit));
      root      <= 32'(first_digit);
    end else if (root_busy) begin
      radicand  <= {radicand[55:0], 4'd0};
      remainder <= remainder_2;
      root      <= root_2;
    end
  end

  // SCORES
  // The last hypothesis keeps its score in the root register, which holds
  // until the next pass loads it.
  logic [LAST-1:0][31:0] early_scores;

  always_ff @(posedge gated_clk) begin
    for (int h = 0; h < LAST; h++) begin
      if (root_busy && root_step == 4'(ROOT_STEPS - 1) && root_hyp == 3'(h)) begin
        early_scores[h] <= root_2;
      end
    end
  end

  assign scores = {root, early_scores};
  assign busy   = square_run || square_ready || root_busy;

endmodule
