Timing-driven global placement
==============================

The one-piece run (``2026-12-24-one-piece.rst``) ended 26 ps of setup below
the three chained repair rounds of ``eco3``, and its worst paths were the tap
table's sort selects, four fanout trees in series spread over the table. The
flow placed without timing (``GPL_TIMING_DRIVEN = 0``), so the placer had no
reason to keep a select's tree together. This run turned timing-driven global
placement on and changed nothing else: a fresh clone of 2ba8800 with that one
setting, ``make repair NUM_CORES=8`` into an empty ``build/``, beside the
one-piece run's sign-off and two development runs.

Run
---

=================================  ====================  ====================
Stage                              one-piece run         timing-driven
                                   (12 threads, alone)   (8 threads, shared)
=================================  ====================  ====================
global placement, scan stitching   147 s                 353 s
repair and detailed placement      212 s                 101 s
clock tree                         464 s                 631 s
global and detailed routing        2,303 s               2,804 s
final report and GDS               292 s                 409 s
repair stage                       2,907 s (two passes)  2,124 s (one pass)
=================================  ====================  ====================

Results
-------

Slack at the slow corner for setup (functional mode) and at the fast corner
for hold, as each stage's own repair leaves it and as the repair stage's
check reads it on its own extraction:

=====================================  ===============  ===============
Point                                  one-piece run    timing-driven
=====================================  ===============  ===============
clock tree, after setup repair         -0.113 ns        +0.067 ns
clock tree, hold buffers               1,905            1,376
global routing, after repair           -0.115 ns        +0.001 ns
final stage, sign-off parasitics       -0.199 ns        +0.398 ns
repair stage check, setup              +0.088 ns        +0.255 ns
repair stage check, hold               +0.042 ns        +0.049 ns
repair stage check, misses             3 capacitance    none
=====================================  ===============  ===============

.. code-block:: text

   [INFO FLW-0950] repair pass 1, 239 s: cells: 198 added, 5 resized, 0 moved, 0 removed
   repair-check: 2 pins over their slew limit
   repair-check: 0 pins over their capacitance limit
   repair-check: setup 0.255 ns, hold 0.049 ns, 0 timing misses
   flow: repair pass 1 left no capacitance or timing miss

Global routing had no overflow. The setting is now part of the flow
(``flow/config.mk``).

Sign-off
--------

The first sign-off run on this database (``make signoff`` at 2ba8800 with the
setting) failed electrical on two SRAM inputs that the repair stage had left
over the slow view's slew limit:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 320 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst g_residual[1].u_bank.u_macro/A_DIN[19]
           0.7803 ns (at most 0.5952), u_coef_gen.u_phase_table.u_macro/A_ADDR[5] 0.6296 ns (at most 0.5952)

Each pin hung at the end of a long wire behind a ``buf_1``. The repair
stage's check had counted them but called for a second pass only on a
capacitance or timing miss. A slew miss now calls for it too, and its edits
size the net's driver up two steps (commit 2e2cc86). That run was stopped and
the repair stage ran again in the same build folder, on 12 threads:

.. code-block:: text

   repair-check: setup 0.255 ns, hold 0.049 ns, 0 timing misses
   flow: 2 capacitance, slew or timing misses after pass 1, running pass 2
   [INFO FLW-0964] g_residual[1].u_bank.u_macro/A_DIN[19]: driver wire35286 sized from sg13g2_buf_1 to sg13g2_buf_4
   [INFO FLW-0964] u_coef_gen.u_phase_table.u_macro/A_ADDR[5]: driver wire35278 sized from sg13g2_buf_1 to sg13g2_buf_4

``make signoff`` at ea86f36 then ran the base's own checks and whole sign-off
run beside the ECO rounds (1,781 s). Every own check passed
(``check-floorplan`` 8 of 8, ``scan-shift`` 16 chains, 11,534 of 11,534
flip-flops, 13 of 13 SRAMs, 0 enabled, both four-state runs), and every check
of the sign-off run passed except the record, which the change had moved
beyond 2%:

.. code-block:: text

   FAIL  record       12 of 16 items passed, 0 s
           fail cell_area_um2: 1.5521e+06, recorded as 1.589e+06 (within 3.18e+04)
           fail power_mw: 102.14, recorded as 105.32 (within 2.11)
           fail setup_slack_ns: 0.3954, recorded as 0.088466 (within 0.174)
           fail wire_length_um: 4.6668e+06, recorded as 4.9418e+06 (within 9.88e+04)

========================================  ==================  ==================
Figure (sign-off)                         one-piece run       timing-driven
========================================  ==================  ==================
setup, func, slow / typical / fast        +0.088 / +1.414 /   +0.395 / +1.409 /
                                          +1.910 ns           +1.917 ns
hold, fast / typical / slow               +0.042 / +0.093 /   +0.051 / +0.115 /
                                          +0.107 ns           +0.201 ns
cells placed                              92,038              89,922
cell area                                 1.589 mm2           1.552 mm2
utilization, final                        51.9%               51.2%
wire length                               4.94 m              4.67 m
power, workload                           105.3 mW            102.1 mW
IR drop, worst rail                       0.083%              0.076%
========================================  ==================  ==================

A ``--record`` run on the same database (``signoff run
signoff/iapetus_dfe.toml --record``) then passed and renewed
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS iapetus_dfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check reads N/A in this build folder, which lies outside the
project's usual place beside the lock; it passes in CI. Setup at the slow
corner is now 0.28 ns above the three repair rounds of
``eco3`` and hold 1 ps above them. The stages of this build ran at 8 threads
up to the first repair stage and at 12 after it, so a fresh build at the
pinned 12 threads will not repeat these figures exactly.
