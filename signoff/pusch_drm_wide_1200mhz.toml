# Sign-off configuration of pusch_drm's wide-bank derivative (release 4.0), 1.2 GHz grade: the implementation's part
include = "signoff/pusch_drm_wide_1200mhz.limits.toml"
design = "design.json"
patience = 3

# Where the layout is read from; a copy of a finished layout can be judged with -D layout=FOLDER
[vars]
netlist = "build/flow/synth"
layout = "build/flow/final"

[files]
synth = "$netlist/pusch_drm.v"
def = "$layout/pusch_drm.def"
gds = "$layout/pusch_drm.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pusch_drm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pusch_drm.shift.sdc"]

# Macros, with the project's own simulation models
[[macro]]
name = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flops after the floorplan and stitched after the first global placement"

# Power workload
[power]
mode = "func"
workload = "test=workload"

# Exact port figures, both resets at their minimum length and busy over the last events, at this configuration's
# core period, with the four cycles of busy hold
[[extra_bench]]
top = "pusch_drm_grade_tb"
files = ["tests/models/fakeram7_256x256.sv", "tb/models/fakeregfile_128x64.sv", "tests/bench/pusch_drm_grade_tb.sv"]
defines = ["BUSY_HOLD=4"]
inc = ["tests/bench"]
timescale = "1ns/1ps"
plusargs = ["+test=figures", "+test=core_reset +seed=1", "+test=fab_reset +seed=2", "+test=both +seed=3",
            "+test=push_cross", "+test=event_done", "+test=event_tag", "+test=random +seed=11",
            "+test=random +seed=12", "+test=random +seed=13", "+test=busy_bind", "+test=count_reset",
            "+test=done_reset_end", "+test=tag_reset_end", "+test=busy_done", "+test=busy_short",
            "+test=busy_dropped", "+test=busy_long", "+test=busy_desc", "+test=long_late",
            "+test=error_reset"]

# The engine's rate on the listed codeblocks (make norep-check and make rep-check), held to 16 LLRs a cycle without
# repetition and 6 under repetition by a wrapper around the design's own bench
[[extra_bench]]
top = "pusch_drm_rate_tb"
files = ["tests/models/fakeram7_256x256.sv", "tb/models/fakeregfile_128x64.sv", "tb/pusch_drm_tb.sv",
         "tests/bench/pusch_drm_rate_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=sweep +sweep=tests/sweep/norep_check.list +rate_floor=16",
            "+test=sweep +sweep=tests/sweep/rep_check.list +rate_floor=6"]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_q", "u_event_sync.busy_q", "u_event_sync.ready_q"]
reason = "the registered core reset and the core's busy and ready levels, each into a two-flop synchronizer on the fabric clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_event_sync.done_gray", "u_event_sync.cb_gray", "u_event_sync.desc_gray"]
reason = "Gray-coded counts of drained codeblocks and of tagged events, one synchronizer a bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_desc_queue.write_gray", "u_desc_queue.read_gray"]
reason = "Gray-coded pointers of the descriptor queue, one synchronizer a bit"

[[crossing]]
scheme = "qualified"
from = ["u_desc_queue.g_entry[*].entry"]
reason = "descriptor entries, written before the write pointer moves and copied by the core only once the synchronized pointer uncovers them"

[[crossing]]
scheme = "qualified"
from = ["u_event_sync.cb_entries", "u_event_sync.desc_entries"]
reason = "event tags, written before their count moves and read by the fabric side only once the synchronized count uncovers them"

# Bus bits that the register map leaves unused
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "no register field uses read data bits 31 and 30, so they read 0"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only aligned word accesses are taken, so the byte address is not decoded; SEQ and NONSEQ transfers are handled alike; no register field uses write data bits 31 and 30"

# Faults of this block, each planted in a copy of the project and its build
[[fault]]
patch = "tests/faults/add_forward_removed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/saturation_to_minus_128.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/drain_before_words_land.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/push_floor_off_by_one.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ready_in_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flushed_fabric_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/cb_long_on_dropped.patch"
fails = "bench"

