# ECO 1, timing: what the patch left short of setup, hold, slew or load on extracted parasitics is
# repaired on the nets that the patch touched, with every start cell and every other net held
source flow/setup.tcl
set ::clock_tree_built 1
read_db $build/6_2_eco1.odb
read_constraints
foreach corner $corners {
    read_spef -corner $corner $build/6_2_eco1.$corner.spef
}
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

proc misses {} {
    set found {}
    foreach corner $::corners {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        puts [format "ECO repair: %s setup %.1f ps, hold %.1f ps" $corner $setup $hold]
        if {$setup < 0} { lappend found "setup at $corner" }
        if {$hold < 0} { lappend found "hold at $corner" }
    }
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
    if {[string match *VIOLATED* $limits]} { lappend found "slew or load limits" }
    return $found
}

report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/eco1_patched_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/eco1_patched_hold.txt
set found [misses]
puts "ECO repair: [expr {[llength $found] ? [join $found {, }] : {nothing}}] to repair"
if {[llength $found]} {
    set start {}
    foreach name [split [string trim [read [open $build/6_2_eco1.start]]] \n] { dict set start $name 1 }
    set touched {}
    foreach name [split [string trim [read [open $build/6_2_eco1.touched]]] \n] { dict set touched $name 1 }
    set held_cells {}
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    puts "ECO repair: [llength $held_cells] cells and [llength $held_nets] nets held"

    set places {}
    foreach inst [$block getInsts] { dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }

    set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    remove_fillers
    global_route -start_incremental
    # The repairs see extracted wires but are routed afterwards, so slew and load keep some margin
    repair_design -slew_margin 5 -cap_margin 5
    repair_timing -setup -setup_margin 20
    repair_timing -hold -hold_margin 5
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach inst $held_cells { $inst setDoNotTouch 0 }
    foreach net $held_nets { $net setDoNotTouch 0 }
    check_placement -verbose

    # Cells of the patch that the repair resized or moved take their nets' wires with them
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set place [list [$inst getLocation] [[$inst getMaster] getName]]
        if {![dict exists $places $name] || [dict get $places $name] eq $place} { continue }
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} { continue }
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    puts "ECO repair: $moved cells of the patch resized or moved"
    global_route -end_incremental
    detailed_route -output_drc $reports/eco1_repair_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set antennas [check_antennas -report_file $reports/eco1_repair_antennas.txt]
    puts "antenna violations: $antennas"
    filler_placement $fillers
    global_connect
    check_placement -verbose
}

# The ECO's final layout
file mkdir $build/final
write_db $build/final/$design.odb
write_def $build/final/$design.def
set physical {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
write_verilog -remove_cells $physical $build/final/$design.v
