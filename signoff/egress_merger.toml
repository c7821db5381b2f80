include = "signoff/egress_merger.limits.toml"
design = "designs/egress_merger.json"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "link_slice"
lef = "build/top/slice_views/link_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/top/slice_views/link_slice_SS.lib", typical = "build/top/slice_views/link_slice_TT.lib", fast = "build/top/slice_views/link_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/egress_merger.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egress_merger.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[power]
workload = "test=workload,seed=1"
from_ns = "activity_from_ns"
to_ns = "activity_to_ns"
