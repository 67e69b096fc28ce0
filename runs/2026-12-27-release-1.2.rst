Release 1.2: one make signoff and make release at b8c78c1
=========================================================

This record gives the run of record for release 1.2: ``make signoff
SIGNOFF_ARGS=--record`` and then ``make release``, both at commit b8c78c1 in
one fresh clone of the repository (``/work/rel27``, beside the locked copy,
so that sign-off's ``lock`` check ran) whose ``build/`` was linked to an empty
folder. Every database and every verdict below comes from that commit. The
views, the own reports and the pictures were made from the same clone's
databases afterwards.

b8c78c1 holds the RTL mends of 925b98a and the flow of 2c10be1's run
(``2026-12-26-rtl-mends-run.rst``), with the repair stage's clock pin step
(9364c3f) and the ECO patch's fanout mend (7e856d3) added. Up to the final
stage the flow's inputs are those of 2c10be1, and the clock tree stage's and
the final stage's databases came out the same to the byte as that run's
(``4_cts.odb`` and ``6_final.odb``, same checksums).

make signoff at b8c78c1
-----------------------

Started 01:02:51 UTC on 2026-12-27 with ``build/`` empty, every flow stage at
12 threads, each sign-off run beside the next ECO round
(``build/flow/stage_times.txt``). A trial of the repair stage ran beside it
at 3 threads (``2026-12-27-endpoint-skew-trial.rst``), and CI ran beside its
first 15 minutes.

=================  =======  =====================================================
Stage              Seconds  Note
=================  =======  =====================================================
synth              108
floorplan          36
global_place       283
detail_place       195
cts                3,465    the same database as 2c10be1's
route              3,143    0 router violations
final              454      the same database as 2c10be1's
repair             3,293    two passes; 3 delay cell clones, 2 port registers
                            pulled toward the mean; setup +0.229 ns,
                            hold +0.065 ns on its own extraction
eco1_synth         140
signoff_base       1,936    own checks beside it, beside the ECO 1 round
eco1               3,253    351 cells added and moved
eco2_synth         125
signoff_eco1       1,904    beside the ECO 2 round
eco2               1,859    18 cells added
signoff_eco2       1,701
=================  =======  =====================================================

It ended at 06:03:42 UTC, 5 h 1 min after it started, with ``signoff:
passed, base eco1 eco2``. The tree stage took 3,465 s against 3,002 s at
2c10be1 for the same database, with the trial beside it.

Verdicts, from ``build/signoff_logs/VARIANT/signoff.log``::

   SIGNOFF PASS iapetus_dfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS iapetus_dfe_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS iapetus_dfe_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: passed, base eco1 eco2

``record`` is not applicable in a run with ``--record``, which writes the
figures to ``runs/signoff.csv`` instead of comparing them; that file as the
run wrote it is committed with this record.

The repair stage's clock pin step split the three useful-skew delay cells
that drove more than four clock pins (8, 6 and 6 pins; one clone each) and
put an ``sg13g2_dlygate4sd1_1`` in front of the two chain-end registers of
the combine row set that were more than 0.45 ns ahead of the registers' mean
(``u_sequencer.combine_set_i[158]`` and ``[181]``, 2.663 and 2.665 ns to
2.881 ns, with the mean at 3.222 ns in the stage's own view). Sign-off then
read a clock pin slew of 109.4 ps at most (150 ps allowed; 163.8 ps at
2c10be1) and a port skew of 0.316 ns (0.5 ns allowed; 0.533 ns at 2c10be1).
A clone with 4 clock pins in place of 8 is faster, so
``g_lane[0].u_lane.partial_i[1][34]``, which takes its clock from one, fell
from +0.332 to +0.229 ns and became the worst setup endpoint (+0.321 ns at
2c10be1, on another partial sum). 8 endpoints are under +0.395 ns and 13
under the repair stage's 0.45 ns target, all of them partial sums of the
lane.

The own checks passed on each variant: four-state on the synthesized and
final netlists (1 passed, 0 failed each), ``scan-shift`` (16 chains; 11,534,
11,570 and 11,572 flip-flops; 0 broken; 13 of 13 memories held disabled) and,
on the base, ``check-floorplan`` (8 passed, 0 failed).

Sign-off figures (``build/signoff/NAME/report.json``):

==============================  ==============  ==============  ==============
Figure                          base            ``eco1``        ``eco2``
==============================  ==============  ==============  ==============
power                           76.386 mW       76.672 mW       76.685 mW
clock, sequential               21.94, 32.41    21.98, 32.46    21.98, 32.48
combinational, SRAMs            11.07, 10.97    11.26, 10.97    11.26, 10.97
leakage                         0.023 mW        0.023 mW        0.023 mW
setup func slow, typ, fast      +0.229, +1.470  +0.188, +1.466  +0.188, +1.466
                                +1.937 ns       +1.935 ns       +1.935 ns
hold func fast, typ, slow       +0.065, +0.117  +0.060, +0.112  +0.060, +0.112
                                +0.176 ns       +0.170 ns       +0.169 ns
setup shift slow                +23.993 ns      +23.991 ns      +23.986 ns
hold shift fast                 +0.065 ns       +0.060 ns       +0.060 ns
clock slew, typical             109.4 ps        109.4 ps        109.4 ps
port skew, clk, slow            0.316 ns        0.317 ns        0.317 ns
worst SRAM input slew, slow     0.480 ns        0.480 ns        0.480 ns
                                (0.595)         (0.595)         (0.595)
worst capacitance, slow         55.6 fF (64)    297.3 fF (300)  297.3 fF (300)
                                SRAM output     new_symbol[7]   new_symbol[7]
logic cells (``size``)          53,533          53,948          53,828
flip-flops                      11,534          11,570          11,572
ECO cells (``eco_cells``)       n/a             354             18
cell area                       1.435 mm2       1.443 mm2       1.444 mm2
utilization                     49.06%          49.21%          49.22%
wire length                     4.729 m         4.763 m         4.766 m
router violations, DRC          0, 0            0, 0            0, 0
IR drop VSS, VDD                0.070%, 0.068%  0.071%, 0.069%  0.071%, 0.069%
lines, branches                 98.2%, 97.6%    98.3%, 97.7%    98.3%, 97.7%
mutants, control mutants        26 of 30,       27 of 30,       27 of 30,
                                20 of 20        20 of 20        20 of 20
8-tap frame (bench figure)      18,055          18,055          18,055
==============================  ==============  ==============  ==============

The RTL comparison rests 282, 283 and 284 compare points on random cycles
(of 37,773, 37,851 and 37,869), as sign-off's notes say.

The ECO rounds' own figures (``build/signoff_logs/VARIANT/round.log``, lines
``eco-figure``):

=============================  ==============  ==============
Figure                         ``eco1``        ``eco2``
=============================  ==============  ==============
setup slack before             +0.229 ns       +0.188 ns
changed endpoints              104             1
new flip-flops                 36              2
proved points                  65              7
setup once patched             -0.087 ns       +0.188 ns
setup after the first route    -1.025 ns       +0.188 ns
setup after sizing             +0.226 ns       n/a
setup after the second route   +0.188 ns       n/a
limit misses after routing     2, then 0       0
cells added, moved, removed    341, 10, 2      18, 0, 4
useful-skew cells              7               0
nets rerouted                  881             146
router violations              0               0
hold slack after               +0.060 ns       +0.060 ns
=============================  ==============  ==============

The ECO 1 round's useful-skew cells hold 12 existing flip-flops of
``dx_word``. Sign-off's ``eco_cells`` reads 354 for ``eco1``, against the
round's 351 added and moved (its ``[frozen]`` exceptions also list 3 renamed
cells), and 18 for ``eco2``. ``frozen`` passed on both revisions.

