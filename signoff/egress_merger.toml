include = "signoff/egress_merger.limits.toml"
design = "designs/egress_merger.json"
patience = 3

# The top's build folder; -D top_build=FOLDER judges a copy of a layout while the next one is built
[vars]
top_build = "build/top"

[files]
synth = "$top_build/synth.v"
def = "$top_build/final.def"
gds = "$top_build/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "link_slice"
lef = "$top_build/slice_views/link_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "$top_build/slice_views/link_slice_SS.lib", typical = "$top_build/slice_views/link_slice_TT.lib", fast = "$top_build/slice_views/link_slice_FF.lib" }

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

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "the registers are 32-bit words and the AXI4-Lite slave ignores address bits [1:0] (*Bullace-EGM interface*, section Registers)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_reset.u_core_reset_sync.stage"]
reason = "asynchronous core reset, asserted at once and released through the two-flop synchronizer on core_clk in the clock and reset unit"

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
to = ["u_clock_reset.u_axil_reset_sync.stage"]
reason = "asynchronous register interface reset, asserted at once and released through its two-flop synchronizer on core_clk in the clock and reset unit"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan_in is read in shift only; in func scan_en is held at 0, so every scan flop takes its data input and no register captures scan_in"

# Supply feed points: the chip grid's bumps on the M9 straps, as written to
# build/top/power_sources.toml by flow/top/power.tcl
[power]
workload = "test=workload,seed=1"
from_ns = "activity_from_ns"
to_ns = "activity_to_ns"
sources.VDD = [
  ["M9", 26.865, 20.736],
  ["M9", 16.119, 20.736],
  ["M9", 26.865, 103.680],
  ["M9", 16.119, 103.680],
  ["M9", 26.865, 186.624],
  ["M9", 16.119, 186.624],
  ["M9", 26.865, 269.568],
  ["M9", 16.119, 269.568],
  ["M9", 26.865, 352.512],
  ["M9", 16.119, 352.512],
  ["M9", 26.865, 435.456],
  ["M9", 16.119, 435.456],
  ["M9", 26.865, 518.400],
  ["M9", 16.119, 518.400],
  ["M9", 26.865, 601.344],
  ["M9", 16.119, 601.344],
  ["M9", 69.849, 62.208],
  ["M9", 59.103, 62.208],
  ["M9", 69.849, 145.152],
  ["M9", 59.103, 145.152],
  ["M9", 69.849, 228.096],
  ["M9", 59.103, 228.096],
  ["M9", 69.849, 311.040],
  ["M9", 59.103, 311.040],
  ["M9", 69.849, 393.984],
  ["M9", 59.103, 393.984],
  ["M9", 69.849, 476.928],
  ["M9", 59.103, 476.928],
  ["M9", 69.849, 559.872],
  ["M9", 59.103, 559.872],
  ["M9", 112.833, 20.736],
  ["M9", 102.087, 20.736],
  ["M9", 112.833, 103.680],
  ["M9", 102.087, 103.680],
  ["M9", 112.833, 186.624],
  ["M9", 102.087, 186.624],
  ["M9", 112.833, 269.568],
  ["M9", 102.087, 269.568],
  ["M9", 112.833, 352.512],
  ["M9", 102.087, 352.512],
  ["M9", 112.833, 435.456],
  ["M9", 102.087, 435.456],
  ["M9", 112.833, 518.400],
  ["M9", 102.087, 518.400],
  ["M9", 112.833, 601.344],
  ["M9", 102.087, 601.344],
  ["M9", 155.817, 62.208],
  ["M9", 145.071, 62.208],
  ["M9", 155.817, 145.152],
  ["M9", 145.071, 145.152],
  ["M9", 155.817, 228.096],
  ["M9", 145.071, 228.096],
  ["M9", 155.817, 311.040],
  ["M9", 145.071, 311.040],
  ["M9", 155.817, 393.984],
  ["M9", 145.071, 393.984],
  ["M9", 155.817, 476.928],
  ["M9", 145.071, 476.928],
  ["M9", 155.817, 559.872],
  ["M9", 145.071, 559.872],
  ["M9", 198.801, 20.736],
  ["M9", 188.055, 20.736],
  ["M9", 198.801, 103.680],
  ["M9", 188.055, 103.680],
  ["M9", 198.801, 186.624],
  ["M9", 188.055, 186.624],
  ["M9", 198.801, 269.568],
  ["M9", 188.055, 269.568],
  ["M9", 198.801, 352.512],
  ["M9", 188.055, 352.512],
  ["M9", 198.801, 435.456],
  ["M9", 188.055, 435.456],
  ["M9", 198.801, 518.400],
  ["M9", 188.055, 518.400],
  ["M9", 198.801, 601.344],
  ["M9", 188.055, 601.344],
  ["M9", 241.785, 62.208],
  ["M9", 231.039, 62.208],
  ["M9", 241.785, 145.152],
  ["M9", 231.039, 145.152],
  ["M9", 241.785, 228.096],
  ["M9", 231.039, 228.096],
  ["M9", 209.547, 311.040],
  ["M9", 198.801, 311.040],
  ["M9", 284.769, 20.736],
  ["M9", 274.023, 20.736],
  ["M9", 284.769, 103.680],
  ["M9", 274.023, 103.680],
  ["M9", 284.769, 186.624],
  ["M9", 274.023, 186.624],
  ["M9", 284.769, 269.568],
  ["M9", 274.023, 269.568],
  ["M9", 327.753, 62.208],
  ["M9", 317.007, 62.208],
  ["M9", 327.753, 145.152],
  ["M9", 317.007, 145.152],
  ["M9", 327.753, 228.096],
  ["M9", 317.007, 228.096],
  ["M9", 209.547, 311.040],
  ["M9", 198.801, 311.040],
  ["M9", 370.737, 20.736],
  ["M9", 359.991, 20.736],
  ["M9", 370.737, 103.680],
  ["M9", 359.991, 103.680],
  ["M9", 370.737, 186.624],
  ["M9", 359.991, 186.624],
  ["M9", 370.737, 269.568],
  ["M9", 359.991, 269.568],
  ["M9", 413.721, 62.208],
  ["M9", 402.975, 62.208],
  ["M9", 413.721, 145.152],
  ["M9", 402.975, 145.152],
  ["M9", 413.721, 228.096],
  ["M9", 402.975, 228.096],
  ["M9", 209.547, 311.040],
  ["M9", 198.801, 311.040]
]
sources.VSS = [
  ["M9", 21.492, 62.208],
  ["M9", 32.238, 62.208],
  ["M9", 21.492, 145.152],
  ["M9", 32.238, 145.152],
  ["M9", 21.492, 228.096],
  ["M9", 32.238, 228.096],
  ["M9", 21.492, 311.040],
  ["M9", 32.238, 311.040],
  ["M9", 21.492, 393.984],
  ["M9", 32.238, 393.984],
  ["M9", 21.492, 476.928],
  ["M9", 32.238, 476.928],
  ["M9", 21.492, 559.872],
  ["M9", 32.238, 559.872],
  ["M9", 64.476, 20.736],
  ["M9", 75.222, 20.736],
  ["M9", 64.476, 103.680],
  ["M9", 75.222, 103.680],
  ["M9", 64.476, 186.624],
  ["M9", 75.222, 186.624],
  ["M9", 64.476, 269.568],
  ["M9", 75.222, 269.568],
  ["M9", 64.476, 352.512],
  ["M9", 75.222, 352.512],
  ["M9", 64.476, 435.456],
  ["M9", 75.222, 435.456],
  ["M9", 64.476, 518.400],
  ["M9", 75.222, 518.400],
  ["M9", 64.476, 601.344],
  ["M9", 75.222, 601.344],
  ["M9", 107.460, 62.208],
  ["M9", 118.206, 62.208],
  ["M9", 107.460, 145.152],
  ["M9", 118.206, 145.152],
  ["M9", 107.460, 228.096],
  ["M9", 118.206, 228.096],
  ["M9", 107.460, 311.040],
  ["M9", 118.206, 311.040],
  ["M9", 107.460, 393.984],
  ["M9", 118.206, 393.984],
  ["M9", 107.460, 476.928],
  ["M9", 118.206, 476.928],
  ["M9", 107.460, 559.872],
  ["M9", 118.206, 559.872],
  ["M9", 150.444, 20.736],
  ["M9", 161.190, 20.736],
  ["M9", 150.444, 103.680],
  ["M9", 161.190, 103.680],
  ["M9", 150.444, 186.624],
  ["M9", 161.190, 186.624],
  ["M9", 150.444, 269.568],
  ["M9", 161.190, 269.568],
  ["M9", 150.444, 352.512],
  ["M9", 161.190, 352.512],
  ["M9", 150.444, 435.456],
  ["M9", 161.190, 435.456],
  ["M9", 150.444, 518.400],
  ["M9", 161.190, 518.400],
  ["M9", 150.444, 601.344],
  ["M9", 161.190, 601.344],
  ["M9", 193.428, 62.208],
  ["M9", 204.174, 62.208],
  ["M9", 193.428, 145.152],
  ["M9", 204.174, 145.152],
  ["M9", 193.428, 228.096],
  ["M9", 204.174, 228.096],
  ["M9", 193.428, 311.040],
  ["M9", 204.174, 311.040],
  ["M9", 193.428, 393.984],
  ["M9", 204.174, 393.984],
  ["M9", 193.428, 476.928],
  ["M9", 204.174, 476.928],
  ["M9", 193.428, 559.872],
  ["M9", 204.174, 559.872],
  ["M9", 236.412, 20.736],
  ["M9", 247.158, 20.736],
  ["M9", 236.412, 103.680],
  ["M9", 247.158, 103.680],
  ["M9", 236.412, 186.624],
  ["M9", 247.158, 186.624],
  ["M9", 236.412, 269.568],
  ["M9", 247.158, 269.568],
  ["M9", 279.396, 62.208],
  ["M9", 290.142, 62.208],
  ["M9", 279.396, 145.152],
  ["M9", 290.142, 145.152],
  ["M9", 279.396, 228.096],
  ["M9", 290.142, 228.096],
  ["M9", 204.174, 311.040],
  ["M9", 193.428, 311.040],
  ["M9", 322.380, 20.736],
  ["M9", 333.126, 20.736],
  ["M9", 322.380, 103.680],
  ["M9", 333.126, 103.680],
  ["M9", 322.380, 186.624],
  ["M9", 333.126, 186.624],
  ["M9", 322.380, 269.568],
  ["M9", 333.126, 269.568],
  ["M9", 365.364, 62.208],
  ["M9", 376.110, 62.208],
  ["M9", 365.364, 145.152],
  ["M9", 376.110, 145.152],
  ["M9", 365.364, 228.096],
  ["M9", 376.110, 228.096],
  ["M9", 204.174, 311.040],
  ["M9", 193.428, 311.040],
  ["M9", 408.348, 20.736],
  ["M9", 419.094, 20.736],
  ["M9", 408.348, 103.680],
  ["M9", 419.094, 103.680],
  ["M9", 408.348, 186.624],
  ["M9", 419.094, 186.624],
  ["M9", 408.348, 269.568],
  ["M9", 419.094, 269.568]
]
