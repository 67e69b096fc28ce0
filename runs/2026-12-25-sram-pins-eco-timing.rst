SRAM pin limits and the revisions' timing
=========================================

Release 1.1's run of record at a48a36a failed sign-off on three variants
(``2026-12-25-power-recovery.rst``): the base on one SRAM output over its
capacitance limit, ``eco1`` and ``eco2`` on setup into ``dx_word[8]`` and on
an SRAM input over its slew limit. This record gives the causes found, the
changes made, and the trials that judged them. Every trial started from a
database of that run of record (``/var/cache`` copies of its build folder),
so none of them is a run of record; the figures are those of the commands
named with each.

Causes
------

SRAM output over 64 fF (base)
   The repair stage's check reads each corner's extraction scaled as sign-off
   takes it, and its per-pin capacitance report read
   ``u_frame_loader.g_bank[1].u_bank.u_macro/A_DOUT[18]`` at 64.51 fF
   against 64 fF, as sign-off did. ``report_check_types -max_capacitance
   -violators`` listed no pin on that database, with ``-digits 5`` as well,
   so the check counted no miss and no pass moved that output's buffer
   (233 um from the pin). The stock report's list is therefore not enough for
   the SRAM pins.

SRAM input slew in the revision
   The new flip-flop that drives ``A_DIN[7]`` of the lane's symbol bank kept
   the net's name, so the round read that net with the start's parasitics
   (from the removed driver) until routing, and no check after routing looked
   at SRAM inputs: sign-off read 0.603 ns against 0.595 ns.

Setup into ``dx_word`` in the revision
   Three things stacked up.

   * The round's repairs after routing used pin swaps. A swap moves a load
     to a pin that the read extraction does not reach, so its wire reads as
     none: in the round of a48a36a seven swaps read -0.244 to +0.152 ns, and
     the same path read -0.356 ns at sign-off once routed again.
   * The round gives each net that its patch creates a wire capacitance by
     ``set_load`` before routing. In OpenSTA a net's ``set_load`` takes
     precedence over its parasitics, and nothing takes it back, so every
     later reading in that session saw the new nets without their routed
     wires. On ``eco1`` of trial E below, a session that read the routed
     database and the round's SPEF read -0.139 ns at ``dx_word[8]``, as
     sign-off did; the same session with the round's ``set_load`` on the 261
     new nets read +0.067 ns.
   * The clock leaf of ``dx_word[8]`` arrives 0.40 ns before that of its
     launch flip-flop ``can_column_q[2][2]``, whose output drives 16 loads
     (127 fF, 0.84 ns clock to output), while the paths that ``dx_word[8]``
     launches have 7.5 ns to spare.

Changes
-------

``flow/scripts/sram_pin_limits.tcl``
   Measures each SRAM output's net capacitance (``report_net -digits 5``) and
   each SRAM input's slew, against ``REPAIR_SRAM_CAP_RATIO`` (0.9) of the
   outputs' 64 fF and ``REPAIR_SRAM_SLEW_RATIO`` (0.9) of the slow view's
   0.5952 ns (``flow/repair.mk``). The repair stage moves the buffer of each
   output over the margin in front of its pin (``repair_capacitance.tcl``),
   and its check counts such outputs as misses (``repair_check.tcl``). Seen
   to fail on a bad input: on a48a36a's repaired database the check counts 2
   outputs (64.51 and 58.77 fF); on its ``eco1`` database the two measures
   find those outputs and ``A_DIN[7]`` at 0.603 ns.

ECO round in two sessions
   ``eco_round.tcl`` patches, repairs on the start's extraction with the new
   nets' estimate, routes and writes the routed database with its state (the
   start's cells, connections and wires, and what the patch did).
   ``eco_routed.tcl`` reads them in a session that never had the estimates,
   and in each pass extracts, reads the extraction, repairs and routes again.
   ``eco_measure.tcl`` times each routed pass in a session of its own; its
   figures are the round's, and a last pass only measures. After routing,
   setup is repaired by sizing only; slew and capacitance misses on the nets
   that the round changed (the SRAM pins included) by ``repair_design`` and
   by sizing up an SRAM input's driver; and a capture flip-flop that the
   measurement finds short is moved behind a delay cell of its own on its
   leaf where its launched paths keep 0.05 ns and its hold 0.05 ns. Each such
   cell and flip-flop is listed among the round's changes, so that the
   revision's ``[frozen]`` table excepts them (``frozen``'s ``clock_tree``
   named both on trial E). ``eco_patch.py`` puts no new flip-flop on a
   useful-skew leaf, by name as well as by delay cell.

