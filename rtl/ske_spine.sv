// Registered spine from the port to the tiles and the OR-merged score return.
module ske_spine #(
  // 0: the 2:1 grouping below; 1: the strip's row halves, tiles 0 to 3 on the
  // west quarter and 4 to 7 on the east
  parameter bit ROW_HALVES = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             beat_valid,
  input  logic             beat_first,
  input  logic             beat_last,
  input  logic [15:0]      beat_i,
  input  logic [15:0]      beat_q,

  input  logic             coef_valid,
  input  logic [5:0]       coef_index,
  input  logic [34:0]      coef_data,

  // with ROW_HALVES = 0 the west quarter feeds tiles 0, 1, 6 and 7 and the east
  // quarter tiles 2, 3, 4 and 5, as the north row runs from east to west; with
  // ROW_HALVES = 1 the west quarter feeds tiles 0 to 3 and the east 4 to 7
  output logic             west_rst_n,
  output logic             west_stream_valid,
  output logic             west_stream_first,
  output logic             west_stream_last,
  output logic [15:0]      west_stream_i,
  output logic [15:0]      west_stream_q,
  output logic             west_coef_valid,
  output logic [5:0]       west_coef_index,
  output logic [34:0]      west_coef_data,

  output logic             east_rst_n,
  output logic             east_stream_valid,
  output logic             east_stream_first,
  output logic             east_stream_last,
  output logic [15:0]      east_stream_i,
  output logic [15:0]      east_stream_q,
  output logic             east_coef_valid,
  output logic [5:0]       east_coef_index,
  output logic [34:0]      east_coef_data,

  input  logic [7:0]       tile_score_valid,
  input  logic [7:0][5:0]  tile_score_index,
  input  logic [7:0][31:0] tile_score_data,

  output logic             score_valid,
  output logic [5:0]       score_index,
  output logic [31:0]      score_data
);

  // RESET PIPELINE
  // The reset takes as many registers as a beat from the pins, so every tile
  // leaves reset in the same cycle.
  logic port_rst_n;
  logic centre_rst_n;

  always_ff @(posedge clk) begin
    port_rst_n   <= rst_n;
    centre_rst_n <= port_rst_n;
    west_rst_n   <= centre_rst_n;
    east_rst_n   <= centre_rst_n;
  end

  // CENTRE REGISTER
  logic        centre_stream_valid;
  logic        centre_stream_first;
  logic        centre_stream_last;
  logic [15:0] centre_stream_i;
  logic [15:0] centre_stream_q;
  logic        centre_coef_valid;
  logic [5:0]  centre_coef_index;
  logic [34:0] centre_coef_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_stream_valid <= 1'b0;
      centre_stream_first <= 1'b0;
      centre_stream_last  <= 1'b0;
      centre_coef_valid   <= 1'b0;
    end else begin
      centre_stream_valid <= beat_valid;
      centre_stream_first <= beat_first;
      centre_stream_last  <= beat_last;
      centre_coef_valid   <= coef_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      centre_stream_i <= beat_i;
      centre_stream_q <= beat_q;
    end
  end

  // COEFFICIENT REGISTERS
  // A coefficient word moves only while a pass loads, so each group of the
  // word's registers has its own gate, placed with the group.
  logic centre_coef_clk;
  logic west_coef_clk;
  logic east_coef_clk;

  ske_clock_gate u_centre_coef_gate (
    .clk         (clk),
    .enable      (coef_valid),
    .test_enable (scan_en),
    .gated_clk   (centre_coef_clk)
  );

  ske_clock_gate u_west_coef_gate (
    .clk         (clk),
    .enable      (centre_coef_valid),
    .test_enable (scan_en),
    .gated_clk   (west_coef_clk)
  );

  ske_clock_gate u_east_coef_gate (
    .clk         (clk),
    .enable      (centre_coef_valid),
    .test_enable (scan_en),
    .gated_clk   (east_coef_clk)
  );

  always_ff @(posedge centre_coef_clk) begin
    centre_coef_index <= coef_index;
    centre_coef_data  <= coef_data;
  end

  // QUARTER REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_stream_valid <= 1'b0;
      west_stream_first <= 1'b0;
      west_stream_last  <= 1'b0;
      west_coef_valid   <= 1'b0;
      east_stream_valid <= 1'b0;
      east_stream_first <= 1'b0;
      east_stream_last  <= 1'b0;
      east_coef_valid   <= 1'b0;
    end else begin
      west_stream_valid <= centre_stream_valid;
      west_stream_first <= centre_stream_first;
      west_stream_last  <= centre_stream_last;
      west_coef_valid   <= centre_coef_valid;
      east_stream_valid <= centre_stream_valid;
      east_stream_first <= centre_stream_first;
      east_stream_last  <= centre_stream_last;
      east_coef_valid   <= centre_coef_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (centre_stream_valid) begin
      west_stream_i <= centre_stream_i;
      west_stream_q <= centre_stream_q;
      east_stream_i <= centre_stream_i;
      east_stream_q <= centre_stream_q;
    end
  end

  always_ff @(posedge west_coef_clk) begin
    west_coef_index <= centre_coef_index;
    west_coef_data  <= centre_coef_data;
  end

  always_ff @(posedge east_coef_clk) begin
    east_coef_index <= centre_coef_index;
    east_coef_data  <= centre_coef_data;
  end

  // SCORE RETURN
  // A tile drives zeros outside its slot, so the merge is a plain OR.
  logic        west_score_valid;
  logic [5:0]  west_score_index;
  logic [31:0] west_score_data;
  logic        east_score_valid;
  logic [5:0]  east_score_index;
  logic [31:0] east_score_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_score_valid <= 1'b0;
      east_score_valid <= 1'b0;
      score_valid      <= 1'b0;
    end else begin
      west_score_valid <= ROW_HALVES ? tile_score_valid[0] | tile_score_valid[1] | tile_score_valid[2] | tile_score_valid[3]
                                     : tile_score_valid[0] | tile_score_valid[1] | tile_score_valid[6] | tile_score_valid[7];
      east_score_valid <= ROW_HALVES ? tile_score_valid[4] | tile_score_valid[5] | tile_score_valid[6] | tile_score_valid[7]
                                     : tile_score_valid[2] | tile_score_valid[3] | tile_score_valid[4] | tile_score_valid[5];
      score_valid      <= west_score_valid | east_score_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_score_index <= ROW_HALVES ? tile_score_index[0] | tile_score_index[1] | tile_score_index[2] | tile_score_index[3]
                                   : tile_score_index[0] | tile_score_index[1] | tile_score_index[6] | tile_score_index[7];
    west_score_data  <= ROW_HALVES ? tile_score_data[0] | tile_score_data[1] | tile_score_data[2] | tile_score_data[3]
                                   : tile_score_data[0] | tile_score_data[1] | tile_score_data[6] | tile_score_data[7];
    east_score_index <= ROW_HALVES ? tile_score_index[4] | tile_score_index[5] | tile_score_index[6] | tile_score_index[7]
                                   : tile_score_index[2] | tile_score_index[3] | tile_score_index[4] | tile_score_index[5];
    east_score_data  <= ROW_HALVES ? tile_score_data[4] | tile_score_data[5] | tile_score_data[6] | tile_score_data[7]
                                   : tile_score_data[2] | tile_score_data[3] | tile_score_data[4] | tile_score_data[5];
    score_index      <= west_score_index | east_score_index;
    score_data       <= west_score_data | east_score_data;
  end

endmodule
