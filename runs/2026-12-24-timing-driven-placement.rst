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
(``flow/config.mk``). Hold is 1 ps under the 0.050 ns of ``eco3``; the
repair stage aims at 0.05 ns and judges its buffers before they are routed.
The sign-off run on this database is recorded below once it has finished.
