// Score hand-off to the return bus in the tile's own slot.
module ske_tile_report #(
  parameter int HYPS_PER_TILE = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [2:0]                     tile_id,

  input  logic                           last_taken,   // the last beat is in the input register
  input  logic [HYPS_PER_TILE-1:0][31:0] scores,

  output logic                           score_valid,
  output logic [5:0]                     score_index,
  output logic [31:0]                    score_data
);

  // Cycles from the last beat in the input register to the first score of
  // tile 0 on the output pins. The last score is written 16 * H + 20 cycles
  // after that beat (drain 7, magnitude 16 * H + 13), which is 100 at the
  // largest size of 5, so 104 serves every size.
  localparam int SCORE_DELAY = 104;

  // SLOT COUNTER
  // The counter reads 0 in the cycle after the last beat. Score k leaves its
  // register in cycle SCORE_DELAY + tile_id * H + k after that beat.
  logic [7:0]  count;
  logic        counting;
  logic [5:0]  first_index;
  logic [7:0]  slot_start;
  logic [7:0]  slot_offset;
  logic        in_slot;
  logic [2:0]  slot_hyp;
  logic [31:0] slot_score;

  assign first_index = 6'(tile_id) * 6'(HYPS_PER_TILE);
  assign slot_start  = 8'(SCORE_DELAY - 2) + 8'(first_index);
  assign slot_offset = count - slot_start;
  assign in_slot     = counting && (count >= slot_start) && (slot_offset < 8'(HYPS_PER_TILE));
  assign slot_hyp    = slot_offset[2:0];

  always_comb begin
    slot_score = '0;
    for (int h = 0; h < HYPS_PER_TILE; h++) begin
      if (slot_hyp == 3'(h)) begin
        slot_score = scores[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count    <= '0;
      counting <= 1'b0;
    end else if (last_taken) begin
      count    <= '0;
      counting <= 1'b1;
    end else if (counting) begin
      count    <= count + 8'd1;
      counting <= slot_offset != 8'(HYPS_PER_TILE - 1);
    end
  end

  // OUTPUT REGISTERS
  // Outside the slot every output is zero, because the top ORs the buses of
  // all tiles.
  always_ff @(posedge clk) begin
    if (!rst_n || !in_slot) begin
      score_valid <= 1'b0;
      score_index <= '0;
      score_data  <= '0;
    end else begin
      score_valid <= 1'b1;
      score_index <= first_index + 6'(slot_hyp);
      score_data  <= slot_score;
    end
  end

endmodule
