Release 1.1: one make signoff and make release at b9c1ee7
=========================================================

This record gives the run of record for release 1.1: ``make signoff
SIGNOFF_ARGS=--record`` and then ``make release``, both at commit b9c1ee7 in
one fresh clone of the repository (``/work/rel11e``, beside the locked copy,
so that sign-off's ``lock`` check ran) whose ``build/`` was linked to an empty
folder. Every database and every verdict below comes from that commit. The
views, the own reports and the pictures were made from the same clone's
databases afterwards.

make signoff at b9c1ee7
-----------------------

Started 22:29:32 UTC on 2026-12-25 with ``build/`` empty, ended 02:18:42 UTC
on 2026-12-26: 3 h 49 min on this machine (15 cores), every flow stage at 12
threads, each sign-off run beside the next ECO round
(``build/flow/stage_times.txt``):

=================  =======  =====================================================
Stage              Seconds  Note
=================  =======  =====================================================
synth              75       99 of 132 enables gated by inferred clock gates
floorplan          32
global_place       755      timing-driven
detail_place       121
cts                965      scan order by leaf: links across leaves 9,164 to 3,163
route              3,011
final              320
repair             3,044    ``repair/6_final.odb``, the database of the base
eco1_synth         113
signoff_base       1,491    own checks beside it, beside the ECO 1 round
eco1               2,244
eco2_synth         120
signoff_eco1       1,536    beside the ECO 2 round
eco2               1,506
signoff_eco2       1,443
=================  =======  =====================================================

Verdicts, from ``build/signoff_logs/VARIANT/signoff.log``::

   SIGNOFF PASS iapetus_dfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS iapetus_dfe_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS iapetus_dfe_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: passed, base eco1 eco2

``record`` is not applicable in a run with ``--record``, which writes the
figures to ``runs/signoff.csv`` instead of comparing them; that file as the
run wrote it is committed with this record.

The own checks passed on each variant: four-state on the synthesized and
final netlists (1 passed, 0 failed each), ``scan-shift`` (16 chains; 11,534,
11,570 and 11,572 flip-flops; 0 broken; 13 of 13 memories held disabled) and,
on the base, ``check-floorplan`` (8 passed, 0 failed).

Sign-off figures (``build/signoff/NAME/report.json``):

==============================  ==============  ==============  ==============
Figure                          base            ``eco1``        ``eco2``
==============================  ==============  ==============  ==============
power                           74.513 mW       74.794 mW       74.806 mW
clock, sequential               20.42, 32.33    20.46, 32.39    20.46, 32.40
combinational, SRAMs            10.85, 10.91    11.04, 10.91    11.04, 10.91
leakage                         0.022 mW        0.023 mW        0.023 mW
setup func slow, typ, fast      +0.103, +1.551  +0.143, +1.549  +0.143, +1.550
                                +1.971 ns       +1.970 ns       +1.970 ns
hold func fast, typ, slow       +0.032, +0.112  +0.033, +0.102  +0.033, +0.102
                                +0.202 ns       +0.205 ns       +0.205 ns
setup shift slow                +24.914 ns      +24.912 ns      +24.911 ns
hold shift fast                 +0.032 ns       +0.033 ns       +0.033 ns
clock slew, typical             71.2 ps         71.2 ps         71.2 ps
worst SRAM input slew, slow     0.553 ns        0.562 ns        0.562 ns
                                (0.595)         (0.595)         (0.595)
worst SRAM output load, slow    51.2 fF         56.9 fF         56.9 fF
logic cells (``size``)          53,484          53,813          53,899
flip-flops                      11,534          11,570          11,572
ECO cells (added, moved)        n/a             344 (334, 10)   16 (16, 0)
cell area                       1.424 mm2       1.432 mm2       1.433 mm2
utilization                     48.84%          48.99%          49.00%
wire length                     4.700 m         4.737 m         4.740 m
router violations, DRC          0, 0            0, 0            0, 0
IR drop VDD, VSS                0.077%, 0.068%  0.077%, 0.068%  0.077%, 0.068%
lines, branches                 98.2%, 97.6%    98.3%, 97.7%    98.3%, 97.7%
mutants, control mutants        26 of 30,       27 of 30,       27 of 30,
                                20 of 20        20 of 20        20 of 20
==============================  ==============  ==============  ==============

The ECO rounds' own figures (``build/signoff_logs/VARIANT/round.log``, lines
``eco-figure``):

=============================  ==============  ==============
Figure                         ``eco1``        ``eco2``
=============================  ==============  ==============
setup slack before             +0.103 ns       +0.143 ns
changed endpoints              104             1
new flip-flops                 36              2
proved points                  64              8
setup once patched             -0.347 ns       +0.143 ns
setup after the first route    -0.724 ns       +0.143 ns
setup after sizing             +0.154 ns       n/a
setup after the second route   +0.143 ns       n/a
limit misses after routing     2, then 0       0
cells added, moved, removed    334, 7, 4       16, 0, 4
useful-skew cells              15              0
nets rerouted                  811             169
router violations              0               0
hold slack after               +0.043 ns       +0.043 ns
=============================  ==============  ==============

