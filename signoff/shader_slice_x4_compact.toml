include = "signoff/shader_slice_x4_compact.limits.toml"
design = "designs/shader_slice_x4_compact.json"
patience = 3

[files]
synth = "build/x4_compact/flow/1_synth.v"
def = "build/x4_compact/flow/6_final.def"
gds = "build/x4_compact/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/shader_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shader_slice.sdc"]

# Scan ports in functional mode
# The limits give them a budget only in shift mode. In functional mode the
# first and last flip-flop of each chain are timed to the ports at 625 ps.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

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
# one bump of each rail every 21.6 um, those of the 43.2 um grid and the ones between.
# Written by flow/ir_sources.py from build/x4_compact/flow/6_final.def.
sources.VDD = [
  ["M9", 9.6, 20.4],
  ["M9", 9.6, 42.0],
  ["M9", 9.6, 63.6],
  ["M9", 9.6, 85.2],
  ["M9", 9.6, 106.8],
  ["M9", 31.2, 20.4],
  ["M9", 31.2, 42.0],
  ["M9", 31.2, 63.6],
  ["M9", 31.2, 85.2],
  ["M9", 31.2, 106.8],
  ["M9", 52.8, 20.4],
  ["M9", 52.8, 42.0],
  ["M9", 52.8, 63.6],
  ["M9", 52.8, 85.2],
  ["M9", 52.8, 106.8],
  ["M9", 74.4, 20.4],
  ["M9", 74.4, 42.0],
  ["M9", 74.4, 63.6],
  ["M9", 74.4, 85.2],
  ["M9", 74.4, 106.8],
  ["M9", 96.0, 20.4],
  ["M9", 96.0, 42.0],
  ["M9", 96.0, 63.6],
  ["M9", 96.0, 85.2],
  ["M9", 96.0, 106.8],
  ["M9", 117.6, 20.4],
  ["M9", 117.6, 42.0],
  ["M9", 117.6, 63.6],
  ["M9", 117.6, 85.2],
  ["M9", 117.6, 106.8],
  ["M9", 139.2, 20.4],
  ["M9", 139.2, 42.0],
  ["M9", 139.2, 63.6],
  ["M9", 139.2, 85.2],
  ["M9", 139.2, 106.8],
  ["M9", 160.8, 20.4],
  ["M9", 160.8, 42.0],
  ["M9", 160.8, 63.6],
  ["M9", 160.8, 85.2],
  ["M9", 160.8, 106.8],
  ["M9", 182.4, 20.4],
  ["M9", 182.4, 42.0],
  ["M9", 182.4, 63.6],
  ["M9", 182.4, 85.2],
  ["M9", 182.4, 106.8],
]
sources.VSS = [
  ["M9", 16.8, 6.0],
  ["M9", 16.8, 27.6],
  ["M9", 16.8, 49.2],
  ["M9", 16.8, 70.8],
  ["M9", 16.8, 92.4],
  ["M9", 16.8, 114.0],
  ["M9", 38.4, 6.0],
  ["M9", 38.4, 27.6],
  ["M9", 38.4, 49.2],
  ["M9", 38.4, 70.8],
  ["M9", 38.4, 92.4],
  ["M9", 38.4, 114.0],
  ["M9", 60.0, 6.0],
  ["M9", 60.0, 27.6],
  ["M9", 60.0, 49.2],
  ["M9", 60.0, 70.8],
  ["M9", 60.0, 92.4],
  ["M9", 60.0, 114.0],
  ["M9", 81.6, 6.0],
  ["M9", 81.6, 27.6],
  ["M9", 81.6, 49.2],
  ["M9", 81.6, 70.8],
  ["M9", 81.6, 92.4],
  ["M9", 81.6, 114.0],
  ["M9", 103.2, 6.0],
  ["M9", 103.2, 27.6],
  ["M9", 103.2, 49.2],
  ["M9", 103.2, 70.8],
  ["M9", 103.2, 92.4],
  ["M9", 103.2, 114.0],
  ["M9", 124.8, 6.0],
  ["M9", 124.8, 27.6],
  ["M9", 124.8, 49.2],
  ["M9", 124.8, 70.8],
  ["M9", 124.8, 92.4],
  ["M9", 124.8, 114.0],
  ["M9", 146.4, 6.0],
  ["M9", 146.4, 27.6],
  ["M9", 146.4, 49.2],
  ["M9", 146.4, 70.8],
  ["M9", 146.4, 92.4],
  ["M9", 146.4, 114.0],
  ["M9", 168.0, 6.0],
  ["M9", 168.0, 27.6],
  ["M9", 168.0, 49.2],
  ["M9", 168.0, 70.8],
  ["M9", 168.0, 92.4],
  ["M9", 168.0, 114.0],
]

# Clock-domain crossings

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_slice.u_core_reset.first_stage", "u_slice.u_ring_reset.first_stage"]
modes = ["func"]
reason = "each reset pin feeds only the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_slice.u_core_reset.first_stage", "u_slice.u_ring_reset.first_stage"]
modes = ["shift"]
reason = "in shift mode the scan multiplexer sits ahead of each reset synchronizer; the chains are checked by the scan shift simulation"

[[crossing]]
scheme = "synchroniser"
from = ["u_slice.u_word_sync.request"]
gated_by = ["u_slice.u_word_sync.config_reset"]
reason = "the transfer's request level; its synchronizer is set by the configuration reset so that a request still high after a core reset is never taken again"

[[crossing]]
scheme = "synchroniser"
from = ["u_slice.u_word_sync.acknowledge", "u_slice.u_word_sync.quiesce_request", "u_slice.u_word_sync.quiet_acknowledge"]
reason = "the acknowledge level and the two levels of the quiesce handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_slice.u_ring_reset.reset"]
to = ["u_slice.u_word_sync.u_ring_reset_sync.first_stage"]
reason = "the synchronized ring reset, carried into clk as a level to clear the held even half"

[[crossing]]
scheme = "qualified"
from = ["u_slice.u_word_sync.hold_data", "u_slice.u_word_sync.hold_address"]
reason = "address and data are held stable for the whole handshake and taken when the synchronized request rises"

