Design review
=============

The plan of the shader slice was reviewed before design work began, by
reviewers who had no part in it. They worked concrete cases through the plan,
recomputed its budgets and reported the faults that they could show, and the
plan was then fixed. Rows R1 to R14 are the findings of that review. Rows S1 to
S3 are cases found in a second reading of the plan and the requirements. Rows
P1 to P5 are faults found in the plan of the power recovery of release 1.1.
Rows X1 to X4 are the faults found in the plan of the four-lane slice
``shader_slice_x4``, and row X5 one found in its workload over
texture-latency seeds after its first full pass. Rows E1 to E4 are the faults
found in the plan of release 2.1, the spare cells and ECO 1, which brings the
ring to one register a slice on both levels. Rows G1 to G5 are the faults
found in the plan of the 1 GHz grade ``shader_slice_x4_1ghz``; their tests
ran in the grade's freeze trial, its first full pass and the release 3.0 run
(``runs/x4_1ghz_trial.rst``, ``runs/x4_1ghz_first_pass.rst`` and
``runs/release_3_0.rst``).
Rows C1 to C4 are the faults found in the plan of the compact
``shader_slice_x4_compact``, the four-lane slice in the two-lane outline;
their tests ran on its closure build at 7008b3c and in the release 4.0 run
(``runs/x4_compact_clock_tree.rst`` and ``runs/release_4_0.rst``).

