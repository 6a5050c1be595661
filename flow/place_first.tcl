# First global placement, which gives the scan stitch its locations
source flow/setup.tcl
load_stage 2_7_spares

global_placement -density 0.6

save_stage 3_1_place_first
