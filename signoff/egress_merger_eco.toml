# The delivered top: the ECO of the write response on the frozen top (signoff/egress_merger.toml, top
# run 28). Its RTL is rtl/ with eco/write_response.patch, in build/eco/rtl; its layout is the frozen
# final database with the change made by flow/top/eco_function.tcl, in build/eco. The limits are the
# specification's, as for the frozen top.
include = "signoff/egress_merger.limits.toml"
# The block is egress_merger, whose sign-off figures runs/signoff.csv records under that name
name = "egress_merger"
design = "designs/egress_merger_eco.json"
patience = 3

# The frozen top's build folder, which holds the slice views, and the ECO's; -D eco_build=FOLDER judges a
# copy of an ECO layout while the next one is built
[vars]
top_build = "build/top"
eco_build = "build/eco"

# The netlist for equivalence is the patched RTL synthesized as the frozen top was
[files]
synth = "$eco_build/synth.v"
def = "$eco_build/final.def"
gds = "$eco_build/final.gds"

# The ECO keeps the frozen top's ports, pins, outline, clock tree and placement. It adds one flop to a
# clock leaf and takes fillers out of the window where its cells go.
[frozen]
start = "$top_build/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_axil_slave.response_due$_DFF_P_"]
reason = "response_due is the flop that the write response change adds, on bvalid_q's clock leaf; the fillers listed give way to the change's cells"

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
# Sign-off takes one Liberty file a corner for every mode, so it reads the slices' shift views in both.
# They hold the func views' arcs and add scan_en's, which the func constraints hold at 0.
lib = { slow = "$top_build/slice_views/link_slice_shift_SS.lib", typical = "$top_build/slice_views/link_slice_shift_TT.lib", fast = "$top_build/slice_views/link_slice_shift_FF.lib" }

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
reason = "asynchronous core reset, asserted and released through the two-flop synchronizer on core_clk in the clock and reset unit"

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
to = ["u_clock_reset.u_axil_reset_sync.stage"]
reason = "asynchronous register interface reset, asserted and released through its two-flop synchronizer on core_clk in the clock and reset unit, and taken to the AXI4-Lite outputs without a clock edge only by the reset gates"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan_in is read in shift only; in func scan_en is held at 0, so every scan flop takes its data input and no register captures scan_in"