Each row gives the failing case, its severity, the fix or the reason for none,
and the test or run that covers it. Bench runs are named by their ``+test=``
argument. Both levels run the same twelve bench runs, the two-lane slice on its
locked bench and the four-lane slice on its own. The status says whether that
test or run has passed, and where. "Both levels" means the two-lane slice in
release 1.1's run at 3de7bba and the four-lane slice in its record run at
cb85ce5. The tests of rows E1 to E4 ran in both release 2.1 runs, at 84c4145
and at 3e4255c (``runs/release_2_1.rst``); their status names the second,
in which all four configurations were signed off.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 19 7

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - R1
     - FMA A issues at edge 0 and FMA B at edge 4, reloading the lane's
       instruction register at edge 5. A's last pixel reaches OC at edge 6
       and takes B's fields, scalars and constants.
     - high
     - A slot register loaded at edge 2 holds the fields and broadcast values
       for the whole slot, and the control fields travel with each pixel. The
       dependent issue distance stays 7.
     - ``+test=broadcast``, ``+test=dependent``
     - passed, both levels
   * - R2
     - ``t0*t4 + t8`` needs three words of one bank, and a doubled slot reads
       only two, so one operand is stale. A FETCH of (t0, t4) needs two words
       of one bank but was taken as free of conflicts.
     - high
     - The slot lasts m x 16/LANES cycles for the FMA class and FETCH, m being
       the largest number of words that one bank must supply (1 to 3), and
       the issue distance grows to match. The operand placement rule gives the
       full rate, and the throughput workload keeps to it.
     - ``+test=conflict``, with m = 2 and 3 for FMA and FETCH and the slot
       length measured
     - passed, both levels
   * - R3
     - FMAs writing t0, t4, t1 and t5 keep one bank's write port busy for 16
       cycles while attribute beats arrive with ``attr_ready`` high. No half
       of that bank can be written and beats are lost.
     - medium
     - A two-entry beat buffer. A beat leaves once both halves are written,
       and the registered ``attr_ready`` is low while the buffer is full.
     - ``+test=attrload``, with waves loaded while others keep a write port
       busy and random ``attr_valid``
     - passed, both levels
   * - R4
     - The hold closes the lane clock gate, so the collector skid loses the
       read sampled before the hold and the write-port registers stop the
       drain and attribute writes. A free-running distance counter lets a
       dependent instruction issue before its held producer has written.
     - medium
     - The skid and the bank write-port registers are on a clock branch that
       the hold does not close. The slot and distance counters advance only
       in cycles without a hold.
     - ``+test=backpressure``, with the hold on each phase of a slot while
       texels and attributes arrive
     - passed, both levels
   * - R5
     - With two FETCHes a wave and four staging regions of 16 texels, a region
       lives about L + 28 cycles for a texture latency of L cycles. At L = 200
       the rate falls to a quad every 28.5 cycles.
     - medium
     - 16 quad slots of four texels, each freed as its quad drains. The
       specification derives the latency hidden at the full rate, and the
       workload's texture model stays within it.
     - ``+test=workload`` (cycles_per_quad), ``+test=latency`` for a longer
       latency with the rate falling and no deadlock
     - passed, both levels
   * - R6
     - A hold freezes a wave's last FMA write-backs after its end EXPORT has
       read. The slot is freed, a new wave loads t12, and the frozen
       write-backs overwrite it when the hold drops. A quad slot still
       draining does the same.
     - high
     - A slot is freed only when the end EXPORT has issued, the wave's
       in-pipe count (moved with the pipe) is zero and none of its quad slots
       is outstanding.
     - ``+test=slotfree``, with a hold right after an end EXPORT while the
       next wave's attributes wait
     - passed, both levels
   * - R7
     - A wave has two quads outstanding when ``rst_n`` pulses. A new wave
       reserves the same quad slot, and the old texels arrive and are drained
       into it.
     - high
     - The texture unit, the attribute source and the render back end share
       the core reset. The Shader slice interface states that no texel for a
       request made before a core reset may arrive after it.
     - ``+test=core_reset``, in mid-traffic with the bench models reset with
       the core; ``make core-reset-wave``, with a whole wave offered in the
       first cycle that ``attr_ready`` allows after core resets of 1 to 60
       cycles and at power-up; ``make core-reset-ports``, with a quad and a
       request waiting at their ports and neighbours that leave a reset of
       one or two cycles at the first edge that samples ``rst_n`` high
     - passed, both levels; ``make core-reset-wave`` passed at every level
       at 3f93922, ``make core-reset-ports`` at every level at f21eb97
   * - R8
     - The core commits an odd half and raises its acknowledge, and a core
       reset clears the acknowledge before the ring side sees it. The request
       is still high after the reset and {odd, 0} is written into the
       instruction again.
     - high
     - The request detector leaves reset as "request already taken". The held
       even half carries its instruction address and a valid bit that either
       reset clears. The ring side accepts only while the configuration side
       runs.
     - ``+test=core_reset``, with the reset at each step of a transfer,
       ``+test=ring_reset``
     - passed, both levels
   * - R9
     - Constant c5 gets write A, refused while the transfer is busy, and then
       write B, accepted. The retried A overwrites B. A refused odd half that
       is retried after a later even half commits a mixed instruction.
     - medium
     - The ring master keeps at most one unacknowledged write for each slice,
       a condition stated in the Shader slice interface.
     - ``+test=ring_busy``
     - passed, both levels
   * - R10
     - About 8,600 scan flip-flops alone take about 3,130 um2, so the cells
       come to about 6,400 um2 and a core of 150 um by 100 um starts at 62%
       instead of 54%.
     - medium
     - The first outline is about 161 um by 107 um, and the bank row and wire
       lengths are rechecked on it.
     - First placement run in the run table, utilization from the floorplan
       check
     - passed, runs/first_placement.rst and the floorplan check
   * - R11
     - Lockstep lanes deliver four quads on one edge. The exporter needs queue
       entries, quad assembly registers and sixteen rounders, about 4,000
       cells against the 3,000 estimated.
     - medium
     - The size estimate is corrected.
     - First synthesis run, cell count by unit in the run table
     - passed, runs/first_synthesis.rst
   * - R12
     - If the slice takes the whole 3% from the array's landing points, the
       array's grid has none left, and a feed over the whole M9 area hides the
       drop.
     - medium
     - The 3% stays the slice's limit, measured from the stated landing points
       on its M9 straps. The drop above them is in the array's budget, and the
       power plan gives the feed points and their pitch.
     - IR-drop check of the sign-off, with those feed points as the sources
     - passed, both levels (VDD and VSS 2.10% and 2.63% at two lanes, 1.66%
       and 2.50% at four)
   * - R13
     - The sign-off cell limit of 100,000 lets a netlist far above 50,000
       cells pass, and the limits carry no insertion delay or skew goal.
     - high, no change
     - The cell limit guards against runaway synthesis, and the size is set
       through LANES from the first count. The sign-off figures for clock
       latency and skew leave out the SRAM clock pins, so the clock-tree
       script measures insertion delay (at most 350 ps at SS) and skew (at
       most 80 ps), and a miss is listed as pending.
     - First synthesis run, clock-tree script on every routed run
     - passed, both levels (324.5 ps and 79.0 ps over all sinks at two lanes,
       316.0 ps and 45.1 ps at four)
   * - R14
     - At 57,500 cells or more with four lanes, the LANES rule selects two
       lanes and halves the rate.
     - medium, no change
     - LANES is the sizing parameter, with two to four lanes accepted and the
       rate scaling with them, and the throughput goal is normalized to four
       lanes. The estimate is corrected first, and the choice is recorded with
       both counts.
     - First synthesis runs at LANES = 4 and 2, in the run table
     - passed, runs/first_synthesis.rst
   * - S1
     - With ``exp_ready`` or ``tex_req_ready`` seen only through its port
       flip-flop, the output register learns of a transfer one cycle late. A
       quad is sent twice while ready stays high, or lost if the register
       moves on before a falling ready is seen.
     - high
     - ``exp_ready`` and ``tex_req_ready`` also enable the output register
       load and the queue pop directly, besides feeding the port flip-flop
       for the hold. The Shader slice interface states this as the exception
       to the port rule.
     - ``+test=backpressure``, with each quad checked to transfer once
     - passed, both levels
   * - S2
     - After ``rst_n`` falls, the ring side's synchronized copy of the core
       state stays high for a few ring cycles. A write accepted then is
       acknowledged but dropped by the configuration side in reset, and a
       short core reset can be missed by that copy.
     - high
     - The configuration side is reset only after a quiesce handshake with
       the ring side, which first stops accepting and drains its transfer.
       Short core resets are latched until the handshake completes, and
       ``attr_ready`` stays low until then.
     - ``+test=core_reset``; ``make core-reset-wave``, which checks that the
       first wave after each core reset runs at program start 0 with zero
       constants
     - passed, both levels; ``make core-reset-wave`` passed at every level
       at 3f93922
   * - S3
     - The core's request synchronizer leaves a core reset at 0 while the
       detector leaves it as "request already taken". A request still high
       after the reset passes the synchronizer as a new rising request, and
       the configuration write is repeated.
     - high
     - The request synchronizer resets to 1 and the detector to "request
       already taken".
     - ``+test=core_reset``, with the reset at each ``clk`` offset of a
       transfer
     - passed, both levels
   * - P1
     - The floorplan sizes the core from the synthesized cell area at 54%
       and rounds it to the site grid on every run. Clock gating removes
       hundreds of square microns of cells, which moves the die, the pins,
       the strap phases and the feed points of the integration notes.
     - high
     - The die is a setting, pinned at 186.57 um by 125.82 um (core 182.25
       um by 121.5 um). The floorplan check holds the outline to those
       figures and reports the starting utilization.
     - ``make check-floorplan``; ``make check-floorplan-selftest``, whose
       outline widened by one 0.054 um step fails
     - passed, closure run at 2d151a2; four lanes (outline 196.29 um by
       132.30 um) in the record run at cb85ce5
   * - P2
     - The tree builder can leave a net behind a clock gate with no buffer,
       and sign-off fails a register clocked straight from a gate. A gated
       branch also balances differently from a free one.
     - high
     - The layout buffers every bare gated net after the tree, and the
       clock tree check fails on a register clock pin driven by anything
       but a tree buffer.
     - ``make clock_tree``, with the bare nets counted;
       ``make clock-tree-selftest``, which takes the buffers off one gated
       branch
     - passed, closure run at 2d151a2; four lanes in the record run at
       cb85ce5 (0 bare nets)
   * - P3
     - A timing report from ``exp_ready`` or ``tex_req_ready`` stops at its
       port flip-flop, so it never shows whether the hold reaches the
       ``pipe_hold`` copies and from them every clock gate's enable in the
       next cycle, one cycle less the clock latency ahead of the gate.
     - medium
     - The stall report times the port flops to every copy, every copy to
       the enable of every gate it reaches against that gate's own clock,
       and the ready ports to the gate enables and output registers that
       they load directly, with no exception on the stall nets.
     - ``make stall-paths``; ``make stall-paths-selftest``
     - passed, closure run at 2d151a2; four lanes in the record run at
       cb85ce5 (7 ``pipe_hold`` copies, 356 gates reached)
   * - P4
     - Clocking every port register early to win hold on the input paths
       takes output hold away ps for ps from the registers that drive
       outputs.
     - medium
     - Only registers that capture an input and drive no output get an
       earlier clock. Output drivers stay on the tree's own leaves.
     - ``port clocking`` lines of the clock tree stage log; sign-off
       ``hold`` and ``output_hold`` at FF
     - passed, closure run at 2d151a2; four lanes in the record run at
       cb85ce5 (234 input captures moved; hold +10.6 ps and output hold
       +53.2 ps at FF)
   * - P5
     - A scan chain reordered after the clock tree is handed off in an
       order that the scan shift simulation, run on the placed netlist,
       never saw.
     - medium
     - The chain file and the netlist are written at the reorder, and the
       scan shift simulation and the chain check read the final netlist
       and chain file.
     - ``make scan-sim`` and ``make check-floorplan`` on the final layout
     - passed, closure run at 2d151a2; four lanes in the record run at
       cb85ce5 (8 of 8 chains)
   * - X1
     - The clock tree check leaves the input captures clocked early on
       purpose out of the skew. In release 1.1 the latest sink arrived at
       324.5 ps and the earliest early capture at 245.5 ps, a spread of
       79.0 ps against the 80 ps limit, and a larger tree breaks it unseen.
     - high
     - The 80 ps holds over every register and memory clock pin. At four
       lanes it is split into at most 55 ps over the balanced sinks and
       memory pins and at most 20 ps of capture advance ahead of the
       earliest balanced sink, and the port hold that remains is padded
       with delay cells.
     - ``make clock_tree``, which reports the spread over all sinks and
       fails on it; ``make clock-tree-selftest``, with a tree whose early
       captures exceed the split
     - passed, four-lane record run at cb85ce5 (45.1 ps over all sinks and
       over the balanced ones, capture advance -0.5 ps; self-test 2 of 2)
   * - X2
     - The outline estimate scaled the two-lane gated synthesis area, which
       includes the 2,842 um2 of macros, and added the macros again, giving
       a 214 um by 143 um core that would start near 42% utilization.
     - medium
     - The estimate is about 188 um by 125 um of core. The outline follows
       the measured cells at 54% until the four-lane RTL freeze and is
       then fixed.
     - ``make check-floorplan TOP=shader_slice_x4``, which reports the
       starting utilization
     - passed, four-lane record run at cb85ce5 (53.9% at the floorplan on
       the outline fixed at the freeze)
   * - X3
     - With two FETCHes a wave, the 16 quad slots keep only four FETCHes in
       flight, and at four lanes FETCHes issue twice as often, so the
       texture latency hidden at the full rate falls to less than half the
       two-lane figure, and the rate falls beyond it.
     - medium
     - The ports and the staging memory are fixed, so the specification
       gives the latency and the rates beyond it as measured on the
       workload, and the interface states them as a condition on the texture
       unit.
     - Four-lane bench, ``+test=latency`` with a latency of 200 cycles,
       which records the rate and ends without a deadlock
     - passed, four-lane record run at cb85ce5 (28.63 cycles a quad at a
       latency of 200 cycles)
   * - X4
     - A 16-instruction program that keeps the operand placement rule, with
       13 FMA-class results written to even temporaries, two FETCHes and
       two attribute groups, needs 68 writes in a 64-cycle wave from one
       bank at four lanes, so the rate falls to about 17 cycles a quad.
     - medium
     - A destination rule for four lanes: for each bank, 4 x (FMA-class
       writes) + 4 x (FETCHes) + 4 x (attribute groups) within 64 a wave.
       The throughput workload keeps it.
     - Four-lane bench, ``+test=conflict`` with a program that breaks the
       rule, which runs slower without a deadlock, and the workload's count
       of writes per bank
     - passed, four-lane record run at cb85ce5 (21.27 cycles a quad with 68
       writes a wave into one bank; the workload writes at most 44 of 64)
   * - X5
     - At four lanes a run of FMA results to one bank parity keeps every
       pair from draining, after which the rotating drain pick takes texels
       by index, so a FETCH's quad slots stay busy up to 168 cycles against
       the 128 that four FETCHes in flight allow. A third FETCH or EXPORT
       in consecutive slots meets both queue rows occupied and holds the
       pipe a cycle. The workload lost 31 issue cycles on 10 of 32 seeds.
     - medium
     - At four lanes the drain takes the oldest FETCH's texels first, and
       the scheduler keeps back a third FETCH or EXPORT in a row while
       another wave can issue.
     - ``make lost-slots``: the workload on texture-latency seeds 1 to 32
       with an issue monitor that fails on any lost cycle in the window;
       ``make lost-slots-selftest``, with the oldest-first issue order
     - passed at 2aa5cb6 (no lost cycle on seeds 1 to 32 nor on held-out
       seeds 33 to 48; the self-test sees the oldest-first order lose
       cycles on 10 seeds)
   * - E1
     - The kit's flip-flops have only an inverting output and synthesis keeps
       register polarity, so every load of the ring node's input register
       reads the complement of its data. Reconnected straight to the data
       net, an idle slot (valid 0) reads as valid, and a write with hop 0
       reads as hop 31 and is never accepted.
     - high
     - Each of the 48 bypasses passes through an inverting spare near the
       ring node, an inverter or a NAND2, NOR2, AOI22 or OAI22 with its
       inputs joined.
     - ECO bench and gate simulation on the ECO netlist (sign-off ``bench``
       and ``gatesim`` of ``shader_slice_eco1`` and
       ``shader_slice_x4_eco1``); equivalence of the ECO netlist with the
       patched RTL (sign-off ``equiv``)
     - passed, both levels, release 2.1 run
   * - E2
     - The stitcher takes every scan flip-flop and stops at one whose clock
       traces to a tie cell. Spare flip-flops inserted after stitching stand
       in no chain and fail the floorplan check, and an ECO that later
       clocks one adds a clock sink that the frozen clock tree rejects.
     - medium
     - Each spare flip-flop is clocked from its domain's port before the
       tree is built (``ring_clk`` beside the ring node, ``clk`` elsewhere),
       its data is tied low, its scan enable is on ``scan_en``, and it is
       stitched into a chain of its clock by location.
     - ``make scan-sim`` and the chain checks of ``make check-floorplan`` on
       the spared bases; ``[frozen]`` ``clock_tree`` of both ECO
       configurations
     - passed, both levels, release 2.1 run
   * - E3
     - The frozen check compares layers exactly. Rewiring 96 pins at the
       west edge lets the router move neighbouring wires on M5 and above,
       and a start given as the routed database may not be readable by the
       sign-off command's tools.
     - medium
     - The frozen start is the base's final DEF. The changed nets are routed
       on M1 to M4 in a session in which every other net is held as special
       wiring, and spliced into the edited DEF. A changed net keeps its base
       wiring on M5 and above, and the new wiring reaches it at a V4 via, so
       M5 to M9 and V4 to V8 are held.
     - ``[frozen]`` check of ``shader_slice_eco1`` and
       ``shader_slice_x4_eco1``
     - passed, both levels, release 2.1 run
   * - E4
     - A sign-off goal bounds only figures of the sign-off run, and the
       simulation of 32 ring stages is the project's own. A master with a
       register of its own also makes the loop 33 stages long, so the load
       takes 256 x 33 = 8,448 ring cycles, not 8,192.
     - medium
     - The program load is a figure of the project's own ring load
       simulation, 256 x (32 + m) ring cycles after ECO 1 and 256 x (64 + m)
       before it, m being the master's register stages, with a miss listed
       as pending.
     - ``make ring-load``, base and ECO 1 ring nodes with m = 1;
       ``make ring-load-selftest``, which holds the base ring node to the
       ECO 1 bound and must see it fail
     - passed, both levels, release 2.1 run
   * - G1
     - At 1.00 ns the stall paths keep the gates' early clock, the
       uncertainty and the derate of 1.25 ns, so the hold copies would reach
       their clock gate enables at about -1 ps and ``tex_req_ready``, with its
       smaller budget, at about -36 ps. A placement with ideal clocks cannot
       see them.
     - high
     - The hold keeps its cycle, with no skid entry and no exception. The
       grade registers ``hold_next`` in 20 copies, one for each wave slot, the
       scalar unit and each lane's bank claims besides the released ones, and
       the output registers of both queues take a multiplexer enable, so a
       ready port ends at registers on the leaf clock.
     - ``make stall-paths`` at 1.00 ns on the trial tree (``STALL_STAGE=4_cts``)
       and on the final layout, with its self-test, which also fails a ready
       port that reaches a gate enable; sign-off setup in func at SS
     - passed, grade, freeze trial, first full pass and release 3.0 run
   * - G2
     - The four-lane ground drop is 2.69% with four cut rows. The grade
       draws about 30% more current, which gives about 3.5%, and thicker
       stacks would take back the M6 tracks that cleared the north-edge
       overflow.
     - high
     - The drop was estimated on the released four-lane database with the
       grade's currents (3.35% on VSS, nearly all in the mesh), and the grade
       takes a feed point of each rail every 21.6 um, which the integration
       notes state as a condition on the array. The grid and the stacks stay.
     - The estimate in ``runs/x4_1ghz_grid.rst``; sign-off ``ir`` of
       ``shader_slice_x4_1ghz``; global-route overflow in the record
     - passed, grade, first full pass and release 3.0 run (1.48% and
       1.25%); the first global route ends 8 tracks over the reserve, listed
       as pending
   * - G3
     - A grade built under the top name ``shader_slice_x4`` would put a second,
       different module of that name into the array's netlist and none of the
       macro's name.
     - high
     - The grade has a top of its own, ``shader_slice_x4_1ghz``, over
       ``shader_slice`` with its settings, and its bench is the ECO 1
       four-lane bench with only its module and design names changed.
     - Sign-off ``lvs`` and ``equiv`` of ``shader_slice_x4_1ghz``; the views
       check of 32 copies, which also holds the netlist, LEF, Liberty (SS, TT
       and FF), GDS, SPEF and constraints to the one macro name and fails on a
       second module of another level's name, with its self-test
     - passed, grade, release 3.0 run (sign-off, views check and
       self-test)
   * - G4
     - A ring setting inside the released ring node would stop ECO 1's patch,
       which rewrites the node's body exactly, from applying, so neither ECO
       configuration could be rebuilt.
     - high
     - The released ring node stays as it is. The grade is built from the
       RTL copy that ECO 1's patches make.
     - Rebuild of the four released configurations with their final DEF
       hashes equal to release 2.1's
     - passed, release 3.0 run (and a rebuild at 175b0cb)
   * - G5
     - A fifth multiply-add stage keeps the dependent issue distance within 9
       cycles, but the requirements forbid extra multiply-add stages for that
       reason.
     - high
     - The multiply-add keeps X1 to X4 and is closed inside them: a Booth
       product in carry-save form, one carry-save merge and a prefix adder,
       leading-one anticipation beside it and a one-place correction at X3.
     - Bench ``+test=dependent`` (7 cycles at four lanes); the specification's
       grade section; sign-off setup at SS; the multiply-add unit test at both
       settings
     - passed, grade, freeze trial, first full pass and release 3.0 run
   * - C1
     - The grade's 21.6 um feed pattern puts its ground points at
       x = 20.4 + 21.6a um, on the two-lane mesh's VDD straps, so an array
       grid drawn to it joins the rails at a two-lane slot, and the two-lane
       points alone give the compact about 3.5% of ground drop.
     - high
     - The compact's own pattern on the two-lane tracks, VDD at
       x = 9.6 + 21.6a um and VSS at x = 16.8 + 21.6a um, which keeps the
       two-lane points; its drop is analysed with exactly those points, and
       the integration notes state them.
     - Sign-off ``ir`` with those sources; ``make check-views
       TOP=shader_slice_x4_compact``, which fails on a feed point on a strap
       of the other net, and its self-test with such a point
     - passed, compact, closure build (2.03% and 2.38%; at the two-lane
       points alone ground reads 3.49%, ``runs/x4_compact_grid.rst``)
   * - C2
     - The frozen four-lane netlist fills 59.8% of the two-lane core at the
       floorplan, where the outline was fixed at 54%, and nothing inserted
       later can lower that, so the outline's feasibility rests on routing.
     - high
     - The start at about 60% is the compact's stated choice. The netlist was
       taken to the first global route in the outline before any other work,
       and congestion was fixed at its cause (port buffers at their pins,
       two-row stacks).
     - ``runs/x4_compact_feasibility.rst``; the first global route's overflow
       in every run; sign-off ``routing``; the floorplan check's utilization
       target of 60% for the compact
     - passed, compact, closure build (59.5% at the floorplan, no track over
       the reserve, 0 router violations)
   * - C3
     - A two-lane slot's texture unit is held only to the two-lane latency for
       the full rate, which is far longer than the four-lane one, so the
       compact does not give twice the rate at any two-lane slot.
     - medium
     - The integration notes state the four-lane latency bound and the doubled
       request, texel and export rates as conditions on a slot that takes the
       compact, and give its rate at a two-lane slot's latency from the
       project's own run.
     - ``make slot-rate TOP=shader_slice_x4_compact`` and its self-test; the
       integration notes
     - passed, compact: 34.1 cycles a quad at 236 cycles against the two-lane
       slice's 37.3, and 16 held only up to about 64 cycles of latency, so
       the plan's four-lane bound of 108 cycles is optimistic (18.9 there)
   * - C4
     - A slot clocks its neighbours at the two-lane slice's port-group means.
       A four-lane tree reads 10 to 20 ps later at SS, which sign-off cannot
       see, since every port budget counts from the slice's own mean.
     - high
     - The compact's tree is planned to the two-lane means, within 10 ps at
       SS and 6 ps at FF: every gated net gets its leaf buffer before the tree
       is built, and the early captures' leaf buffers are RVT.
     - ``make check-views TOP=shader_slice_x4_compact``, which compares the
       compact's insertion reports with the two-lane slice's, and its
       self-test with a group moved out of the window
     - passed, compact, closure build (largest difference 2.0 ps at SS and
       1.4 ps at FF); the first full pass missed it by 19.5 ps on the west
       group
