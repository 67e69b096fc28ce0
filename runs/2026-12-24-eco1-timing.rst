ECO 1 on the routed base: timing and function of the patch
==========================================================

The ECO 1 script (``make eco1``) patches the routed base by query: it writes
the start database's netlist with each net's arrival, matches its nets
against the synthesis of the patched RTL (``eco_patch.py``, signatures from
random patterns and proofs), copies the changed logic between matched nets
and the changed registers, maps that copy again, and places, legalizes and
routes the new cells incrementally (``eco_round.tcl``). These development
runs used the base of the one-piece run (``repair/6_final.odb`` at 2ba8800,
setup +0.088 ns) and its scaled extraction. None of them meets setup.

Where the patch sits
--------------------

ECO 1 changes the refresh stage of the lane. For each of I and Q, the change
registers (``g_change[k].stored``, 32 copies of 18 bits behind one buffer tree
each bit) take the halved change in damped sweeps, and ``new_symbol`` takes the
midpoint of the new and the old symbol. The base path into ``stored`` runs from
the old symbol register through the 12-bit add, the slicer and the subtractor
``new - old``:

.. code-block:: text

   Startpoint: g_lane[0].u_lane.old_i[0]$_SDFF_PN0_
     ...  9.982 ^ _157766_/Y (sg13g2_nand2_2)          subtractor output
     ... 10.452 v eco1_cell_533/Y (sg13g2_nand3_1)      first copied gate
     ... 12.212 ^ eco1_cell_955/Y (sg13g2_o21ai_1)      sixth copied gate
     ... 12.805 ^ fanout13387/X (sg13g2_buf_16)         base buffer tree
   Endpoint: g_lane[0].u_lane.g_change[23].stored[5]$_DFF_P_
                                    -1.997   slack (VIOLATED)

In the base, ``stored`` has +0.45 ns and ``new_symbol`` +2.4 ns at the slow
corner (+0.57 ns and +2.6 ns on the timing-driven placement). The subtractor's
bits arrive between 8.1 and 9.7 ns and each buffer tree takes about 0.35 ns,
so the halving may add one multiplexer after the latest bit, no more.

Runs
----

Each figure is the worst setup slack at the slow corner in the functional
mode. The estimates are taken right after the patch, with the new nets
loaded by their pins and a wire estimate; the routed figures come from the
round's own extraction.

=============================================  ===============  ===================  ==================
Patch                                          Cells            Estimate             Routed, own
                                                                                     extraction
=============================================  ===============  ===================  ==================
copied cone, mapped by gate levels, fenced     276 added        -1.55 ns, -0.74 ns   -2.00 ns
repair before routing (round 1)                                 after the repair
same, with sizing on the routed extraction     276 added,       not taken            -2.05 ns, -1.85 ns
(round 3)                                      90 moved                              after the sizing
copied cone, new gates sized for their loads   324 added        -1.98 ns             not routed
two subtractor signs cofactored in separate    473 added        -1.61 ns             not routed
modules, arrival-aware cut, load sizing
=============================================  ===============  ===================  ==================

The routed rounds had no router violation and no antenna, 0 slew,
capacitance and fanout misses, and hold +0.042 ns; ``make scan-shift`` passed
on the first routed netlist (16 chains, 11,538 of 11,538 flip-flops, the four
new ones in place). The best estimate needs 473 cells, over the 400 that an
ECO may add and move.

Cause
-----

The mapper places the copied gates by gate levels, with every input taken as
arriving at once, so the halving and the midpoint come out five to seven gates
deep behind the subtractor's late bits. Widening the cut back to the new and
old symbols recomputes the subtractor, but the copy is slower than the base's
own sized logic. The new gates are small and spread between the subtractor and
the 32 register copies, and take 0.3 to 0.6 ns each. Cofactoring the signs
takes three levels off, still two to four short.

