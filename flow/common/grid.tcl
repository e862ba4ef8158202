# POWER GRID SETTINGS OF BOTH LEVELS
# Widths, pitches and offsets in um. The pitch of a strap is the distance
# between two straps of the same net.

# Rails on every row
set grid_rail_width 0.018

# Vertical straps in the rows of both levels. At 0.12 um these gave a fifth
# of the tile's drop more than at 0.216 um.
set grid_m5_width  0.216
set grid_m5_pitch  5.4
set grid_m5_offset 0.3
set grid_m5_spacing 0.072

# Horizontal straps in the rows of both levels, and the tile's supply pins
set grid_m6_width  0.288
set grid_m6_pitch  5.4
set grid_m6_offset 0.513
set grid_m6_spacing 0.096

# The top's vertical straps, which meet the tile's M6 pins. The tile's drop
# analysis is fed only at these crossings.
set grid_m7_width  0.544
set grid_m7_pitch  10.8
set grid_m7_offset 2.7
set grid_m7_spacing 0.672

# The default via arrays between M6 and M7 break the V6 spacing rule.
set grid_m6_m7_cut_pitch {0.078 0.078}
