# Worst setup and hold slack at every port of the final layout at the slow corner, under one
# set of constraints: the block's own or a hand-off SDC written from them.
# Environment: OFFSET_SDC (constraints file), OFFSET_OUT (report), CORE_PERIOD for the block's own.
source flow/setup.tcl
set ::clock_tree_built 1
read_db $build/final/$design.odb
read_spef $build/final/$design.slow.spef
read_sdc $::env(OFFSET_SDC)

set out [open $::env(OFFSET_OUT) w]
puts $out "# [file tail $::env(OFFSET_SDC)] core_clk [get_property [get_clocks core_clk] period]"
foreach port [lsort [lmap item [all_outputs] {get_full_name $item}]] {
    foreach side {max min} {
        set paths [find_timing_paths -to [get_ports $port] -path_delay $side]
        set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
        puts $out "output $port $side $slack"
    }
}
foreach port [lsort [lmap item [all_inputs -no_clocks] {get_full_name $item}]] {
    foreach side {max min} {
        set paths [find_timing_paths -from [get_ports $port] -path_delay $side]
        set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
        puts $out "input $port $side $slack"
    }
}
close $out
