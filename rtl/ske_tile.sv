// Hardened tile of the skew search: HYPS_PER_TILE hypotheses, their magnitudes and the score slot.
module ske_tile #(
  parameter int HYPS_PER_TILE = ske_pkg::HYPS_PER_TILE
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  tile_id,

  input  logic        stream_valid,
  input  logic        stream_first,
  input  logic        stream_last,
  input  logic [15:0] stream_i,
  input  logic [15:0] stream_q,

  input  logic        coef_valid,
  input  logic [5:0]  coef_index,
  input  logic [34:0] coef_data,

  output logic        score_valid,
  output logic [5:0]  score_index,
  output logic [31:0] score_data,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // SCAN
  // The chains are stitched in the netlist. The ports are declared here so
  // that the tile's abstract and its RTL agree.
  assign scan_out = '0;

  // RESET REGISTER
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // FRONT
  logic [HYPS_PER_TILE-1:0] coef_write;
  logic [34:0]              coef_word;
  logic                     pipe_busy;
  logic [HYPS_PER_TILE-1:0][4:0][7:0] q_window;
  logic                     qf_valid;
  logic                     qf_first;
  logic [3:0][15:0]         i_square_diff;
  logic [3:0][15:0]         i_lag_diff;
  logic                     late_valid;
  logic                     late_first;
  logic                     window_end;
  logic                     last_taken;
  logic [5:0]               first_index;

  ske_tile_front #(
    .HYPS_PER_TILE (HYPS_PER_TILE)
  ) u_front (
    .clk           (clk),
    .rst_n         (reset_n),
    .tile_id       (tile_id),
    .scan_en       (scan_en),
    .stream_valid  (stream_valid),
    .stream_first  (stream_first),
    .stream_last   (stream_last),
    .stream_i      (stream_i),
    .stream_q      (stream_q),
    .coef_valid    (coef_valid),
    .coef_index    (coef_index),
    .coef_data     (coef_data),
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
    .window_end    (window_end),
    .last_taken    (last_taken),
    .first_index   (first_index)
  );

  // HYPOTHESES
  logic [HYPS_PER_TILE-1:0]       enabled;
  logic [HYPS_PER_TILE-1:0][39:0] acc_a;
  logic [HYPS_PER_TILE-1:0][39:0] acc_b;

  for (genvar h = 0; h < HYPS_PER_TILE; h++) begin : gen_hyp
    ske_hypothesis u_hypothesis (
      .clk           (clk),
      .rst_n         (reset_n),
      .scan_en       (scan_en),
      .coef_write    (coef_write[h]),
      .coef_word     (coef_word),
      .pipe_busy     (pipe_busy),
      .q_window      (q_window[h]),
      .qf_valid      (qf_valid),
      .qf_first      (qf_first),
      .i_square_diff (i_square_diff),
      .i_lag_diff    (i_lag_diff),
      .late_valid    (late_valid),
      .late_first    (late_first),
      .enabled       (enabled[h]),
      .acc_a         (acc_a[h]),
      .acc_b         (acc_b[h])
    );
  end

  // MAGNITUDE
  logic [HYPS_PER_TILE-1:0][31:0] scores;

  ske_magnitude #(
    .HYPS_PER_TILE (HYPS_PER_TILE)
  ) u_magnitude (
    .clk     (clk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .start   (window_end),
    .enabled (enabled),
    .acc_a   (acc_a),
    .acc_b   (acc_b),
    .busy    (),
    .scores  (scores)
  );

  // REPORT
  ske_tile_report #(
    .HYPS_PER_TILE (HYPS_PER_TILE)
  ) u_report (
    .clk         (clk),
    .rst_n       (reset_n),
    .first_index (first_index),
    .scan_en     (scan_en),
    .last_taken  (last_taken),
    .scores      (scores),
    .score_valid (score_valid),
    .score_index (score_index),
    .score_data  (score_data)
  );

endmodule
