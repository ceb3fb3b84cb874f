include = "signoff/wue.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/wue/synth/wue.v"
def = "build/wue/final/wue.def"
gds = "build/wue/final/wue.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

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
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# sustained window of the workload run gives the activity for power
[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
