# ECO 2 on release 2.1's final layout: spares rewired as the connection table says, no cell added, moved or resized
source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_constraints
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "ECO: no cell $name" }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [[find_inst $inst] findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: no pin $inst/$pin" }
    return $iterm
}

proc cell_places {} {
    set places {}
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] \
            {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc wire_prints {} {
    set prints {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set data {}
        for {set i 0} {$i < [$wire count]} {incr i} { lappend data [$wire getOpcode $i] [$wire getData $i] }
        dict set prints [$net getName] $data
    }
    return $prints
}

proc master_counts {places} {
    set counts {}
    dict for {name place} $places { dict incr counts [lindex $place 0] }
    return $counts
}

# Start cells and wires
set start_places [cell_places]
set start_wires [wire_prints]

# Connection table
set table [open $::env(ECO_TABLE)]
set lines [lsearch -all -inline -not [split [string trim [read $table]] \n] #*]
close $table
if {[lindex $lines 0] ne "instance,pin,net"} { error "ECO: $::env(ECO_TABLE) has no header instance,pin,net" }
set rows {}
foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != 3} { error "ECO: unreadable row '$line'" }
    lappend rows $fields
}

# A net written as cell/pin is looked up before anything moves
set resolved {}
set references {}
foreach row $rows {
    lassign $row inst pin net
    if {[regexp {^(.+)/([^/]+)$} $net -> source_inst source_pin]} {
        set found [[find_iterm $source_inst $source_pin] getNet]
        if {$found eq "NULL"} { error "ECO: $net is on no net" }
        set net [$found getName]
        dict set references [lindex $row 2] $net
    }
    lappend resolved [list $inst $pin $net [find_iterm $inst $pin]]
}
dict for {reference net} $references { puts "ECO: $reference is net $net" }

global_route -start_incremental

# The cells of the table and the tie nets that their inputs leave are freed from dont_touch
set freed_cells {}
set freed_nets {}
set touched {}
foreach row $resolved {
    set inst [[lindex $row 3] getInst]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend freed_cells [$inst getName]
    }
    set old [[lindex $row 3] getNet]
    if {$old ne "NULL" && [$old isDoNotTouch]} {
        $old setDoNotTouch 0
        lappend freed_nets [$old getName]
    }
}
set freed_cells [lsort -unique $freed_cells]
set freed_nets [lsort -unique $freed_nets]
puts "ECO: dont_touch cleared on [llength $freed_cells] cells and on nets [join $freed_nets {, }]"

# Outputs first, since each names the net that it drives. A spare flop's QN already drives its scan
# load, so that net keeps its pins and takes the new name, and the flop stays in its chain.
foreach row $resolved {
    lassign $row inst pin net iterm
    if {![$iterm isOutputSignal]} continue
    if {[$block findNet $net] ne "NULL"} { error "ECO: $inst/$pin would drive $net, which exists already" }
    set driven [$iterm getNet]
    if {$driven eq "NULL"} {
        $iterm connect [odb::dbNet_create $block $net]
    } else {
        puts "ECO: [$driven getName] renamed $net"
        $driven rename $net
    }
    dict set touched $net 1
}

foreach row $resolved {
    lassign $row inst pin net iterm
    if {[$iterm isOutputSignal]} continue
    set target [$block findNet $net]
    if {$target eq "NULL"} { error "ECO: no driver for $net of $inst/$pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] 1
    }
    $iterm connect $target
    dict set touched $net 1
}

# Every net whose pins changed loses its wires and is routed again
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] nets to route: [join [lsort [dict keys $touched]] {, }]"

set route_start [clock milliseconds]
global_route -end_incremental
detailed_route -output_drc $reports/eco2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts [format "ECO: routing took %.1f s" [expr {([clock milliseconds] - $route_start) / 1000.0}]]

# The tie nets get dont_touch back only once they are routed, because the tool's incremental steps keep a
# dont_touch net as it stands
foreach name $freed_nets { [$block findNet $name] setDoNotTouch 1 }
puts "ECO: dont_touch set again on [join $freed_nets {, }]"

# Cells against the start
set failures {}
set places [cell_places]
set before [master_counts $start_places]
set after [master_counts $places]
foreach master [lsort [dict keys [dict merge $before $after]]] {
    set count_before [expr {[dict exists $before $master] ? [dict get $before $master] : 0}]
    set count_after [expr {[dict exists $after $master] ? [dict get $after $master] : 0}]
    puts "ECO cells: $master $count_before -> $count_after"
    if {$count_before != $count_after} { lappend failures "$master count changed" }
}
set added 0
set removed 0
set changed 0
dict for {name place} $start_places {
    if {![dict exists $places $name]} {
        incr removed
    } elseif {[dict get $places $name] ne $place} {
        incr changed
        puts "ECO: $name was $place, is [dict get $places $name]"
    }
}
dict for {name place} $places {
    if {![dict exists $start_places $name]} { incr added }
}
puts "ECO: cells $added added, $removed removed, $changed moved, resized or with another status, of [dict size $start_places]"
if {$added || $removed || $changed} { lappend failures "cells changed" }

# Wires against the start, and the layers of every net that changed
set wires [wire_prints]
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    set now [expr {[dict exists $wires $name] ? [dict get $wires $name] : ""}]
    set then [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : ""}]
    if {$now ne $then} { lappend rerouted $net }
}
set neighbours {}
set clocks {}
set layers {}
set decoder [odb::dbWireDecoder]
foreach net $rerouted {
    set name [$net getName]
    if {![dict exists $touched $name]} { lappend neighbours $name }
    if {[$net getSigType] eq "CLOCK"} { lappend clocks $name }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} { dict set layers [$layer getName] 1 }
    }
}
puts "ECO: [llength $rerouted] nets rerouted, [expr {[llength $rerouted] - [llength $neighbours]}] of them touched by the table"
puts "ECO: [llength $neighbours] other nets rerouted"
if {[llength $neighbours]} { puts "ECO: other nets rerouted: [join [lrange [lsort $neighbours] 0 19] {, }]" }
puts "ECO: [llength $clocks] clock nets rerouted"
if {[llength $clocks]} { puts "ECO: clock nets rerouted: [join [lsort $clocks] {, }]" }
puts "ECO: layers of the rerouted nets: [join [lsort [dict keys $layers]] { }]"
foreach layer {M8 M9} {
    if {[dict exists $layers $layer]} { lappend failures "a rerouted net reaches $layer" }
}
set open {}
foreach net [concat $rerouted [lmap name [dict keys $touched] { $block findNet $name }]] {
    if {[$net getWire] eq "NULL"} { dict set open [$net getName] 1 }
}
if {[dict size $open]} { lappend failures "nets without wires: [join [dict keys $open] {, }]" }

# Router's violations and antennas
set drc [open $reports/eco2_route_drc.rpt]
set text [read $drc]
close $drc
set violations [regexp -all -line {^\s*violation type} $text]
puts "ECO: router DRC violations: $violations"
if {$violations} { lappend failures "$violations router violations" }
if {!$violations && [string trim $text] ne ""} { lappend failures "the router's DRC report has no violation that this stage can read" }
set antennas [check_antennas -report_file $reports/eco2_antennas.txt]
puts "antenna violations: $antennas"
if {$antennas} { lappend failures "$antennas antenna violations" }

if {[llength $failures]} { error "ECO: [join $failures {; }]" }

# The final layout, written before any extraction
file mkdir $build/final
write_db $build/final/$design.odb
write_def $build/final/$design.def
set physical {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
write_verilog -remove_cells $physical $build/final/$design.v
