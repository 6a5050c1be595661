# Global placement of the stitched design, timing and routability driven
source flow/setup.tcl
load_stage 3_2_scan_stitch

# Decoder output registers beside their pins. A register that only feeds an llr_out pin and
# its own hold multiplexer can lie anywhere between its source and the pin at the same wire
# length, and the placer left the tag register 210 um from the east edge, which puts the long
# wire on the port's budget instead of the register's own cycle. Each such register, with the
# inverters or buffers to its pin and the gate that holds it, moves to the east edge level
# with the pin and is held there while the placer takes the rest. The next detailed placement
# makes them legal.
set block [ord::get_db_block]
set core [$block getCoreArea]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The cells from an output pin back to the register that drives it, or nothing where
# any net on the way has a load outside that register's own input gate and the scan chain
proc port_register {port} {
    set chain {}
    set nets {}
    set driver [driver_of [$port getNet]]
    while {$driver ne ""} {
        set inst [$driver getInst]
        lappend chain $inst
        lappend nets [$driver getNet]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} break
        if {![regexp {^(BUF|INV)} $master]} { return {} }
        set driver [driver_of [[$inst findITerm A] getNet]]
    }
    if {$driver eq ""} { return {} }
    set register [lindex $chain end]
    set input_gate ""
    set source [driver_of [[$register findITerm D] getNet]]
    if {$source ne "" && [[$source getMTerm] getName] eq "Y"} { set input_gate [$source getInst] }
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || $inst in $chain || [[$iterm getMTerm] getName] eq "SI"} continue
            if {$inst ne $input_gate} { return {} }
        }
    }
    if {$input_gate ne "" && [llength [[$source getNet] getITerms]] == 2} { lappend chain $input_gate }
    return $chain
}

set moved 0
set port_cells {}
foreach port [$block getBTerms] {
    if {![string match llr_out_* [$port getName]] || [$port getIoType] ne "OUTPUT"} continue
    set chain [port_register $port]
    if {![llength $chain]} continue
    set pin_y [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] yMin]
    foreach inst $chain {
        set x [expr {[$core xMax] - [[$inst getMaster] getWidth]}]
        set y [expr {max([$core yMin], min($pin_y, [$core yMax] - [[$inst getMaster] getHeight]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend port_cells $inst
    }
    incr moved
}
puts "decoder output registers placed beside their pins: $moved"

# The crossbar's buses meet the bank row along the top of the south strip, so the placer
# also judges routes and gives the cells there room for them.
global_placement -timing_driven -routability_driven -incremental -density 0.6

foreach inst $port_cells { $inst setPlacementStatus PLACED }

save_stage 3_3_place
