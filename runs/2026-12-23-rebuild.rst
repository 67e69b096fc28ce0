Rebuild from a clean checkout
=============================

This run rebuilt the base design from a fresh clone with an empty ``build/``,
with every fix at its cause: the well keep-outs at the SRAM pin-edge corners
in the floorplan, one register set for each SRAM, and one repair stage after
the final stage in place of the three chained rounds of
``2026-12-23-repair-rounds.rst``. It did not run in one piece. ``make
signoff NUM_CORES=10`` started at commit e6c9b5d and stopped in the repair
stage's second pass, which was mended, rerun and followed by the sign-off run
as described below. The design is therefore not signed off by the
requirements' definition.

Changes
-------

``flow/scripts/floorplan.tcl`` places a hard blockage in the quadrant outside
both ends of every macro pin edge, with the other keep-outs: 2.4 um across the
rows (the 2.265 um that NW.b1, the SRAM's n-well overhang and a cell's add up
to, rounded up to five sites) and 3.0 um along them. ``make check-floorplan``
checks that a hard blockage covers each of the 26 corners and that no cell
stands there. On the old base placement, which has no such blockage, it failed
on all 26 corners and named one buffer inside a quadrant.

Synthesis had merged equal input registers across the SRAM wrappers.
``flow/scripts/synth_names.tcl`` now marks the wrappers' registers to keep, so
every macro has its own address, enable and data registers: 11,534 flip-flops
instead of 11,331. Constant registers are still removed.

The repair stage (``make repair``) starts from the final stage's extraction,
scaled as sign-off takes it, and runs ``repair_design``, setup and hold repair
and the capacitance edits in one pass. It then checks its own extraction
(``repair_check.tcl``) and runs a second pass, without ``repair_design``, only
where a pin is over its capacitance limit or setup or hold is missed.

SRAM input registers
--------------------

``scripts/macro_inputs.tcl`` lists, for every macro, the registers that reach
its input pins (through the enable gate too), how many of them also feed
another macro, their distance from the pin, and the slack at the pins. On the
placed databases, with placement estimates and ideal clocks (hold is repaired
only after the clock tree):

==========================  =====  ============  ==========================  ===============
Macros                      Pins   Shared regs   Distance after, mean / max  Setup at pins
                                   before/after  (um)                        before / after
==========================  =====  ============  ==========================  ===============
symbol banks 0 to 3         28     22 / 0 each   101 to 130 / 268 to 666     5.66 / 6.02 ns
residual banks 0 to 3       54     9 / 0 each    168 to 439 / 670 to 1153    5.28 / 5.94 ns
phase table                 44     0 / 0         520 / 1078                  6.30 / 6.57 ns
receive banks 0 to 3        40     34 / 0 each   86 to 93 / 859 to 1021      5.48 / 5.59 ns
==========================  =====  ============  ==========================  ===============

Before, 260 of the 308 registers that drive macro inputs were shared, with a
mean distance of up to 1,448 um; after, 511 registers drive them and none is
shared. The registers are not held beside the pins, though: the placer puts
each between its source logic and its macro, and the longest still stand up to
1.15 mm away. On the routed databases, with their extraction:

==========================  ======================  ======================
Macros                      Setup at pins (ns)      Hold at pins (ns)
                            eco3 / rebuild          eco3 / rebuild
==========================  ======================  ======================
symbol banks 0 to 3         5.04 / 5.00             0.191 / 0.156
residual banks 0 to 3       4.76 / 5.11             0.208 / 0.228
phase table                 5.34 / 4.38             0.184 / 0.473
receive banks 0 to 3        4.86 / 4.52             0.140 / 0.259
==========================  ======================  ======================

Each figure is the worst over the group's input pins, at the slow corner for
setup and the fast one for hold, with the nominal extraction on both and the
test inputs held low, so it is a guide rather than sign-off's figure. Every
macro pin keeps over 4.3 ns of setup and 0.15 ns of hold.

Run
---

