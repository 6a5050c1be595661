# Routed timing at both corners on extracted parasitics, limits, clock trees, trunk wire
# by layer, area and thresholds of the final layout
source flow/setup.tcl
set ::clock_tree_built 1
set stage $::env(REPORT_STAGE)
load_stage $stage
foreach corner $corners {
    read_spef -corner $corner $build/$stage.$corner.spef
}
set reports $build/reports/final
file mkdir $reports
set figures [open $reports/figures.txt w]
proc figure {name value} {
    puts $::figures "$name $value"
    puts "$name $value"
}

# Setup and hold
foreach corner $corners {
    figure setup_wns_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]
    figure setup_tns_${corner}_ps [format %.1f [total_negative_slack -max -corner $corner]]
    figure hold_wns_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]
    figure hold_tns_${corner}_ps [format %.1f [total_negative_slack -min -corner $corner]]
    report_checks -path_delay max -corner $corner -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 20 -digits 1 > $reports/hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/limits.txt
set limits [open $reports/limits.txt]
figure limit_violations [regexp -all {VIOLATED} [read $limits]]
close $limits
lassign [worst_data_slew] slew pin
figure data_slew_worst_ps [format %.1f $slew]
figure data_slew_worst_pin $pin

# Clock trees at the slow corner: latency of the rising edge at every register and macro
# clock pin, early and late (clock gates are not registers)
set block [ord::get_db_block]
set scene [lindex [get_scenes] 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pins [lmap iterm [$inst getITerms] { expr {[[$iterm getMTerm] getName] in {clk wclk rclk} ? $iterm : [continue]} }]
    } elseif {[string match SDF* [$master getName]]} {
        set pins [list [$inst findITerm CLK]]
    } else {
        continue
    }
    foreach iterm $pins {
        set name [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]
        with_output_to_variable text [list report_arrival -scene $scene -digits 2 [get_pins $name]]
        if {![regexp {\((\w+_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} continue
        set kind [expr {[$master isBlock] ? "macro" : "register"}]
        foreach {key value test} [list min_$kind $early < max_$kind $late >] {
            if {![info exists latency($clock,$key)] || [expr "$value $test $latency($clock,$key)"]} { set latency($clock,$key) $value }
        }
    }
}
foreach clock {core_clk fab_clk} {
    figure ${clock}_insertion_ps [format %.1f $latency($clock,max_register)]
    figure ${clock}_skew_ps [format %.1f [expr {$latency($clock,max_register) - $latency($clock,min_register)}]]
    if {[info exists latency($clock,max_macro)]} {
        figure ${clock}_macro_latency_ps "[format %.1f $latency($clock,min_macro)] to [format %.1f $latency($clock,max_macro)]"
    }
}
report_clock_skew -digits 1 > $reports/clock_skew.txt
report_clock_latency -digits 1 > $reports/clock_latency.txt

# Cells by threshold, and the use of the core by cells, taps and macros
set core [$block getCoreArea]
set used 0.0
array set flavours {L 0 R 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match FILLER* $name]} continue
    set used [expr {$used + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour] && ![string match TAPCELL* $name]} {
        incr flavours($flavour)
        incr cells
    }
}
figure cells $cells
figure area_um2 [format %.1f $used]
figure slvt_pct [format %.1f [expr {100.0 * $flavours(SL) / $cells}]]
figure utilization_pct [format %.2f [expr {100 * $used / ([$core dx] * [$core dy] / 1e6)}]]
close $figures