# The ECO's own targets: the change's cells alone are added, and no cell of the frozen top moves, changes
# size or goes; the router touches the changed nets and their neighbours only
[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

# Hand-off views, made by make views: Liberty in func by corner and in shift by mode and corner
[[rebuilt]]
committed = "views/egress_merger.lef"
built = "build/views/egress_merger/egress_merger.lef"

[[rebuilt]]
committed = "views/egress_merger_SS.lib"
built = "build/views/egress_merger/egress_merger_SS.lib"

[[rebuilt]]
committed = "views/egress_merger_TT.lib"
built = "build/views/egress_merger/egress_merger_TT.lib"

[[rebuilt]]
committed = "views/egress_merger_FF.lib"
built = "build/views/egress_merger/egress_merger_FF.lib"

[[rebuilt]]
committed = "views/egress_merger_shift_*.lib"
built = "build/views/egress_merger/egress_merger_shift_*.lib"

# Supply feed points: the chip grid's bumps on the M9 straps, as written to
# build/top/power_sources.toml by flow/top/power.tcl
[power]
workload = "test=workload,seed=1"
from_ns = "activity_from_ns"
to_ns = "activity_to_ns"
sources.VDD = [
  ["M9", 20.007, 20.736],
  ["M9", 30.753, 20.736],
  ["M9", 20.007, 103.680],
  ["M9", 30.753, 103.680],
  ["M9", 20.007, 186.624],
  ["M9", 30.753, 186.624],
  ["M9", 20.007, 269.568],
  ["M9", 30.753, 269.568],
  ["M9", 20.007, 352.512],
  ["M9", 30.753, 352.512],
  ["M9", 20.007, 435.456],
  ["M9", 30.753, 435.456],
  ["M9", 20.007, 518.400],
  ["M9", 30.753, 518.400],
  ["M9", 20.007, 601.344],
  ["M9", 30.753, 601.344],
  ["M9", 62.991, 62.208],
  ["M9", 73.737, 62.208],
  ["M9", 62.991, 145.152],
  ["M9", 73.737, 145.152],
  ["M9", 62.991, 228.096],
  ["M9", 73.737, 228.096],
  ["M9", 62.991, 311.040],
  ["M9", 73.737, 311.040],
  ["M9", 62.991, 393.984],
  ["M9", 73.737, 393.984],
  ["M9", 62.991, 476.928],
  ["M9", 73.737, 476.928],
  ["M9", 62.991, 559.872],
  ["M9", 73.737, 559.872],
  ["M9", 105.975, 20.736],
  ["M9", 116.721, 20.736],
  ["M9", 105.975, 103.680],
  ["M9", 116.721, 103.680],
  ["M9", 105.975, 186.624],
  ["M9", 116.721, 186.624],
  ["M9", 105.975, 269.568],
  ["M9", 116.721, 269.568],
  ["M9", 105.975, 352.512],
  ["M9", 116.721, 352.512],
  ["M9", 105.975, 435.456],
  ["M9", 116.721, 435.456],
  ["M9", 105.975, 518.400],
  ["M9", 116.721, 518.400],
  ["M9", 105.975, 601.344],
  ["M9", 116.721, 601.344],
  ["M9", 148.959, 62.208],
  ["M9", 159.705, 62.208],
  ["M9", 148.959, 145.152],
  ["M9", 159.705, 145.152],
  ["M9", 148.959, 228.096],
  ["M9", 159.705, 228.096],
  ["M9", 148.959, 311.040],
  ["M9", 159.705, 311.040],
  ["M9", 148.959, 393.984],
  ["M9", 159.705, 393.984],
  ["M9", 148.959, 476.928],
  ["M9", 159.705, 476.928],
  ["M9", 148.959, 559.872],
  ["M9", 159.705, 559.872],
  ["M9", 191.943, 20.736],
  ["M9", 202.689, 20.736],
  ["M9", 191.943, 103.680],
  ["M9", 202.689, 103.680],
  ["M9", 191.943, 186.624],
  ["M9", 202.689, 186.624],
  ["M9", 191.943, 269.568],
  ["M9", 202.689, 269.568],
  ["M9", 191.943, 352.512],
  ["M9", 202.689, 352.512],
  ["M9", 191.943, 435.456],
  ["M9", 202.689, 435.456],
  ["M9", 191.943, 518.400],
  ["M9", 202.689, 518.400],
  ["M9", 191.943, 601.344],
  ["M9", 202.689, 601.344],
  ["M9", 234.927, 62.208],
  ["M9", 245.673, 62.208],
  ["M9", 234.927, 145.152],
  ["M9", 245.673, 145.152],
  ["M9", 234.927, 228.096],
  ["M9", 245.673, 228.096],
  ["M9", 277.911, 20.736],
  ["M9", 288.657, 20.736],
  ["M9", 277.911, 103.680],
  ["M9", 288.657, 103.680],
  ["M9", 277.911, 186.624],
  ["M9", 288.657, 186.624],
  ["M9", 277.911, 269.568],
  ["M9", 288.657, 269.568],
  ["M9", 320.895, 62.208],
  ["M9", 331.641, 62.208],
  ["M9", 320.895, 145.152],
  ["M9", 331.641, 145.152],
  ["M9", 320.895, 228.096],
  ["M9", 331.641, 228.096],
  ["M9", 363.879, 20.736],
  ["M9", 374.625, 20.736],
  ["M9", 363.879, 103.680],
  ["M9", 374.625, 103.680],
  ["M9", 363.879, 186.624],
  ["M9", 374.625, 186.624],
  ["M9", 363.879, 269.568],
  ["M9", 374.625, 269.568],
  ["M9", 406.863, 62.208],
  ["M9", 417.609, 62.208],
  ["M9", 406.863, 145.152],
  ["M9", 417.609, 145.152],
  ["M9", 406.863, 228.096],
  ["M9", 417.609, 228.096]
]
sources.VSS = [
  ["M9", 25.380, 62.208],
  ["M9", 14.634, 62.208],
  ["M9", 25.380, 145.152],
  ["M9", 14.634, 145.152],
  ["M9", 25.380, 228.096],
  ["M9", 14.634, 228.096],
  ["M9", 25.380, 311.040],
  ["M9", 14.634, 311.040],
  ["M9", 25.380, 393.984],
  ["M9", 14.634, 393.984],
  ["M9", 25.380, 476.928],
  ["M9", 14.634, 476.928],
  ["M9", 25.380, 559.872],
  ["M9", 14.634, 559.872],
  ["M9", 68.364, 20.736],
  ["M9", 57.618, 20.736],
  ["M9", 68.364, 103.680],
  ["M9", 57.618, 103.680],
  ["M9", 68.364, 186.624],
  ["M9", 57.618, 186.624],
  ["M9", 68.364, 269.568],
  ["M9", 57.618, 269.568],
  ["M9", 68.364, 352.512],
  ["M9", 57.618, 352.512],
  ["M9", 68.364, 435.456],
  ["M9", 57.618, 435.456],
  ["M9", 68.364, 518.400],
  ["M9", 57.618, 518.400],
  ["M9", 68.364, 601.344],
  ["M9", 57.618, 601.344],
  ["M9", 111.348, 62.208],
  ["M9", 100.602, 62.208],
  ["M9", 111.348, 145.152],
  ["M9", 100.602, 145.152],
  ["M9", 111.348, 228.096],
  ["M9", 100.602, 228.096],
  ["M9", 111.348, 311.040],
  ["M9", 100.602, 311.040],
  ["M9", 111.348, 393.984],
  ["M9", 100.602, 393.984],
  ["M9", 111.348, 476.928],
  ["M9", 100.602, 476.928],
  ["M9", 111.348, 559.872],
  ["M9", 100.602, 559.872],
  ["M9", 154.332, 20.736],
  ["M9", 143.586, 20.736],
  ["M9", 154.332, 103.680],
  ["M9", 143.586, 103.680],
  ["M9", 154.332, 186.624],
  ["M9", 143.586, 186.624],
  ["M9", 154.332, 269.568],
  ["M9", 143.586, 269.568],
  ["M9", 154.332, 352.512],
  ["M9", 143.586, 352.512],
  ["M9", 154.332, 435.456],
  ["M9", 143.586, 435.456],
  ["M9", 154.332, 518.400],
  ["M9", 143.586, 518.400],
  ["M9", 154.332, 601.344],
  ["M9", 143.586, 601.344],
  ["M9", 197.316, 62.208],
  ["M9", 186.570, 62.208],
  ["M9", 197.316, 145.152],
  ["M9", 186.570, 145.152],
  ["M9", 197.316, 228.096],
  ["M9", 186.570, 228.096],
  ["M9", 197.316, 311.040],
  ["M9", 186.570, 311.040],
  ["M9", 197.316, 393.984],
  ["M9", 186.570, 393.984],
  ["M9", 197.316, 476.928],
  ["M9", 186.570, 476.928],
  ["M9", 197.316, 559.872],
  ["M9", 186.570, 559.872],
  ["M9", 240.300, 20.736],
  ["M9", 229.554, 20.736],
  ["M9", 240.300, 103.680],
  ["M9", 229.554, 103.680],
  ["M9", 240.300, 186.624],
  ["M9", 229.554, 186.624],
  ["M9", 240.300, 269.568],
  ["M9", 229.554, 269.568],
  ["M9", 283.284, 62.208],
  ["M9", 272.538, 62.208],
  ["M9", 283.284, 145.152],
  ["M9", 272.538, 145.152],
  ["M9", 283.284, 228.096],
  ["M9", 272.538, 228.096],
  ["M9", 326.268, 20.736],
  ["M9", 315.522, 20.736],
  ["M9", 326.268, 103.680],
  ["M9", 315.522, 103.680],
  ["M9", 326.268, 186.624],
  ["M9", 315.522, 186.624],
  ["M9", 326.268, 269.568],
  ["M9", 315.522, 269.568],
  ["M9", 369.252, 62.208],
  ["M9", 358.506, 62.208],
  ["M9", 369.252, 145.152],
  ["M9", 358.506, 145.152],
  ["M9", 369.252, 228.096],
  ["M9", 358.506, 228.096],
  ["M9", 412.236, 20.736],
  ["M9", 401.490, 20.736],
  ["M9", 412.236, 103.680],
  ["M9", 401.490, 103.680],
  ["M9", 412.236, 186.624],
  ["M9", 401.490, 186.624],
  ["M9", 412.236, 269.568],
  ["M9", 401.490, 269.568]
]
