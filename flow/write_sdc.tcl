# Constraints of one mode as they stand on the final layout, at the slow corner
source flow/setup.tcl
set ::clock_tree_built 1
set mode $::env(MODE)
read_db $build/final/$design.odb
read_spef $build/final/$design.slow.spef
read_sdc constraints/$design.$mode.sdc

set name [expr {[info exists ::env(SDC_NAME)] ? $::env(SDC_NAME) : $mode}]
set written $build/final/$design.$name.sdc
write_sdc -digits 4 $written.reference

# The constraints count port delays from a register near the mean clock arrival, which
# the parent cannot name. Each delay is written as a number from the clock port instead:
# an input adds that register's late arrival to its -max delay and its early arrival to
# its -min delay, and times exactly as before. An output subtracts them the other way
# round and gives up the common-path credit that the register's clock had, so it is
# stricter than the reference by the share of the register's early-late spread that the
# launching register's clock path has in common with it (make port-offset measures it).
set header {}
set arrival {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set reference [lindex [at_mean_arrival $name] end]
    set early [get_property $reference arrival_min_rise]
    set late [get_property $reference arrival_max_rise]
    dict set arrival [get_full_name $reference] [list $early $late]
    lappend header [format "# %s: mean arrival %.1f, reference register %s at %.1f early and %.1f late" \
        $name [mean_clock_arrival $name] [get_full_name $reference] $early $late]
}

set source [open $written.reference]
set lines [split [read $source] \n]
close $source
set pattern {^(set_(input|output)_delay) (\S+) (-clock \[get_clocks \{[^\}]+\}\]) -(min|max) (-add_delay )?-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set copy [open $written w]
set period [get_property [get_clocks core_clk] period]
puts $copy [format "# %s, %s mode, core_clk at %.0f ps, on the final layout at SS with aging and OCV (ps, fF)" $design $mode $period]
puts $copy "# Port delays count from the clock port, resolved against the clock tree:"
foreach line $header { puts $copy $line }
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
    }
    puts $copy $line
}
close $copy
file delete $written.reference
