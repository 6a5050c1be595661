# Power grid: rails on M1 and M2, M5 straps, mesh on M8 and M9
source flow/setup.tcl
load_stage 2_4_taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, its M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The stacks to M8 pass V6 and V7, and the default arrays break their cut spacing. Under
# a 1.6 um M8 strap a full column of cuts leaves an M6 pad taller than M6's widest legal
# width (0.544 um), and the V6 and V7 columns come out one cut apart, so that the end cut
# of V7 has no M7 around it. Six rows keep the pad at 0.44 um and the two columns alike.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# FIFO band: M8 pairs half-way between the mesh's over the FIFO macros. The upper macro lay
# under a single pair, and its 8 mW ran up to 10 um along that strap to the nearest M9 pins,
# which made most of its 16 mV drop. The band takes each of the mesh's half-way positions
# (offset 14 um and every 20 um from the core's south edge) whose pair has its middle over
# the stacked macros, found from their placed boxes. A pair's VSS strap is centred on its
# offset and its VDD strap 3.6 um above, so the pair's middle lies 1.8 um above the offset.
# Grids are built in the order given, so keep this one after the core grid and ahead of the
# macro grids. The core grid's M5 straps then never see these straps and get no stacks
# across the band, while the FIFO grid's M5 straps do.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set fifo_y0 1e9
set fifo_y1 -1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    set fifo_y0 [expr {min($fifo_y0, [$box yMin] / double($dbu))}]
    set fifo_y1 [expr {max($fifo_y1, [$box yMax] / double($dbu))}]
}
if {$fifo_y1 < $fifo_y0} { error "no FIFO macro placed" }
set band_first [expr {int(ceil(($fifo_y0 - $core_y0 - 14.0 - 1.8) / 20.0))}]
set band_last [expr {int(floor(($fifo_y1 - $core_y0 - 14.0 - 1.8) / 20.0))}]
set band_count [expr {$band_last - $band_first + 1}]
if {$band_count < 1} { error "no band pair lies over the FIFO macros (y $fifo_y0 to $fifo_y1 um)" }
set band_offset [expr {14.0 + 20.0 * $band_first}]
puts "FIFO band: $band_count M8 pairs from offset $band_offset um over the FIFO macros at y $fifo_y0 to $fifo_y1 um"
define_pdn_grid -name fifo_band -voltage_domains CORE
add_pdn_stripe -grid fifo_band -layer M8 -width 1.6 -spacing 2.0 -pitch 20.0 -offset $band_offset -number_of_straps $band_count
add_pdn_connect -grid fifo_band -layers {M8 M9} -cut_pitch 0.114

# Banks: the M5 straps of the core grid cross their M4 supply rails, six pairs a bank
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_256x256 -halo 1.0
add_pdn_connect -grid banks -layers {M4 M5}

# FIFO macros: only 8.36 um wide, so the core grid crosses each with a single pair of M5
# straps, and their static drop came to 4.6% against 3% (first whole sign-off on route-06).
# Straps of their own at a fifth of the core pitch brought it to 3.2% (route-07). They are
# three times the core width less a track, because wider straps also take more cuts in
# each stack from M8.
define_pdn_grid -name fifo -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo 0.0
add_pdn_stripe -grid fifo -layer M5 -width 0.312 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid fifo -layers {M4 M5}
add_pdn_connect -grid fifo -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

pdngen
save_stage 2_5_pdn
