# Constraints of one sign-off mode (MODE) on the routed level, written out
# for the hand-off (MODE_SDC_FILE)
source flow/lib/setup.tcl
source flow/lib/checks.tcl

read_design final
set ::clock_tree_built 1

# The extracted wires are read before the constraints, because the port
# delays count from the mean clock arrival, which is taken as they are read.
read_spef $build_dir/final.spef
set sdc_file constraints/$design/$::env(MODE).sdc
read_constraints_strictly

write_sdc -mode $::env(MODE) $::env(MODE_SDC_FILE)
