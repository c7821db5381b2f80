include = "signoff/link_slice.limits.toml"
design = "designs/link_slice.json"

[files]
synth = "build/slice/synth.v"
def = "build/slice/final.def"
gds = "build/slice/final.gds"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8
against = "mean"
modes = ["func"]
[[timing.port]]
name = "fabric_time*"
input_ns = [0.0, 0.700]
modes = ["func"]
[[timing.port]]
name = "link_*"
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
modes = ["func"]
[[timing.port]]
name = "return_*"
output_ns = [0.0, 0.700]
modes = ["func"]
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8
against = "mean"
modes = ["shift"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/link_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_slice.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
