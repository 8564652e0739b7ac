Power grid of the compact
=========================

The compact ``shader_slice_x4_compact`` keeps the two-lane slice's grid on
its tracks: M1 and M2 rails, M5 straps every 5.4 um, and the M8 and M9 mesh
with a strap of each net every 10.8 um (VDD at 9.6 + 10.8k um, VSS at
6.0 + 10.8k um), so that the array's mesh needs no change at a two-lane slot.
It draws the four-lane slice's current through that grid. Its feed points
are a pattern of its own on the two-lane tracks, one bump of each rail every
21.6 um: VDD at x = 9.6 + 21.6a um and VSS at x = 16.8 + 21.6a um on M9,
which keep the two-lane points (VDD 9.6 + 43.2a, VSS 38.4 + 43.2a) and add
one between each pair. The grade's 21.6 um pattern (VSS at 20.4 + 21.6a um)
would land on the two-lane mesh's VDD straps.

The stacks from the M5 straps to the M8 mesh have two rows of cuts at the
compact, where the other levels have four. That choice came from the
congestion map of the first global route (runs/x4_compact_feasibility.rst),
and this record gives its cost in drop.

Setup
-----

The sign-off's power check extracts the routed nets, so it cannot run on a
placement. The estimate was therefore made on two routed layouts of the
adopted placement, which differ only in the stacks: the compact's first
complete build (settings of commit 3fef27d, two-row stacks) and the same
settings with four-row stacks, each taken through routing. Each ran the
sign-off command's own power and IR checks with feed points written by
``flow/ir_sources.py`` at 43.2 um (the two-lane points) and at 21.6 um::

  signoff run build/grid/CONFIG.toml --only power,ir -j 3 --out build/grid/run_CONFIG

The configurations under ``build/grid`` are scratch copies of
``signoff/shader_slice_x4_compact.toml`` with their files pointed at each
layout, and are not committed. Each run took about 6.5 minutes.

Results
-------

The workload draws 75.99 mW at TT with two-row stacks and 76.00 mW with four,
against 76.47 mW for the four-lane ECO 1 layout; leakage is 1.314 and
1.315 mW against 1.31 mW.

================== ============== ========= =========
Stacks M5 to M8    Feed points    VDD drop  VSS drop
================== ============== ========= =========
Four rows          43.2 um        2.40%     2.90%
Four rows          21.6 um        1.49%     1.70%
Two rows           43.2 um        2.95%     3.49%
Two rows (chosen)  21.6 um        2.03%     2.38%
================== ============== ========= =========

The worst drop lies at a bank of lane 1 or 2 on the south edge for the sparse
points and at the staging memory for the dense ones::

  ir  2.0264 % (at most 3), 14.2 mV at u_slice.g_lane[1].u_lane.g_bank[0].u_bank.u_macro (63.524, 19.104)
  ir  2.379 % (at most 3), 16.7 mV at u_slice.u_texture.u_staging.u_macro (69.124, 98.784)

Two-row stacks add about half a point of drop on each rail. With them, the
compact needs its own feed pattern: at the two-lane points alone the ground
rail fails at 3.49%. With four-row stacks it would have passed there, by
0.1 point, where the plan had estimated about 3.5%. Both stack heights pass
with the compact's pattern, which the plan takes as a condition on a
two-lane slot in any case, so the stacks stay at two rows for the sake of the
first global route, and the drop keeps 0.6 point of margin on ground.
