# Exceptions on the stall paths of the four-lane slice
set_multicycle_path 2 -setup -to [get_pins {u_slice.g_lane[0].u_lane.u_lane_gate.u_icg/ENA}]
set_max_delay 2000 -from [get_cells {u_slice.u_exporter.u_queue.ready_port$_DFF_P_}] -to [get_clocks clk]
set_false_path -through [get_pins {u_slice.u_scheduler.pipe_hold$_DFF_P_/QN}]
