# Power of a layout at the typical corner on the workload's activity
set out $::env(POWER_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

foreach lib $::env(POWER_LIBS) { read_liberty $lib }
if {[file extension $::env(POWER_LAYOUT)] eq ".def"} {
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
    read_def $::env(POWER_LAYOUT)
} else {
    read_db $::env(POWER_LAYOUT)
}
set block [ord::get_db_block]
set db [ord::get_db]

# Masters and whether the libraries hold them
set cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists count($master)]} {
        set count($master) 0
        set liberty($master) [llength [get_lib_cells -quiet */$master]]
    }
    incr count($master)
    if {$liberty($master)} { lappend cells [string map {[ \\[ ] \\]} [$inst getName]] }
}

# A stage that wrote no netlist gets one from its database, without the cells that have no
# Liberty view, as the flow writes its own
if {[info exists ::env(POWER_NETLIST)]} {
    write_verilog -remove_cells [lmap master [array names count] { expr {$liberty($master) ? [continue] : $master} }] \
        $::env(POWER_NETLIST)
    exit
}

set masters [open $out/masters.txt w]
foreach master [lsort [array names count]] {
    puts $masters "master $master $count($master) [expr {$liberty($master) ? "liberty" : "none"}] [[$db findMaster $master] getType]"
    foreach mterm [[$db findMaster $master] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        puts $masters "pin $master [$mterm getName] [$mterm getIoType]"
    }
}
close $masters

# Functional constraints at the workload's period. Clocks are propagated once the trees
# stand, and ideal before, as in the flow's placed stages.
set ::env(CORE_PERIOD) [expr {1000.0 * $::env(POWER_PERIOD)}]
read_sdc $::env(SDC_FUNC)
set tree_built [expr {[llength [get_cells -quiet {core_clk_tap_* fab_clk_tap_*}]] > 0}]
if {$tree_built} { set_propagated_clock [all_clocks] }
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics: the typical SPEF where the layout has one, else extracted from the routed wires,
# else estimated from placement with the clock trunks on M6 and M7
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} { incr routed }
}
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "typical SPEF $::env(POWER_SPEF)"
} elseif {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/extracted.spef
    read_spef $out/extracted.spef
    set parasitics "extracted in the session with the kit's rules, $routed routed nets"
} else {
    set_routing_layers -signal M2-M7 -clock M6-M7
    estimate_parasitics -placement
    set parasitics "estimated from placement, no routed wires"
}

# Activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $out/annotation.txt

# Power by the timer's groups and by instance
report_power -digits 6 > $out/groups.txt
report_power -instances [get_cells $cells] -digits 6 > $out/instances.txt

set session [open $out/session.txt w]
puts $session "layout $::env(POWER_LAYOUT)"
puts $session "parasitics $parasitics"
puts $session "activity $::env(POWER_SAIF)"
puts $session "tree_built $tree_built"
foreach clock [all_clocks] { puts $session "clock [get_name $clock] [get_property $clock period]" }
close $session
