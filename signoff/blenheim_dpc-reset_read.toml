include = "signoff/blenheim_dpc.limits.toml"
name = "blenheim_dpc-reset_read"
design = "build/reset_read_1100/design.json"

[vars]
flow = "build/flow"
reset_read = "build/reset_read_1100"

[files]
synth = "$reset_read/synth/blenheim_dpc.v"
def = "$flow/reset_read_1100_final.def"
gds = "$reset_read/views/blenheim_dpc.gds"

# release 1.2's final layout, whose base layers are taken as released; the change is in metal and via masks only
[frozen]
start = "$flow/eco_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the fix moves one input of the clock gate enable's cone to a tie-low net of release 1.2 and is wired in metal; every cell, the fill included, keeps its place and size; existing wiring is cut only at the pin that leaves its net and new wiring stays on M2 and M3, so the layers from V3 up carry no change"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement; the RTL has the scan ports with scan_out tied low"

[[crossing]]
scheme = "synchroniser"
from = ["ring.request_active"]
to = ["registers.request_sync.first_stage"]
modes = ["func"]
reason = "four-phase request of the ring node, taken into the core domain by sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["ring.request_is_write", "ring.request_address_hold", "ring.request_data_hold"]
modes = ["func"]
reason = "command, address and data are held while the request is high and are taken once the synchronized request has risen"

[[crossing]]
scheme = "synchroniser"
from = ["registers.acknowledge_hold"]
to = ["ring.acknowledge_sync.first_stage"]
modes = ["func"]
reason = "four-phase acknowledge of the core, taken into the ring domain by sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["registers.acknowledge_value"]
modes = ["func"]
reason = "read data is held while the acknowledge is high and is taken once the synchronized acknowledge has risen"

[[crossing]]
scheme = "synchroniser"
from = ["reset_n"]
to = ["ring.core_reset_sync.first_stage"]
modes = ["func"]
reason = "the retimed core reset tells the ring node that the core is in reset, taken into the ring domain by sync_2ff"

[power]
workload = "test=workload"
mode = "func"
# the steady band stream, after the clear sweep and configuration; the project's power check uses the same window
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# release 1.2's goals, since the change leaves the workload's activity as it was
[[goal]]
figure = "power_mw"
max = 60.7

[[goal]]
figure = "macro_power_mw"
max = 37.6
