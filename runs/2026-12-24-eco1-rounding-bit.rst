ECO 1's written symbol without the subtractor, and ECO 2's duplicated registers
===============================================================================

``make signoff`` at fe3c788 left ``eco1`` and ``eco2`` 1.394 ns short of setup
at the 16 D pins of ``new_symbol``, the damped symbol written to the symbol
bank, and ``eco2`` with one slew miss at residual bank 3's ``B_ADDR[6]``
(``runs/2026-12-24-eco1-read-side.rst``). This record gives the diagnosis, the
RTL forms tried, the three ECO 1 rounds routed in the build folder of the day
(base: ``repair/6_final.odb``, built by ``make repair`` at 9d0323b, the same
database to the byte as the one that a fresh clone built at 58f41a8), and the
change to the patch script for ECO 2. Every round here ran at 12 threads in
``make eco1`` with the scripts of its commit; the figures are the round's own
(``eco1_figures.txt``) and OpenSTA on its final database with the round's
scaled extraction (slow corner, func mode).

Diagnosis
---------

In the base, ``new`` (the slicer's output) reaches ``new_symbol`` at about
7.6 to 8.0 ns with 3.0 ns of slack (slow corner, sign-off's extraction of the
base). The fe3c788 form of ``dfe_midpoint`` compared ``new`` with ``x_old``;
that comparison has the function of the sign of ``change = new - x_old``, the
patch took the subtractor's sign net for it (9.73 ns), and the rounding ran
as a carry after it. The written symbol itself needs no subtractor: in a soft
refresh ``new`` is ``x_old + delta`` clamped to ``[-L, L]``, so
``new < x_old`` exactly when ``x_old > L``, or ``x_old > -L`` and
``delta < 0``, which registers give at the start of the cycle.

RTL forms
---------

Each form was synthesized and patched on the base's dump (``eco_patch.py``,
new cells before the round's own hold and scan cells). All but the two with
the selection as a block of its own were proved equal to the fe3c788 form
first (Yosys ``sat -prove`` on a harness with the base's saturation and
slicer functions, every input); those two were counted only. The last form is
proved by ``make eco-midpoint-proof``.

===========================================================================  =========
Form                                                                         New cells
===========================================================================  =========
fe3c788: comparison of ``new`` and ``x_old``, carry after it                 265
three midpoints from ``x_old`` and ``delta`` (inside, at L, at -L), the      484
clamp's own comparisons select
the same with one adder and a carry in for the inside case                   450
the same, selected by ``new == L`` and ``new == -L``                         463
the same with the selection kept as a block                                  503
the same, the selection mapped for the fewest cells                          467
rounding bit from ``x_old`` and ``delta``'s sign, one ripple adder behind    305
``new`` (flow's mapping)
the same with a Kogge-Stone adder, and the change read split into halving    302
and select (this commit)
===========================================================================  =========

The three-candidate forms sit near the 400-cell bound once the round's moved
cells and hold cells are added, so the rounding-bit form was taken.

Routed rounds
-------------

Rounding bit, ripple adder (scripts of 7eb25de's parent, main build)
  Patched 305 cells; setup -1.840 ns with the placement estimate of the new
  nets, -0.144 after sizing, -1.031 routed, -0.639 resized, -0.750 ns at the
  end (313 cells added and moved, 799 nets rerouted, 0 router violations).
  Worst path: ``old_q[1]`` to ``new_symbol[15]``; ``new`` at 7.96 ns, then
  eleven carry stages to 10.66 ns and a ``mux2_2`` driving 159 fF to
  11.38 ns. The multiplexer stood at (1907, 1017) um, 500 um from ``new``,
  and the new ``new_symbol[15]`` at (2572, 514) um, beside the symbol SRAMs:
  the script had placed a new flip-flop at the place of the gate that first
  asked for its output (a symbol bank's ``A_DIN``), and each pin of the
  damping enable, which also reaches the 32 new change-buffer flip-flops,
  pulled the multiplexer towards them.

Kogge-Stone adder, placement by data path (main build)
  ``eco_patch.py`` now places a new flip-flop by the registers that feed it,
  and lets each net pull a gate with the weight of one pin. The flip-flop went
  to (2152, 1314) um and the gates of each ``new_symbol`` bit within 100 um
  of ``new``. Patched 312 cells; setup +0.255 ns (the base's) with the
  estimate, -0.460 routed, +0.023 resized, -0.204 ns at the end (315 added
  and moved, 772 rerouted, 0 router violations); ``new_symbol[15]`` +0.01 ns.
  Worst path: ``can_column_q[2][0]`` through the base's select tree
  (7.33 ns) and the read of bit 18 (9.17 ns) to ``dx_word[13]`` (10.93 ns):
  the mapping for the fewest cells had folded the damping flag into the
  halving's carry, four gates before the D pin, and the last ``xnor2_1``
  drove 48 fF.

Halving and select apart (7eb25de, ``make signoff`` from a fresh clone)
  ``dfe_change_half`` halves the read change (mapped for the fewest cells)
  and ``dfe_change_read`` selects by the flag with one ``mux2_1`` a bit; the
  sizing after routing takes a margin of 0.15 ns. Patched 302 cells; +0.255
  ns with the estimate, -0.588 routed, +0.010 resized, -0.213 ns at the end
  (308 added and moved, 762 rerouted, 0 router violations). Worst path:
  ``can_column_q[2][2]`` through the base's select tree (7.51 ns) and read
  multiplexer (9.03 ns, an ``a21oi_1`` now driving ten loads at 0.76 ns of
  slew) and the halving's ripple of ANDs (two ``and4_1``, 1.0 ns) to
  ``dx_word[16]`` (10.92 ns); ``new_symbol`` +0.09 ns. The run was stopped
  here, after its base sign-off had passed (SIGNOFF PASS, 29 checks, 1,529 s;
  the base database equal to the byte to the one of the day's main build).

ANDs written whole, sizing repeated (1bdcb30, ``make signoff`` from a fresh clone)
  ``dfe_change_half`` writes each AND of the low bits whole and keeps the
  flow's mapping, so that it maps to a tree (SAT-proved equal to the ripple
  form); the sizing after routing is repeated once where its own reroute
  leaves a miss. Patched 320 cells (36 flip-flops, 16 fanout buffers, one tie
  cell); +0.255 ns with the estimate, -0.809 routed (TNS -6.293), +0.160
  resized, +0.174 after the second routing, so no third pass; +0.068 ns at
  the end and at sign-off, hold +0.049 ns. 322 cells added, 6 moved (328;
  sign-off counts 331), 13 resized, 565 antenna diodes, 753 nets rerouted,
  0 router violations; round 1,920 s at 12 threads.

ECO 2 on it (1bdcb30)
  One changed endpoint (``bridge_rdata[8]``), two new flip-flops, 17 cells
  added, 4 removed, 8 proved points, 137 nets rerouted, 0 router violations;
  setup +0.068 ns and hold +0.049 ns before and after; no slew, capacitance or
  fanout miss (sign-off ``electrical`` passes; the pin of fe3c788 is gone);
  round 1,549 s.

Sign-off at 1bdcb30
  Base SIGNOFF PASS (29 checks, lock not applicable in the clone). ``eco1``:
  27 passed; ``slack`` failed only because its pending row had no miss left
  under it, ``mutants`` (25 of 30) and ``record`` open. ``eco2``: 26 passed;
  ``slack`` and ``electrical`` failed the same way, ``mutants`` and
  ``record`` open. Own checks: four-state on both netlists and scan shift
  (11,570 and 11,572 flip-flops on 16 chains) pass on both. The stale rows
  were removed, and each revision's figures were written to
  ``runs/signoff.csv`` by ``signoff run --record`` with ``--only`` on the
  checks that give them, on the same databases.

Mutants
-------

``signoff run --only mutants`` on the Kogge-Stone form of ``eco1`` (a copy of
the configuration without the round's ``[frozen]`` include, which that round
had not yet written): 25 of 30 caught, the bar 26. The survivors are the
base's four and one in ``dfe_midpoint`` (``propagate_0[7]`` stuck at 1). As
with fe3c788's survivor in the same module, only the symbol written in a
damped sweep changes, and with one lane a damped sweep is a frame's last, so
no later sweep reads it and no port shows it. The bench may not reach inside
the design, so no run can catch it.

ECO 2's duplicated registers
----------------------------

The flow gives each SRAM a register set of its own, so the database holds
equal flip-flops: the write crossbar's ``write_address_q[1]`` reads residual
bank 2's ``b_address_q``, which equals bank 3's. The revision's synthesis
merged them and named bank 3's, so the patch saw ten changed endpoints and
rewired the crossbar to bank 3's registers, 600 um away (the slew miss).
``eco_patch.py`` now counts equal flip-flops of the database (same clock, data
and reset, found again until the groups settle) as one leaf, and takes a group
apart where a member is a changed endpoint. On fe3c788's ECO 2 start database
the patch then has one changed endpoint (``bridge_rdata[8]``), 17 new cells
and 12 proved points; on ECO 1's start database 616 flip-flops form 160 groups
and six groups are taken apart (the symbol banks' write registers that ECO 1
changes).

Release runs
------------

``make release`` in the same clone, one variant at a time (the base's run
started at 1bdcb30; 208a52b, which changed only pending rows, records and
documents, was pulled before the revisions' runs): base SIGNOFF PASS (29
checks); ``eco1`` and ``eco2`` SIGNOFF FAIL with 29 checks passed and
mutants failed (25 of 30, the bar 26), the only item. ``make views`` and
``make check-views`` passed for the three variants in the same clone. CI
from a fresh clone of 208a52b passed in 1,184 s beside the release runs.
