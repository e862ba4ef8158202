// Size of the engine, shared by the top and the tile.
package ske_pkg;

  // Chosen from the first synthesis as the size whose tile lies nearest the plan's cell count.
  localparam int HYPS_PER_TILE = 5;

endpackage