What would meet it is a structure of its own at each tree root, with one sized
multiplexer after the latest bit:
``stored = sign ? (damp ? inc[k+1] : change[k]) : (damp ? change[k+1] : change[k])``,
where ``inc = new - old + 1`` comes from a second, sized subtractor from the
new and old symbols beside the base one. Its own latest bits would still
arrive near 9.7 ns, so even this leaves under 0.1 ns, and it has not been
built. The revision therefore stands with its setup miss at the ``stored``
registers, listed in ``signoff/pending``, until that structure or a change of
the ECO's RTL (for example, halving where ``stored`` is read) is made and
reviewed.

The round in make signoff
-------------------------

``make signoff`` at ea86f36 ran the committed ECO 1 script on the base of the
timing-driven build (setup +0.255 ns, hold +0.051 ns on the round's own
extraction) in 2,321 s on 12 threads, beside the base's sign-off run:

.. code-block:: text

   eco-figure eco1 setup_slack_patched_ns -1.738
   eco-figure eco1 setup_slack_routed_ns -2.055
   eco-figure eco1 setup_slack_resized_ns -1.598
   eco-figure eco1 cells_added_and_moved 361
   eco-figure eco1 nets_rerouted 1030
   eco-figure eco1 router_violations 0
   eco-figure eco1 setup_slack_after_ns -1.724
   eco-figure eco1 hold_slack_after_ns 0.049
   flow: eco1 setup_slack_after_ns is -1.724, left to sign-off

The revision's own checks passed on its netlists (``scan-shift``: 16 chains,
11,538 of 11,538 flip-flops, the four new ones in place; both four-state
runs). Its sign-off run found more than the setup miss:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 578 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_lane[0].u_lane.new_symbol[7]$_DFF_P_/Q 302.5 fF (at most 300)
   FAIL  frozen       5 of 7 items passed, 667 s
           fail placement: 72 changes: hold34565 (removed), place25740 (was 1695.84 1149.12 MX, is 1692.0 1152.9 R0), ...
           fail listed: 3 frozen.except names that match no change: fanout*, rebuffer*, wire*
   FAIL  gatesim      21 of 24 items passed, 740 s
           fail final/test=modulation: ... BENCH FAIL at 623333.6 ns (cycle 71680): damp_qam16 frame 0 row 1 beat 15
   FAIL  equiv        5 of 6 items passed, 840 s
           fail registers: 32 of 11538 registers' next states differ from the synthesised netlist:
           g_lane[0].u_lane.g_change[0].stored[8], g_lane[0].u_lane.g_change[10].stored[8], ... and 27 more

That run was then ended by the kernel at 916 s (``Out of memory: Killed
process ... (python3) ... anon-rss:11925060kB``), beside the base's
``--record`` run, the eco2 round and the views, before its timing, IR, DRC,
LVS and RTL checks had reported. ``make signoff`` therefore runs one sign-off
run at a time since 79ec0b8, and the eco1 run was started again
on its own.

The netlist is wrong at bit 8 of the I change in every column. The patch
keeps the old driver of a buffer tree's root where the new function equals
the old one on its random patterns, and bit 8 of the halved change equals
the change's sign for every value but -1, so the proof should have caught it;
that step was not traced. The development rounds on the one-piece base were
never run through ``equiv``, so the error showed here first. The frozen
table's patterns were written from a development round's names, and this
build moved cells that the legalizer had named differently (``hold*``,
``place*``). Each item stands in ``signoff/pending``.

The eco2 round
--------------

The ECO 2 script ran on eco1's result in the same ``make signoff``
(1,617 s): 2 new flip-flops (``write_saturated`` in the lane and the status
flag in ``u_regs``) on existing clock leaves, 20 cells added, 6 removed,
none moved, no router violation, hold +0.051 ns and setup -1.729 ns, the
miss it inherits from eco1. Its own extraction shows one slew and one
capacitance pin over. It counts 87,692 rerouted nets against a few dozen
reconnected ones, so the round's detailed routing rewrote wires that it had
not released; the cause is not found.

Sign-off of the revisions
-------------------------

