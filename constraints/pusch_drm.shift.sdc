# pusch_drm, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Grade settings
set aging [expr {$::env(SIGNOFF_ROLE) eq "slow" ? 1.04 : 1.0}]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay [expr {1.05 * $aging}]
set_timing_derate -late -net_delay 1.05

# The bank and FIFO macros have a typical view only, so they get twice the cells' margin.
set macros [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay [expr {1.10 * $aging}] $macros

# Clocks, both at the shift rate
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set fab_period 10000
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

# core_clk ports
set core_edge [at_mean_arrival core_clk]
set core_quarter [expr {0.25 * $core_period}]

# LLR input and decoder output
set core_inputs [get_ports {llr_in_valid llr_in_first llr_in_data[*] llr_in_tag[*] llr_out_ready}]
set core_outputs [get_ports {llr_in_ready llr_out_valid llr_out_first llr_out_last llr_out_data[*] llr_out_tag[*]}]
set_input_delay {*}$core_edge -max $core_quarter $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $core_quarter $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Reset and scan enable. scan_en is left free, so that its tree is timed into every scan
# flop and clock gate at the shift period.
set_input_delay {*}$core_edge -max [expr {0.5 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]
set_input_delay {*}$core_edge -max $core_quarter [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# Scan chains 0 to 13
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                             scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                              scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_edge -max $core_quarter $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max $core_quarter $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

# fab_clk ports
set fab_edge [at_mean_arrival fab_clk]
set fab_quarter [expr {0.25 * $fab_period}]

# AHB-Lite slave and status
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] sts_irq sts_busy}]
set_input_delay {*}$fab_edge -max $fab_quarter $ahb_inputs
set_input_delay {*}$fab_edge -min 0 $ahb_inputs
set_output_delay {*}$fab_edge -max $fab_quarter $ahb_outputs
set_output_delay {*}$fab_edge -min 0 $ahb_outputs

# Reset
set_input_delay {*}$fab_edge -max [expr {0.5 * $fab_period}] [get_ports fab_rst_n]
set_input_delay {*}$fab_edge -min 0 [get_ports fab_rst_n]

# Scan enable. It also reaches the fab_clk flops and clock gates, whose paths from the
# core_clk delay fall under the crossing's hold exception, so it is launched by fab_clk too.
set_input_delay {*}$fab_edge -max $fab_quarter -add_delay [get_ports scan_en]
set_input_delay {*}$fab_edge -min 0 -add_delay [get_ports scan_en]

# Scan chains 14 and 15
set fab_scan_in [get_ports {scan_in[14] scan_in[15]}]
set fab_scan_out [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$fab_edge -max $fab_quarter $fab_scan_in
set_input_delay {*}$fab_edge -min 0 $fab_scan_in
set_output_delay {*}$fab_edge -max $fab_quarter $fab_scan_out
set_output_delay {*}$fab_edge -min 0 $fab_scan_out

# Crossings
# The clocks stay asynchronous while shifting and no chain crosses between them. Each
# path from core_clk to fab_clk ends in a synchronizer, so it is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Hold between asynchronous clocks has no defined edge, the synchronizers cover it.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The queue storage and its Gray write pointer reach core_clk through a synchronizer or
# a read that one qualifies, so these paths get the same bound of one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no defined edge, the synchronizers cover it.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Design rules
set_max_transition 80 [current_design]
set_max_transition 50 -clock_path [all_clocks]
