# Spare cell groups from the spare table (flow/spares.csv), fixed in place before the first global placement
source flow/setup.tcl
load_stage 2_6_scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_en [$block findNet scan_en]
set orients {N R0 FS MX}

# Free sites of each row, to refuse a table that no longer fits the floorplan
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} continue
    set box [$inst getBBox]
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

set table [open $::env(SPARE_TABLE)]
set lines [lsearch -all -inline -not [split [string trim [read $table]] \n] #*]
close $table
set count 0
foreach line [lrange $lines 1 end] {
    lassign [split $line ,] name master_name x y orient clock
    regexp {^(spare_g\d+)_(\w+)$} $name -> group kind
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "$name: no cell $master_name" }
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set x1 [expr {$x + [$master getWidth]}]
    set on_row 0
    foreach span [expr {[info exists row_spans($y)] ? $row_spans($y) : {}}] {
        if {[lindex $span 0] <= $x && $x1 <= [lindex $span 1]} { set on_row 1 }
    }
    if {!$on_row} { error "$name: ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) is on no row" }
    foreach span [expr {[info exists taken($y)] ? $taken($y) : {}}] {
        if {$x < [lindex $span 1] && [lindex $span 0] < $x1} { error "$name overlaps a fixed cell" }
    }
    lappend taken($y) [list $x $x1]

    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM

    # Each group's tie cell drives a net of its own, which holds every input of the group low
    if {$kind eq "tie"} {
        set low($group) [odb::dbNet_create $block ${group}_low]
        [$inst findITerm L] connect $low($group)
        $inst setDoNotTouch 1
    } else {
        lappend members($group) [list $inst $kind $clock]
    }
    incr count
}

# Flops: D low, SE on the scan enable, clocked like the registers around them. They stay
# free of dont_touch, because the tree builder moves their clock pins to its leaf buffers.
# The clock gate's clock is tied low with its enables, since the timer reports no unclocked
# pin for it.
foreach group [lsort [array names members]] {
    if {![info exists low($group)]} { error "$group has no tie cell" }
    foreach member $members($group) {
        lassign $member inst kind clock
        if {[string match flop* $kind]} {
            [$inst findITerm D] connect $low($group)
            [$inst findITerm SE] connect $scan_en
            [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low($group) }
        }
        $inst setDoNotTouch 1
    }
    $low($group) setDoNotTouch 1
}
global_connect
puts "spare cells: $count in [array size low] groups"

save_stage 2_7_spares
