Memory pin access
=================

The first detailed route of the slice, at four lanes, ended with 3102
violations, nearly all of them on M4 at the edges of the temporary banks
(``fakeregfile_128x64``) where their pins are::

  Violations left: 1732 Metal Spacing on M4, 420 Lef58SpacingEndOfLine on M4,
  410 Lef58EolKeepOut on M4, 312 Short on M4, 212 Corner Spacing on M4, ...
  27 at ( 45.52 15.94 ) - ( 45.59 17.26 ): pins or wires hemmed in by
  obstructions or supply wires

Cause
-----

A bank pin is a 24 nm square on M4 at the macro edge. The bank's M4
obstruction starts 100 nm in from that edge, and its VDD and VSS pins run on M4
from 48 nm in. The router reached each pin with a via from M5 placed on the
pin, and the M4 landing of that via reaches about 11 nm past the pin toward
the macro. That landing breaks the spacing to the wide obstruction and the
corner and end-of-line rules against the supply pins. The staging memory
(``fakeregfile_64x64``), whose supply pins start 96 nm in, had no such
violations.

Fix
---

The global route stage puts a thin M5 blockage over the pin edge of every
memory (50 nm inward, 20 nm outward). No via can then land on a pin, and the
router enters each pin on M4 from outside the macro. On the same database the
violations fell from 3102 to 9, and the route took 31 s instead of 3 min.

The 9 that were left were M1 to M3 spacing between two back-to-back banks,
whose obstructions the floorplan had left 8 nm apart. The floorplan now keeps
at least ``macro_spacing`` (0.05 um) between memories, which the track
alignment turns into 56 nm. The next route had no violation.

========================== ======= ======== =======
Run                        M4      Other    Total
========================== ======= ======== =======
No blockage                3086    16       3102
M5 blockage over the pins  0       9        9
Blockage and memory gap    0       0        0
========================== ======= ======== =======

The blockage stays in the database and the DEF. Sign-off's routing check
passed on the first whole run with it (6 of 6 items, no router marker).
