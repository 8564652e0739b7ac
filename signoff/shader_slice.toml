include = "signoff/shader_slice.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/shader_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shader_slice.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow"

[power]
workload = "test=workload"
# Feed points of the shader array's grid on the M9 straps,
# one bump of each rail every 43.2 um, the rails staggered by half a pitch.
# Written by flow/ir_sources.py from build/flow/6_final.def.
sources.VDD = [
  ["M9", 9.76, 8.91],
  ["M9", 9.76, 52.11],
  ["M9", 9.76, 95.31],
  ["M9", 52.96, 8.91],
  ["M9", 52.96, 52.11],
  ["M9", 52.96, 95.31],
  ["M9", 96.16, 8.91],
  ["M9", 96.16, 52.11],
  ["M9", 96.16, 95.31],
  ["M9", 139.36, 8.91],
  ["M9", 139.36, 52.11],
  ["M9", 139.36, 95.31],
  ["M9", 182.56, 8.91],
  ["M9", 182.56, 52.11],
  ["M9", 182.56, 95.31],
]
sources.VSS = [
  ["M9", 27.76, 30.51],
  ["M9", 27.76, 73.71],
  ["M9", 27.76, 116.91],
  ["M9", 70.96, 30.51],
  ["M9", 70.96, 73.71],
  ["M9", 70.96, 116.91],
  ["M9", 114.16, 30.51],
  ["M9", 114.16, 73.71],
  ["M9", 114.16, 116.91],
  ["M9", 157.36, 30.51],
  ["M9", 157.36, 73.71],
  ["M9", 157.36, 116.91],
]
