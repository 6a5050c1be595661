# Timing repair behind the clock trees, setup and hold at the slow and fast corners
source flow/setup.tcl

# The constraints count port budgets from the trees' mean arrival once they stand
set ::clock_tree_built 1
load_stage 4_1_clock

estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup

# Scan enable hold at the fast corner. Hold repair would pad the enable's sinks one by one,
# thousands of them, so where its worst hold slack falls short of the margin the delay goes
# in once, as a chain of buffers ahead of the tree's root. The first buffer measures what
# each one adds.
set hold_margin 10
set delay_cell BUFx2_ASAP7_75t_R
set block [ord::get_db_block]
set root_level -1
foreach inst [$block getInsts] {
    if {![regexp {^scan_en_fanout_(\d+)_\d+$} [$inst getName] -> level]} continue
    if {$level > $root_level} { set root_level $level; set roots {} }
    if {$level == $root_level} { lappend roots [$inst getName] }
}
if {$root_level < 0} { error "the scan enable has no fanout tree" }
set root_pins [lmap root $roots { string cat $root /A }]

proc scan_enable_hold {} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay min -corner fast]
    if {![llength $paths]} { error "no hold check from scan_en" }
    get_property [lindex $paths 0] slack
}

set slack [scan_enable_hold]
puts [format "scan enable hold at the fast corner: %.1f ps" $slack]
set delay_cells {}
set count 1
while {$slack < $hold_margin} {
    if {[llength $delay_cells] + $count > 100} { error "scan enable hold needs more than 100 delay buffers" }
    unset_dont_touch $roots
    for {set index 0} {$index < $count} {incr index} {
        lappend delay_cells [get_full_name [insert_buffer -buffer_cell $delay_cell -load_pins $root_pins \
            -load_pins_on_diff_nets -buffer_name scan_en_delay -net_name scan_en_delay]]
    }
    set_dont_touch $roots
    estimate_parasitics -placement
    set before $slack
    set slack [scan_enable_hold]
    set step [expr {($slack - $before) / $count}]
    if {$step <= 0} { error "delay buffers ahead of the scan enable tree do not help its hold" }
    set count [expr {int(ceil(($hold_margin - $slack) / $step))}]
}
if {[llength $delay_cells]} {
    set_dont_touch $delay_cells
    puts [format "scan enable hold at the fast corner: %.1f ps with %d delay buffers" $slack [llength $delay_cells]]
}

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

save_stage 4_2_clock_repair
