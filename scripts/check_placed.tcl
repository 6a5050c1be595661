# Placed design: every endpoint constrained, every constraint matched, macros legal, supplies connected
set build $::env(BUILD)
set_thread_count $::env(THREADS)
foreach name {SIGNOFF_ROLE SIGNOFF_CORNER SIGNOFF_MODE} { set ::$name $::env($name) }
foreach lib [concat $::env(LIBS_SLOW) $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(CHECK_ODB)
set failures {}

# Constraints, read as sign-off reads them; a query that finds nothing is a fault. The
# timer's own lookups ask with -quiet and are let pass.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command matched_$command
    proc $command {args} [format {
        set found [matched_%1$s {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::failures "constraint matches nothing: %1$s $args" }
        return $found
    } $command]
}
read_sdc $::env(SDC_FUNC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename matched_$command $command
}

# Endpoints and the rest of the timing set-up
check_setup > $build/checks/setup.txt
set report [open $build/checks/setup.txt]
foreach line [split [read $report] \n] {
    if {[string trim $line] ne ""} { lappend failures "timing set-up: $line" }
}
close $report

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}
if {[llength $macros] != 6} { lappend failures "[llength $macros] macros, the plan has 6" }
if {[catch {check_placement -verbose} message]} { lappend failures "placement: $message" }

# Supplies: every supply pin on its net, every net's shapes joined
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend failures "grid $net: $message" }
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "placed design check: [llength $failures] faults"
    exit 1
}
puts "placed design check: passed"
