include = "signoff/blenheim_dpc_compact.limits.toml"
name = "blenheim_dpc_compact"
design = "build/compact/design.json"

[vars]
flow = "build/flow"
compact = "build/compact"

[files]
synth = "$compact/synth/blenheim_dpc.v"
def = "$flow/compact_final.def"
gds = "$compact/views/blenheim_dpc.gds"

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

# the workload's power as the plan estimates it for the compact part at the typical corner, plus 5%
[[goal]]
figure = "power_mw"
max = 62

[[goal]]
figure = "macro_power_mw"
max = 37.5
