# Setup timing of a routed layout grouped by pipeline stage: every failing endpoint at the slow
# corner (aging, OCV and uncertainty as the functional constraints set them), with its start
# point and slack, one line each, for scripts/stage_timing.py to group.
# Environment: STAGE_ODB, STAGE_OUT, CORE_PERIOD (ps), and STAGE_SPEF (slow corner) on a routed
# layout; without it, placement parasitics are estimated. STAGE_TREE=1 times a clock-tree stage
# with propagated clocks.
source flow/setup.tcl

# Propagated clocks once the tree is built; a placed layout is timed with ideal clocks
set ::clock_tree_built [expr {[info exists ::env(STAGE_TREE)] ? $::env(STAGE_TREE) : [info exists ::env(STAGE_SPEF)]}]
read_db $::env(STAGE_ODB)
read_constraints
if {[info exists ::env(STAGE_SPEF)]} {
    read_spef $::env(STAGE_SPEF)
} else {
    estimate_parasitics -placement
}
set out [open $::env(STAGE_OUT) w]
puts $out "# period_ps $::env(CORE_PERIOD) wns_ps [format %.1f [worst_slack -max]] tns_ps [format %.1f [total_negative_slack -max]]"
set limit [expr {[info exists ::env(STAGE_SLACK_MAX)] ? $::env(STAGE_SLACK_MAX) : 0.0}]
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $limit]
foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts $out "[format %.1f [get_property $path slack]] $start $end"
}
close $out
puts "stage timing: [llength $paths] endpoints at or below $limit ps written"
