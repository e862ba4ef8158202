// Score hand-off to the return bus in the tile's own slot.
module ske_tile_report #(
  parameter int HYPS_PER_TILE = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [5:0]                     first_index,  // from the front's register
  input  logic                           scan_en,

  input  logic                           last_taken,   // the last beat is in the input register
  input  logic [HYPS_PER_TILE-1:0][31:0] scores,

  output logic                           score_valid,
  output logic [5:0]                     score_index,
  output logic [31:0]                    score_data
);

  // Cycles from the last beat in the input register to the first score of
  // tile 0 on the output pins. The front's beat pipeline starts the
  // magnitude unit DRAIN_CYCLES after that beat, and the slot opens once the
  // unit's last score is held, so a slower unit moves the slot with it.
  localparam int DRAIN_CYCLES = 7;
  localparam int SCORE_DELAY  = DRAIN_CYCLES + ske_pkg::magnitude_cycles(HYPS_PER_TILE) + 1;

  // SLOT TIMING
  // The wait count is loaded with the distance to the slot and the slot
  // opens when it reaches one. Score k leaves its register in cycle
  // SCORE_DELAY + tile_id * H + k after the last beat.
  logic [7:0]  wait_count;
  logic        waiting;
  logic        sending;
  logic [2:0]  sent_hyp;
  logic        in_slot;
  logic [2:0]  slot_hyp;
  logic [31:0] slot_score;

  assign in_slot     = sending || (waiting && wait_count == 8'd1);
  assign slot_hyp    = sending ? sent_hyp : 3'd0;

  // CLOCK GATE
  // Between slots every register holds, the outputs at zero, so the gate
  // opens from the last beat until the outputs are cleared after the slot,
  // and in reset.
  logic gated_clk;
  logic gate_enable;

  assign gate_enable = last_taken || waiting || sending || score_valid || !rst_n;

  ske_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      waiting    <= 1'b0;
      sending    <= 1'b0;
      wait_count <= '0;
      sent_hyp   <= '0;
    end else if (last_taken) begin
      waiting    <= 1'b1;
      sending    <= 1'b0;
      wait_count <= 8'(SCORE_DELAY - 1) + 8'(first_index);
    end else if (waiting) begin
      wait_count <= wait_count - 8'd1;
      if (wait_count == 8'd1) begin
        waiting  <= 1'b0;
        sending  <= HYPS_PER_TILE > 1;
        sent_hyp <= 3'd1;
      end
    end else if (sending) begin
      sent_hyp <= sent_hyp + 3'd1;
      sending  <= sent_hyp != 3'(HYPS_PER_TILE - 1);
    end
  end

  always_comb begin
    slot_score = '0;
    for (int h = 0; h < HYPS_PER_TILE; h++) begin
      if (slot_hyp == 3'(h)) begin
        slot_score = scores[h];
      end
    end
  end

  // OUTPUT REGISTERS
  // Outside the slot every output is zero, because the top ORs the buses of
  // all tiles.
  always_ff @(posedge gated_clk) begin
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