=================================  ===========  =======================================
Stage                              Wall time    Note
=================================  ===========  =======================================
synthesis                          114 s
floorplan                          49 s
global placement, scan stitching   521 s
repair and detailed placement      353 s
clock tree                         805 s        1,905 hold buffers
global and detailed routing        7,443 s      two antenna rounds after routing
final report and GDS               409 s
repair, first pass                 86 min       three antenna rounds, report and check
repair, second pass                34 min       after two stopped attempts of 3 min each
sign-off and own checks            1,501 s      stopped, see below; ``--record`` run 2,531 s
=================================  ===========  =======================================

All stages ran on 10 threads on this machine (15 cores, 48 GB), beside other
work that held the load near 15 during routing. Without the stopped attempts,
synthesis to the repaired GDS took 4 h 45 min, and sign-off brings the whole
command to about 5 h 25 min, over the aim of 5 hours. Detailed routing and the
antenna rounds are most of it: each antenna round reruns the router's passes
over the whole design (16 to 18 minutes here).

The repair stage
----------------

The first pass added 295 cells and resized 28, and its check on its own
extraction read:

.. code-block:: text

   repair-check: 13 pins over their slew limit
   repair-check: 3 pins over their capacitance limit
   repair-check: setup 0.088 ns, hold 0.042 ns, 0 timing misses

The 13 slew misses are the loads of ``fanout24117``, a ``buf_1`` that
``repair_design`` added on a long net and judged with no wire (0.41 pF against
0.30). The second pass stopped twice inside ``repair_timing -setup``:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout14150/X'
   and net 'net14149' at grid (514800, 730800): found route to 1 pins, expected 4

Routing every net globally again before the pass did not help. Since the
pass's own extraction met setup and hold, the second pass now runs each timing
repair only on a miss (commit d9e909c). Its edits sized the three buffers up,
and its check read 0 slew, 0 capacitance and no timing miss. The second pass
was rerun with ``make repair-pass2`` and the sign-off run with ``make signoff
-o build/flow/results/ihp-sg13g2/iapetus_dfe/repair/6_final.odb`` at d9e909c,
which rebuilt nothing.

Results
-------

``make signoff`` ran the four own checks beside its sign-off run. All four
passed: ``four-state`` and ``four-state-final``, ``check-floorplan`` (8 of 8,
26 corners kept clear) and ``scan-shift`` (16 chains, 11,534 of 11,534
flip-flops, 13 of 13 SRAMs, 17 of 17 ports, 0 enabled). Its sign-off run was
ended by the kernel after 1,501 s, with every check it had finished passed
(setup, hold, electrical, IR among them):

.. code-block:: text

   Out of memory: Killed process 26050 (python3) ... anon-rss:9055840kB

A second, whole run on the same database, ``signoff run
signoff/iapetus_dfe.toml --record``, had been started beside it together with
a development ECO run, which is what used the memory. It ran to the end:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  lvs          12 of 12 items passed, 2367 s
   PASS  drc          3 of 3 items passed, 2531 s
   SIGNOFF PASS iapetus_dfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

========================================  ==================  ==================
Figure (sign-off)                         ``eco3``            rebuild
========================================  ==================  ==================
setup, func, slow / typical / fast        +0.114 / +1.520 /   +0.088 / +1.414 /
                                          +1.975 ns           +1.910 ns
hold, fast / typical / slow               +0.050 / +0.092 /   +0.042 / +0.093 /
                                          +0.116 ns           +0.107 ns
electrical misses                         0                   0
drc (main rules), lvs                     0, pass             0, pass
flip-flops                                11,331              11,534
cells placed                              89,774              92,038
cell area                                 1.542 mm2           1.589 mm2
utilization, final                        51.1%               51.9%
power, workload                           102.9 mW            105.3 mW
IR drop VSS / VDD                         0.10% / 0.08%       0.083% / 0.076%
========================================  ==================  ==================

Setup lost 26 ps and hold 8 ps against the three rounds. The second pass now
leaves a met check alone, so the hold margin of 0.05 ns that the first pass
aimed at ended at 0.042 ns, and the worst setup paths have not been read yet.
That is the first work of the next run, together with the stage time.

The release bars were then applied to the same database once, after the
record had been written (``signoff run signoff/iapetus_dfe.toml --release``,
2,317 s for its DRC):

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS iapetus_dfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI (``.ci/run`` from a fresh clone of 55b8c40 with an empty ``HOME``) passed in
942 s.

