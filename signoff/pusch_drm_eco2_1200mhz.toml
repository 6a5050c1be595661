# Sign-off configuration of ECO 2 (release 2.2) on release 2.1's layout, 1.2 GHz grade
include = "signoff/pusch_drm_1200mhz.limits.toml"
design = "build/eco2/src/design.json"
patience = 3

# The patched copy of the sources and its synthesis come from make eco2-src and eco2-synth, the layout from
# make eco2 and eco2-handoff
[vars]
netlist = "build/eco2/flow/synth"
layout = "build/eco2/flow/final"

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
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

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
files = ["tb/models/fakeram_256x128.sv", "tb/models/fakeregfile_128x64.sv", "tests/bench/pusch_drm_grade_tb.sv"]
defines = ["BUSY_HOLD=4"]
inc = ["tests/bench"]
timescale = "1ns/1ps"
plusargs = ["+test=figures", "+test=core_reset +seed=1", "+test=fab_reset +seed=2", "+test=both +seed=3",
            "+test=push_cross", "+test=event_done", "+test=event_tag", "+test=random +seed=11",
            "+test=random +seed=12", "+test=random +seed=13", "+test=busy_bind", "+test=count_reset",
            "+test=done_reset_end", "+test=tag_reset_end", "+test=busy_done", "+test=busy_short",
            "+test=busy_dropped", "+test=busy_long", "+test=busy_desc", "+test=long_late"]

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
from = ["u_desc_queue.entries"]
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

# Against release 2.1's final layout as make rebuilds it: a metal-only change on spare cells
[frozen]
start = "build/flow/final/pusch_drm.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "ECO 2 rewires spare cells of release 2.1's base layers on M1 to M7; the supply mesh on M8 and M9 and its vias stay"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Faults of the ECO, planted in the patched copy of the sources that make eco2-src leaves and in the ECO's layout
# Busy one hold stage short: the zero-delay runs pass it, the counts-delayed runs of the grade's testbench
# catch it
[[fault]]
name = "busy_hold_one_short"
build = "make --no-print-directory eco2-src && patch -s --fuzz=0 -p1 -d build/eco2/src < tests/faults/busy_hold_one_short_eco.patch"
command = "make --no-print-directory eco2-grade-bench-delay"
says = "sts_irq low at the first fab_clk edge that samples sts_busy low"

# The ECO's layout change reverted at one spare: its own check reads the table against the ECO's netlist and DEF
[[fault]]
name = "spare_left_tied"
build = "python3 tests/faults/spare_left_tied.py"
command = "make --no-print-directory eco2-check"
says = "spare_g07_flop1/D is on spare_g07_low, the table gives eco2_hold3_n"
needs = ["build/eco2/flow/final/pusch_drm.v", "build/eco2/flow/final/pusch_drm.def", "build/flow/final/pusch_drm.v"]
release = true

# A base layer changed: the mask comparison of the two releases' GDS names it
[[fault]]
name = "mask_base_changed"
build = "python3 tests/faults/mask_base_changed.py build/eco2/flow/final/pusch_drm.gds build/eco2/flow/final/pusch_drm.gds"
command = "make --no-print-directory mask-compare"
says = "FAIL"
needs = ["build/flow/final/pusch_drm.gds", "build/eco2/flow/final/pusch_drm.gds"]
release = true
