First placement
===============

The first placement of the whole slice ran at four lanes, on the RTL as it
stood before commit 8c4e8ca, with ideal clocks, 35 ps of uncertainty and 5%
derates, at SS.

The floorplan sized the core for 54% from the synthesized cell area, the scan
swap and the macros, which gave 204.9 by 136.6 um against the plan's 161 by
107 um. Utilization was 53.9% after taps and 56% after port buffers and
repair. The worst paths ran from the collectors' operand registers into the
multiply stage of the lanes::

  g_lane[0]...collect_operand -> g_lane[0].u_lane.u_fma.x1_product[47]   slack +52.2 ps
  g_lane[2]...pixel_data      -> ...                                     slack +68 ps

WNS and TNS were 0 with a worst slack of +52 ps, and no slew, capacitance or
fanout limit was broken, so no RTL change was needed for placed timing.
Fencing each lane's multiply-add above its bank pair was tried on one
netlist and lowered the worst slack, so the fences were left out.
