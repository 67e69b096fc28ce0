One make signoff from an empty build folder, then make release
==============================================================

This record gives the run of record for release 1.0: ``make signoff`` at commit
024a265 in a fresh clone of the repository (``/work/rel``, beside the locked
copy, so that sign-off's ``lock`` check ran) whose ``build/`` was linked to an
empty folder, then ``make release`` in the same clone at commit 149ed11. It also
gives the bench change that came between them.

make signoff at 024a265
-----------------------

Started 01:45 UTC with ``build/`` empty, ended 04:39 UTC: 2 h 54 min on this
machine (15 cores), every flow stage at 12 threads, the sign-off runs one at a
time beside the ECO rounds (``build/flow/stage_times.txt``):

=================  =======  =====================================================
Stage              Seconds  Note
=================  =======  =====================================================
synth              106
floorplan          35
global_place       410      timing-driven
detail_place       103
cts                570
route              1,745
final              366
repair             2,563    ``repair/6_final.odb``, the same to the byte as the
                            base built at 58f41a8 and in the working folder
eco1_synth         97
signoff_base       1,372    own checks beside it; beside the ECO 1 round
eco1               1,775    ``eco1/6_final.odb`` the same to the byte as at 1bdcb30
eco2_synth         103
eco2               1,245    ``eco2/6_final.odb`` the same to the byte as at 1bdcb30
signoff_eco1       1,394    beside the ECO 2 round
signoff_eco2       1,317
=================  =======  =====================================================

Verdicts, from ``build/signoff_logs/VARIANT/signoff.log``:

- base: **SIGNOFF PASS**, 30 checks passed (the lock comparison included),
  frozen, rebuilt, levels and faults not applicable. Setup +0.3954 ns, hold
  +0.0509 ns, 102.14 mW, cell area 1.5521 mm2, 4.667 m of wire.
- ``eco1``: SIGNOFF OPEN, 30 checks passed, mutants open under its pending
  row (25 of 30 with that commit's bench). Setup +0.0680 ns, hold +0.0490 ns,
  102.41 mW, ``eco_cells`` 331 (the round counts 322 added and 6 moved).
- ``eco2``: SIGNOFF OPEN, 30 checks passed, mutants open the same way. Setup
  +0.0680 ns, hold +0.0488 ns, 102.43 mW, ``eco_cells`` 17.

The own checks passed on each: four-state on the synthesized and final
netlists, ``scan-shift`` (16 chains; 11,534, 11,570 and 11,572 flip-flops; 13
of 13 memories held disabled through the shift) and, on the base,
``check-floorplan`` (8 of 8).

The ECO rounds' own figures (``eco1_figures.txt``, ``eco2_figures.txt``):

=========================  ==============  ==============
Figure                     ``eco1``        ``eco2``
=========================  ==============  ==============
setup slack before         +0.255 ns       +0.068 ns
changed endpoints          40              1
new flip-flops             36              2
cells added, moved         322, 6          17, 0
cells removed, resized     1, 13           4, 0
proved points              54              8
nets rerouted              753             137
router violations          0               0
setup slack after          +0.068 ns       +0.068 ns
hold slack after           +0.049 ns       +0.049 ns
slew, capacitance, fanout  0, 0, 0         0, 0, 0
=========================  ==============  ==============

The bench change before the release
-----------------------------------

With 024a265's benches both revisions caught 25 of 30 general mutants (the bar
is 26): the base's four survivors and one in ECO 1's midpoint adder, which
changes only the symbol written in a damped sweep. The specification holds
every macro enable low while ``test_mode`` is high, and a row without energy
streams the symbol that the banks hold. Commit 8643754 adds case
``held_banks`` to the revisions' ``modulation`` run: a damped 16-QAM frame,
then a frame of two zero-gain taps detected with ``test_mode`` high through
its first sweep, whose second sweep therefore streams the first frame's last
symbols (model: ``detect_held_frame``; bench: ``hold_last_frame``,
``tb/README.rst``). Trial builds with the midpoint mutant and with symbol bank
0's test hold stuck low each failed that run, and sign-off's function checks
on both revisions' benches then caught 27 of 30 (bench, coverage, mutants and
gatesim, on the revisions' netlists of 1bdcb30). Commit 149ed11 removed the
revisions' pending rows and made ``make release`` write the revisions' patched
copies first, so that the release judges the commit's bench.

The bench patch is an input of the revisions' synthesis digests
(``flow/eco.mk`` takes every file under ``eco/eco1`` and ``eco/eco2``), so at
149ed11 ``make`` would run both ECO rounds again. They were not run again:
the release judged the databases of ``make signoff`` at 024a265, whose RTL is
the same at 149ed11.

make release at 149ed11
-----------------------

Started 04:39 UTC in the same clone after ``git pull`` to 149ed11, ended 05:43
UTC. ``make release`` first wrote the revisions' patched copies again (same
RTL, the new bench), then ran ``signoff run --release`` on each variant, one
at a time (``build/signoff_logs/release/``)::

   release: base: SIGNOFF PASS iapetus_dfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release: eco1: SIGNOFF PASS iapetus_dfe_eco1: 31 passed; not applicable: rebuilt, levels, faults
   release: eco2: SIGNOFF PASS iapetus_dfe_eco2: 31 passed; not applicable: rebuilt, levels, faults
   release: passed, base eco1 eco2

=================  =========  =========  =========
Figure             base       ``eco1``   ``eco2``
=================  =========  =========  =========
minutes            19         24         22
setup slack (ns)   +0.3954    +0.0680    +0.0680
hold slack (ns)    +0.0509    +0.0490    +0.0488
mutants caught     26 of 30   27 of 30   27 of 30
control mutants    20 of 20   20 of 20   20 of 20
power (mW)         102.14     102.41     102.43
eco_cells          n/a        331        17
=================  =========  =========  =========

``make views`` and ``make check-views`` ran in the same clone beside the
release run, at low priority: each variant's views were built in 118 to 126 s
(three single-thread jobs), and check-views passed for the three variants.
