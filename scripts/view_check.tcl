# Port timing of a layout at one corner, or of its Liberty view as the only cell of a wrapper
source flow/setup.tcl
set role $::env(VIEW_CHECK_ROLE)
set layout $::env(VIEW_LAYOUT)
set work $::env(VIEW_CHECK_WORK)

# Worst setup and hold slack of each input edge, and the early and late arrival of each output
# edge. A port without a path gets "none", so that a path lost on either side is seen.
proc port_figures {file} {
    set out [open $file w]
    puts $out "corner $::corners"
    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
    }
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clocks} continue
        foreach {check side} {setup max hold min} {
            foreach edge {rise fall} {
                set worst none
                foreach path [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 \
                        -endpoint_path_count 1] {
                    set slack [get_property $path slack]
                    if {$worst eq "none" || $slack < $worst} { set worst $slack }
                }
                puts $out "input $name $check $edge $worst"
            }
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach {side property} {late max early min} {
            foreach edge {rise fall} {
                set arrival [get_property $port arrival_${property}_$edge]
                if {![string is double -strict $arrival] || abs($arrival) > 1e6} { set arrival none }
                puts $out "output $name $side $edge $arrival"
            }
        }
    }
    close $out
}

if {$role eq "block"} {

    # The block on its extracted parasitics and its own constraints
    set ::clock_tree_built 1
    read_db $layout/$design.odb
    read_spef $layout/$design.$corners.spef
    read_sdc $::env(SDC_FUNC)
    port_figures $work/block_$corners.txt

    # Port constraints for the wrapper. Port delays that count from a register's clock pin are
    # given as numbers from the clock port with that register's arrivals at this corner, and
    # lines that name objects inside the block are left out.
    set arrival {}
    foreach clock [all_clocks] {
        set reference [lindex [at_mean_arrival [get_name $clock]] end]
        dict set arrival [get_full_name $reference] \
            [list [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
    }
    set written $work/ports_$corners.sdc
    write_sdc -digits 4 $written.reference
    set source [open $written.reference]
    set lines [split [read $source] \n]
    close $source
    set pattern {^(set_(input|output)_delay) (\S+) (-clock \[get_clocks \{[^\}]+\}\]) -(min|max) (-add_delay )?-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
    set copy [open $written w]
    foreach line $lines {
        if {[regexp $pattern $line -> command direction value clock side add pin ports]} {
            if {![dict exists $arrival $pin]} { error "port delay from an unknown register: $line" }
            lassign [dict get $arrival $pin] early late
            if {$direction eq "input"} {
                set shift [expr {$side eq "max" ? $late : $early}]
            } else {
                set shift [expr {$side eq "max" ? -$early : -$late}]
            }
            set line [format "%s %.4f %s -%s %s%s" $command [expr {$value + $shift}] $clock $side $add $ports]
        } elseif {[string match *-reference_pin* $line]} {
            error "port delay left unresolved: $line"
        } elseif {[regexp {get_(pins|cells|nets|lib_cells)|^current_design} $line]} {
            continue
        }
        puts $copy $line
    }
    close $copy
    file delete $written.reference

} elseif {$role eq "view"} {

    # The view as a parent reads it: the corner's cells for the port drivers, the view's own
    # cell at a derate of 1.0, since its arcs carry the block's derates
    read_liberty $layout/$design.$corners.lib
    read_verilog $work/wrapper_$corners.v
    link_design ${design}_wrapper
    read_sdc $work/ports_$corners.sdc
    set view [get_lib_cells ${design}_$corners/$design]
    if {![llength $view]} { error "no cell $design in the view $layout/$design.$corners.lib" }
    set_timing_derate -early -cell_delay 1.0 $view
    set_timing_derate -late -cell_delay 1.0 $view
    port_figures $work/view_$corners.txt

} else {
    error "VIEW_CHECK_ROLE must be block or view, not $role"
}
