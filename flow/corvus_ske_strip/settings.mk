# SETTINGS OF THE STRIP'S LAYOUT
# The spine's quarters by row half (rtl/corvus_ske.sv, QUARTERS OF THE SPINE).
STRIP_PARAMETERS = ROW_HALVES=1

# The ring ports and chain 8 on the south edge at this x, in um, under the
# register file's place in the first placement.
STRIP_RING_PIN_X = 440.0

# Bump grid: 50 um pitch, its origin half a pitch north of the die's centre,
# so that two full rows (y = 24.56 and 74.56 um) lie over the 99.12 um strip.
STRIP_BUMP_ORIGIN = 0 25

# Threads of every stage, pinned so that runs repeat.
STRIP_CORES = 8

# The same switch for sign-off's and the equivalence check's reading of the
# RTL, as a macro (rtl/corvus_ske.sv).
STRIP_DEFINES = SKE_ROW_HALVES=1

# Setup margin of the tree's and the ECO's repairs, in ps.
STRIP_SETUP_MARGIN = 25