Trials
------

R: repair stage, from a48a36a's final stage, 12 threads (21e8558)
   ``make repair`` in a copy of the build folder (3,089 s). Pass 1 moved the
   loads of four SRAM outputs in front of their pins (``A_DOUT[27]`` of
   ``g_residual[3]`` at 75.91 fF, which the violator list did hold, and 59.73,
   58.77 and 64.51 fF); its check left one buffer over its limit and no SRAM
   output over 57.6 fF, and pass 2 sized that buffer. ``signoff run
   signoff/iapetus_dfe.toml --only electrical,slack,antenna,routing``:
   ``slack`` passed (setup +0.103 ns, hold +0.032 ns), ``antenna`` and
   ``routing`` passed, and ``electrical``'s only failure was the pending row
   of the output, under which nothing failed any more.

E: ``eco1`` from a48a36a's base, 6 threads (21e8558)
   Sizing only after routing and useful skew chosen in the round's session:
   the round read +0.106 ns on its last extraction, with one useful-skew cell
   (``dx_word[17]``, 0.27 ns). ``signoff run ... --only
   electrical,slack,antenna,routing`` read -0.139 ns at ``dx_word[8]`` and
   the SRAM input still over its limit; ``--only frozen`` failed on
   ``clock_tree`` for the useful-skew cell and ``dx_word[17]``. This trial
   found the ``set_load`` precedence above.

E3: ``eco1`` from trial R's base, 12 threads (1cf5bb2, stopped)
   Measured in a session of its own, the routed round read -0.724 ns with 16
   flip-flops short, where its own session read -0.441 ns. Scored in that
   session, useful skew moved 15 flip-flops and left -0.723 ns with 55 short
   after the next route: the delayed flip-flops' launched paths were read too
   well. Stopped, with the run of make signoff started at 1cf5bb2 beside it.

E4: ``eco1`` from trial R's base, 12 threads (9dce46c, stopped after ``eco1``)
   The round in two sessions. After the first route the second session read
   -0.724 ns, as the measurement did. Pass 2 sized 28 cells, moved 15
   flip-flops behind delay cells and sized up the driver of ``A_DIN[7]``
   (``sdfrbpq_1`` to ``_2``); measured after its route, -0.568 ns with 29
   flip-flops short. Pass 3 sized 15 cells and moved 20 more; measured after
   its route, +0.087 ns, hold +0.038 ns, no flip-flop short and no SRAM pin
   over its margin. But ``repair_design``, run in pass 2 for the one slew
   miss, had put 111 buffers on 52 of the round's nets for fanout, counting
   the 490 preventive antenna diodes (sign-off counts diodes as capacitance,
   not fanout), so the revision spent 476 cells added and moved, over the
   400 allowed. Its sign-off run was lost when the next trial's folder was
   cleared, and a run of make signoff started at 9dce46c beside it was
   stopped.

E5: ``eco1`` and ``eco2`` from trial R's base, 12 threads (b9c1ee7)
   ``make eco1 ECO1_START=...`` then ``make eco2`` in a clone with its own
   build folder; ``eco1`` took 1,971 s. Limit misses are mended by sizing
   their drivers, and useful skew is kept within 395 cells. After the first
   route the measurement read -0.724 ns with 16 flip-flops short; pass 2
   sized 21 cells, moved 15 flip-flops behind delay cells and sized up the
   driver of ``A_DIN[7]``, and after its route the measurement read
   +0.143 ns, hold +0.043 ns, no flip-flop short and no pin over a limit on
   a net that the round changed (the one pin that it counts is ``A_ADDR[2]``
   of the lane's symbol bank, 0.561 ns against the 0.536 ns margin and the
   0.595 ns limit, on a net of the base). The revision spent 341 cells added and moved by the round's count.
   ``signoff run signoff/iapetus_dfe_eco1.toml --only
   electrical,slack,antenna,routing,power,frozen,goals``: ``frozen``,
   ``antenna``, ``electrical``, ``slack`` (setup +0.143 ns, hold +0.033 ns),
   ``power`` (74.8 mW) and ``routing`` passed; ``goals`` stopped on the
   figures that the left-out checks give (the frame cycles and the die area),
   with ``eco_cells`` at 344.
   ``eco2`` (1,387 s) measured +0.143 ns and hold +0.043 ns after its first
   route, with 16 cells added and none moved, so no pass after routing ran.
   The same sign-off subset passed ``frozen``, ``antenna``, ``electrical``,
   ``slack`` (setup +0.143 ns, hold +0.033 ns), ``power`` (74.8 mW) and
   ``routing``, and ``goals`` stopped as for ``eco1``.

