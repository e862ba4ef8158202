# SETTINGS OF THE 2:1 BLOCK'S LAYOUT
# Threads of every stage, pinned so that runs repeat.
BLOCK_CORES = 8
