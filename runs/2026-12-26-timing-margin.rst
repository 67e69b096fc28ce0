Setup and hold margin: a make signoff with the gate skew on, and what it showed
===============================================================================

Release 1.1's base meets setup and hold with less margin than release 1.0's
(+0.103 against +0.395 ns at the slow corner, +0.032 against +0.051 ns at the
fast one). ``2026-12-26-gate-skew-trial.rst`` read the causes and judged useful
skew at the clock gates at the tree stage. This record gives the run that
switched that fix on, why its base failed, and the next changes with their
trial. No release was made from any of them; release 1.1 (b9c1ee7) stays the
delivered one.

make signoff at fd1520e
-----------------------

fd1520e switched on ``GATE_SKEW_TARGET`` 0.45 ns and set the repair stage's
margins to 0.45 ns for setup (``REPAIR_SETUP_MARGIN``, 0.1 before) and 0.07 ns
for hold (``REPAIR_HOLD_MARGIN``). ``make signoff SIGNOFF_ARGS=--record`` ran in
a fresh clone of fd1520e with an empty ``build/``, on a new machine (15 cores,
every flow stage at 12 threads), from 06:04 UTC on 2026-12-26
(``build/flow/stage_times.txt``):

=================  =======
Stage              Seconds
=================  =======
synth              108
floorplan          31
global_place       409
detail_place       143
cts                1,186
route              3,053
final              362
repair             2,475
eco1_synth         119
signoff_base       1,452
eco1               2,120
eco2_synth         97
signoff_eco1       1,379
eco2               1,362
signoff_eco2       1,227
=================  =======

It ended at 09:35:44 UTC, 3 h 31 min after it started.

