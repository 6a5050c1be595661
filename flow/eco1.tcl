# ECO 1 on the final layout of release 1.0: the cones that the changed RTL needs, joined to the
# routed database with every start cell held in place
source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_constraints
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Start cells, held from here on
set start_names {}
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} { dict set start_names [$inst getName] 1 }
}

# Edits of the patch
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
remove_fillers
global_route -start_incremental

set new_cells {}
set new_flops {}
set touched {}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "ECO: no net $name" }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "ECO: no cell $name" }
    return $inst
}

proc eco_net {name} {
    odb::dbNet_create $::block $name
}

proc eco_cell {name master} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    lappend ::new_cells $inst
}

proc eco_flop {name master clock qn} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    lappend ::new_cells $inst
    lappend ::new_flops [list $inst $clock]
    if {$qn ne ""} { [$inst findITerm QN] connect [find_net $qn] }
}

proc eco_connect {inst pin net} {
    set net [find_net $net]
    [[find_inst $inst] findITerm $pin] connect $net
    dict set ::touched [$net getName] 1
}

proc eco_rewire {inst pin net} {
    set iterm [[find_inst $inst] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set ::touched [$old getName] 1
    }
    $iterm connect [find_net $net]
    dict set ::touched $net 1
}

proc eco_remove {name} {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::touched [$net getName] 1 }
    }
    odb::dbInst_destroy $inst
    lappend ::removed $name
}

set removed {}
source $::env(ECO_PATCH)
puts "ECO: [llength $new_cells] cells added, [llength $removed] removed"
set start_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]]} { lappend start_cells $inst }
}

# Nets that the patch left without pins are taken out with their wires
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}

# New cells start at the middle of what they connect to, new neighbours counted once placed
proc centre_of {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "UNPLACED"} { continue }
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return {} }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set waiting $new_cells
for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
    set next {}
    foreach inst $waiting {
        set centre [centre_of $inst]
        if {![llength $centre]} { lappend next $inst; continue }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    set waiting $next
}
if {[llength $waiting]} { error "ECO: [llength $waiting] new cells connect to nothing placed" }

# New flip-flops hang on the nearest leaf net of their clock and join the nearest scan chain
proc clock_root {net} {
    if {[info exists ::root_of([$net getName])]} { return $::root_of([$net getName]) }
    set root ""
    foreach bterm [$net getBTerms] { set root [$bterm getName] }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            set cell [$iterm getInst]
            set master [[$cell getMaster] getName]
            if {[string match ICG* $master]} {
                set root [$cell getName]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set root [clock_root [[$cell findITerm A] getNet]]
            }
        }
    }
    set ::root_of([$net getName]) $root
    return $root
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

set scan_flops {}
foreach inst $start_cells {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}

set chain_of {}
foreach entry $new_flops {
    lassign $entry flop clock
    set best ""
    foreach other $scan_flops {
        set net [[$other findITerm CLK] getNet]
        if {[clock_root $net] ne $clock} { continue }
        if {$best eq "" || [distance $flop $other] < [distance $flop $best]} { set best $other }
    }
    if {$best eq ""} { error "ECO: no register on $clock near [$flop getName]" }
    set leaf [[$best findITerm CLK] getNet]
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    dict set touched [$leaf getName] 1

    # The new flop goes into the chain just ahead of its neighbour
    if {[[$flop findITerm QN] getNet] eq "NULL"} {
        [$flop findITerm QN] connect [odb::dbNet_create $block "eco1_scan_[$flop getName]"]
    }
    set si [[$best findITerm SI] getNet]
    [$best findITerm SI] disconnect
    [$flop findITerm SI] connect $si
    [$best findITerm SI] connect [[$flop findITerm QN] getNet]
    dict set touched [$si getName] 1
    dict set touched [[[$flop findITerm QN] getNet] getName] 1
    lappend scan_flops $flop
    puts "ECO: [$flop getName] on [$leaf getName], in the chain ahead of [$best getName]"
}

# Chain lengths: each new flop's chain is followed, through buffers and inverters, to its output port
proc chain_port {flop} {
    set net [[$flop findITerm QN] getNet]
    for {set step 0} {$step < 100000} {incr step} {
        set frontier [list $net]
        set next {}
        for {set i 0} {$i < [llength $frontier]} {incr i} {
            set current [lindex $frontier $i]
            foreach bterm [$current getBTerms] {
                if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> port]} { return $port }
            }
            foreach iterm [$current getITerms] {
                set cell [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    lappend next [[$cell findITerm QN] getNet]
                } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
                    set out [[$cell findITerm Y] getNet]
                    if {$out ne "NULL"} { lappend frontier $out }
                }
            }
        }
        if {[llength $next] != 1} { error "ECO: the chain of [$flop getName] meets [llength $next] scan inputs at [$net getName]" }
        set net [lindex $next 0]
    }
    error "ECO: the chain of [$flop getName] does not end"
}

set added_to {}
foreach entry $new_flops {
    dict incr added_to [chain_port [lindex $entry 0]]
}
set stitch [open $::env(ECO_STITCH_LOG)]
foreach line [split [read $stitch] \n] {
    if {[regexp {^scan chain (\d+): (\S+), (\d+) flops} $line -> port clock flops]} {
        if {[dict exists $added_to $port]} { incr flops [dict get $added_to $port] }
        puts "scan chain $port: $clock, $flops flops"
    }
}
close $stitch

# Legal places for the new cells only: placed start cells are locked for it, fixed ones stay fixed
set locked {}
foreach inst $start_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts [format "ECO: %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Incremental routing of every net whose pins changed
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc $reports/eco1_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antennas [check_antennas -report_file $reports/eco1_antennas.txt]
puts "antenna violations: $antennas"
filler_placement $fillers
global_connect
check_placement -verbose

# The patched layout, and the start cells and touched nets for the repair that follows
write_db $build/6_2_eco1.odb
write_def $build/6_2_eco1.def
set physical {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
write_verilog -remove_cells $physical $build/6_2_eco1.v
set out [open $build/6_2_eco1.start w]
foreach inst $start_cells { puts $out [$inst getName] }
close $out
set out [open $build/6_2_eco1.touched w]
foreach name [dict keys $touched] {
    if {[$block findNet $name] ne "NULL"} { puts $out $name }
}
close $out
