// I/Q skew search engine: spine, search controller, register ring and eight tiles.

// QUARTERS OF THE SPINE
// ROW_HALVES = 0 is the 2:1 floorplan, two rows of four tiles: the west
// quarter register feeds tiles 0, 1, 6 and 7 and the east one tiles 2 to 5.
// ROW_HALVES = 1 is the strip, one row of eight tiles from west to east: the
// west quarter feeds tiles 0 to 3 and the east one tiles 4 to 7. The default
// comes from the define SKE_ROW_HALVES and is 0 without it.
`ifndef SKE_ROW_HALVES
`define SKE_ROW_HALVES 0
`endif

module corvus_ske #(
  parameter int HYPS_PER_TILE = ske_pkg::HYPS_PER_TILE,
  parameter bit ROW_HALVES    = `SKE_ROW_HALVES
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic        smp_last,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  output logic        smp_ready,

  output logic        skw_valid,
  output logic [15:0] skw_data,
  input  logic        skw_ready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int HYPS      = 8 * HYPS_PER_TILE;
  localparam int ACC_WIDTH = 24;

  // RESETS
  logic core_rst_n;
  logic bridge_rst_n;
  logic ring_reset_n;

  ske_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (core_rst_n)
  );

  ske_reset_sync u_bridge_reset_sync (
    .clk         (clk),
    .async_rst_n (ring_rst_n),
    .rst_n       (bridge_rst_n)
  );

  ske_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .rst_n       (ring_reset_n)
  );

  // SAMPLE PORT
  logic        arm;
  logic        beat_accept;
  logic        window_closed;
  logic        truncated;
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic [15:0] beat_i;
  logic [15:0] beat_q;

  ske_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_last      (smp_last),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_ready     (smp_ready),
    .arm           (arm),
    .accept        (beat_accept),
    .window_closed (window_closed),
    .truncated     (truncated),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_i        (beat_i),
    .beat_q        (beat_q)
  );

  // SPINE
  logic             coef_valid;
  logic [5:0]       coef_index;
  logic [34:0]      coef_data;

  logic             west_rst_n;
  logic             west_stream_valid;
  logic             west_stream_first;
  logic             west_stream_last;
  logic [15:0]      west_stream_i;
  logic [15:0]      west_stream_q;
  logic             west_coef_valid;
  logic [5:0]       west_coef_index;
  logic [34:0]      west_coef_data;

  logic             east_rst_n;
  logic             east_stream_valid;
  logic             east_stream_first;
  logic             east_stream_last;
  logic [15:0]      east_stream_i;
  logic [15:0]      east_stream_q;
  logic             east_coef_valid;
  logic [5:0]       east_coef_index;
  logic [34:0]      east_coef_data;

  logic [7:0]       tile_score_valid;
  logic [7:0][5:0]  tile_score_index;
  logic [7:0][31:0] tile_score_data;

  logic             score_valid;
  logic [5:0]       score_index;
  logic [31:0]      score_data;

  ske_spine #(
    .ROW_HALVES (ROW_HALVES)
  ) u_spine (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_i            (beat_i),
    .beat_q            (beat_q),
    .coef_valid        (coef_valid),
    .coef_index        (coef_index),
    .coef_data         (coef_data),
    .west_rst_n        (west_rst_n),
    .west_stream_valid (west_stream_valid),
    .west_stream_first (west_stream_first),
    .west_stream_last  (west_stream_last),
    .west_stream_i     (west_stream_i),
    .west_stream_q     (west_stream_q),
    .west_coef_valid   (west_coef_valid),
    .west_coef_index   (west_coef_index),
    .west_coef_data    (west_coef_data),
    .east_rst_n        (east_rst_n),
    .east_stream_valid (east_stream_valid),
    .east_stream_first (east_stream_first),
    .east_stream_last  (east_stream_last),
    .east_stream_i     (east_stream_i),
    .east_stream_q     (east_stream_q),
    .east_coef_valid   (east_coef_valid),
    .east_coef_index   (east_coef_index),
    .east_coef_data    (east_coef_data),
    .tile_score_valid  (tile_score_valid),
    .tile_score_index  (tile_score_index),
    .tile_score_data   (tile_score_data),
    .score_valid       (score_valid),
    .score_index       (score_index),
    .score_data        (score_data)
  );

  // TILES
  // Chains 0 to 7 run through the tiles in order; the top's own segments and
  // chain 8 are stitched into the netlist.
  logic [7:0] scan_tile_0;
  logic [7:0] scan_tile_1;
  logic [7:0] scan_tile_2;
  logic [7:0] scan_tile_3;
  logic [7:0] scan_tile_4;
  logic [7:0] scan_tile_5;
  logic [7:0] scan_tile_6;
  logic [7:0] scan_tile_7;

  ske_tile u_tile_0 (
    .clk          (clk),
    .rst_n        (west_rst_n),
    .tile_id      (3'd0),
    .stream_valid (west_stream_valid),
    .stream_first (west_stream_first),
    .stream_last  (west_stream_last),
    .stream_i     (west_stream_i),
    .stream_q     (west_stream_q),
    .coef_valid   (west_coef_valid),
    .coef_index   (west_coef_index),
    .coef_data    (west_coef_data),
    .score_valid  (tile_score_valid[0]),
    .score_index  (tile_score_index[0]),
    .score_data   (tile_score_data[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_tile_0)
  );

  ske_tile u_tile_1 (
    .clk          (clk),
    .rst_n        (west_rst_n),
    .tile_id      (3'd1),
    .stream_valid (west_stream_valid),
    .stream_first (west_stream_first),
    .stream_last  (west_stream_last),
    .stream_i     (west_stream_i),
    .stream_q     (west_stream_q),
    .coef_valid   (west_coef_valid),
    .coef_index   (west_coef_index),
    .coef_data    (west_coef_data),
    .score_valid  (tile_score_valid[1]),
    .score_index  (tile_score_index[1]),
    .score_data   (tile_score_data[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_tile_0),
    .scan_out     (scan_tile_1)
  );

  ske_tile u_tile_2 (
    .clk          (clk),
    .rst_n        (ROW_HALVES ? west_rst_n : east_rst_n),
    .tile_id      (3'd2),
    .stream_valid (ROW_HALVES ? west_stream_valid : east_stream_valid),
    .stream_first (ROW_HALVES ? west_stream_first : east_stream_first),
    .stream_last  (ROW_HALVES ? west_stream_last : east_stream_last),
    .stream_i     (ROW_HALVES ? west_stream_i : east_stream_i),
    .stream_q     (ROW_HALVES ? west_stream_q : east_stream_q),
    .coef_valid   (ROW_HALVES ? west_coef_valid : east_coef_valid),
    .coef_index   (ROW_HALVES ? west_coef_index : east_coef_index),
    .coef_data    (ROW_HALVES ? west_coef_data : east_coef_data),
    .score_valid  (tile_score_valid[2]),
    .score_index  (tile_score_index[2]),
    .score_data   (tile_score_data[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_tile_1),
    .scan_out     (scan_tile_2)
  );

  ske_tile u_tile_3 (
    .clk          (clk),
    .rst_n        (ROW_HALVES ? west_rst_n : east_rst_n),
    .tile_id      (3'd3),
    .stream_valid (ROW_HALVES ? west_stream_valid : east_stream_valid),
    .stream_first (ROW_HALVES ? west_stream_first : east_stream_first),
    .stream_last  (ROW_HALVES ? west_stream_last : east_stream_last),
    .stream_i     (ROW_HALVES ? west_stream_i : east_stream_i),
    .stream_q     (ROW_HALVES ? west_stream_q : east_stream_q),
    .coef_valid   (ROW_HALVES ? west_coef_valid : east_coef_valid),
    .coef_index   (ROW_HALVES ? west_coef_index : east_coef_index),
    .coef_data    (ROW_HALVES ? west_coef_data : east_coef_data),
    .score_valid  (tile_score_valid[3]),
    .score_index  (tile_score_index[3]),
    .score_data   (tile_score_data[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_tile_2),
    .scan_out     (scan_tile_3)
  );

  ske_tile u_tile_4 (
    .clk          (clk),
    .rst_n        (east_rst_n),
    .tile_id      (3'd4),
    .stream_valid (east_stream_valid),
    .stream_first (east_stream_first),
    .stream_last  (east_stream_last),
    .stream_i     (east_stream_i),
    .stream_q     (east_stream_q),
    .coef_valid   (east_coef_valid),
    .coef_index   (east_coef_index),
    .coef_data    (east_coef_data),
    .score_valid  (tile_score_valid[4]),
    .score_index  (tile_score_index[4]),
    .score_data   (tile_score_data[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_tile_3),
    .scan_out     (scan_tile_4)
  );

  ske_tile u_tile_5 (
    .clk          (clk),
    .rst_n        (east_rst_n),
    .tile_id      (3'd5),
    .stream_valid (east_stream_valid),
    .stream_first (east_stream_first),
    .stream_last  (east_stream_last),
    .stream_i     (east_stream_i),
    .stream_q     (east_stream_q),
    .coef_valid   (east_coef_valid),
    .coef_index   (east_coef_index),
    .coef_data    (east_coef_data),
    .score_valid  (tile_score_valid[5]),
    .score_index  (tile_score_index[5]),
    .score_data   (tile_score_data[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_tile_4),
    .scan_out     (scan_tile_5)
  );

  ske_tile u_tile_6 (
    .clk          (clk),
    .rst_n        (ROW_HALVES ? east_rst_n : west_rst_n),
    .tile_id      (3'd6),
    .stream_valid (ROW_HALVES ? east_stream_valid : west_stream_valid),
    .stream_first (ROW_HALVES ? east_stream_first : west_stream_first),
    .stream_last  (ROW_HALVES ? east_stream_last : west_stream_last),
    .stream_i     (ROW_HALVES ? east_stream_i : west_stream_i),
    .stream_q     (ROW_HALVES ? east_stream_q : west_stream_q),
    .coef_valid   (ROW_HALVES ? east_coef_valid : west_coef_valid),
    .coef_index   (ROW_HALVES ? east_coef_index : west_coef_index),
    .coef_data    (ROW_HALVES ? east_coef_data : west_coef_data),
    .score_valid  (tile_score_valid[6]),
    .score_index  (tile_score_index[6]),
    .score_data   (tile_score_data[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_tile_5),
    .scan_out     (scan_tile_6)
  );

  ske_tile u_tile_7 (
    .clk          (clk),
    .rst_n        (ROW_HALVES ? east_rst_n : west_rst_n),
    .tile_id      (3'd7),
    .stream_valid (ROW_HALVES ? east_stream_valid : west_stream_valid),
    .stream_first (ROW_HALVES ? east_stream_first : west_stream_first),
    .stream_last  (ROW_HALVES ? east_stream_last : west_stream_last),
    .stream_i     (ROW_HALVES ? east_stream_i : west_stream_i),
    .stream_q     (ROW_HALVES ? east_stream_q : west_stream_q),
    .coef_valid   (ROW_HALVES ? east_coef_valid : west_coef_valid),
    .coef_index   (ROW_HALVES ? east_coef_index : west_coef_index),
    .coef_data    (ROW_HALVES ? east_coef_data : west_coef_data),
    .score_valid  (tile_score_valid[7]),
    .score_index  (tile_score_index[7]),
    .score_data   (tile_score_data[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_tile_6),
    .scan_out     (scan_tile_7)
  );

  assign scan_out = {1'b0, scan_tile_7};

  // SEARCH
  logic                        control_enable;
  logic [15:0]                 coarse_start;
  logic [15:0]                 coarse_step;
  logic [15:0]                 fine_step;
  logic [HYPS-1:0]             hyp_enable;

  logic                        coef_start;
  logic signed [ACC_WIDTH-1:0] coef_base;
  logic signed [15:0]          coef_step;
  logic [HYPS-1:0]             coef_enable;
  logic [15:0]                 coef_gain;
  logic                        coef_done;

  logic                        score_write;
  logic [5:0]                  score_write_index;
  logic [31:0]                 score_write_data;

  logic                        busy;
  logic                        fit_flag;
  logic [15:0]                 search_count;
  logic [31:0]                 result;
  logic [31:0]                 coarse_result;

  ske_search #(
    .HYPS      (HYPS),
    .ACC_WIDTH (ACC_WIDTH)
  ) u_search (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .control_enable    (control_enable),
    .coarse_start      (coarse_start),
    .coarse_step       (coarse_step),
    .fine_step         (fine_step),
    .hyp_enable        (hyp_enable),
    .arm               (arm),
    .window_closed     (window_closed),
    .coef_start        (coef_start),
    .coef_base         (coef_base),
    .coef_step         (coef_step),
    .coef_enable       (coef_enable),
    .coef_valid        (coef_valid),
    .coef_gain         (coef_gain),
    .coef_done         (coef_done),
    .score_valid       (score_valid),
    .score_index       (score_index),
    .score_data        (score_data),
    .score_write       (score_write),
    .score_write_index (score_write_index),
    .score_write_data  (score_write_data),
    .skw_valid         (skw_valid),
    .skw_data          (skw_data),
    .skw_ready         (skw_ready),
    .busy              (busy),
    .fit_flag          (fit_flag),
    .search_count      (search_count),
    .result            (result),
    .coarse_result     (coarse_result)
  );

  ske_coef_gen #(
    .HYPS      (HYPS),
    .ACC_WIDTH (ACC_WIDTH)
  ) u_coef_gen (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (coef_start),
    .base       (coef_base),
    .step       (coef_step),
    .enable     (coef_enable),
    .coef_valid (coef_valid),
    .coef_index (coef_index),
    .coef_data  (coef_data),
    .gain       (coef_gain),
    .done       (coef_done)
  );

  // REGISTERS
  logic        access;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic [1:0]  access_status;
  logic [31:0] access_read_data;

  ske_regs #(
    .HYPS (HYPS)
  ) u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .access            (access),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_data       (access_data),
    .access_status     (access_status),
    .access_read_data  (access_read_data),
    .control_enable    (control_enable),
    .coarse_start      (coarse_start),
    .coarse_step       (coarse_step),
    .fine_step         (fine_step),
    .hyp_enable        (hyp_enable),
    .busy              (busy),
    .word_waiting      (skw_valid),
    .word_ready        (skw_ready),
    .fit_flag          (fit_flag),
    .truncated         (truncated),
    .search_count      (search_count),
    .result            (result),
    .coarse_result     (coarse_result),
    .score_write       (score_write),
    .score_write_index (score_write_index),
    .score_write_data  (score_write_data)
  );

  // REGISTER RING
  logic        issue;
  logic        issue_write;
  logic [7:0]  issue_address;
  logic [31:0] issue_data;
  logic        bridge_ready;
  logic        response_valid;
  logic [1:0]  response_status;
  logic [31:0] response_data;

  ske_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .issue           (issue),
    .issue_write     (issue_write),
    .issue_address   (issue_address),
    .issue_data      (issue_data),
    .bridge_ready    (bridge_ready),
    .response_valid  (response_valid),
    .response_status (response_status),
    .response_data   (response_data)
  );

  ske_ring_bridge u_ring_bridge (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_reset_n),
    .issue            (issue),
    .issue_write      (issue_write),
    .issue_address    (issue_address),
    .issue_data       (issue_data),
    .ring_ready       (bridge_ready),
    .response_valid   (response_valid),
    .response_status  (response_status),
    .response_data    (response_data),
    .clk              (clk),
    .bridge_rst_n     (bridge_rst_n),
    .core_rst_n       (core_rst_n),
    .access           (access),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_status    (access_status),
    .access_read_data (access_read_data)
  );

  // ASSERTIONS
  // A beat taken into the window stands at every tile's stream pins three
  // cycles later, so the tile's input register makes four. The checks wait
  // for the reset pin as well, because the synchronizer's asynchronous clear
  // sees no edge when a simulation starts with the pin already low.
  beat_reaches_tiles : assert property (
    @(posedge clk) disable iff (!rst_n || !core_rst_n)
    $past(beat_accept, 3) |-> (west_stream_valid && east_stream_valid
                               && west_stream_i == $past(smp_i, 3) && west_stream_q == $past(smp_q, 3)
                               && east_stream_i == $past(smp_i, 3) && east_stream_q == $past(smp_q, 3))
  );

  no_beat_without_take : assert property (
    @(posedge clk) disable iff (!rst_n || !core_rst_n)
    (west_stream_valid || east_stream_valid) |-> $past(beat_accept, 3)
  );

endmodule
