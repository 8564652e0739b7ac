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
# Feed points of the shader array's grid on the M9 straps, to be written by
# flow/ir_sources.py from the compact's layout.
sources.VDD = []
sources.VSS = []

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

