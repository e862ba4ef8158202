// Size of the engine, shared by the top and the tile.
package ske_pkg;

  // Chosen from the first synthesis as the size whose tile lies nearest the plan's cell count.
  localparam int HYPS_PER_TILE = 5;

  // MAGNITUDE TIMING
  // The square of the next hypothesis runs while the root of the current
  // one does, so SQUARE_STEPS must not exceed ROOT_STEPS.
  localparam int SQUARE_STEPS = 14;   // five bits of a, then of b, a step
  localparam int ROOT_STEPS   = 15;   // two root bits a step after the first two

  // Cycles from the magnitude unit's start to the cycle in which its last
  // score is first held. The tile's score slot is derived from it.
  function automatic int magnitude_cycles(int hyps);
    return SQUARE_STEPS + 1 + (ROOT_STEPS + 1) * hyps;
  endfunction

endpackage
