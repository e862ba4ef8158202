// Tile input registers, window framing, sample history, shared I terms and coefficient routing.
module ske_tile_front #(
  parameter int HYPS_PER_TILE = 4
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [2:0]                         tile_id,
  input  logic                               scan_en,

  input  logic                               stream_valid,
  input  logic                               stream_first,
  input  logic                               stream_last,
  input  logic [15:0]                        stream_i,
  input  logic [15:0]                        stream_q,

  input  logic                               coef_valid,
  input  logic [5:0]                         coef_index,
  input  logic [34:0]                        coef_data,

  output logic [HYPS_PER_TILE-1:0]           coef_write,
  output logic [34:0]                        coef_word,

  output logic                               pipe_busy,      // a window beat is in stages 2 to 7
  output logic [HYPS_PER_TILE-1:0][4:0][7:0] q_window,       // Q[2b-3] .. Q[2b+1], stage 2
  output logic                               qf_valid,       // stage 4
  output logic                               qf_first,
  output logic [3:0][15:0]                   i_square_diff,  // by I delay m, stage 6
  output logic [3:0][15:0]                   i_lag_diff,
  output logic                               late_valid,     // stage 5
  output logic                               late_first,
  output logic                               window_end,     // the last beat is in the accumulators
  output logic                               last_taken,     // the last beat is in the input register
  output logic [5:0]                         first_index     // hypothesis index of the tile's first
);

  // INPUT REGISTERS
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic        in_coef_valid;
  logic [5:0]  in_coef_index;
  logic [34:0] in_coef_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid      <= 1'b0;
      in_first      <= 1'b0;
      in_last       <= 1'b0;
      in_coef_valid <= 1'b0;
    end else begin
      in_valid      <= stream_valid;
      in_first      <= stream_first;
      in_last       <= stream_last;
      in_coef_valid <= coef_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_i <= stream_i;
    in_q <= stream_q;
  end

  // COEFFICIENT INPUT REGISTERS
  // The coefficient word and index, and the tile's first index, change only
  // while coefficients load, so their gate opens only then and in reset.
  logic coef_clk;
  logic coef_enable;

  assign coef_enable = coef_valid || !rst_n;

  ske_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_enable),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    in_coef_index <= coef_index;
    in_coef_data  <= coef_data;
  end

  // WINDOW FRAMING
  // A beat counts when it opens the window or arrives while the window is
  // open. A first beat inside an open window starts the window again.
  logic window_open;
  logic take;

  assign take       = in_valid && (in_first || window_open);
  assign last_taken = take && in_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open <= 1'b0;
    end else if (take) begin
      window_open <= !in_last;
    end
  end

  // BEAT PIPELINE
  logic [7:2] stage_valid;
  logic [6:2] stage_first;
  logic [7:2] stage_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last  <= '0;
      pipe_busy   <= 1'b0;
      window_end  <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[6:2], take};
      stage_first <= {stage_first[5:2], take && in_first};
      stage_last  <= {stage_last[6:2], last_taken};
      pipe_busy   <= take || (stage_valid[6:2] != '0);
      window_end  <= stage_valid[7] && stage_last[7];
    end
  end

  assign qf_valid   = stage_valid[4];
  assign qf_first   = stage_first[4];
  assign late_valid = stage_valid[5];
  assign late_first = stage_first[5];

  // Q HISTORY
  // Samples before the first one of a window read as zero. Each hypothesis
  // gets its own copy, because one register would drive the eight products
  // of every hypothesis across the tile.
  always_ff @(posedge clk) begin
    for (int h = 0; h < HYPS_PER_TILE; h++) begin
      if (take) begin
        q_window[h] <= {in_q, in_first ? 24'd0 : q_window[h][4:2]};
      end
    end
  end

  // I HISTORY
  // I is held back two stages so that its terms meet the hypotheses' Q terms.
  logic [15:0]     i_stage2;
  logic [15:0]     i_stage3;
  logic [3:0][7:0] i_window;    // I[2b-2] .. I[2b+1], stage 4

  always_ff @(posedge clk) begin
    i_stage2 <= in_i;
    i_stage3 <= i_stage2;
  end

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      i_window <= {i_stage3, stage_first[3] ? 16'd0 : i_window[3:2]};
    end
  end

  // I STEPS
  logic signed [7:0]  i_now_even;
  logic signed [7:0]  i_now_odd;
  logic signed [7:0]  i_prev_even;
  logic signed [7:0]  i_prev_odd;
  logic signed [8:0]  step_odd;     // I[2b-1] - I[2b+1]
  logic signed [8:0]  step_even;    // I[2b-2] - I[2b]
  logic signed [7:0]  i_even_late;
  logic signed [7:0]  i_odd_late;
  logic signed [7:0]  i_next_late;  // I[2b+1]

  assign i_now_odd   = i_window[3];
  assign i_now_even  = i_window[2];
  assign i_prev_odd  = i_window[1];
  assign i_prev_even = i_window[0];

  always_ff @(posedge clk) begin
    step_odd    <= 9'(i_prev_odd) - 9'(i_now_odd);
    step_even   <= 9'(i_prev_even) - 9'(i_now_even);
    i_even_late <= i_now_even;
    i_odd_late  <= i_prev_odd;
    i_next_late <= i_now_odd;
  end

  // I TERMS FOR DELAYS 0 AND 1
  // For a beat b, delay 0 gives I^2[2b] - I^2[2b+1] and I[2b]*(I[2b-1] - I[2b+1]),
  // delay 1 gives I^2[2b-1] - I^2[2b] and I[2b-1]*(I[2b-2] - I[2b]).
  logic signed [15:0] square_diff_0;
  logic signed [15:0] square_diff_1;
  logic signed [15:0] lag_diff_0;
  logic signed [15:0] lag_diff_1;
  always_ff @(posedge clk) begin
    square_diff_0 <= 16'(i_even_late * i_even_late) - 16'(i_next_late * i_next_late);
    square_diff_1 <= 16'(i_odd_late * i_odd_late) - 16'(i_even_late * i_even_late);
    lag_diff_0    <= 16'(i_even_late * step_odd);
    lag_diff_1    <= 16'(i_odd_late * step_even);
  end

  // I TERMS FOR DELAYS 2 AND 3
  // These are the delay 0 and 1 terms of the previous beat, or zero on the
  // first beat of a window.
  logic signed [15:0] square_diff_2;
  logic signed [15:0] square_diff_3;
  logic signed [15:0] lag_diff_2;
  logic signed [15:0] lag_diff_3;

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      square_diff_2 <= square_diff_0;
      square_diff_3 <= square_diff_1;
      lag_diff_2    <= lag_diff_0;
      lag_diff_3    <= lag_diff_1;
    end
  end

  assign i_square_diff[0] = square_diff_0;
  assign i_square_diff[1] = square_diff_1;
  assign i_square_diff[2] = stage_first[6] ? 16'd0 : square_diff_2;
  assign i_square_diff[3] = stage_first[6] ? 16'd0 : square_diff_3;
  assign i_lag_diff[0]    = lag_diff_0;
  assign i_lag_diff[1]    = lag_diff_1;
  assign i_lag_diff[2]    = stage_first[6] ? 16'd0 : lag_diff_2;
  assign i_lag_diff[3]    = stage_first[6] ? 16'd0 : lag_diff_3;

  // COEFFICIENT ROUTING
  // The write strobe comes straight from the input register so that the
  // bank's clock gate opens on the next edge. The tile's first index is
  // registered, because tile_id arrives with a spine input's budget and the
  // clock gates' enables have no time for it. The pin is static, so the
  // register takes it in reset and holds it. The score slot reads it too.
  logic [5:0] local_index;

  always_ff @(posedge coef_clk) begin
    first_index <= 6'(tile_id) * 6'(HYPS_PER_TILE);
  end

  assign local_index = in_coef_index - first_index;
  assign coef_word   = in_coef_data;

  always_comb begin
    for (int h = 0; h < HYPS_PER_TILE; h++) begin
      coef_write[h] = in_coef_valid && (local_index == 6'(h));
    end
  end

endmodule