Verdicts (``build/signoff_logs/VARIANT/signoff.log``)::

   SIGNOFF FAIL iapetus_dfe (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL iapetus_dfe_eco1 (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL iapetus_dfe_eco2 (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record

``clocks`` failed on port skew in the functional mode at the slow corner:
``g_accumulator[7].stored_q[27]`` took the clock at 3.769 ns against the
registers' mean of 3.135 ns, 0.634 ns after it (at most 0.5 ns); 4 of the 175
registers on port paths were over (0.631 ns on both revisions). Each of the four is the last register of a
scan chain, which drives ``scan_out``, and each sits behind one of the
accumulator clock gates that the gate skew had delayed by about 0.5 ns: the
step did not know which registers the port budgets count.

The own checks passed on all three (four-state on the synthesized and final
netlists, ``scan-shift`` 16 chains with 11,534, 11,570 and 11,572 flip-flops,
and ``check-floorplan`` 8 of 8 on the base). As no variant passed,
``runs/signoff.csv`` as that run wrote it is not committed: it would record
figures of databases that are not signed off. Sign-off's figures
(``build/signoff/NAME/report.json``), beside release 1.1's run of record:

=============================  =============  =============  =============  =============
Figure                         Release 1.1    fd1520e base   fd1520e        fd1520e
                               base                          ``eco1``       ``eco2``
=============================  =============  =============  =============  =============
setup, func, slow              +0.103 ns      +0.041 ns      +0.049 ns      +0.042 ns
hold, fast                     +0.032 ns      +0.067 ns      +0.046 ns      +0.047 ns
port skew, worst               within 0.5 ns  0.634 ns       0.631 ns       0.631 ns
power                          74.513 mW      75.057 mW      75.337 mW      75.349 mW
clock, sequential              20.42, 32.33   20.73, 32.31   20.76, 32.36   20.76, 32.37
combinational, SRAMs           10.85, 10.91   11.12, 10.91   11.30, 10.91   11.31, 10.91
leakage                        0.022 mW       0.023 mW       0.023 mW       0.023 mW
clock slew, typical            71.2 ps        69.0 ps        69.0 ps        69.0 ps
cell area                      1.424 mm2      1.431 mm2      1.439 mm2      1.439 mm2
IR drop, worst rail            0.077%         0.085%         0.085%         0.085%
ECO cells (``eco_cells``)      n/a            n/a            335            16
=============================  =============  =============  =============  =============

Both ECO scripts applied to the gate-skewed base unchanged: ``eco1`` added or
moved 332 cells by its own count (``eco_cells`` 335 in sign-off), with setup
+0.049 ns and hold +0.037 ns on its own extraction; ``eco2`` added 16, with
+0.042 and +0.030 ns.

Why setup came out at +0.041 ns
-------------------------------

The worst path of the repaired base, read in an OpenSTA session of its own on
the repair stage's own slow extraction (the session is not in the
repository), runs from ``param_inv[8]`` to ``partial_q[2][35]`` in the
scaler: 7.49 ns of ripple logic, 60 cells, most of them ``nand2_2``,
``nand3_1`` and ``xnor2_1``, with the capture leaf 0.30 ns ahead of the
launch leaf (2.885 against 3.190 ns). The gate skew had taken the
accumulators and change buffers off the list of short endpoints, as at the
tree stage of the trial; what stayed short is ungated.

The repair stage did not mend it, though it now aimed at 0.45 ns. Its first
pass read the worst slack as +0.041 ns, sized 37 cells up and swapped the
pins of 145, and ended at +0.358 ns by its own count; routed and extracted
again, the second pass read +0.041 ns. A move that reconnects a net (a pin
swap, a buffer, a clone) leaves that net without the extraction's
parasitics, and the resizer then judges it with no wire (``EST-0027``), so
the gain was never there. A trial of the stage with sizing alone
(``-sequence sizeup``), from the same routed database, ended at +0.056 ns on
its own count with 34 endpoints short of 0.45 ns and 39 cells sized: on a
routed database the stage can size cells, and that is not enough. The
margin has to be made at the tree stage, where the scaler's leaves can still
move and the resizer's estimate is its own.

Changes
-------

``flow/scripts/port_registers.tcl``
   The registers that a timed path joins to a port, found in the functional
   mode with ``find_timing_paths`` from every input but the clocks and to
   every output. It stops with an error if it finds none. On fd1520e's tree
   stage database it found 258, among them the four accumulator bits above.

``flow/scripts/useful_skew.tcl``
   The per-leaf useful skew takes the registers on port paths out of its
   groups, so they stay on their leaves.

``flow/scripts/gate_skew.tcl``
   A gate that clocks a register on a port path keeps a delay cell only while
   that register takes the clock at most 0.4 ns after the registers' mean
   arrival as it stood before the step (sign-off allows 0.5 ns; the mean
   rises as gates are delayed). The first trial below left such gates
   without a cell; the second, the head's form, gave them the cell that
   kept the budget.

``flow/scripts/post_cts.tcl``
   The scan chains are ordered by leaf before the useful skew rather than
   after it, since the order chooses each chain's last register, which is a
   register on a port path.

``CTS_SETUP_MARGIN``, ``USEFUL_SKEW_TARGET``, ``USEFUL_SKEW_MARGIN`` (``flow/config.mk``)
   The tree stage's setup repairs and its per-leaf useful skew took 0.05 ns;
   they become settings, at 0.45 ns for the trial.

``flow/scripts/repair.tcl``
   The repair stage sizes cells only (``-sequence sizeup``), in both passes,
   whenever setup is under ``REPAIR_SETUP_MARGIN``.

Trials at the tree stage
------------------------

The first trial took the changes above, but with the gate skew leaving every
gate that clocks a register on a port path, and with ``CTS_SETUP_MARGIN``, ``USEFUL_SKEW_TARGET`` and
``USEFUL_SKEW_MARGIN`` at 0.45 ns, ran from fd1520e's placement (the same
files, copied into a worktree of their own) through the tree stage on 6
threads (2,511 s). The gate skew found 256 registers on port paths and left
six gates that clock one of them: the four accumulator gates above, the
coefficient generator's inferred gate of 384 row registers and one gate of
24; it kept 60 delay cells. The per-leaf useful skew put 27 groups of
flip-flops behind delay cells in its two rounds (18 and 9 clock nets short of
0.45 ns), most of them the scaler's ``partial_i`` and ``partial_q`` bits, which
gained 0.5 to 0.6 ns each. Hold repair added 1,126 and 19 buffers (912 and 12
at fd1520e). The power estimate of the stage's database (``signoff run
signoff/iapetus_dfe.toml --only power -D variant=base -D stage=4_cts --out
build/signoff/cts_power``, which wrote the workload's activity and then
stopped at extraction, as a tree stage has no routed nets, then ``make
cts-power``) reads 76.0 mW, 21.0 mW of it in the clock tree (75.2 and 20.6
mW for release 1.1's tree stage, 75.8 and 20.9 mW for the gate skew trial).

Figures read on each tree stage database in an OpenSTA session of its own,
one corner at a time, placement parasitics, the functional constraints read
after the built tree (``scan_en`` and ``test_mode`` held at 0 for setup, free
for hold); port registers are those of ``port_registers.tcl``, and their
offset is their latest clock arrival against the mean of every register of
``clk``. The session is not in the repository; on fd1520e's database it
found the same four registers over 0.5 ns that sign-off found on the routed
one.

=====================================  ===========  ===========  ===========  ===========
Figure at the clock tree stage         Release 1.1  fd1520e      First trial  Second
                                                                              trial
=====================================  ===========  ===========  ===========  ===========
setup WNS, slow                        0.00 ns      -0.01 ns     -0.02 ns     +0.41 ns
setup endpoints under 0.45 ns, slow    not read     223          54           6
setup endpoints under 0.4 ns, slow     463          161          39           0
setup endpoints under 0.2 ns, slow     105          46           24           0
setup endpoints under 0, slow          0            1            6            0
hold endpoints under 0.02 ns, fast     not read     not read     9            0
hold endpoints under 0, fast           not read     not read     8            0
port registers, worst offset, slow     not read     0.599 ns     0.354 ns     0.360 ns
port registers over 0.5 ns, slow       not read     4            0            0
registers' mean clock arrival, slow    3.561 ns     3.711 ns     3.701 ns     3.707 ns
hold buffers (two repairs)             801, n.r.    912, 12      1,126, 19    740, 5
=====================================  ===========  ===========  ===========  ===========

The release 1.1 column is from ``2026-12-26-gate-skew-trial.rst`` (n.r.: not
read there). In the first trial the six endpoints under 0 are bits of
``g_accumulator[3]``, ``[21]`` and ``[23]``, whose gates the step left
because each clocks one chain's last register: those branches still ran
ahead of the registers that launch into them.

The second trial is the head's flow (e5fe013; the worktree differed from it
in comments only), from the same placement on 5 threads (1,844 s). Its gate
skew read the registers' mean arrival as 3.577 ns before the step and kept 65
delay cells; the six gates with a register on a port path took
``sg13g2_dlygate4sd1_1`` or ``sd2_1``, which brought the four accumulator
gates from -0.136 to -0.097 ns up to +0.063 to +0.163 ns and the coefficient
generator's gate from +0.347 to +0.468 ns. The per-leaf useful skew found 18
clock nets short of 0.45 ns in its first round and none in its second, and
hold repair needed 745 buffers, fewer than release 1.1's tree stage. The
stage's own report after its last step reads 0.00 ns (functional mode, its
two corners). Its power estimate, made as for the first trial, reads
75.96 mW, 20.96 mW of it in the clock tree, and the stage's netlist holds
1,438 delay cells (1,969 in the first trial, 1,341 at release 1.1's tree
stage) and 5,705 tie cells.

