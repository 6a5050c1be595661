# Port buffers, the scan enable's tree, electrical repair and setup repair
source flow/setup.tcl
load_stage 3_3_place

estimate_parasitics -placement
buffer_ports

# Every port keeps its buffer, which repair would otherwise fold into the logic it rebuilds
set block [ord::get_db_block]
set port_buffers {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [$inst getName] ni $port_buffers} {
            lappend port_buffers [$inst getName]
        }
    }
}
set_dont_touch $port_buffers
puts "port buffers kept: [llength $port_buffers]"

# Scan enable: a plain fanout tree by location, at most 40 pins on a leaf buffer and 16
# buffers on each one above, up to one root. It switches at the shift rate, so repair
# must neither time it at the core period nor rebuild it.
set dbu [$block getDbUnitsPerMicron]
set fanout_cells {40 BUFx4f_ASAP7_75t_R 16 BUFx8_ASAP7_75t_R 16 BUFx12f_ASAP7_75t_R 16 BUFx16f_ASAP7_75t_R}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
    }
    return $loads
}

# Loads split in halves along the longer side until each part has at most limit
proc bisect {loads limit} {
    if {[llength $loads] <= $limit} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 $half-1] $limit] [bisect [lrange $sorted $half end] $limit]
}

# The port's net, or the net behind its input buffer
set scan_net [[$block findBTerm scan_en] getNet]
set loads [loads_of $scan_net]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0 0] getInst] getMaster] getName]]} {
    set port_buffer [[lindex $loads 0 0] getInst]
    set scan_net [[$port_buffer findITerm Y] getNet]
    set loads [loads_of $scan_net]
}

# Old buffers and inverter pairs on the enable go, their loads come to the enable's net. Timing-driven placement
# may also have put clock inverters (CKINVDC) there.
set old {}
set sinks {}
set frontier [list $scan_net 0]
while {[llength $frontier]} {
    set next {}
    foreach {net inverted} $frontier {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                lappend old $inst
                lappend next [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {^(CK)?INV} $master]}]
            } elseif {$inverted} {
                error "[$inst getName] takes the scan enable inverted"
            } else {
                lappend sinks $iterm
            }
        }
    }
    set frontier $next
}
foreach inst $old {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Levels from the pins up
set level 0
set loads {}
foreach iterm $sinks {
    $iterm disconnect
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
}
set tree {}
foreach {limit cell} $fanout_cells {
    if {[llength $loads] == 1} break
    set drivers {}
    set index 0
    foreach group [bisect $loads $limit] {
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] scan_en_fanout_${level}_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block scan_en_fanout_${level}_${index}_net]
        [$inst findITerm Y] connect $net
        foreach load $group { [lindex $load 0] connect $net }
        lappend drivers [list [$inst findITerm A] $x $y]
        lappend tree [$inst getName]
        incr index
    }
    puts "scan enable level $level: [llength $drivers] $cell"
    set loads $drivers
    incr level
}
foreach load $loads { [lindex $load 0] connect $scan_net }
global_connect
detailed_placement

# The tree's buffers stay as built; its nets may still get a buffer where the clock
# gates' copies join them later
set_dont_touch $tree

# Electrical and setup repair
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup

save_stage 3_4_repair
