# Timing session on a layout's DEF at one corner and mode, shared by the clock and slew reports
set reports $::env(REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)
foreach name {SIGNOFF_ROLE SIGNOFF_CORNER SIGNOFF_MODE} { set ::$name $::env($name) }
set session "$SIGNOFF_MODE $SIGNOFF_CORNER"

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# The clock network from a port: buffers, inverters and gates down to the clock pins of
# registers and macros (Liberty's clock pins). Returns a dict of its pins, sinks, cells and nets; a net is a leaf
# net when any of its loads is a sink or a gate, else it belongs to the trunk.
proc clock_tree {port} {
    set tree [dict create pins [list [get_ports $port]] sinks {} cells {} trunk {} leaf {} faults {}]
    set frontier [list [get_nets -of_objects [get_ports $port]]]
    set seen {}
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            set name [get_full_name $net]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            set kind trunk
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[get_property $pin direction] ne "input"} {
                    dict lappend tree pins $pin
                    continue
                }
                set cell [get_cells -of_objects $pin]
                dict lappend tree pins $pin
                if {[get_property $pin is_clock] && ![get_property $cell is_clock_gate]} {
                    dict lappend tree sinks $pin
                    set kind leaf
                    continue
                }
                set clocked [lmap other [get_pins -of_objects $cell] { expr {[get_property $other is_clock] ? $other : [continue]} }]
                if {[llength $clocked] && ![get_property $cell is_clock_gate]} {
                    dict lappend tree faults "clock reaches data pin [get_full_name $pin]"
                    set kind leaf
                    continue
                }
                if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} { set kind leaf }
                dict set tree cells [get_full_name $cell] [get_property $cell ref_name]
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    set driven [get_nets -quiet -of_objects $output]
                    if {[llength $driven]} { lappend next $driven }
                }
            }
            dict lappend tree $kind $name
        }
        set frontier $next
    }
    return $tree
}

# A tree is built once no clock port drives a sink directly
set trees {}
set clock_tree_built 1
foreach port {core_clk fab_clk} {
    dict set trees $port [clock_tree $port]
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $port]]] {
        if {[get_property $pin is_clock] && ![get_property [get_cells -of_objects $pin] is_clock_gate]} {
            set clock_tree_built 0
        }
    }
}

# Constraints as sign-off reads them, clocks propagated
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics: for routed wires the SPEF that scripts/extract_layout.tcl wrote from the same DEF,
# estimated from placement before routing
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK"} {
        if {[$net getWire] ne "NULL"} { incr routed }
    }
}
if {$routed} {
    if {![info exists ::env(LAYOUT_SPEF)] || ![file exists $::env(LAYOUT_SPEF)]} {
        error "the layout has $routed routed nets and no extracted SPEF (LAYOUT_SPEF)"
    }
    read_spef $::env(LAYOUT_SPEF)
    set parasitics "extracted by OpenROAD with the kit's via resistance ($routed routed nets)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement (no routed wires)"
}
