# Sign-off configuration of ECO 1 (CB_LONG) on the final layout of release 1.0
include = "signoff/pusch_drm.limits.toml"
design = "build/eco1/src/design.json"
patience = 3

# The patched sources are a copy that make builds (make eco1-src); the layout is the ECO's
[vars]
netlist = "build/eco1/synth"
layout = "build/eco1/final"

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


# Against the final layout of release 1.0
[frozen]
start = "build/flow/final/pusch_drm.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The gates that the patch leaves without a load are removed, and the five new flip-flops join the
# clock tree as sinks
except = [
    "_057059_", "_057058_", "_057057_", "_057069_", "_057068_", "_057067_",
    "_057066_", "_057095_", "_057094_", "_057091_", "_057087_", "_056842_",
    "_056839_", "rebuffer18688", "_056837_", "rebuffer44799", "_056142_", "_056135_",
    "_056128_", "_056119_", "_056118_", "rebuffer33096", "_056113_", "_056112_",
    "remap46708", "_056289_", "_056287_", "_056284_", "_056282_", "_056279_",
    "rebuffer41162", "_054377_", "rebuffer19311", "_054376_", "_056252_", "rebuffer19324",
    "_056248_", "_056246_", "_056244_", "_056242_", "_056240_", "_056236_",
    "_056234_", "_056232_", "rebuffer33880", "_056231_", "remap46561", "rebuffer19323",
    "_056203_", "rebuffer1307", "_056202_", "_056196_", "_056194_", "_056190_",
    "_056189_", "_054375_", "rebuffer28672", "remap46629", "_056163_", "_056161_",
    "_056159_", "_056158_", "rebuffer16171", "_056157_", "_056156_", "_056152_",
    "_056150_", "rebuffer41165", "_056145_", "rebuffer19322", "_056144_", "_056149_",
    "_056274_", "_056270_", "_056262_", "_056260_", "_056258_", "rebuffer20664",
    "_056256_", "rebuffer19325", "_056255_", "_056253_", "_056228_", "rebuffer32531",
    "_056220_", "rebuffer1297", "_056215_", "rebuffer20663", "rebuffer34114", "_056213_",
    "_056210_", "_056188_", "_056182_", "_056148_", "_056180_", "_056178_",
    "_056174_", "_056172_", "_056167_", "_056170_", "rebuffer20662", "_056168_",
    "rebuffer18662", "_056143_", "_054374_", "rebuffer5426", "rebuffer5423", "rebuffer4484",
    "_079457_", "_079456_", "_079455_", "_056340_", "_056339_", "_056338_",
    "rebuffer30017", "rebuffer104", "_056337_", "_056336_", "_056335_", "_054581_",
    "_056334_", "_056333_", "_056445_", "_056332_", "rebuffer92", "rebuffer100",
    "_056331_", "_056330_", "rebuffer1332", "_056329_", "_054573_", "_056328_",
    "_056327_", "rebuffer1331", "_056326_", "rebuffer90", "_056325_", "_056324_",
    "rebuffer23625", "_056323_", "rebuffer97", "_056322_", "_056321_", "rebuffer1328",
    "_056320_", "_054561_", "_056319_", "_056318_", "rebuffer22899", "_056317_",
    "_056316_", "_056431_", "_056314_", "_056313_", "rebuffer33493", "rebuffer105",
    "rebuffer21916", "_056307_", "rebuffer88", "rebuffer36174", "rebuffer36173", "_056305_",
    "rebuffer45292", "rebuffer22896", "rebuffer22895", "_056304_", "_079564_", "_056312_",
    "_057148_", "_057147_", "_054440_", "_057146_", "rebuffer1146", "_055865_",
    "rebuffer16166", "_055842_", "rebuffer16167", "_055845_", "rebuffer24424", "_054450_",
    "_054449_", "_054448_", "_054446_", "rebuffer18606",
    "u_ahb_regs.events[5]$_SDFF_PP0_", "u_ahb_regs.irq_enable[6]$_SDFFE_PP0P_", "u_cb_ctrl.ev_cb_long$_SDFF_PP0_",
    "u_cb_ctrl.long_armed$_SDFFE_PP0P_", "u_event_sync.fab_cb_long$_SDFF_PP0_",
]
reason = "ECO 1 joins its cells to the routed layout of release 1.0 and moves none of its cells; the removed gates are those that flow/eco_patch.py finds dead once the changed inputs take their new cones, and the added flip-flops are the five new registers, each hung on the nearest leaf net of its clock"

# ECO figures against the start: no start cell moves, and only the patch and its repair are added
# (specification, section ECO 1)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 356

# Fault of the new event, planted in the patched copy of the sources that make eco1-src leaves
[[fault]]
patch = "tests/faults/cb_long_on_dropped.patch"
fails = "bench"
