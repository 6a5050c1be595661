# Macro placement: bank row along the north edge, FIFO macros at the west edge
source flow/setup.tcl
load_stage 2_1_floorplan

source $build/macros.tcl
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Keep-outs: the gap between slices and the strip west of the FIFO macros
foreach gap $slice_gaps { create_blockage -region $gap }
create_blockage -region $fifo_strip

save_stage 2_2_macros