The round's own hold figure (+0.043 ns) is read on its own extraction;
sign-off read +0.033 ns on the same database. ``frozen`` passed on both
revisions with 0 changes in ports, pins, pin order, outline, clock tree and
placement outside the listed exceptions.

make release at b9c1ee7
-----------------------

Started 02:30:50 UTC on 2026-12-26 in the same clone, with nothing changed
since ``make signoff`` but the figures that it wrote to ``runs/signoff.csv``;
ended 03:45:12 UTC (1 h 14 min). ``make release`` first wrote the revisions'
patched copies (the same RTL and bench as the rounds read), then ran
``signoff run --release`` on each variant, one at a time
(``build/signoff_logs/release/``)::

   release: base: SIGNOFF PASS iapetus_dfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release: eco1: SIGNOFF PASS iapetus_dfe_eco1: 31 passed; not applicable: rebuilt, levels, faults
   release: eco2: SIGNOFF PASS iapetus_dfe_eco2: 31 passed; not applicable: rebuilt, levels, faults
   release: passed, base eco1 eco2

Nothing was pending (``signoff/pending`` is empty), and ``record`` passed on
each variant against the figures that ``make signoff`` had written. The
release runs read the same figures as the sign-off runs: power 74.513,
74.794 and 74.806 mW, setup +0.1033, +0.1428 and +0.1431 ns, hold +0.0318,
+0.0326 and +0.0326 ns, ``eco_cells`` 344 and 16.

=================  =========  =========  =========
Figure             base       ``eco1``   ``eco2``
=================  =========  =========  =========
minutes            24         24         26
checks passed      30         31         31
=================  =========  =========  =========

Views, reports and pictures
---------------------------

In the same clone, on the databases of this run:

- ``make views``: the base (``repair``), ``eco1`` and ``eco2`` views in 179,
  165 and 185 s, three single-thread jobs each; the base's netlist holds 1,285
  antenna diodes more than ``6_final.v``. ``make check-views``: PASS for the
  three variants (layout, func and shift parts).
- ``make clock-tree-report`` on the base with sign-off's parasitics (below).
- ``make gating-report`` on the base's final netlist with sign-off's activity
  and power table: 165 clock gates (68 from the RTL, 97 inferred) hold 7,199
  flip-flops at a mean enable duty of 0.0101; 467 flip-flops that load under
  an enable have no gate (mean duty 0.239), and 3,868 have no enable.
- Tie and delay cells, counted in each final netlist: 5,368 ``sg13g2_tiehi``
  and 337 ``sg13g2_tielo`` in the base (5,369 and 337 in both revisions);
  1,936 delay cells in the base, all ``sg13g2_dlygate4sd3_1``, and 1,954 in
  both revisions: ``eco1`` adds 5 scan hold cells and 13 of its 15
  useful-skew cells (the other two are ``sg13g2_buf_1``).
- ``runs/iapetus_dfe_placed.png`` (``3_place`` of the base; the same to the
  byte as a48a36a's, whose placement is the same) and
  ``runs/iapetus_dfe_routed.png`` (``6_final`` of ``repair``), drawn with
  ``make -f flow/flow.mk picture``.

The clock tree report (``clk``), beside release 1.0's from its own run of
record:

===========================================  ====================  ====================
Figure                                       Release 1.0           Release 1.1 base
===========================================  ====================  ====================
register insertion, slow, mean (min, max)    2.669 (2.132, 3.099)  2.990 (2.464, 3.748)
ungated registers, slow, mean                2.651 ns              3.045 ns
gated registers, slow, mean                  2.689 ns              2.958 ns
SRAM clock pins, slow, mean (min, max)       not read              2.075 (1.942, 2.236)
skew, all registers, slow / fast             0.967 / 0.391 ns      1.284 / 0.576 ns
skew, ungated registers, slow / fast         0.258 / 0.141 ns      0.922 / 0.401 ns
SRAM lead on the registers, slow / fast      0.912 / 0.379 ns      0.915 / 0.388 ns
SRAM lead on the registers, typical          0.564 ns              0.575 ns
leaves, free sinks                           2,109, 4,008          2,129, 4,404
clock buffers (area)                         3,001 (0.136 mm2)     3,026 (0.106 mm2)
of which buf_16, buf_4                       3,001, 0              1,996, 1,022
clock power at typ: buffers, clock pins      38.4, 26.6 mW         17.3, 17.9 mW
clock power at typ, total                    68.7 mW               38.2 mW
===========================================  ====================  ====================

These figures are the same as those of a48a36a's run of record: the flow
up to the final stage did not change between the two commits. The skews
include the eight flip-flops that the base's useful skew puts behind delay
cells up to 0.6 ns after their leaves.

What was not run or stays open
------------------------------

- The kit's extra DRC rules and density rules were not run (see the README).
- The base's setup and hold stay below release 1.0's (+0.103 against
  +0.395 ns, +0.032 against +0.051 ns); the causes were read in
  ``2026-12-25-sram-pins-eco-timing.rst`` and not mended.
- The repair stage's SRAM measure and the ECO round's measurement were seen
  to fail by hand on a48a36a's databases only; they have no damaged-copy
  target.
