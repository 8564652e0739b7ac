Core-reset repair
=================

A wave offered on the attribute port right after a core reset could start
before the configuration side had been reset. The attribute loader raised
``attr_ready`` as soon as the core's synchronized reset fell, but
``config_regs`` is cleared only by ``config_reset``, which the quiesce
sequencer in ``word_sync`` raises after its DRAIN handshake with the ring
side: about 16 ``clk`` cycles later with ``ring_clk`` at 5 ns and no ring
write in flight, 28 with one, and up to about 100 with ``ring_clk`` at 20 ns.
A wave taken in between launched at the old program start, and the
configuration reset then cleared the constants under it. At power-up with
``ring_clk`` stopped, ``attr_ready`` rose although the configuration side
could not be reset at all.

Repair and test
---------------

``word_sync`` now gives ``config_running`` (its sequencer in RUN), which RUN
reaches after a core reset only through RESET, and the loader's
``attr_ready`` register takes it as one more term (988cbb0). The
configuration path unit test checks that ``config_running`` is never high
outside a core reset before the configuration has been cleared; it failed 146
of 316 cases on a copy that also counted DRAIN as running.

``make core-reset-wave`` (3f93922) loads two programs through the ring,
instruction 0 fetching with u = 0x55550000 and v = c3, instruction 40 with
u = c3, sets c3 = 0x12345678 and the program start to 40, checks that a wave
runs program 40, and then pulses ``rst_n`` for 1 to 60 cycles, with and
without a ring write in flight, at ring clocks 2, 4 and 16 times slower than
``clk``. In the first cycle that ``attr_ready`` allows, it offers a whole wave,
which must run at program start 0 with zero constants. A power-up case holds
``ring_clk`` stopped for 600 cycles.

=========================== =============== =============== ==============
Level                       934d5e8's RTL   Self-test copy  988cbb0
                                            (repair taken
                                            out)
=========================== =============== =============== ==============
Two lanes                   58 of 75 fail   58 fail         75 of 75 pass
Two lanes, ECO 1 copy                       58 fail         75 of 75 pass
Four lanes                                  57 fail         75 of 75 pass
Four lanes, ECO 1 copy                      57 fail         75 of 75 pass
1 GHz grade, at 1.00 ns     57 of 75 fail   57 fail         75 of 75 pass
Compact                                     57 fail         75 of 75 pass
=========================== =============== =============== ==============

Every failure before the repair was a wave on program 40 (45 with the old c3
and 10 after c3 had been cleared, at two lanes) or ``attr_ready`` high with
``ring_clk`` stopped (597 of 600 cycles, all three power-up cases). The
self-test applies ``unmended.patch`` to a copy of the RTL and passes only if
the test then fails on stale configuration, which it did at every level. Its
unmended copy equals 934d5e8's RTL file for file.

One case was found while writing the test: after a ``rst_n`` pulse of one or
two cycles, ``attr_ready`` still holds its old value for up to three edges,
because the pin reaches the core through two flip-flops. A source that offers
a beat right after the pin rises can have it taken and then dropped by the
synchronized reset. The bench models the attribute source with its own
two-flop synchronizer, and the interface now asks the source to see
``attr_ready`` low before it counts it high again.

Layouts
-------

The RTL is shared by all six configurations, so every level was laid out
again from synthesis with ``make flow`` (8 threads), and ECO 1 was applied to
each new base by its own scripts, which the new bases still need. No ECO or
metal-change script of an earlier layout became unneeded.

The first rebuild (at 988cbb0) met timing at every level:

=================== ========= ========== ========== =========================
Level               Setup SS  Hold SS    Hold FF    First global route
                                                    (tracks over reserve)
=================== ========= ========== ========== =========================
Two lanes           +35.4     +27.6      +9.6       1 (release 4.0: 3)
Four lanes          +67.9     +29.0      +10.5      13 (3)
1 GHz grade         +67.3     +34.1      +12.7      5 (8)
Compact             +69.0     +31.9      +10.6      0 (0)
=================== ========= ========== ========== =========================

Times in ps from the flow's own timing of the final layout. The compact's
views check then failed against the two-lane slot. The two-lane tree had
come out faster than in release 4.0 (insertion 322.4 ps against 335.0, port
group means 281.8, 291.1 and 278.2 ps at SS), and the compact's slower
(309.5, 311.8 and 304.2), which put the compact 27.7, 20.7 and 26.0 ps above
the two-lane slot at SS (window 10 ps) and 13.7, 10.6 and 15.5 ps at FF
(window 6 ps).

