# Global routing on M2 to M7; M8 and M9 carry the grid alone
source flow/setup.tcl
set ::clock_tree_built 1
load_stage 4_2_clock_repair

set reports $build/reports
file mkdir $reports
# Room kept for detailed routing: the pin layers keep a quarter of their tracks in
# hand, the layers above carry no pins and keep less
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
# The router writes its congestion report only where it finds congestion, so an old one must not stand
file delete -force $reports/congestion.rpt
global_route -guide_file $build/5_1_global_route.guide -congestion_report_file $reports/congestion.rpt -verbose

# Timing on the routes at both corners
estimate_parasitics -global_routing
foreach corner $corners {
    puts [format "global route %s: setup %.1f ps (TNS %.1f), hold %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/global_route_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/global_route_limits.txt
puts [format "global route: worst data slew %.1f ps at %s (repair target %.0f ps)" {*}[worst_data_slew] $data_slew_target]

save_stage 5_1_global_route
