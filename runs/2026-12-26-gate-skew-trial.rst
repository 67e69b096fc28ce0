Useful skew at the clock gates: a trial from release 1.1's placement
====================================================================

Release 1.1's base meets setup and hold at every corner, but with less margin
than release 1.0's: +0.103 ns at the slow corner against +0.395 ns, and
+0.032 ns at the fast corner against +0.051 ns (``2026-12-26-release-1.1.rst``).
This record reads the paths behind both figures, gives the changes made for
their causes, and the trial that judged them. The trial is not a run of
record: it ran in a worktree (branch point 28140c5) whose ``build/`` was seeded
with the run of record's synthesis, floorplan and placement (the same to the
byte, since no input of those stages changed), on 12 threads. The changes were
first committed switched off (``GATE_SKEW_TARGET`` empty,
``REPAIR_HOLD_MARGIN`` 0.05 ns) and switched on at fd1520e.

Causes
------

Setup
   Sign-off's endpoint table of the run of record (``timing/func/
   slow_1p08V_125C/sta.tsv``) holds 177 endpoints under +0.395 ns, 30 of them
   under +0.2 ns. 122 are accumulator bits, ``g_accumulator[N].stored_i`` and
   ``stored_q`` from ``previous_i`` and ``previous_q``; 22 are change-buffer
   bits ``g_change[N].stored`` from ``old_q``; the rest are the scaler's
   ``partial_i``, ``partial_q`` and ``scale_acc`` (21) and a few single paths.
   The accumulators and the change buffer sit behind the RTL's clock gates,
   and on the worst path (+0.103 ns into ``g_accumulator[9].stored_i[34]``)
   the capture clock reaches the accumulator at 2.864 ns and the launch
   clock ``previous_i[0]`` at 3.224 ns: the gated branch runs 0.13 ns ahead
   of the registers' mean (2.990 ns) and the launch leaf 0.23 ns after it.
   The accumulators launch nothing but scan paths, which had 6.7 ns to spare,
   so their whole branch can take the clock later.

Hold
   Seven endpoints lie under +0.051 ns at the fast corner; the worst,
   +0.032 ns, is ``scan_in[11]`` into ``g_residual[0].u_bank.a_write_data_q[30]``.
   The repair stage, which repairs hold to 0.05 ns on its own extraction,
   left that path at 0.047 ns there: 15 ps lie between its extraction and
   sign-off's on the block's shortest paths. Sign-off read 82 endpoints under
   0.07 ns.

Changes
-------

``flow/scripts/gate_skew.tcl`` (useful skew at the clock gates)
   On the built tree, before the SRAM clock tap, each clock gate whose
   registers miss ``GATE_SKEW_TARGET`` of setup while the paths that they
   launch keep ``GATE_SKEW_MARGIN`` gets a delay cell in front of its clock
   pin: the first of ``sg13g2_buf_1`` and ``sg13g2_dlygate4sd1_1`` to
   ``sd3_1`` whose score (the worse of the registers' setup slack and their
   launched slack less the margin) reaches the target, else the best, else
   none. It runs before the SRAM tap because it moves the registers' mean
   arrival, from which the tap's lead and the port budgets count; a first
   attempt that ran it after the tap moved the mean by 0.15 ns at the slow
   corner after the tap had been placed, so the SRAM lead and the port
   budgets of the tree stage no longer matched the database, and the tree
   stage's single-corner hold check read -0.05 ns on port inputs. That
   attempt was stopped at global routing.

``REPAIR_HOLD_MARGIN`` (``flow/repair.mk``)
   The repair stage's hold margin, apart from the tree stage's. The trial
   took 0.07 ns.

``FLOW_CTS_INPUTS`` (``flow/flow.mk``)
   The tree stage's digest left out ``rebuffer_chains.tcl`` and
   ``useful_skew.tcl``, which ``post_cts.tcl`` sources, so a change to either
   would not have run the stage again. They and ``gate_skew.tcl`` are inputs
   now.

Trial at the clock tree stage
-----------------------------

