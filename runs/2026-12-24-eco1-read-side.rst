ECO 1 with the halving at the read of the change buffer
=======================================================

``make signoff`` at 9d0323b left ECO 1 1.352 ns short of setup at the 576
registers of the change buffer (``runs/2026-12-24-eco1-timing.rst``): the
halving depends on the subtractor's sign, the latest bit of the refresh stage,
and each halved bit then drives a tree of 32 registers. This record gives the
changes made in answer, the patch computations on the base and the two ECO 1
rounds that were routed. Every figure here comes from the build folder of
that day (base: ``repair/6_final.odb`` of 9d0323b, setup +0.255 ns on the
round's reading of its scaled extraction).

RTL
---

The revision's behaviour at the ports is unchanged; only where the halving
sits moves:

- The change buffer keeps the whole change and, in a new bit 18 of each entry,
  ``damp`` of the entry's refresh. The entries' clock gates enable bit 18 with
  the rest.
- ``dfe_change_read`` halves the change, rounded toward zero, where the
  cancellation reads an entry, in front of ``dx_word``. That path has about
  2.5 ns of slack in the base (``dx_word``'s D pins at up to 8.34 ns at the
  slow corner).
- ``dfe_midpoint`` forms the written symbol from ``new`` and ``x_old``: the sum
  rounded down, or up where ``new < x_old``.

Both modules were checked exhaustively in Python against the specification's
rounding (every pair of 8-bit symbols, every 9-bit change). ``make eco-bench``
passed all 12 runs on ``eco1`` and on ``eco2`` with this RTL;
``make eco-observable`` and ``make eco-base-runs`` gave the listed verdicts
for ``eco1`` (the new runs fail on the base RTL; the base runs without a damped
frame pass on the revision, ``review`` and ``pairing+seed=1`` fail there as
listed).

Synthesis of the revision
-------------------------

Flat synthesis merges the added logic with the logic around it, and the
patch must then copy far back: with the halving written in front of
``dx_word`` and ``keep`` on the read multiplexer's output, synthesis still
rebuilt the halved bits from the 32 entries, and the patch copied the whole
read multiplexer (540 gates). The revision's synthesis therefore keeps
``dfe_change_read`` and ``dfe_midpoint`` as blocks (``keep_hierarchy`` in the
RTL), maps them again from their RTL with a Liberty copy whose cell areas are
all 1 (fewest cells), and flattens the netlist (``flow/scripts/eco_flatten.tcl``).

Patch computations on the base
------------------------------

``eco_patch.py`` on the base's netlist dump (``eco1/eco1_start.dump``), one
run for each RTL form, in the order they were made:

=================================================================  ==========
RTL form                                                           New cells
=================================================================  ==========
halving in front of the buffer (9d0323b's patch, in its round)     282
the same, the negative case from a second subtractor (``keep``)    254
halving between ``dx_word`` and its sums                           1,505
halving in front of ``dx_word``, ``keep`` on the read output       642
the same as a kept block; midpoint with the sign as its carry      355
midpoint as two sums (kept), the sign selecting                    466
midpoint's rounding up as an increment of the rounding down        411
flag as bit 18 of the entry                                        389
both blocks mapped again with unit areas                           352
midpoint with its own comparison (kept, unit areas)                265
=================================================================  ==========

The third row copied the multipliers behind ``dx_sum`` and ``dx_difference``,
because synthesis merged their equal low bits into the other register than in
the base. The patch computations also took in three changes of the patch
script: proofs by ABC's ``iprove`` before Yosys's SAT solver (an earlier
trial's unrelated multiplier cones had stayed undecided for 120 s each, and
now prove in seconds), a complement match through an inverter, and tie cells
shared up to the fanout limit, first from the database's own ties.

Routed rounds
-------------

Figures from the rounds' logs (12 threads). The own-extraction figures come
from ``eco_check.tcl`` on the round's result.

==============================  ======================  ======================
Figure                          kept read block,        both blocks with unit
                                midpoint with the       areas, midpoint with
                                sign as its carry       its own comparison
==============================  ======================  ======================
cells added / moved             357 / 22                266 / 17
cells added and moved           379                     283
antenna diodes added            536                     507
setup, patched estimate         -3.236 ns               -1.803 ns
setup, after repair estimate    -2.472 ns               -0.235 ns
setup, routed                   -4.501 ns               -2.148 ns
setup, own extraction, final    -2.874 ns               -1.394 ns (16 endpoints)
hold, final                     +0.049 ns               +0.049 ns
slew, capacitance, fanout       0, 1, 0                 0, 0, 0
router violations               0                       0
nets rerouted                   952                     830
==============================  ======================  ======================

In the second round every path into the change buffer and ``dx_word`` meets
setup (``dx_word[8]`` +0.19 ns, the worst of them); the 16 misses are the D
pins of ``new_symbol``. Its worst path at the slow corner (the round's result
with its unscaled extraction):

.. code-block:: text

     9.733 ^ _157856_/Y (sg13g2_nand2_2)        subtractor sign, 4 loads
    10.153 ^ eco1_cell_253/X (sg13g2_and4_2)
    10.613 ^ eco1_cell_303/X (sg13g2_and4_2)
    10.939 ^ eco1_cell_323/X (sg13g2_and2_2)
    11.244 v eco1_cell_427/Y (sg13g2_a21oi_2)
    11.930 v eco1_cell_425/X (sg13g2_mux2_2)     172 fF
    11.995 v g_lane[0].u_lane.new_symbol[15]$_DFF_P_/D
    10.620   data required time               -1.375 slack

Two causes show. The midpoint's own comparison ``new < x_old`` has the
function of the subtractor's sign, so the patch took the sign's net for it
rather than copying a comparator; and the unit-area mapping made the
rounding a carry that runs from that comparison through the upper bits
(the AND chain above) instead of a selection at the end. The damping
multiplexer then drives 172 fF. The first round, with the midpoint written
with the sign as its carry, had the same carry and 16 loads on the sign net.
A third form, routed once outside ``make signoff`` (variant ``eco1b``, 4
threads, stopped after its second routing pass), kept both roundings with the
damping inside ``dfe_midpoint`` and selected by the subtractor's sign at the
end (351 cells from the patch): -2.212 ns patched, -1.330 ns after repair,
-4.437 ns routed and -2.574 ns after sizing, worse than the form above. What
costs the time between the repair's estimate and the routed result in these
rounds (about 2 ns) was not found; the estimate gives each new net the
capacitance of its pins' bounding box and no resistance.

``make signoff`` at fe3c788
---------------------------

The base, unchanged since 9d0323b, ended in SIGNOFF PASS again (30 checks;
setup +0.395 ns, hold +0.051 ns, 102.1 mW). The revisions (last lines of
``build/signoff_logs/*/signoff.log``)::

    SIGNOFF FAIL iapetus_dfe_eco1 (not signed off): 28 passed; failed: mutants; open: slack, record; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL iapetus_dfe_eco2 (not signed off): 25 passed; failed: mutants, routing, drc; open: slack, electrical, record; not applicable: rebuilt, levels, faults

``routing`` and ``drc`` of ``eco2`` failed only on their pending rows, which
named the damage of 9d0323b ("nothing fails under the pending row"); their
items passed, and the rows are removed. Both revisions pass equiv, rtl,
gatesim, frozen, LVS and goals (283 cells added and moved in eco1, which
sign-off counts as 286; 17 in eco2); their own checks pass (scan shift: 16
chains, 11,570 and 11,572 flip-flops; four-state on the synthesized and final
netlists).

``mutants`` finds 25 of 30 on both, against 26. Four survivors are the
base's; the fifth is in the new RTL (``dfe_midpoint.sv``: bit 7 of the new
symbol stuck at 0 in the sum). It changes only the symbol written in a damped
sweep, and with one lane a damped sweep is the frame's last, so no later sweep
reads that symbol and no port shows it. No bench run can catch it.

``eco2`` keeps one slew miss at residual bank 3's ``B_ADDR[6]`` (1.323 ns).
Its patch reconnects ``u_xbar_write.write_address_q[1][0..8]`` to
``g_residual[3].u_bank.b_address_q[0..8]``, registers that hold the same value
but sit 600 um away: the revision's synthesis merged the two register sets the
other way round, so the D pins counted as changed and took the nearest net of
the same value, which was the bank's. The proof and equiv pass; the address
register now drives 144 fF.

The extraction of a round now runs in a session of its own
(``flow/scripts/eco_extract.tcl``): ``extract_parasitics`` ordered every net's
wire again and dropped the router's minimum-area patches (87,413 of 87,413
nets changed on the base in a trial), which is what the eco2 round of
9d0323b wrote into its database.
