# LEF abstract of the final layout
source flow/setup.tcl
read_db $build/final/$design.odb

# Clock pins. The abstract takes each pin's use from its terminal, which keeps the signal type
# of the netlist while the tree has made its net a clock net, so the terminal takes the net's
# type here. The database is not written back.
set clocks 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] eq "CLOCK"} {
        $bterm setSigType CLOCK
        incr clocks
    }
}
if {!$clocks} { error "no port drives a clock net, so the abstract would have no clock pin" }

write_abstract_lef -bloat_occupied_layers $build/final/$design.lef
