# Timer settings of the flat checks (checks/flat_load.tcl), for the
# place-and-route tool that runs them. Inputs of a gate that carry one signal
# are timed one by one, as sign-off's timing reads the tables. Left switching
# together (the tool's default), the flat design read the tiles' 40-bit
# accumulator loops up to 17 ps slower per full adder than the same netlist
# and parasitics timed from the tile's database (-39.7 ps against +36.8 ps).
set_joint_inputs 0