Routing of the second trial
---------------------------

The second trial's tree stage was routed in the same worktree on 12 threads:
global routing with its repair ended at -0.317 ns with 27 endpoints short on
the router's estimate (fd1520e: 81 after its repair), routing took 2,405 s
and the final stage 399 s. On the routed database before the repair stage,
``signoff run signoff/iapetus_dfe.toml --only slack,clocks -D variant=base
--out build/signoff/trial_final`` read:

========================================  ====================================
Figure (sign-off, before repair stage)     Second trial, routed
========================================  ====================================
setup, func, slow / typical / fast         +0.419 / +1.429 / +1.890 ns
setup, shift, slow                         +24.757 ns
hold, func and shift, fast                 -0.090 ns, 133 endpoints short
hold, slow / typical                       -0.050 / -0.049 ns
port skew, func, slow (at most 0.5)        0.326 ns
port skew, shift, slow (at most 1.2)       0.480 ns
clock-pin slew, typical (at most 150)      121.0 ps, at ``partial_i[2][32]``
``clocks``                                 PASS, 16 of 16
========================================  ====================================

Setup at the slow corner is above release 1.0's +0.395 ns before the repair
stage; hold is left to that stage, as in every run (fd1520e's routed base
read -0.096 ns on the stage's own extraction before it). The repair stage's
own extraction read +0.42 ns of setup and -0.09 ns of hold before its first
pass, which then added 667 hold buffers and sized 6 cells. The clock-pin
slew rose from 69 ps to 121 ps: the worst pin is a scaler register behind a
per-leaf useful-skew cell (``sg13g2_dlygate4sd3_1``), whose output is slower
than a leaf buffer's; it is within the 150 ps limit, but the margin is
smaller than release 1.1's.

The repair stage's first pass, routed and extracted again, read on its own
check (``repair/6_repair1_check.rpt``, the stage's extraction scaled to the
corners): setup +0.455 ns, hold +0.057 ns, no pin over its slew or
capacitance limit and no SRAM output over 0.9 of its limit; the second
pass had nothing to repair, and the stage took 1,597 s. Sign-off then read
the repaired database (``signoff run signoff/iapetus_dfe.toml --only
slack,clocks,electrical --out build/signoff/trial_repair``; ``SIGNOFF
PARTIAL``, 3 checks run, 3 passed):

========================================  ====================================
Figure (sign-off, repaired)                Second trial
========================================  ====================================
setup, func, slow / typical / fast         +0.455 / +1.427 / +1.889 ns
hold, fast, shift / func                   +0.058 / +0.068 ns
hold, typical / slow (func)                +0.114 / +0.191 ns
port skew, func, slow (at most 0.5)        0.324 ns
clock-pin slew, typical (at most 150)      121.0 ps
``slack``, ``clocks``, ``electrical``      PASS (42, 16 and 19 items)
========================================  ====================================

Both figures are above release 1.0's (+0.395 and +0.051 ns) and release
1.1's (+0.103 and +0.032 ns). The other checks (power, routing, DRC, LVS,
equivalence, the bench and the rest) were not run on the trial, and the ECO
rounds were not run on it.

What is open
------------

- The head's flow (e5fe013) has not been through ``make signoff`` or a
  release; its figures above are a trial's, from fd1520e's placement, not a
  run of record.
- Hold after the repair stage: +0.058 ns at sign-off, against the stage's
  margin of 0.07 ns; the stage's hold buffers are judged without wires when
  it places them.
- The clock-pin slew at the useful-skew cells (121 ps for 150) and the
  power (76.0 mW estimated at the tree stage, against 85 mW) have room, but
  less than release 1.1's.
- The ECO scripts were seen to apply unchanged on fd1520e's base, not on the
  head's.
