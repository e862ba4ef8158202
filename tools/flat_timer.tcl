# Timer settings of the flat checks (checks/flat_load.tcl), for the
# place-and-route tool that runs them. Inputs of a gate that carry one signal
# are timed as switching together, the tool's default. Release 1.0 held them
# one by one, as sign-off's timing reads the tables, because the tiles'
# 40-bit accumulator loops then read -39.7 ps under some instance names;
# release 1.1 rebuilt those sums, and the flat check runs with the default.
set_joint_inputs 1
