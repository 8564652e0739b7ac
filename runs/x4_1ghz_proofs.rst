1 GHz grade, proofs of the Booth rows and the texture pick
=========================================================

The grade's multiply-add forms its product as two carry-save rows in X1, and
its texture unit picks from registered state. Until these runs both rested on
simulation (the multiply-add unit test and 2 million random cycles of the
pick) and on a solver model of the rows that was not kept. Both checks now
read the frozen RTL (``rtl/fma_lane.sv`` and ``rtl/texture_unit.sv`` at
``GRADE_1GHZ = 1``), which the open synthesis tool elaborates to gates, and
both have a self-test on a mutated copy in ``build/proofs/``.

Booth rows
----------

``make booth-proof`` proves that the two rows that X1 loads (``x1_product``
and ``x1_product_carry``) add to A times B, with no carry past bit 47, for
every pair of significands that the lane forms (the leading one set and the
23 fraction bits of each operand free, 2^46 pairs). The proof is a chain of
small solver queries on the gate netlist, cut at the RTL's own nets:

=================================================== ========== ======
Step                                                Queries    Answer
=================================================== ========== ======
Each row of ``tree[0]`` is its radix-4 digit times  13         proved
A at 4^i, less its negation one, plus the previous
row's one and a constant of its sign bits
The sign constants add to 0 modulo 2^48             arithmetic holds
The digits add to B, and the negation ones cancel   1          proved
Distributing A over the digits (integer arithmetic) 1          proved
Each carry-save adder and each row passed down      11         proved
keeps the sum modulo 2^48, levels 1 to 5, with the
unused rows constant zero
X1 loads ``tree[5][0]`` and ``tree[5][1]``          1          proved
The two rows add to less than 2^48                  1          proved
=================================================== ========== ======

Only the recoding table of radix-4 Booth digits is written in the script,
as the definition that the rows are checked against. The rows, the tree and
its grouping into adders are read from the netlist, and a row that no adder
reads must be constant zero. The sign constants are read off the rows at one
input and then proved for all inputs. The whole proof takes 3.4 s on one core
(``make booth-proof``), well under a minute, so CI can run it.

``make booth-proof-selftest`` runs the proof on three mutated copies of the
lane and expects a counterexample from each. It passed (3 passed, 0 failed,
32 s):

============================================= ===================================
Mutant                                        First failing step
============================================= ===================================
Sign bit of every middle row inverted         rows 1 to 11 (counterexample)
Negation one below the top row dropped        row 12 (counterexample)
One term left out of the adders' majority     every adder of level 1
============================================= ===================================

The proof covers the rows only. The addend merge, the leading-one
anticipation and rounding stay covered by the unit test alone.

Texture pick
------------

``make texture-pick-bmc`` builds one circuit from two texture units at four
lanes, ``GRADE_1GHZ`` 0 and 1, on the same inputs. Every register powers up
at zero, the first cycle is a reset, and reset is a free input after it. The
check compares every output of the two units in every cycle after the first,
data included, because the grade changes no cycle at the ports. The staging
memory is replaced by a stand-in (``tests/proofs/staging_memory_formal.sv``)
whose read data is the read address in each FP16 half, so the drain data
shows which texel was read. Registers that induction proves equal in both
units are merged first, and the rest is unrolled:

======================================= ================================
Run                                     Result
======================================= ================================
9 frames (the reset and 8 cycles)       no output differs, 31 s of
                                        solving, 77 s with the build
10 frames                               undecided, stopped after 10 min
Unbounded (property directed reach)     undecided, stopped after 300 s
                                        at frame 6
======================================= ================================

The check therefore holds the two picks equal for 8 cycles after reset only,
which is enough for a reservation, its first returns and the first picks,
but not for queues that fill and hold a pair back. That part of the pick is
still covered only by the random comparison and the bench.
``make texture-pick-bmc-selftest`` swaps quads 1 and 2 in the grade's pair
encoding (``grade_quad``) and expects a difference. It passed, with the
outputs differing 6 cycles after reset.

The equivalence checker was tried first in its sequential mode, with the
four-lane unit as the reference. It refuses a candidate in word-level form,
and on a gate-level candidate it reported a difference on ``drain_data`` at
power-up, because the reference's registers without reset carry no names to
pair with, so their start values are not coupled. That run is not part of
the project, and a sequential proof with it stays open.

What stays open
---------------

* The texture pick past 8 cycles after reset, and with unreset registers
  starting at other values than zero.
* The multiply-add outside the Booth rows, which rests on simulation.
