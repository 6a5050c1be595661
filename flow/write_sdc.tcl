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
# the parent cannot name. Each delay is written as a number from the clock port instead,
# from that register's late and early arrival. The block's own timing also credits the
# pessimism of the clock path that a port's register shares with the reference register,
# which a number from the clock port cannot carry, and that share follows wherever the tree
# puts the reference. Each interface is therefore written with the least credit that its
# ports' worst paths get in the block's own timing, so that the hand-off times its
# least-shared port exactly as the block does and the others stricter by the difference
# (make port-offset measures it). The header gives the reference and the credits.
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
set pattern {^(set_(input|output)_delay) (\S+) (-clock \[get_clocks \{([^\}]+)\}\]) -(min|max) (-add_delay )?-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}

# Interfaces by port name, as the port offset report groups them
set interfaces {llr_in ^llr_in_ llr_out ^llr_out_ ahb ^ahb_ sts ^sts_ scan ^scan_ reset _rst_n$}
proc interface_of {port} {
    foreach {name pattern} $::interfaces {
        if {[regexp $pattern $port]} { return $name }
    }
    return other
}

# Credit on a port's worst path: from the timer's full report, which gives it with the
# sign of its term in the required time (negative for hold); 0 where it gives none, and
# nothing for a port without a timed path
proc path_credit {direction port side} {
    set end [expr {$direction eq "input" ? "-from" : "-to"}]
    with_output_to_variable text { report_checks $end [get_ports $port] -path_delay $side -format full_clock_expanded -digits 4 }
    if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} { return [expr {abs($credit)}] }
    if {[string match *slack* $text]} { return 0.0 }
    return ""
}

set credits {}
foreach line $lines {
    if {![regexp $pattern $line -> command direction value clock clock_name side add pin ports]} continue
    foreach port [regexp -all -inline {[^\s\{\}]+} [regsub {^\[get_ports (.*)\]$} $ports {\1}]] {
        set key [list $clock_name $direction [interface_of $port] $side]
        set credit [path_credit $direction $port $side]
        if {$credit ne ""} { dict lappend credits $key $credit } elseif {![dict exists $credits $key]} { dict set credits $key {} }
    }
}
dict for {key values} $credits {
    if {![llength $values]} { set values 0.0 }
    lassign $key clock_name direction name side
    lappend header [format "# %s %s %ss, %s: common-path credit %.1f to %.1f ps, written with %.1f" $clock_name $name \
        $direction [expr {$side eq "max" ? "setup" : "hold"}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [tcl::mathfunc::min {*}$values]]
}

set copy [open $written w]
set period [get_property [get_clocks core_clk] period]
puts $copy [format "# %s, %s mode, core_clk at %.0f ps, on the final layout at SS with aging and OCV (ps, fF)" $design $mode $period]
puts $copy "# Port delays count from the clock port, resolved against the clock tree:"
foreach line $header { puts $copy $line }
foreach line $lines {
    if {[regexp $pattern $line -> command direction value clock clock_name side add pin ports]} {
        if {![dict exists $arrival $pin]} { error "port delay from an unknown register: $line" }
        lassign [dict get $arrival $pin] early late
        set port [lindex [regexp -all -inline {[^\s\{\}]+} [regsub {^\[get_ports (.*)\]$} $ports {\1}]] 0]
        set credits_of [dict get $credits [list $clock_name $direction [interface_of $port] $side]]
        set credit [expr {[llength $credits_of] ? [tcl::mathfunc::min {*}$credits_of] : 0.0}]
        if {$direction eq "input"} {
            set shift [expr {$side eq "max" ? $late - $credit : $early + $credit}]
        } else {
            set shift [expr {$side eq "max" ? -$early - $credit : -$late + $credit}]
        }
        set line [format "%s %.4f %s -%s %s%s" $command [expr {$value + $shift}] $clock $side $add $ports]
    } elseif {[string match *-reference_pin* $line]} {
        error "port delay left unresolved: $line"
    }
    puts $copy $line
}
close $copy
file delete $written.reference