# The grade testbench's busy runs catch these, which the design's bench does not probe
[[fault]]
patch = "tests/faults/busy_hold_one_short.patch"
command = "make --no-print-directory grade-bench"
says = "BENCH FAIL busy_bind"

[[fault]]
patch = "tests/faults/busy_rise_one_late.patch"
command = "make --no-print-directory grade-bench"
says = "sts_busy rose at edge P + 2, expected P + 1"

[[fault]]
patch = "tests/faults/busy_fall_one_late.patch"
command = "make --no-print-directory grade-bench"
says = "sts_busy fell 1 fab_clk edge after the 7th fab_clk edge"

# Zero-delay simulation cannot see the counts' lead over the reset copy, so only the delayed variant of the grade
# testbench catches this one
[[fault]]
patch = "tests/faults/count_clear_one_cycle_lead.patch"
command = "make --no-print-directory grade-bench-delay"
says = "after the core reset, expected FLUSHED alone"

# Busy held three cycles after its sources fall instead of four: with the counts late by their bound, an event is not
# yet shown when busy first reads low
[[fault]]
patch = "tests/faults/busy_hold_one_short_eco.patch"
command = "make --no-print-directory grade-bench-delay"
says = "sts_irq low at the first fab_clk edge that samples sts_busy low"

# Layout faults: a copy of a built file is damaged and the own script reads it directly
[[fault]]
name = "trunk_low_layers"
build = "make --no-print-directory -f Makefile -f tests/faults/layout_faults.mk trunk-low-layers"
command = "make --no-print-directory clock-report"
says = "on M6/M7, under 90%"
needs = ["build/flow/final/pusch_drm.odb", "build/flow/final/pusch_drm.def"]
release = true

[[fault]]
name = "scan_enable_tied"
build = "python3 tests/faults/scan_enable_tied.py"
command = "make --no-print-directory scan-sim"
says = "chain 5: the pattern does not come out intact"
needs = ["build/flow/final/pusch_drm.v", "build/flow/3_2_scan_stitch.log"]
release = true

[[fault]]
name = "bank_unmirrored"
build = "python3 tests/faults/bank_unmirrored.py"
command = "make --no-print-directory -f Makefile -f tests/faults/layout_faults.mk plan-check"
says = "u_slice1.u_bank0.u_macro is N, set 0 faces its channel as FN"
needs = ["build/flow/2_4_taps.def", "build/flow/3_5_detail.def"]
release = true

[[fault]]
name = "spare_group_moved"
build = "python3 tests/faults/spare_group_moved.py"
command = "make --no-print-directory -f Makefile -f tests/faults/layout_faults.mk plan-check"
says = "spare group spare_g07 moved"
needs = ["build/flow/2_4_taps.def", "build/flow/3_5_detail.def"]
release = true

# The kept units against release 3.1's sources: a changed copy of a kept unit is no longer release 3.1's function
[[fault]]
patch = "tests/faults/unchanged_unit_changed.patch"
command = "make --no-print-directory release31-equiv"
says = "NOT-EQUIVALENT"

# The decoder output's transfers against release 3.1's: two bank lanes swapped in a slice's add stage
[[fault]]
patch = "tests/faults/lane_swapped.patch"
command = "make --no-print-directory transfer-compare"
says = "lanes differ from release 3.1"

# The floorplan's regions: the drain's registers placed in the strip's west half
[[fault]]
name = "drain_out_of_region"
build = "python3 tests/faults/drain_out_of_region.py"
command = "make --no-print-directory -f Makefile -f tests/faults/layout_faults.mk plan-check"
says = "of its registers in strip_east and channels, the plan has at least 80%"
needs = ["build/flow/2_4_taps.def", "build/flow/3_5_detail.def"]
release = true

# The abstract's pin order: two neighbouring south pins swapped, compared with release 3.1's abstract, which make
# signoff rebuilds before the sign-off runs
[[fault]]
name = "pin_order_swapped"
build = "python3 tests/faults/pin_order_swapped.py"
command = "make --no-print-directory pin-compare"
says = "out of order on the south side"
needs = ["build/flow/final/pusch_drm.lef", "build/release31/build/flow/final/pusch_drm.lef"]
release = true
