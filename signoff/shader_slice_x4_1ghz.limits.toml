# The four-lane slice at 1 GHz: the four-lane limits at a 1.00 ns core clock,
# with the port budgets at the same share of the period and the memories'
# power scaled with the clock

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 2.5
fakeregfile_64x64 = 2.5
fakeram7_128x64 = 1.875

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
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
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["attr_*"]
modes = ["func"]
input_ns = [0.0, 0.448]
output_ns = [0.0, 0.448]

[[timing.port]]
name = ["exp_*"]
modes = ["func"]
input_ns = [0.0, 0.552]
output_ns = [0.0, 0.552]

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

# The grade is the four-lane slice.
[[goal]]
figure = "bench_lanes"
min = 4
max = 4

# The ring node keeps one register a slice.
[[goal]]
figure = "bench_ring_stage_cycles"
min = 1
max = 1

# The four-lane slice's outline, so that the grade takes its place in the
# array: 196.29 um by 132.30 um.
[[goal]]
figure = "die_area_um2"
min = 25940
max = 26000