What this leaves
----------------

None of these trials is a run of record: each started from a database of
a48a36a's run, and sign-off ran only the checks named. The repair stage's
result at 21e8558 is the one that b9c1ee7 builds (no repair file changed its
commands since), and trial E5 ran the rounds of b9c1ee7 on it at the pinned
12 threads. A run of ``make signoff SIGNOFF_ARGS=--record`` from an empty
``build/`` at b9c1ee7 was started at 22:29 UTC in a fresh clone and ended
at 02:18 UTC (3 h 49 min) with SIGNOFF PASS for the base (74.5 mW, setup
+0.103 ns, hold +0.032 ns), ``eco1`` and ``eco2`` (74.8 mW, +0.143 ns,
+0.033 ns each); its repair stage gave the same check figures as trial R.
``make release`` is still to run in that clone, and that run's record is
still to be written. The base's setup (+0.103 ns) and hold (+0.032 ns) stay
below release 1.0's, for the causes given in
``2026-12-25-power-recovery.rst``.

One idea for the base's setup was started and not judged: the tree stage's
useful skew with a target of 0.3 ns instead of 0.05 ns, in a copy of trial
R's placed database at 3 threads. After the tree 202 clock nets held
flip-flops short of 0.3 ns, and the script estimates the whole block's
parasitics several times for each net, so that 29 nets took 40 minutes; it
was stopped there, and the tree stage's figures were not reached.

Report excerpts
---------------

Trial R, ``signoff run signoff/iapetus_dfe.toml --only electrical,slack,antenna,routing``::

    PASS  antenna      1 of 1 items passed, 166 s
    FAIL  electrical   19 of 20 items passed, 219 s
            fail pending/*: nothing fails under the pending row iapetus_dfe:electrical: remove the row
    PASS  slack        42 of 42 items passed, 220 s
    PASS  routing      6 of 6 items passed, 423 s
    figures: wire_length_um=4.7004e+06 period_ns=8.696 setup_slack_ns=0.10335 hold_slack_ns=0.031779

Trial E5, ``signoff run signoff/iapetus_dfe_eco1.toml --only electrical,slack,antenna,routing,power,frozen,goals``::

    PASS  frozen       7 of 7 items passed, 188 s
    PASS  antenna      1 of 1 items passed, 193 s
    PASS  electrical   19 of 19 items passed, 251 s
    PASS  slack        42 of 42 items passed, 252 s
    PASS  power        4 of 4 items passed, 341 s
    PASS  routing      6 of 6 items passed, 502 s
    ERROR goals        2 of 4 items passed, 0 s
    figures: wire_length_um=4.7366e+06 power_mw=74.794 period_ns=8.696 setup_slack_ns=0.14279 hold_slack_ns=0.032596 eco_cells=344

Trial E5, ``signoff run signoff/iapetus_dfe_eco2.toml --only electrical,slack,antenna,routing,power,frozen,goals``::

    PASS  antenna      1 of 1 items passed, 226 s
    PASS  frozen       7 of 7 items passed, 231 s
    PASS  electrical   19 of 19 items passed, 300 s
    PASS  slack        42 of 42 items passed, 301 s
    PASS  power        4 of 4 items passed, 397 s
    PASS  routing      6 of 6 items passed, 544 s
    ERROR goals        2 of 4 items passed, 0 s
    figures: wire_length_um=4.7405e+06 power_mw=74.806 period_ns=8.696 setup_slack_ns=0.1431 hold_slack_ns=0.032627 eco_cells=16

Trial E5, the ``eco1`` round's measurements (``6_eco1_routed.log``)::

    eco_measure: setup -0.724 ns, hold 0.047 ns, 16 flip-flops short of setup, 3 pins over a limit
    eco-figure eco1 useful_skew_cells_2 15
    eco_measure: setup 0.143 ns, hold 0.043 ns, 0 flip-flops short of setup, 1 pins over a limit
    eco-figure eco1 cells_added_and_moved 341
