Congestion attempt on the 1 GHz grade
=====================================

The released grade ``shader_slice_x4_1ghz`` ends its first global route
8 tracks over the router's reserve, and its four earlier attempts all varied
placement spreading. This record gives one attempt at the cause, made on a
build folder of its own and judged at the global route, with the grade's RTL
unchanged.

Cause
-----

Six of the eight edges of the released route lie where the M6 landings of
the four-row stacks from the M5 straps to the M8 rows take tracks: on the
strap column at x = 29.5 um over the scalar unit, at the M8 rows y = 92.4,
96.0 and 99.6 um, and on the strap columns at x = 61.9 and 67.3 um over the
scheduler and beside the staging memory, at y = 92.4 um. One more lies at
(39.9, 120.8) um in the top rows, among ``tex_req_data`` port nets, the same
port nets that crowded the compact's top rows because their buffers stood
beside the request queue. The last lies at (110.0, 110.0) um among
request queue and scheduler nets and a leaf clock. The compact's feasibility route found both causes
and fixed them with two-row stacks and every output port buffer at its pin
(``runs/x4_compact_feasibility.rst``).

Attempt
-------

The same two settings were given to the grade and it was built to GDS:

============================================ ============ ============
Figure                                       Released     Attempt
============================================ ============ ============
First global route over the reserve          8 tracks     0
Stacks with two rows alone                   --           0
Setup at SS, layout's own timing             +69.0 ps     +66.9 ps
Hold at SS and FF, layout's own timing       +29.2, +9.9  +33.4, +11.2
Detailed routing violations                  0            0
Static drop, VDD and VSS (sign-off check)    1.48%, 1.25% 1.99%, 1.65%
Clock tree insertion at SS (own check)       317.6 ps     326.0 ps
Skew over the balanced sinks (own check)     53.8 ps      65.5 ps
============================================ ============ ============

The route clears, but the own clock tree check fails with 65.5 ps of skew
over the balanced sinks against the grade's limit of 55 ps, with a bank's
read clock pin the earliest sink::

  clock tree: skew, balanced 65.5 ps, limit 55, FAIL, u_slice.g_lane[3].u_lane.g_bank[1].u_bank.u_macro/rclk (earliest)

The attempt therefore does not hold the grade's timing, and it was not
adopted. The released grade stays as recorded in release 3.0, its layout was
rebuilt from the released settings, and its row in ``signoff/pending`` gives
the attempt.