The eco1 run, started again on its own, was ended by the kernel too, at
1,204 s beside the eco2 run and a CI run (``anon-rss:11628728kB``), after its
``rtl`` check had confirmed the error that ``equiv`` finds (30 registers, all
bit 8 of the change registers). Its timing, IR, DRC and LVS checks did not
report. The eco2 run reported before the end of this session:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 661 s
           fail placement: 2 changes: eco1_cell_755 (removed), eco1_tie_483 (removed)
   FAIL  gatesim      23 of 24 items passed, 972 s
           fail final/test=review: ... SATURATED after writing 1: STATUS reads 00000100, expected 00000000
   FAIL  electrical   11 of 19 items passed, 973 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst g_residual[3].u_bank.u_macro/B_ADDR[6] 1.151 ns (at most 0.5952)
   FAIL  equiv        5 of 6 items passed, 1145 s
           fail registers: 1 of 11540 registers' next states differ from the synthesised netlist: u_regs.saturated
   PASS  ir           2 of 2 items passed, 1750 s

So the ECO 2 patch is wrong at the status flag's clear as well, and its round
left a residual bank's address pin with a slow slew. Each item stands in
``signoff/pending``.

make signoff at 9d0323b (proved patch)
--------------------------------------

Build folder empty at the start of the day; base by ``make repair`` (12 threads), then ``make signoff``
in the same folder. The round now proves its patched netlist against the synthesis of the patched RTL before
any edit (``prove_patch`` in ``flow/scripts/eco_patch.py``). On the base at the tree stage, that proof
refuted the earlier patch at the six nets of the bit-8 change tree; the counterexample was a damped change of
-1 (new -32, old -31, soft refresh, second sweep), and the cause a synthesized net that no random pattern set,
tied to 0 unproved. With constants proved, the patch passed.

Round figures (``eco1_figures.txt`` / ``eco2_figures.txt`` of that run):

==============================  ===========  ===========
figure                          eco1         eco2
==============================  ===========  ===========
proved points                   127          20
cells added                     282          18
cells moved                     88           0
cells added and moved           370          18
cells removed                   8            4
new flip-flops                  4            2
nets reconnected                589          66
nets rerouted                   1,026        87,701
router violations               0            0
setup before / after (ns)       +0.255 /     -1.352 /
                                -1.352       -1.350
hold before / after (ns)        +0.051 /     +0.049 /
                                +0.049       +0.050
==============================  ===========  ===========

Sign-off verdicts of that run (last lines of ``build/signoff_logs/*/signoff.log``)::

    SIGNOFF PASS iapetus_dfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL iapetus_dfe_eco1 (not signed off): 24 passed; failed: gatesim, equiv, rtl, frozen, electrical, record; open: slack; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL iapetus_dfe_eco2 (not signed off): 23 passed; failed: gatesim, equiv, frozen, routing, drc, record; open: slack, electrical; not applicable: rebuilt, levels, faults

For eco1, gatesim, equiv, rtl, frozen and electrical failed only because their pending rows named misses that
are gone ("nothing fails under the pending row"); their items passed. The rows are removed. What fails is
setup (-1.352 ns, old_i[2] to g_change[26].stored[3], 592 endpoints) and the record (no row). For eco2, gatesim,
equiv and frozen likewise passed; routing (19,334 minimum-area and 6 spacing violations), DRC (two M2.a, two
M2.b) and one slew pin (residual bank 3 B_ADDR[6], 1.142 ns) fail.

A structural ECO RTL (each halving as a shift plus a carried correction, bit k = x[k+1] ^ (sign & x[0..k]),
the change kept with ``keep``) was checked exhaustively against the specification's rounding in Python (all
new/old pairs, both damp states) and computed as a patch on the base at the tree stage: the latest estimated
tree-root arrival fell from 11.05 to 10.66 ns (old roots up to 10.07 ns), but the patch took 468 cells and 52
minutes, since its synthesis restructured unrelated logic whose endpoints the proofs could not decide within
120 s each and were then patched. It was not committed; the setup miss stays open.

The answer to this miss, ECO 1 with the halving at the read of the change
buffer, and the next ``make signoff`` are in ``2026-12-24-eco1-read-side.rst``.
