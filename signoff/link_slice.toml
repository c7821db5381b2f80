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

# Hand-off views, made by make views: Liberty in func by corner and in shift by mode and corner
[[rebuilt]]
committed = "views/link_slice.lef"
built = "build/views/link_slice/link_slice.lef"

[[rebuilt]]
committed = "views/link_slice_SS.lib"
built = "build/views/link_slice/link_slice_SS.lib"

[[rebuilt]]
committed = "views/link_slice_TT.lib"
built = "build/views/link_slice/link_slice_TT.lib"

[[rebuilt]]
committed = "views/link_slice_FF.lib"
built = "build/views/link_slice/link_slice_FF.lib"

[[rebuilt]]
committed = "views/link_slice_shift_*.lib"
built = "build/views/link_slice/link_slice_shift_*.lib"

[[rebuilt]]
committed = "views/link_slice_clock.tcl"
built = "build/views/link_slice/link_slice_clock.tcl"

# Supply feed points: where the top's M7 straps cross the slice's M6 straps, as
# written to build/slice/power_sources.toml by flow/slice/final.tcl
[power]
sources.VSS = [
  ["M6", 2.000, 1.000],
  ["M6", 2.000, 6.400],
  ["M6", 2.000, 11.800],
  ["M6", 2.000, 17.200],
  ["M6", 2.000, 22.600],
  ["M6", 2.000, 28.000],
  ["M6", 2.000, 33.400],
  ["M6", 2.000, 38.800],
  ["M6", 2.000, 44.200],
  ["M6", 2.000, 49.600],
  ["M6", 2.000, 55.000],
  ["M6", 2.000, 60.400],
  ["M6", 2.000, 65.800],
  ["M6", 2.000, 71.200],
  ["M6", 2.000, 76.600],
  ["M6", 2.000, 82.000],
  ["M6", 2.000, 87.400],
  ["M6", 12.800, 1.000],
  ["M6", 12.800, 6.400],
  ["M6", 12.800, 11.800],
  ["M6", 12.800, 17.200],
  ["M6", 12.800, 22.600],
  ["M6", 12.800, 28.000],
  ["M6", 12.800, 33.400],
  ["M6", 12.800, 38.800],
  ["M6", 12.800, 44.200],
  ["M6", 12.800, 49.600],
  ["M6", 12.800, 55.000],
  ["M6", 12.800, 60.400],
  ["M6", 12.800, 65.800],
  ["M6", 12.800, 71.200],
  ["M6", 12.800, 76.600],
  ["M6", 12.800, 82.000],
  ["M6", 12.800, 87.400],
  ["M6", 23.600, 1.000],
  ["M6", 23.600, 6.400],
  ["M6", 23.600, 11.800],
  ["M6", 23.600, 17.200],
  ["M6", 23.600, 22.600],
  ["M6", 23.600, 28.000],
  ["M6", 23.600, 33.400],
  ["M6", 23.600, 38.800],
  ["M6", 23.600, 44.200],
  ["M6", 23.600, 49.600],
  ["M6", 23.600, 55.000],
  ["M6", 23.600, 60.400],
  ["M6", 23.600, 65.800],
  ["M6", 23.600, 71.200],
  ["M6", 23.600, 76.600],
  ["M6", 23.600, 82.000],
  ["M6", 23.600, 87.400],
  ["M6", 34.400, 1.000],
  ["M6", 34.400, 6.400],
  ["M6", 34.400, 11.800],
  ["M6", 34.400, 17.200],
  ["M6", 34.400, 22.600],
  ["M6", 34.400, 28.000],
  ["M6", 34.400, 33.400],
  ["M6", 34.400, 38.800],
  ["M6", 34.400, 44.200],
  ["M6", 34.400, 49.600],
  ["M6", 34.400, 55.000],
  ["M6", 34.400, 60.400],
  ["M6", 34.400, 65.800],
  ["M6", 34.400, 71.200],
  ["M6", 34.400, 76.600],
  ["M6", 34.400, 82.000],
  ["M6", 34.400, 87.400],
  ["M6", 45.200, 1.000],
  ["M6", 45.200, 6.400],
  ["M6", 45.200, 11.800],
  ["M6", 45.200, 17.200],
  ["M6", 45.200, 22.600],
  ["M6", 45.200, 28.000],
  ["M6", 45.200, 33.400],
  ["M6", 45.200, 38.800],
  ["M6", 45.200, 44.200],
  ["M6", 45.200, 49.600],
  ["M6", 45.200, 55.000],
  ["M6", 45.200, 60.400],
  ["M6", 45.200, 65.800],
  ["M6", 45.200, 71.200],
  ["M6", 45.200, 76.600],
  ["M6", 45.200, 82.000],
  ["M6", 45.200, 87.400],
  ["M6", 56.000, 1.000],
  ["M6", 56.000, 6.400],
  ["M6", 56.000, 11.800],
  ["M6", 56.000, 17.200],
  ["M6", 56.000, 22.600],
  ["M6", 56.000, 28.000],
  ["M6", 56.000, 33.400],
  ["M6", 56.000, 38.800],
  ["M6", 56.000, 44.200],
  ["M6", 56.000, 49.600],
  ["M6", 56.000, 55.000],
  ["M6", 56.000, 60.400],
  ["M6", 56.000, 65.800],
  ["M6", 56.000, 71.200],
  ["M6", 56.000, 76.600],
  ["M6", 56.000, 82.000],
  ["M6", 56.000, 87.400],
  ["M6", 66.800, 1.000],
  ["M6", 66.800, 6.400],
  ["M6", 66.800, 11.800],
  ["M6", 66.800, 17.200],
  ["M6", 66.800, 22.600],
  ["M6", 66.800, 28.000],
  ["M6", 66.800, 33.400],
  ["M6", 66.800, 38.800],
  ["M6", 66.800, 44.200],
  ["M6", 66.800, 49.600],
  ["M6", 66.800, 55.000],
  ["M6", 66.800, 60.400],
  ["M6", 66.800, 65.800],
  ["M6", 66.800, 71.200],
  ["M6", 66.800, 76.600],
  ["M6", 66.800, 82.000],
  ["M6", 66.800, 87.400],
  ["M6", 77.600, 1.000],
  ["M6", 77.600, 6.400],
  ["M6", 77.600, 11.800],
  ["M6", 77.600, 17.200],
  ["M6", 77.600, 22.600],
  ["M6", 77.600, 28.000],
  ["M6", 77.600, 33.400],
  ["M6", 77.600, 38.800],
  ["M6", 77.600, 44.200],
  ["M6", 77.600, 49.600],
  ["M6", 77.600, 55.000],
  ["M6", 77.600, 60.400],
  ["M6", 77.600, 65.800],
  ["M6", 77.600, 71.200],
  ["M6", 77.600, 76.600],
  ["M6", 77.600, 82.000],
  ["M6", 77.600, 87.400],
  ["M6", 88.400, 1.000],
  ["M6", 88.400, 6.400],
  ["M6", 88.400, 11.800],
  ["M6", 88.400, 17.200],
  ["M6", 88.400, 22.600],
  ["M6", 88.400, 28.000],
  ["M6", 88.400, 33.400],
  ["M6", 88.400, 38.800],
  ["M6", 88.400, 44.200],
  ["M6", 88.400, 49.600],
  ["M6", 88.400, 55.000],
  ["M6", 88.400, 60.400],
  ["M6", 88.400, 65.800],
  ["M6", 88.400, 71.200],
  ["M6", 88.400, 76.600],
  ["M6", 88.400, 82.000],
  ["M6", 88.400, 87.400],
  ["M6", 99.200, 1.000],
  ["M6", 99.200, 6.400],
  ["M6", 99.200, 11.800],
  ["M6", 99.200, 17.200],
  ["M6", 99.200, 22.600],
  ["M6", 99.200, 28.000],
  ["M6", 99.200, 33.400],
  ["M6", 99.200, 38.800],
  ["M6", 99.200, 44.200],
  ["M6", 99.200, 49.600],
  ["M6", 99.200, 55.000],
  ["M6", 99.200, 60.400],
  ["M6", 99.200, 65.800],
  ["M6", 99.200, 71.200],
  ["M6", 99.200, 76.600],
  ["M6", 99.200, 82.000],
  ["M6", 99.200, 87.400],
  ["M6", 110.000, 1.000],
  ["M6", 110.000, 6.400],
  ["M6", 110.000, 11.800],
  ["M6", 110.000, 17.200],
  ["M6", 110.000, 22.600],
  ["M6", 110.000, 28.000],
  ["M6", 110.000, 33.400],
  ["M6", 110.000, 38.800],
  ["M6", 110.000, 44.200],
  ["M6", 110.000, 49.600],
  ["M6", 110.000, 55.000],
  ["M6", 110.000, 60.400],
  ["M6", 110.000, 65.800],
  ["M6", 110.000, 71.200],
  ["M6", 110.000, 76.600],
  ["M6", 110.000, 82.000],
  ["M6", 110.000, 87.400],
  ["M6", 120.800, 1.000],
  ["M6", 120.800, 6.400],
  ["M6", 120.800, 11.800],
  ["M6", 120.800, 17.200],
  ["M6", 120.800, 22.600],
  ["M6", 120.800, 28.000],
  ["M6", 120.800, 33.400],
  ["M6", 120.800, 38.800],
  ["M6", 120.800, 44.200],
  ["M6", 120.800, 49.600],
  ["M6", 120.800, 55.000],
  ["M6", 120.800, 60.400],
  ["M6", 120.800, 65.800],
  ["M6", 120.800, 71.200],
  ["M6", 120.800, 76.600],
  ["M6", 120.800, 82.000],
  ["M6", 120.800, 87.400],
  ["M6", 131.600, 1.000],
  ["M6", 131.600, 6.400],
  ["M6", 131.600, 11.800],
  ["M6", 131.600, 17.200],
  ["M6", 131.600, 22.600],
  ["M6", 131.600, 28.000],
  ["M6", 131.600, 33.400],
  ["M6", 131.600, 38.800],
  ["M6", 131.600, 44.200],
  ["M6", 131.600, 49.600],
  ["M6", 131.600, 55.000],
  ["M6", 131.600, 60.400],
  ["M6", 131.600, 65.800],
  ["M6", 131.600, 71.200],
  ["M6", 131.600, 76.600],
  ["M6", 131.600, 82.000],
  ["M6", 131.600, 87.400],
  ["M6", 142.400, 1.000],
  ["M6", 142.400, 6.400],
  ["M6", 142.400, 11.800],
  ["M6", 142.400, 17.200],
  ["M6", 142.400, 22.600],
  ["M6", 142.400, 28.000],
  ["M6", 142.400, 33.400],
  ["M6", 142.400, 38.800],
  ["M6", 142.400, 44.200],
  ["M6", 142.400, 49.600],
  ["M6", 142.400, 55.000],
  ["M6", 142.400, 60.400],
  ["M6", 142.400, 65.800],
  ["M6", 142.400, 71.200],
  ["M6", 142.400, 76.600],
  ["M6", 142.400, 82.000],
  ["M6", 142.400, 87.400],
  ["M6", 153.200, 1.000],
  ["M6", 153.200, 6.400],
  ["M6", 153.200, 11.800],
  ["M6", 153.200, 17.200],
  ["M6", 153.200, 22.600],
  ["M6", 153.200, 28.000],
  ["M6", 153.200, 33.400],
  ["M6", 153.200, 38.800],
  ["M6", 153.200, 44.200],
  ["M6", 153.200, 49.600],
  ["M6", 153.200, 55.000],
  ["M6", 153.200, 60.400],
  ["M6", 153.200, 65.800],
  ["M6", 153.200, 71.200],
  ["M6", 153.200, 76.600],
  ["M6", 153.200, 82.000],
  ["M6", 153.200, 87.400],
  ["M6", 164.000, 1.000],
  ["M6", 164.000, 6.400],
  ["M6", 164.000, 11.800],
  ["M6", 164.000, 17.200],
  ["M6", 164.000, 22.600],
  ["M6", 164.000, 28.000],
  ["M6", 164.000, 33.400],
  ["M6", 164.000, 38.800],
  ["M6", 164.000, 44.200],
  ["M6", 164.000, 49.600],
  ["M6", 164.000, 55.000],
  ["M6", 164.000, 60.400],
  ["M6", 164.000, 65.800],
  ["M6", 164.000, 71.200],
  ["M6", 164.000, 76.600],
  ["M6", 164.000, 82.000],
  ["M6", 164.000, 87.400],
  ["M6", 174.800, 1.000],
  ["M6", 174.800, 6.400],
  ["M6", 174.800, 11.800],
  ["M6", 174.800, 17.200],
  ["M6", 174.800, 22.600],
  ["M6", 174.800, 28.000],
  ["M6", 174.800, 33.400],
  ["M6", 174.800, 38.800],
  ["M6", 174.800, 44.200],
  ["M6", 174.800, 49.600],
  ["M6", 174.800, 55.000],
  ["M6", 174.800, 60.400],
  ["M6", 174.800, 65.800],
  ["M6", 174.800, 71.200],
  ["M6", 174.800, 76.600],
  ["M6", 174.800, 82.000],
  ["M6", 174.800, 87.400],
  ["M6", 185.600, 1.000],
  ["M6", 185.600, 6.400],
  ["M6", 185.600, 11.800],
  ["M6", 185.600, 17.200],
  ["M6", 185.600, 22.600],
  ["M6", 185.600, 28.000],
  ["M6", 185.600, 33.400],
  ["M6", 185.600, 38.800],
  ["M6", 185.600, 44.200],
  ["M6", 185.600, 49.600],
  ["M6", 185.600, 55.000],
  ["M6", 185.600, 60.400],
  ["M6", 185.600, 65.800],
  ["M6", 185.600, 71.200],
  ["M6", 185.600, 76.600],
  ["M6", 185.600, 82.000],
  ["M6", 185.600, 87.400],
  ["M6", 196.400, 1.000],
  ["M6", 196.400, 6.400],
  ["M6", 196.400, 11.800],
  ["M6", 196.400, 17.200],
  ["M6", 196.400, 22.600],
  ["M6", 196.400, 28.000],
  ["M6", 196.400, 33.400],
  ["M6", 196.400, 38.800],
  ["M6", 196.400, 44.200],
  ["M6", 196.400, 49.600],
  ["M6", 196.400, 55.000],
  ["M6", 196.400, 60.400],
  ["M6", 196.400, 65.800],
  ["M6", 196.400, 71.200],
  ["M6", 196.400, 76.600],
  ["M6", 196.400, 82.000],
  ["M6", 196.400, 87.400]
]
sources.VDD = [
  ["M6", 7.400, 1.960],
  ["M6", 7.400, 7.360],
  ["M6", 7.400, 12.760],
  ["M6", 7.400, 18.160],
  ["M6", 7.400, 23.560],
  ["M6", 7.400, 28.960],
  ["M6", 7.400, 34.360],
  ["M6", 7.400, 39.760],
  ["M6", 7.400, 45.160],
  ["M6", 7.400, 50.560],
  ["M6", 7.400, 55.960],
  ["M6", 7.400, 61.360],
  ["M6", 7.400, 66.760],
  ["M6", 7.400, 72.160],
  ["M6", 7.400, 77.560],
  ["M6", 7.400, 82.960],
  ["M6", 7.400, 88.360],
  ["M6", 18.200, 1.960],
  ["M6", 18.200, 7.360],
  ["M6", 18.200, 12.760],
  ["M6", 18.200, 18.160],
  ["M6", 18.200, 23.560],
  ["M6", 18.200, 28.960],
  ["M6", 18.200, 34.360],
  ["M6", 18.200, 39.760],
  ["M6", 18.200, 45.160],
  ["M6", 18.200, 50.560],
  ["M6", 18.200, 55.960],
  ["M6", 18.200, 61.360],
  ["M6", 18.200, 66.760],
  ["M6", 18.200, 72.160],
  ["M6", 18.200, 77.560],
  ["M6", 18.200, 82.960],
  ["M6", 18.200, 88.360],
  ["M6", 29.000, 1.960],
  ["M6", 29.000, 7.360],
  ["M6", 29.000, 12.760],
  ["M6", 29.000, 18.160],
  ["M6", 29.000, 23.560],
  ["M6", 29.000, 28.960],
  ["M6", 29.000, 34.360],
  ["M6", 29.000, 39.760],
  ["M6", 29.000, 45.160],
  ["M6", 29.000, 50.560],
  ["M6", 29.000, 55.960],
  ["M6", 29.000, 61.360],
  ["M6", 29.000, 66.760],
  ["M6", 29.000, 72.160],
  ["M6", 29.000, 77.560],
  ["M6", 29.000, 82.960],
  ["M6", 29.000, 88.360],
  ["M6", 39.800, 1.960],
  ["M6", 39.800, 7.360],
  ["M6", 39.800, 12.760],
  ["M6", 39.800, 18.160],
  ["M6", 39.800, 23.560],
  ["M6", 39.800, 28.960],
  ["M6", 39.800, 34.360],
  ["M6", 39.800, 39.760],
  ["M6", 39.800, 45.160],
  ["M6", 39.800, 50.560],
  ["M6", 39.800, 55.960],
  ["M6", 39.800, 61.360],
  ["M6", 39.800, 66.760],
  ["M6", 39.800, 72.160],
  ["M6", 39.800, 77.560],
  ["M6", 39.800, 82.960],
  ["M6", 39.800, 88.360],
  ["M6", 50.600, 1.960],
  ["M6", 50.600, 7.360],
  ["M6", 50.600, 12.760],
  ["M6", 50.600, 18.160],
  ["M6", 50.600, 23.560],
  ["M6", 50.600, 28.960],
  ["M6", 50.600, 34.360],
  ["M6", 50.600, 39.760],
  ["M6", 50.600, 45.160],
  ["M6", 50.600, 50.560],
  ["M6", 50.600, 55.960],
  ["M6", 50.600, 61.360],
  ["M6", 50.600, 66.760],
  ["M6", 50.600, 72.160],
  ["M6", 50.600, 77.560],
  ["M6", 50.600, 82.960],
  ["M6", 50.600, 88.360],
  ["M6", 61.400, 1.960],
  ["M6", 61.400, 7.360],
  ["M6", 61.400, 12.760],
  ["M6", 61.400, 18.160],
  ["M6", 61.400, 23.560],
  ["M6", 61.400, 28.960],
  ["M6", 61.400, 34.360],
  ["M6", 61.400, 39.760],
  ["M6", 61.400, 45.160],
  ["M6", 61.400, 50.560],
  ["M6", 61.400, 55.960],
  ["M6", 61.400, 61.360],
  ["M6", 61.400, 66.760],
  ["M6", 61.400, 72.160],
  ["M6", 61.400, 77.560],
  ["M6", 61.400, 82.960],
  ["M6", 61.400, 88.360],
  ["M6", 72.200, 1.960],
  ["M6", 72.200, 7.360],
  ["M6", 72.200, 12.760],
  ["M6", 72.200, 18.160],
  ["M6", 72.200, 23.560],
  ["M6", 72.200, 28.960],
  ["M6", 72.200, 34.360],
  ["M6", 72.200, 39.760],
  ["M6", 72.200, 45.160],
  ["M6", 72.200, 50.560],
  ["M6", 72.200, 55.960],
  ["M6", 72.200, 61.360],
  ["M6", 72.200, 66.760],
  ["M6", 72.200, 72.160],
  ["M6", 72.200, 77.560],
  ["M6", 72.200, 82.960],
  ["M6", 72.200, 88.360],
  ["M6", 83.000, 1.960],
  ["M6", 83.000, 7.360],
  ["M6", 83.000, 12.760],
  ["M6", 83.000, 18.160],
  ["M6", 83.000, 23.560],
  ["M6", 83.000, 28.960],
  ["M6", 83.000, 34.360],
  ["M6", 83.000, 39.760],
  ["M6", 83.000, 45.160],
  ["M6", 83.000, 50.560],
  ["M6", 83.000, 55.960],
  ["M6", 83.000, 61.360],
  ["M6", 83.000, 66.760],
  ["M6", 83.000, 72.160],
  ["M6", 83.000, 77.560],
  ["M6", 83.000, 82.960],
  ["M6", 83.000, 88.360],
  ["M6", 93.800, 1.960],
  ["M6", 93.800, 7.360],
  ["M6", 93.800, 12.760],
  ["M6", 93.800, 18.160],
  ["M6", 93.800, 23.560],
  ["M6", 93.800, 28.960],
  ["M6", 93.800, 34.360],
  ["M6", 93.800, 39.760],
  ["M6", 93.800, 45.160],
  ["M6", 93.800, 50.560],
  ["M6", 93.800, 55.960],
  ["M6", 93.800, 61.360],
  ["M6", 93.800, 66.760],
  ["M6", 93.800, 72.160],
  ["M6", 93.800, 77.560],
  ["M6", 93.800, 82.960],
  ["M6", 93.800, 88.360],
  ["M6", 104.600, 1.960],
  ["M6", 104.600, 7.360],
  ["M6", 104.600, 12.760],
  ["M6", 104.600, 18.160],
  ["M6", 104.600, 23.560],
  ["M6", 104.600, 28.960],
  ["M6", 104.600, 34.360],
  ["M6", 104.600, 39.760],
  ["M6", 104.600, 45.160],
  ["M6", 104.600, 50.560],
  ["M6", 104.600, 55.960],
  ["M6", 104.600, 61.360],
  ["M6", 104.600, 66.760],
  ["M6", 104.600, 72.160],
  ["M6", 104.600, 77.560],
  ["M6", 104.600, 82.960],
  ["M6", 104.600, 88.360],
  ["M6", 115.400, 1.960],
  ["M6", 115.400, 7.360],
  ["M6", 115.400, 12.760],
  ["M6", 115.400, 18.160],
  ["M6", 115.400, 23.560],
  ["M6", 115.400, 28.960],
  ["M6", 115.400, 34.360],
  ["M6", 115.400, 39.760],
  ["M6", 115.400, 45.160],
  ["M6", 115.400, 50.560],
  ["M6", 115.400, 55.960],
  ["M6", 115.400, 61.360],
  ["M6", 115.400, 66.760],
  ["M6", 115.400, 72.160],
  ["M6", 115.400, 77.560],
  ["M6", 115.400, 82.960],
  ["M6", 115.400, 88.360],
  ["M6", 126.200, 1.960],
  ["M6", 126.200, 7.360],
  ["M6", 126.200, 12.760],
  ["M6", 126.200, 18.160],
  ["M6", 126.200, 23.560],
  ["M6", 126.200, 28.960],
  ["M6", 126.200, 34.360],
  ["M6", 126.200, 39.760],
  ["M6", 126.200, 45.160],
  ["M6", 126.200, 50.560],
  ["M6", 126.200, 55.960],
  ["M6", 126.200, 61.360],
  ["M6", 126.200, 66.760],
  ["M6", 126.200, 72.160],
  ["M6", 126.200, 77.560],
  ["M6", 126.200, 82.960],
  ["M6", 126.200, 88.360],
  ["M6", 137.000, 1.960],
  ["M6", 137.000, 7.360],
  ["M6", 137.000, 12.760],
  ["M6", 137.000, 18.160],
  ["M6", 137.000, 23.560],
  ["M6", 137.000, 28.960],
  ["M6", 137.000, 34.360],
  ["M6", 137.000, 39.760],
  ["M6", 137.000, 45.160],
  ["M6", 137.000, 50.560],
  ["M6", 137.000, 55.960],
  ["M6", 137.000, 61.360],
  ["M6", 137.000, 66.760],
  ["M6", 137.000, 72.160],
  ["M6", 137.000, 77.560],
  ["M6", 137.000, 82.960],
  ["M6", 137.000, 88.360],
  ["M6", 147.800, 1.960],
  ["M6", 147.800, 7.360],
  ["M6", 147.800, 12.760],
  ["M6", 147.800, 18.160],
  ["M6", 147.800, 23.560],
  ["M6", 147.800, 28.960],
  ["M6", 147.800, 34.360],
  ["M6", 147.800, 39.760],
  ["M6", 147.800, 45.160],
  ["M6", 147.800, 50.560],
  ["M6", 147.800, 55.960],
  ["M6", 147.800, 61.360],
  ["M6", 147.800, 66.760],
  ["M6", 147.800, 72.160],
  ["M6", 147.800, 77.560],
  ["M6", 147.800, 82.960],
  ["M6", 147.800, 88.360],
  ["M6", 158.600, 1.960],
  ["M6", 158.600, 7.360],
  ["M6", 158.600, 12.760],
  ["M6", 158.600, 18.160],
  ["M6", 158.600, 23.560],
  ["M6", 158.600, 28.960],
  ["M6", 158.600, 34.360],
  ["M6", 158.600, 39.760],
  ["M6", 158.600, 45.160],
  ["M6", 158.600, 50.560],
  ["M6", 158.600, 55.960],
  ["M6", 158.600, 61.360],
  ["M6", 158.600, 66.760],
  ["M6", 158.600, 72.160],
  ["M6", 158.600, 77.560],
  ["M6", 158.600, 82.960],
  ["M6", 158.600, 88.360],
  ["M6", 169.400, 1.960],
  ["M6", 169.400, 7.360],
  ["M6", 169.400, 12.760],
  ["M6", 169.400, 18.160],
  ["M6", 169.400, 23.560],
  ["M6", 169.400, 28.960],
  ["M6", 169.400, 34.360],
  ["M6", 169.400, 39.760],
  ["M6", 169.400, 45.160],
  ["M6", 169.400, 50.560],
  ["M6", 169.400, 55.960],
  ["M6", 169.400, 61.360],
  ["M6", 169.400, 66.760],
  ["M6", 169.400, 72.160],
  ["M6", 169.400, 77.560],
  ["M6", 169.400, 82.960],
  ["M6", 169.400, 88.360],
  ["M6", 180.200, 1.960],
  ["M6", 180.200, 7.360],
  ["M6", 180.200, 12.760],
  ["M6", 180.200, 18.160],
  ["M6", 180.200, 23.560],
  ["M6", 180.200, 28.960],
  ["M6", 180.200, 34.360],
  ["M6", 180.200, 39.760],
  ["M6", 180.200, 45.160],
  ["M6", 180.200, 50.560],
  ["M6", 180.200, 55.960],
  ["M6", 180.200, 61.360],
  ["M6", 180.200, 66.760],
  ["M6", 180.200, 72.160],
  ["M6", 180.200, 77.560],
  ["M6", 180.200, 82.960],
  ["M6", 180.200, 88.360],
  ["M6", 191.000, 1.960],
  ["M6", 191.000, 7.360],
  ["M6", 191.000, 12.760],
  ["M6", 191.000, 18.160],
  ["M6", 191.000, 23.560],
  ["M6", 191.000, 28.960],
  ["M6", 191.000, 34.360],
  ["M6", 191.000, 39.760],
  ["M6", 191.000, 45.160],
  ["M6", 191.000, 50.560],
  ["M6", 191.000, 55.960],
  ["M6", 191.000, 61.360],
  ["M6", 191.000, 66.760],
  ["M6", 191.000, 72.160],
  ["M6", 191.000, 77.560],
  ["M6", 191.000, 82.960],
  ["M6", 191.000, 88.360],
  ["M6", 201.800, 1.960],
  ["M6", 201.800, 7.360],
  ["M6", 201.800, 12.760],
  ["M6", 201.800, 18.160],
  ["M6", 201.800, 23.560],
  ["M6", 201.800, 28.960],
  ["M6", 201.800, 34.360],
  ["M6", 201.800, 39.760],
  ["M6", 201.800, 45.160],
  ["M6", 201.800, 50.560],
  ["M6", 201.800, 55.960],
  ["M6", 201.800, 61.360],
  ["M6", 201.800, 66.760],
  ["M6", 201.800, 72.160],
  ["M6", 201.800, 77.560],
  ["M6", 201.800, 82.960],
  ["M6", 201.800, 88.360]
]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no logic that test_mode selects; the port keeps the slice's pin plan equal to the architecture's port list"
