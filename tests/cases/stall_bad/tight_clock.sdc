# Tightened clock
# Take 900 ps of the 1250 ps period as setup uncertainty, which every stall path misses.
set_clock_uncertainty -setup 900 [get_clocks clk]
