# Timing repair behind the clock trees, setup and hold at the slow and fast corners
source flow/setup.tcl

# The constraints count port budgets from the trees' mean arrival once they stand
set ::clock_tree_built 1
load_stage 4_1_clock

estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

save_stage 4_2_clock_repair
