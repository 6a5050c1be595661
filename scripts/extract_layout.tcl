# Parasitics of a routed layout's DEF for the own clock and slew reports, by OpenROAD's
# extractor with the kit's rules and the kit's resistance for each via (set_layer_rc -via
# in the platform's setRC.tcl, in kilohms; the technology LEF gives the cut layers none).
# The flow's own extraction reads about 12% less capacitance on a long clock branch than
# this (14.6 against 16.5 fF on one of layout wide-05), so the clock limit is judged here.
foreach name {TECH_LEF CELL_LEFS MACRO_LEFS PLATFORM_DIR EXTRACT_DEF EXTRACT_SPEF} {
    if {![info exists ::env($name)]} { error "extraction: $name is not set" }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(EXTRACT_DEF)

set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set text [read $rc]
close $rc
set tech [ord::get_db_tech]
set cuts 0
foreach {line layer kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $text] {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} { error "extraction: the kit's via $layer is not a layer of the technology" }
    $cut setResistance [expr {$kilohms * 1000.0}]
    incr cuts
}
if {!$cuts} { error "extraction: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl" }

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} { incr routed }
}
if {!$routed} {
    puts "extraction: $::env(EXTRACT_DEF) has no routed wires, so no SPEF is written"
    exit 0
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extraction: $routed routed nets, $cuts via resistances from the kit"