make release at b8c78c1
-----------------------

Started 06:03:53 UTC on 2026-12-27 in the same clone, with nothing changed
since ``make signoff`` but the figures that it wrote to ``runs/signoff.csv``;
ended 07:29:32 UTC (1 h 26 min). ``make release`` first wrote the revisions' patched copies
(the same RTL and bench as the rounds read), then ran ``signoff run
--release`` on each variant, one at a time (``build/signoff_logs/release/``)::

   release: base: SIGNOFF PASS iapetus_dfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release: eco1: SIGNOFF PASS iapetus_dfe_eco1: 31 passed; not applicable: rebuilt, levels, faults
   release: eco2: SIGNOFF PASS iapetus_dfe_eco2: 31 passed; not applicable: rebuilt, levels, faults
   release: passed, base eco1 eco2

Nothing was pending (``signoff/pending`` is empty), and ``record`` passed on
each variant against the figures that ``make signoff`` had written. The release
runs read the same figures as the sign-off runs: power 76.386, 76.672 and
76.685 mW, setup +0.2292, +0.1877 and +0.1877 ns, hold +0.0646, +0.0598 and
+0.0600 ns, ``eco_cells`` 354 and 18. ``eco2``'s views were built beside it.

=================  =========  =========  =========
Figure             base       ``eco1``   ``eco2``
=================  =========  =========  =========
minutes            28         30         27
=================  =========  =========  =========

