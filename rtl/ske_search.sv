// Search controller: coarse and fine passes, running maximum, fit and skew word.
module ske_search #(
  parameter int HYPS      = 32,
  parameter int ACC_WIDTH = 24
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        control_enable,
  input  logic [15:0]                 coarse_start,
  input  logic [15:0]                 coarse_step,
  input  logic [15:0]                 fine_step,
  input  logic [HYPS-1:0]             hyp_enable,

  output logic                        arm,
  input  logic                        window_closed,

  output logic                        coef_start,
  output logic signed [ACC_WIDTH-1:0] coef_base,
  output logic signed [15:0]          coef_step,
  output logic [HYPS-1:0]             coef_enable,
  input  logic                        coef_valid,
  input  logic [15:0]                 coef_gain,
  input  logic                        coef_done,

  input  logic                        score_valid,
  input  logic [5:0]                  score_index,
  input  logic [31:0]                 score_data,

  output logic                        score_write,
  output logic [5:0]                  score_write_index,
  output logic [31:0]                 score_write_data,

  output logic                        skw_valid,
  output logic [15:0]                 skw_data,
  input  logic                        skw_ready,

  output logic                        busy,
  output logic                        fit_flag,
  output logic [15:0]                 search_count,
  output logic [31:0]                 result,
  output logic [31:0]                 coarse_result
);

  localparam logic signed [ACC_WIDTH-1:0] HALF_WIDE   = ACC_WIDTH'(HYPS / 2);
  localparam logic [6:0]                  HYPS_COUNT  = 7'(HYPS);
  localparam int                          INDEX_WIDTH = $clog2(HYPS);

  // The last coefficient word needs the three spine registers before it
  // stands in every tile's input register.
  localparam logic [1:0] LOAD_FLIGHT = 2'd3;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    FLIGHT,
    WINDOW,
    SCORES,
    FINE_BASE,
    FIT_PREP,
    FIT_DIVIDE,
    FIT_SCALE,
    FIT_SUM
  } state_t;

  state_t state;

  // GAIN STORE
  // Scores return in hypothesis order, as the coefficients went out, so the
  // gains shift in during the load and shift out as the scores arrive.
  logic [HYPS-1:0][15:0] gain_store;
  logic                  gain_shift;
  logic                  gain_clk;

  assign gain_shift = coef_valid | score_valid | ~rst_n;

  ske_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (gain_shift),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain_store <= {coef_gain, gain_store[HYPS-1:1]};
  end

  // GAIN CORRECTION
  // cs = min(2^32 - 1, (score * G) >> 15) over three stages: four products
  // by a digit of G, their shifted sum, then the limit.
  logic             product_valid;
  logic [5:0]       product_index;
  logic [3:0][35:0] partial_product;
  logic             sum_valid;
  logic [5:0]       sum_index;
  logic [32:0]      product;          // score * G >> 15
  logic             corrected_valid;
  logic [5:0]       corrected_index;
  logic [31:0]      corrected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid   <= 1'b0;
      sum_valid       <= 1'b0;
      corrected_valid <= 1'b0;
    end else begin
      product_valid   <= score_valid;
      sum_valid       <= product_valid;
      corrected_valid <= sum_valid;
    end
  end

  // A score takes three edges through these registers, and they hold
  // between scores, so their gate opens only while one is in flight.
  logic score_clk;
  logic score_enable;

  assign score_enable = score_valid || product_valid || sum_valid;

  ske_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (score_enable),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  always_ff @(posedge score_clk) begin
    if (score_valid) begin
      product_index <= score_index;
      for (int digit = 0; digit < 4; digit++) begin
        partial_product[digit] <= score_data * gain_store[0][4 * digit +: 4];
      end
    end
    if (product_valid) begin
      sum_index <= product_index;
      product   <= 33'((48'(partial_product[0])
                        + (48'(partial_product[1]) << 4)
                        + (48'(partial_product[2]) << 8)
                        + (48'(partial_product[3]) << 12)) >> 15);
    end
    if (sum_valid) begin
      corrected_index <= sum_index;
      if (product[32]) begin
        corrected <= '1;
      end else begin
        corrected <= product[31:0];
      end
    end
  end

  assign score_write       = corrected_valid;
  assign score_write_index = corrected_index;
  assign score_write_data  = corrected;

  // PASS SETTINGS
  logic                        pass_fine;
  logic signed [ACC_WIDTH-1:0] pass_base;
  logic signed [15:0]          pass_step;
  logic [15:0]                 fine_step_held;
  logic [HYPS-1:0]             enable_held;

  assign coef_base   = pass_base;
  assign coef_step   = pass_step;
  assign coef_enable = enable_held;

  // RUNNING MAXIMUM
  // The delay of each arriving score is accumulated alongside, and the
  // neighbours of the best score are kept for the fit.
  logic [6:0]                  received;
  logic signed [ACC_WIDTH-1:0] track_delay;
  logic signed [15:0]          track_delay_limited;
  logic [31:0]                 previous_score;
  logic [31:0]                 best_score;
  logic [31:0]                 best_left;
  logic [31:0]                 best_right;
  logic                        right_pending;
  logic [5:0]                  best_index;
  logic signed [15:0]          best_delay;
  logic                        new_best;

  always_comb begin
    if (track_delay > ACC_WIDTH'(32767)) begin
      track_delay_limited = 16'sh7FFF;
    end else if (track_delay < -ACC_WIDTH'(32768)) begin
      track_delay_limited = -16'sh8000;
    end else begin
      track_delay_limited = track_delay[15:0];
    end
  end

  assign new_best = (received == 7'd0) | (corrected > best_score);

  // The running maximum changes only at a pass start and at each score.
  logic track_clk;
  logic track_enable;

  assign track_enable = coef_start || corrected_valid;

  ske_clock_gate u_track_gate (
    .clk         (clk),
    .enable      (track_enable),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received <= '0;
    end else if (coef_start) begin
      received <= '0;
    end else if (corrected_valid) begin
      received <= received + 7'd1;
    end
  end

  always_ff @(posedge track_clk) begin
    if (coef_start) begin
      track_delay    <= pass_base;
      previous_score <= '0;
      best_score     <= '0;
      best_left      <= '0;
      best_right     <= '0;
      right_pending  <= 1'b0;
      best_index     <= '0;
      best_delay     <= '0;
    end else if (corrected_valid) begin
      track_delay    <= track_delay + ACC_WIDTH'(pass_step);
      previous_score <= corrected;
      if (new_best) begin
        best_score    <= corrected;
        best_index    <= corrected_index;
        best_delay    <= track_delay_limited;
        best_left     <= previous_score;
        best_right    <= '0;
        right_pending <= 1'b1;
      end else if (right_pending) begin
        best_right    <= corrected;
        right_pending <= 1'b0;
      end
    end
  end

  // FIT
  logic [HYPS-1:0]    enable_left;       // bit v: hypothesis v-1 enabled
  logic [HYPS-1:0]    enable_right;      // bit v: hypothesis v+1 enabled
  logic signed [34:0] curvature;         // 2*s0 - sm - sp
  logic signed [32:0] slope;             // sp - sm
  logic               fit_edge;
  logic [35:0]        denominator;
  logic [31:0]        slope_magnitude;
  logic               slope_negative;
  logic               divide_start;
  logic               divide_done;
  logic [8:0]         quotient;
  logic               fit_skipped;       // offset forced to 0, flag set
  logic [8:0]         multiplier;
  logic [3:0]         scale_count;
  logic signed [25:0] multiplicand;
  logic signed [25:0] scaled;            // offset8 * FINE_STEP
  logic signed [25:0] shifted;
  logic signed [16:0] skew_sum;
  logic signed [15:0] skew_limited;

  assign enable_left  = {enable_held[HYPS-2:0], 1'b0};
  assign enable_right = {1'b0, enable_held[HYPS-1:1]};
  assign curvature    = 35'({best_score, 1'b0}) - 35'(best_left) - 35'(best_right);
  assign slope        = 33'(best_right) - 33'(best_left);

  ske_divider #(
    .DIVIDEND_WIDTH (40),
    .DIVISOR_WIDTH  (36),
    .QUOTIENT_WIDTH (9)
  ) u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (divide_start),
    .dividend ({slope_magnitude, 8'd0}),
    .divisor  (denominator),
    .done     (divide_done),
    .quotient (quotient)
  );

  assign shifted  = scaled >>> 8;
  assign skew_sum = 17'(best_delay) + 17'(shifted);

  always_comb begin
    if (shifted > 26'sd32767 || skew_sum > 17'sd32767) begin
      skew_limited = 16'sh7FFF;
    end else if (shifted < -26'sd32768 || skew_sum < -17'sd32768) begin
      skew_limited = -16'sh8000;
    end else begin
      skew_limited = skew_sum[15:0];
    end
  end

  // STATE MACHINE
  logic [1:0] flight_count;

  assign busy = (state != IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      pass_fine    <= 1'b0;
      coef_start   <= 1'b0;
      arm          <= 1'b0;
      divide_start <= 1'b0;
      skw_valid    <= 1'b0;
      fit_flag     <= 1'b0;
      search_count <= '0;
    end else begin
      coef_start   <= 1'b0;
      arm          <= 1'b0;
      divide_start <= 1'b0;

      if (skw_valid && skw_ready) begin
        skw_valid <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (control_enable && !skw_valid) begin
            pass_fine  <= 1'b0;
            coef_start <= 1'b1;
            state      <= LOAD;
          end
        end

        LOAD: begin
          if (coef_done) begin
            state <= FLIGHT;
          end
        end

        FLIGHT: begin
          if (flight_count == 2'd1) begin
            arm   <= 1'b1;
            state <= WINDOW;
          end
        end

        WINDOW: begin
          if (window_closed) begin
            state <= SCORES;
          end
        end

        SCORES: begin
          if (received == HYPS_COUNT) begin
            if (pass_fine) begin
              state <= FIT_PREP;
            end else begin
              state <= FINE_BASE;
            end
          end
        end

        FINE_BASE: begin
          pass_fine  <= 1'b1;
          coef_start <= 1'b1;
          state      <= LOAD;
        end

        FIT_PREP: begin
          divide_start <= 1'b1;
          state        <= FIT_DIVIDE;
        end

        FIT_DIVIDE: begin
          if (divide_done) begin
            state <= FIT_SCALE;
          end
        end

        FIT_SCALE: begin
          if (scale_count == 4'd1) begin
            state <= FIT_SUM;
          end
        end

        FIT_SUM: begin
          skw_valid    <= 1'b1;
          fit_flag     <= fit_skipped;
          search_count <= search_count + 16'd1;
          state        <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // PASS DATA
  // Nothing here changes while a window runs or its scores return.
  logic pass_clk;
  logic pass_enable;

  assign pass_enable = (state != WINDOW) && (state != SCORES) && (state != FIT_SUM);

  ske_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_enable),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    case (state)
      IDLE: begin
        pass_base      <= ACC_WIDTH'($signed(coarse_start));
        pass_step      <= coarse_step;
        fine_step_held <= fine_step;
        enable_held    <= hyp_enable;
      end

      LOAD: begin
        flight_count <= LOAD_FLIGHT;
      end

      FLIGHT: begin
        flight_count <= flight_count - 2'd1;
      end

      FINE_BASE: begin
        pass_base <= ACC_WIDTH'(best_delay) - ACC_WIDTH'($signed(fine_step_held)) * HALF_WIDE;
        pass_step <= fine_step_held;
      end

      FIT_PREP: begin
        fit_edge        <= ~enable_left[best_index[INDEX_WIDTH-1:0]]
                           | ~enable_right[best_index[INDEX_WIDTH-1:0]];
        denominator     <= 36'({curvature, 1'b0});
        slope_negative  <= slope[32];
        slope_magnitude <= slope[32] ? 32'(-slope) : slope[31:0];
        fit_skipped     <= (curvature <= 35'sd0);
      end

      FIT_DIVIDE: begin
        fit_skipped  <= fit_skipped | fit_edge;
        multiplier   <= quotient;
        scale_count  <= 4'd9;
        scaled       <= '0;
        if (slope_negative) begin
          multiplicand <= -26'($signed(fine_step_held));
        end else begin
          multiplicand <= 26'($signed(fine_step_held));
        end
      end

      FIT_SCALE: begin
        if (multiplier[0] && !fit_skipped) begin
          scaled <= scaled + multiplicand;
        end
        multiplicand <= multiplicand <<< 1;
        multiplier   <= multiplier >> 1;
        scale_count  <= scale_count - 4'd1;
      end

      default: begin
      end
    endcase
  end

  // RESULTS
  logic result_clk;
  logic result_enable;

  assign result_enable = (state == FIT_SUM) || (state == SCORES) || !rst_n;

  ske_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      skw_data      <= '0;
      result        <= '0;
      coarse_result <= '0;
    end else if (state == FIT_SUM) begin
      skw_data <= skew_limited;
      result   <= {2'b00, best_index, 7'd0, fit_skipped, skew_limited};
    end else if (state == SCORES && received == HYPS_COUNT && !pass_fine) begin
      coarse_result <= {2'b00, best_index, 8'd0, best_delay};
    end
  end

endmodule
