# Libraries, corners and constraints shared by the layout stages
set build $::env(BUILD)
set design pusch_drm
set_thread_count $::env(THREADS)

# Corners as sign-off names them. Stages before the clock tree time the slow corner
# alone; from the tree on the fast one is loaded too, for hold. The constraints add
# aging to the late side, which the fast corner's setup can bear.
foreach name {SIGNOFF_ROLE SIGNOFF_CORNER SIGNOFF_MODE} { set ::$name $::env($name) }
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
proc corner_libs {corner} {
    concat [expr {$corner eq "fast" ? $::env(LIBS_FAST) : $::env(LIBS_SLOW)}] $::env(MACRO_LIBS)
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
    }
} else {
    foreach lib [corner_libs $corners] { read_liberty $lib }
}

# Repair keeps a tenth of every slew limit in hand, so that data pins end at or below 72 ps
# against the 80 ps limit. Release 3.1 repaired to the limit itself and left a pin at 78.4 ps,
# where a little more load on a routed net would break it.
set slew_margin 10
set data_slew_target [expr {80.0 * (100 - $slew_margin) / 100}]

proc load_stage {stage} {
    read_db $::build/$stage.odb
    read_constraints
}

proc save_stage {stage} {
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
}

proc read_constraints {} {
    read_sdc $::env(SDC_FUNC)

    # The layout times scan_en free, as the shift constraints do, so that the shift paths
    # and the enable's own tree get hold repair with the functional paths.
    unset_case_analysis [get_ports scan_en]

    # The enable changes only between shift and capture, so its setup is timed at the shift
    # period (10 ns, a quarter of it outside the block) and it gets a plain fanout tree
    # instead of one built for the core clock. Its hold counts from the minimum delay of 0,
    # and into the fab_clk flops from fab_clk, as the shift constraints launch it.
    set_max_delay 7500 -from [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival fab_clk] -min 0 -add_delay [get_ports scan_en]

    source $::env(PLATFORM_DIR)/setRC.tcl

    # The platform gives M8 and M9, which carry the grid alone, no resistance, which
    # stops any analysis of the grid; these are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set_routing_layers -signal M2-M7 -clock M6-M7
    set_dont_use $::env(DONT_USE_CELLS)
}

# The data pin with the worst slew over the loaded corners, as {slew pin}. The clock networks,
# from the clock ports through buffers, inverters and gates, have their own limit and are
# left out.
proc worst_data_slew {} {
    set block [ord::get_db_block]
    set clock_nets {}
    set frontier [lmap port {core_clk fab_clk} { [$block findBTerm $port] getNet }]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {[dict exists $clock_nets [$net getName]]} continue
            dict set clock_nets [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|ICG|HB)} [[[$iterm getInst] getMaster] getName]]} continue
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set frontier $next
    }
    set worst {0.0 none}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $clock_nets [$net getName]]} continue
        foreach iterm [$net getITerms] {
            set name [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slew [get_property [get_pins $name] slew_max]
            if {[string is double -strict $slew] && $slew > [lindex $worst 0]} { set worst [list $slew $name] }
        }
    }
    return $worst
}