Views, reports and pictures
---------------------------

In the same clone, on the databases of this run:

- ``make views`` and ``make check-views`` for each variant, one at a time
  (base and ``eco1`` beside the later sign-off runs, ``eco2`` beside
  ``make release``), 182, 181 and 204 s with three single-thread jobs each:
  PASS (layout, func and shift parts) for all three. The netlists hold 1,235,
  1,728 and 1,772 antenna diodes more than ``6_final.v``.
- ``make clock-tree-report`` on the base with sign-off's parasitics (below).
- ``make gating-report`` on the base's final netlist with sign-off's activity
  and power table: 165 clock gates hold 7,199 flip-flops at a mean enable
  duty of 0.0101; 462 flip-flops that load under an enable have no gate
  (mean duty 0.243), and 3,873 have no enable.
- Tie and delay cells, counted in the base's final netlist: 5,315
  ``sg13g2_tiehi`` and 339 ``sg13g2_tielo``; 1,987 delay cells (1,966
  ``sg13g2_dlygate4sd3_1``, 16 ``sg13g2_dlygate4sd2_1`` and 5
  ``sg13g2_dlygate4sd1_1``).
- ``runs/iapetus_dfe_placed.png`` (``3_place`` of the base) and
  ``runs/iapetus_dfe_routed.png`` (``6_final`` of ``repair``), drawn with
  ``make -f flow/flow.mk picture`` from a second clone with
  ``PICTURE_RESULTS`` set to this clone's results.

The clock tree report (``clk``), beside release 1.1's from its own run of
record:

===========================================  ====================  ====================
Figure                                       Release 1.1 base      Release 1.2 base
===========================================  ====================  ====================
register insertion, slow, mean (min, max)    2.990 (2.464, 3.748)  3.068 (2.380, 4.320)
ungated registers, slow, mean                3.045 ns              3.019 ns
gated registers, slow, mean                  2.958 ns              3.097 ns
SRAM clock pins, slow, mean (min, max)       2.075 (1.942, 2.236)  2.154 (2.007, 2.364)
skew, all registers, slow / fast             1.284 / 0.576 ns      1.940 / 0.851 ns
skew, ungated registers, slow / fast         0.922 / 0.401 ns      1.512 / 0.645 ns
SRAM lead on the registers, slow / fast      0.915 / 0.388 ns      0.915 / 0.398 ns
SRAM lead on the registers, typical          0.575 ns              0.581 ns
leaves, free sinks                           2,129, 4,404          2,143, 4,459
clock buffers (area)                         3,026 (0.106 mm2)     3,162 (0.110 mm2)
of which buf_16, buf_4                       1,996, 1,022          2,064, 1,007
delay cells in the tree                      not counted           91
clock power at typ: buffers, clock pins      17.3, 17.9 mW         18.9, 18.0 mW
clock power at typ, total                    38.2 mW               39.7 mW
===========================================  ====================  ====================

The skews include the registers that the useful skew and the gate skew of the
clock tree stage put behind delay cells, up to 1.25 ns after the mean at the
slow corner. The total includes 2.6 mW in 1,042 tree cells without a sink.

What was not run or stays open
------------------------------

- The kit's extra DRC rules and density rules were not run (see the README).
- The base's setup (+0.229 ns) stays below release 1.0's +0.395 ns; hold
  (+0.065 ns) is above release 1.0's +0.051 ns. The head's endpoint skew step
  reached +0.458 ns in a trial of the repair stage, which is not this run.
- In both revisions the output of the new flip-flop
  ``g_lane[0].u_lane.new_symbol[7]`` carries 297.3 fF at the slow corner,
  within 1% of its 300 fF limit.
- The repair stage's SRAM measure and the ECO round's measurement were seen
  to fail by hand on a48a36a's databases only; they have no damaged-copy
  target.
