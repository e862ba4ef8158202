# Timer settings of the flat checks (checks/flat_load.tcl), for the
# place-and-route tool that runs them. Inputs of a gate that carry one signal
# are timed one by one, as sign-off's timing reads the tables. Left switching
# together (the tool's default), the flat design read the tiles' 40-bit
# accumulator loops -39.7 ps under some instance names and +32.0 ps under
# others, with one netlist and one set of parasitics (joint_switching.tcl).
set_joint_inputs 0
