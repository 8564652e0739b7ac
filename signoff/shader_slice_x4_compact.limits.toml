# The four-lane slice in the two-lane outline: the four-lane limits at
# 800 MHz, with the two-lane slice's die area and the ring at one register
# a slice

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 2.0
fakeregfile_64x64 = 2.0
fakeram7_128x64 = 1.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = ["tex_req_*", "tex_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["attr_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["exp_*"]
modes = ["func"]
input_ns = [0.0, 0.69]
output_ns = [0.0, 0.69]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "cycles_per_quad_at_4_lanes"
value = "bench_cycles_per_quad * bench_lanes / 4"
max = 16.0

[[goal]]
figure = "bench_dependent_issue_cycles"
max = 9

# The compact is the four-lane slice.
[[goal]]
figure = "bench_lanes"
min = 4
max = 4

# The ring node keeps one register a slice.
[[goal]]
figure = "bench_ring_stage_cycles"
min = 1
max = 1

# The two-lane slice's outline, so that the compact takes a two-lane copy's
# place in the array: 186.57 um by 125.82 um.
[[goal]]
figure = "die_area_um2"
min = 23450
max = 23500
