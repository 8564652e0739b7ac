Runs
====

Each row is one run of the layout flow that decided something. Setup is the
worst slack at SS and hold the worst at FF, in ps, from the flow's own timing
on the stage reached (extracted parasitics from the ECO stage on). Overflow
counts global-route tracks over the real capacity, DRC the router's markers
after detailed routing, and area the standard cells without fill, taps or
memories. Figures that involve the memories rest on their typical-only
Liberty and are estimates.

======================== ============ ===== ===== ====== ======== ===== ========= ==============================
Run                      Stage        Setup TNS   Hold   Overflow DRC   Area um2  Record
======================== ============ ===== ===== ====== ======== ===== ========= ==============================
Four lanes, first route  route        +20   0     +15    0        3102  (note 1)  `memory_pin_access.rst`_
Four lanes, M5 blockage  route        +20   0     +15    0        9     (note 1)  `memory_pin_access.rst`_
Two lanes, whole flow    final        +27   0     +9     0        0     9744      `first_layout_run.rst`_
Two lanes, bounds fixed  final        +29   0     +9     0        0     9539      `first_layout_run.rst`_
======================== ============ ===== ===== ====== ======== ===== ========= ==============================

Note 1: the four-lane runs were made on an earlier RTL and stopped at
detailed routing, so their cell area is not comparable.

.. _memory_pin_access.rst: memory_pin_access.rst
.. _first_layout_run.rst: first_layout_run.rst
