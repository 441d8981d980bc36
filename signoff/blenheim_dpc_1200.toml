include = "signoff/blenheim_dpc_1200.limits.toml"
design = "build/speed/design.json"

[vars]
flow = "build/flow"
speed = "build/speed"

[files]
synth = "$speed/synth/blenheim_dpc.v"
def = "$flow/speed_final.def"
gds = "$speed/views/blenheim_dpc.gds"

# a new layout in release 1.1's outline and pin map, so that the chip can place either part in the same slot
[frozen]
start = "$flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade is laid out anew, so only the block's edge is kept: its ports, pin shapes, pin order and outline"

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
sdc = ["constraints/func_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1200.sdc"]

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

# the workload's power as the plan estimates it for the speed grade, plus 5%
[[goal]]
figure = "power_mw"
max = 67

[[goal]]
figure = "macro_power_mw"
max = 41