The clock tree stage can now place delay cells in front of the root buffer,
which move every sink alike. The two-lane slice takes one in its own settings
file (4f774bc). The two-lane layout was run again with each candidate:

============================= ========== ==========================================
Cell and place                Insertion  Compact minus two-lane, north/west/east
============================= ========== ==========================================
None                          322.4 ps   SS +27.7 / +20.7 / +26.0, FF +13.7 / +10.6 / +15.5
BUFx2 LVT at the ``clk`` pin  354.9 ps   over the 350 ps target
BUFx6f LVT beside the root    335.3 ps   SS +13.2 / +5.7 / +10.3
BUFx2 LVT beside the root     338.1 ps   SS +12.1 / +2.9 / +7.7
BUFx2 RVT beside the root     348.3 ps   SS +1.1 / -7.8 / -3.2, FF +1.3 / -3.5 / +0.7
============================= ========== ==========================================

The last was kept. At the pin the cell drove the 53 um wire to the root buffer
and added 32.5 ps; beside the root it adds its own delay. The two-lane
insertion now stands 1.7 ps under its 350 ps target, and its skew over all
sinks is 70.0 ps (limit 80).

Sign-off
--------

Each level was signed off again on the layouts of 4f774bc, one sign-off run
at a time, with ``make signoff SIGNOFF_ARGS=--record`` (the two-lane and
four-lane makes also run ECO 1's sign-off), which wrote the new record into
``runs/signoff.csv``. Every make ended with status 0, so every own check and
self-test passed: the clock tree checks, the floorplan, spare and scan
checks, the four-state check, the scan shift of the hand-off and base
netlists (8 of 8 chains), the stall report, the ring load, the views check,
ECO 1's reset tests, the lost issue slots on 32 seeds at four lanes, and the
core-reset wave test at each level and on ECO 1's copies.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Figure
     - Two lanes
     - Two lanes, ECO 1
     - Four lanes
     - Four lanes, ECO 1
     - 1 GHz grade
     - Compact
   * - Sign-off, checks passed
     - PASS, 28
     - PASS, 29
     - PASS, 28
     - PASS, 29
     - PASS, 28
     - PASS, 28
   * - Setup at SS, func (ps)
     - +42.2
     - +42.2
     - +76.7
     - +76.7
     - +79.2
     - +79.6
   * - Hold at SS and FF (ps)
     - +27.7, +9.7
     - +27.7, +9.7
     - +28.7, +10.4
     - +28.7, +10.4
     - +33.6, +12.4
     - +32.0, +10.6
   * - Shift setup at SS (ps)
     - +894.0
     - +893.7
     - +926.9
     - +925.5
     - +915.7
     - +1010.0
   * - Power, leakage at TT (mW)
     - 69.80, 1.3097
     - 69.81, 1.3097
     - 76.42, 1.3174
     - 76.43, 1.3174
     - 96.26, 1.3228
     - 75.83, 1.3144
   * - IR drop, worst rail
     - 2.84%
     - 2.84%
     - 2.69%
     - 2.69%
     - 1.48%
     - 2.38%
   * - Cells synthesized, placed
     - 40,712, 48,983
     - 40,496, 48,983
     - 55,243, 66,328
     - 55,426, 66,328
     - 59,541, 70,998
     - 55,593, 67,308
   * - Standard cells (um2), utilization
     - 8,602.1, 52.2%
     - 8,602.1, 52.2%
     - 11,564.5, 59.1%
     - 11,564.5, 59.1%
     - 12,050.1, 61.1%
     - 11,560.3, 65.5%
   * - Router violations, DRC
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Coverage, lines and branches
     - 99.8%, 99.5%
     - 99.8%, 99.5%
     - 99.8%, 99.5%
     - 99.8%, 99.5%
     - 99.8%, 99.6%
     - 99.8%, 99.5%
   * - Mutants caught, all and control
     - 30/30, 20/20
     - 30/30, 20/20
     - 29/30, 19/20
     - 29/30, 19/20
     - 27/30, 17/20
     - 29/30, 19/20
   * - Cycles per quad
     - 31.75
     - 31.75
     - 15.81
     - 15.81
     - 15.81
     - 15.81

Own clock tree check at SS: two lanes 348.3 ps of insertion (limit 350) and
70.0 ps of skew (limit 80); four lanes 336.0 and 43.4 ps (balanced limit 55);
the grade 311.1 and 49.9 ps; the compact 325.6 and 31.9 ps. The compact's views
check compares its port-group means with the two-lane views: SS +1.1, -7.8
and -3.2 ps (window 10), FF +1.3, -3.5 and +0.7 ps (window 6).

The mutant draws at the four-lane levels hold one new control survivor,
``config_running`` stuck at 1, the repair taken out. The locked bench offers
no wave in the first cycles after a core reset, so it cannot catch it; the
core-reset wave test catches it, and its self-test is exactly that change.

A clean clone of 4f774bc with an empty build folder rebuilt all six final
DEFs byte for byte (SHA-256)::

  738192f7edff25672c5143d6a0f9c2b0056f0bd3ea08c18b629180e03e44eac5  build/flow/6_final.def
  96c4e083d5c4f277db71a5e3edb855983cac8f7c6eeaf69980170494fed342ed  build/eco1/layout/6_final.def
  f017fe791415eca1c8495097c84c97f27750c3f832ab3b798d4375db30fcf10f  build/x4/flow/6_final.def
  ed505f8c317125c394cb1407b7426ca78dc2ee46a9e8e1f5489610a7a8e01075  build/x4/eco1/layout/6_final.def
  bd6f850f7c7173828686ab592ddde15ce93770595015c474e6d7cda89f615104  build/x4_1ghz/flow/6_final.def
  010aff6ed7875bc109188b92254321d9615f2ec1d8129f9c02033680bee678af  build/x4_compact/flow/6_final.def

No sign-off run with ``--release`` from an empty build folder was made for
this release; the record runs above are its sign-off.

Rates and reset figures
-----------------------

``make slot-rate TOP=shader_slice_x4`` (and the same for the grade and the
compact) on the RTL of 988cbb0, texels returned a fixed latency after their
request, mean cycles a quad over seeds 1 to 4 (96 of 96 runs read at each
level):

======== ========= ========== ======== ========
Latency  Two lanes Four lanes 1 GHz    Compact
(cycles)                      grade
======== ========= ========== ======== ========
32       32.00     15.94      15.94    15.94
48       32.00     15.94      15.94    15.94
64       30.88     15.95      15.95    15.95
80       33.25     16.44      16.44    16.44
96       32.00     17.51      17.51    17.51
108      31.75     18.90      18.90    18.90
128      30.75     21.04      21.04    21.04
144      32.75     22.64      22.64    22.64
160      31.75     24.92      24.92    24.92
180      31.69     27.18      27.18    27.18
200      33.17     29.66      29.66    29.66
236      37.31     34.10      34.10    34.10
======== ========= ========== ======== ========

``make reset-figures`` on the RTL of 3f93922, the bench's ``core_reset`` and
``ring_reset`` runs with ``ring_clk`` at 5.03 ns, base node and ECO 1's::

  reset_tex_rsp_ready_after_rise: 3 to 3 over 99 resets
  reset_attr_ready_after_rise: 15 to 49 over 99 resets
  reset_ring_accepts_after_core_fall: 7 to 15 over 97 resets, by width in edges:
    1: 7-13, 2: 7-13, 3: 7-12, 6: 7-12, 17: 8-12, 18: 9-9, 24: 11-11, 40: 14-15
  reset_ring_takes_flits_after_rise: 3 to 3 over 15 resets
  reset_ring_accepts_after_rise: 5 to 6 over 15 resets
  reset_config_write_after_accept: 4 to 5 over 652 resets

``make core-reset-wave``, ``rst_n`` rising to ``attr_ready`` high in ``clk``
cycles, over the 800 MHz levels at 1.25 ns (the grade's at 1.00 ns lie within):

====== ============== ==============
Ratio  No write in    Write in
       flight         flight
====== ============== ==============
2      12 to 21       12 to 27
4      16 to 29       17 to 38
16     48 to 95       81 to 141
====== ============== ==============

The two-lane pair hold was counted by a probe bound into the two-lane bench
(not kept in the repository): every hold with both ports ready lasted exactly
four cycles, 28 times in ``+test=conflict``, 32 in ``fpcorner`` and 192 in
``latency``.
