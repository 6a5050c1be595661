# Clock insertion delay, skew and tree nets at the corner and mode of the session
source scripts/layout_session.tcl

# Before routing, the clock nets above the leaves are priced on M6 and M7, where the
# router puts them, as the flow's own stages price them. The platform's single value for
# clock wires has about four times M6's resistance and read a tree some 110 ps later than
# the same tree routed.
if {!$routed} {
    set_routing_layers -signal M2-M7 -clock M6-M7
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock trunks on M6 and M7 (no routed wires)"
}

set out [open $reports/clock_timing.txt w]
puts $out "layout $::env(LAYOUT_NAME)"
puts $out "session $session"
puts $out "parasitics $parasitics"
puts $out "tree_built $clock_tree_built"

# Late arrival of the rising edge at every register and macro clock pin
dict for {port tree} $trees {
    set late {}
    foreach pin [dict get $tree sinks] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival > 1e6} {
            puts $out "fault $port sink [get_full_name $pin] has no arrival"
            continue
        }
        lappend late [list $arrival [get_full_name $pin]]
    }
    set late [lsort -real -index 0 $late]
    if {[llength $late]} {
        lassign [lindex $late 0] earliest earliest_pin
        lassign [lindex $late end] latest latest_pin
        puts $out [format "clock %s sinks %d insertion_ps %.1f skew_ps %.1f earliest_ps %.1f latest_pin %s earliest_pin %s" \
            $port [llength $late] $latest [expr {$latest - $earliest}] $earliest $latest_pin $earliest_pin]
    }
    foreach fault [dict get $tree faults] { puts $out "fault $port $fault" }
    puts $out "cells $port [dict size [dict get $tree cells]]"
    foreach net [dict get $tree trunk] { puts $out "trunk $port $net" }
    foreach net [dict get $tree leaf] { puts $out "leaf $port $net" }
}

# The timer's own skew, beside the spread above: the late arrival at a launching clock pin
# against the early one at its capture, clock gates included, with the derates, the
# uncertainty and the common-path credit
foreach check {setup hold} {
    with_output_to_variable text { report_clock_skew -$check -digits 1 }
    foreach block [lrange [split [string map [list "\nClock " \x01] "\n$text"] \x01] 1 end] {
        set clock ?
        if {![regexp {^(\S+)} $block -> clock] || ![regexp -line "^\\s*(-?\[0-9.\]+) $check skew" $block -> skew]} {
            puts $out "fault $clock the timer's $check skew could not be read"
            continue
        }
        puts $out "timer_skew $clock $check $skew"
    }
}
close $out