``GATE_SKEW_TARGET`` and ``GATE_SKEW_MARGIN`` 0.45 ns: the target sits
0.05 ns above release 1.0's sign-off figure, as room for the difference
between the tree stage's placement parasitics and sign-off's; it was set
once and not tuned. The stage took 1,180 s (965 s in the run of record). 65
of the 165 clock gates had registers short of 0.45 ns, and each got a delay
cell: the 32 accumulator gates, the 32 change-buffer gates and the inferred
gate of the coefficient generator's 384 row registers (an ``sg13g2_buf_1``,
0.445 to 0.464 ns); 62 of them are ``sg13g2_dlygate4sd3_1`` and 2
``sd2_1``. The per-leaf useful skew then found 4 and 5 clock nets short of
0.05 ns in its two rounds (4 and 4 in the run of record).

Figures read on each tree stage database in an OpenSTA session of its own
with one corner, placement parasitics and the functional constraints read
after them (``scan_en`` and ``test_mode`` held at 0 for setup, free for
hold); the session is not in the repository:

===========================================  ====================  ====================
Figure at the clock tree stage               Run of record         Trial
===========================================  ====================  ====================
setup WNS, slow                              0.00 ns               -0.01 ns (one
                                                                   endpoint,
                                                                   ``scale_acc_q[34]``)
setup endpoints under 0.4 ns, slow           463                   164
setup endpoints under 0.2 ns, slow           105                   46
hold WNS, fast                               +0.03 ns              +0.02 ns
hold endpoints under 0.05 ns, fast           45                    120
registers' mean clock arrival, slow          3.561 ns              3.711 ns
SRAM lead on the registers, slow / fast      0.827 / 0.303 ns      0.824 / 0.305 ns
scan hold delay cells, hold buffers          532, 801              582, 912
delay cells in all (``dlygate4sd*``)         1,341                 1,573
power estimate (``make cts-power``)          75.2 mW               75.8 mW
of which clock tree                          20.6 mW               20.9 mW
===========================================  ====================  ====================

The run of record's power estimate at this stage is from
``2026-12-25-power-recovery.rst`` (trial 3, whose tree stage is the run of
record's). The trial's comes from ``signoff run signoff/iapetus_dfe.toml
--only power -D variant=base -D stage=4_cts --out build/signoff/cts_power``,
which writes the workload's activity for the stage's netlist, then ``make
cts-power``. The new worst setup endpoint, ``previous_q[0]`` into
``scale_acc_q[34]``, is ungated at both ends: its capture leaf arrives
0.39 ns ahead of its launch leaf, as on the scaler paths of earlier runs.

Routing and repair
------------------

The trial's tree stage was routed in the same worktree on 12 threads, with
``REPAIR_HOLD_MARGIN`` 0.07 ns; routing started at 04:53 UTC and the final
stage ended at 05:53:

================================================================  =============  =================
Figure                                                            Run of record  Trial
================================================================  =============  =================
setup after global route repair (own estimate)                    -0.633 ns      -0.625 ns
endpoints violating setup after global route repair               246            81
repair stage, first pass, setup before repair (functional mode)   +0.11 ns       +0.04 ns
repair stage, first pass, hold before repair                      -0.08 ns       -0.10 ns
================================================================  =============  =================

The machine was shut down while the repair stage ran, and the trial's
databases were lost with it, so its final figures were not read. What it
showed: the gated branches no longer hold the worst setup paths, but the
repair stage's setup margin of 0.1 ns, not the paths, sets the base's setup
figure. Release 1.1's routed base read +0.11 ns before repair, so its stage
left setup alone and sign-off read +0.103 ns; the trial read +0.04 ns and its
stage would have repaired to 0.1 ns. A base at release 1.0's +0.395 ns needs
the stage to repair to a margin above it. The next step was therefore a run
of record with the gate skew on, the repair stage's setup margin at 0.45 ns
(``REPAIR_SETUP_MARGIN``) and its hold margin at 0.07 ns.
