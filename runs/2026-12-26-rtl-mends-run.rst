Two RTL mends and the workload's new frame 0: make signoff at 2c10be1
=======================================================================

This record gives the faults that 925b98a mends, the testbench runs that show
them, and the run of ``make signoff SIGNOFF_ARGS=--record`` at 2c10be1 that
was to be release 1.2's run of record. The base failed sign-off's clock
checks, so ``make release`` was not run and release 1.1 (b9c1ee7) stays the
delivered release.

The faults
----------

``STATUS.OVERRUN`` was set from ``s_axis_sample_tvalid & frame_ready &
detect_busy`` in ``dfe_frame_loader.sv``. The sequencer raises ``copy_start``
and ``detect_busy`` in the same cycle, so in the cycle in which a frame's copy
began the flag saw the starting frame's own ``detect_busy`` while
``frame_ready`` still held that frame. A sample of the next frame offered in
that cycle set ``OVERRUN``, although it waited only for the list and the copy.
The mend leaves that cycle out (``& ~copy_start``).

The sequencer's row-time assertion let off a row only for
``lane_last_sweep && !buffer_free``. The first slot of a last-sweep row also
waits while the previous row still commits and the other buffer is still
being sent (``commit_busy ? !next_buffer_free : !buffer_free``), so a row held
that way was measured as if it had run free, and a stall shorter than a row
inside a last-sweep row made the assertion fail. The mend names that
condition ``output_hold``, uses it to hold the slot, and lets off a row only
while ``output_hold`` holds it in ``COMBINE_LOAD`` or ``COMBINE_WAIT``. Every
other row stays bound to 33P + 12 (17P + 12) cycles.

The runs that show them
-----------------------

Sign-off allows twelve bench runs (its ``design`` check failed on fourteen at
0907260: ``bench/runs: 14 runs (at most 12)``), so each new check runs as the
second part of an existing run, after a new power-up. ``registers`` then sends
frame 1 from the cycle after frame 0's one-word list and reads STATUS after
the copy, and ``backpressure`` then stalls the output once in every fourth row
for 1 cycle up to one cycle short of the row time, from the cycle after the
row's beat 3, on ``qam4_hard_1tap``, ``qam16_hard`` and ``qam4_soft``.

Both runs were built on 99bf863's RTL (release 1.1's) and on the mended RTL,
at one lane and at two (``BENCH_LANES=2``):

====================================  ==========================================  ===========
Run                                   99bf863's RTL                               Mended RTL
====================================  ==========================================  ===========
``registers``, one and two lanes      BENCH FAIL: ``after frame 0's copy held     BENCH PASS
                                      frame 1: STATUS reads 00000005, expected
                                      00000001``
``backpressure +seed=1``, both        ``dfe_sequencer.sv:622: Assertion failed``  BENCH PASS
``backpressure +seed=2 +long_stall``  ``dfe_sequencer.sv:622: Assertion failed``  BENCH PASS
====================================  ==========================================  ===========

The same checks as runs of their own (0907260, before they were folded in)
passed on both revisions' patched copies at one and two lanes, with the
revisions' benches and with the base bench. ``make bench`` and ``make
bench-two-lanes`` pass every run at 2c10be1; ``FIGURE frame_cycles_8tap`` reads
18,055 at one lane and 9,863 at two.

The workload case's new frame 0 has its eight taps at delay 0 and the Doppler
-1 tap last. ``model/gen_cases.py`` writes it, and ``make cases`` reproduces
all 109 files of ``tests/cases/``.

make signoff at 2c10be1
-----------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of 2c10be1
(``/work/rel26``, beside the locked copy) with ``build/`` linked to an empty
folder, from 19:26:47 UTC on 2026-12-26, every flow stage at 12 threads. An
earlier start at 0907260 was stopped in its clock tree stage when CI showed
the design check's run limit.

=================  =======  ===================================================
Stage              Seconds  Note
=================  =======  ===================================================
synth              106
floorplan          37
global_place       325
detail_place       213
cts                3,002    gate skew on 65 of 165 gates; 3 useful-skew cells
route              2,718    global route without overflow; 0 router violations
final              367
repair             2,772    setup +0.324 to +0.321 ns, 329 hold buffers
eco1_synth         96
signoff_base       1,437    own checks beside it, beside the ECO 1 round
eco1               2,640    351 cells added and moved
eco2_synth         135
signoff_eco1       1,756    beside the ECO 2 round
eco2               1,771    18 cells added and moved
signoff_eco2       1,743
=================  =======  ===================================================

It ended at 23:52:11 UTC, 4 h 25 min after it started, with
``signoff: FAIL in base/signoff eco1/scan-shift eco1/signoff eco2/scan-shift
eco2/signoff``.

The tree stage took 50 minutes, against 31 (at 5 threads) in the trial of
this flow from fd1520e's placement: its setup repair to the 0.45 ns target
found 355 endpoints under it, and the later pass after hold repair 463.

Verdicts (``build/signoff_logs/VARIANT/signoff.log``)::

   SIGNOFF FAIL iapetus_dfe (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL iapetus_dfe_eco1 (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL iapetus_dfe_eco2 (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record

The base failed ``clocks`` and passed every other check::

   fail port_skew/func/slow_1p08V_125C/clk: 0.5326 ns (at most 0.5), u_sequencer.combine_set_i[158]$_DFF_P_/CLK at 2.536, mean 3.068; 2 of 176 port registers over
   fail slew/func/typ_1p20V_25C: 163.82 ps (at most 150), g_lane[0].u_lane.partial_i[1][36]$_DFF_P_/CLK; 14 of 11534 pins over
   fail slew/shift/typ_1p20V_25C: 163.82 ps (at most 150), g_lane[0].u_lane.partial_i[1][36]$_DFF_P_/CLK; 14 of 11534 pins over

The own checks passed on the base: four-state on the synthesized and final
netlists, ``scan-shift`` (16 chains, 11,534 flip-flops, 13 of 13 memories held
disabled) and ``check-floorplan`` (8 of 8). ``eco1`` and ``eco2`` failed the
same clock items (0.5336 and 0.5337 ns, 163.82 ps), which they take over from
the base, and their own ``scan-shift`` failed (``eco2`` starts from ``eco1``)::

   scan-shift: netlist chain 12 forks after \u_soft_out.write_data[4]$_DFF_P_
   scan-shift: chain 12 BROKEN, shifts through 763 flip-flops, its netlist trace does not close

In ``eco1/6_final.v`` the round's buffer ``eco1_buffer_585``, on the output of
``u_soft_out.write_data[4]``, drives the scan inputs of both
``g_lane[0].u_lane.new_symbol[7]`` and ``g_lane[0].u_lane.old_i[3]``. Release
1.1's round passed this check with the same patch.

Causes
------

Clock slew. The 14 pins hang on two of the per-leaf useful-skew cells, both
``sg13g2_dlygate4sd3_1``: ``useful_skew_238682`` drives 8 clock pins of
``partial_i`` at 163.8 ps and ``useful_skew_838688`` 6 pins of ``partial_q``
at 161.7 ps (typical corner, sign-off's parasitics, read with OpenSTA on
``repair/6_final.odb``). ``useful_skew.tcl`` takes a delay cell for a whole
group of flip-flops without looking at the slew that the cell gives them.
The trial of this flow had one such cell at 121 ps.

Port skew. ``combine_set_i[158]`` and one more register of the combine row set
end scan chains and so drive ``scan_out``. They sit behind the RTL's combine
gate, which the gate skew leaves alone, and take the clock 0.533 ns before
the registers' mean at the slow corner. The gate skew put delay cells in front
of 65 of the 165 clock gates (4,680 accumulator registers and the 384 behind
one inferred gate, about 0.5 ns each), which raised the mean to 3.068 ns. The
step keeps a port register from falling more than 0.4 ns behind the mean
before the step, but not from being left ahead of the mean that the step
itself moves. The trial of this flow, from fd1520e's placement, had the port
registers within 0.326 ns.

Scan chain 12. The round's patch (``eco1_edits.txt``) puts the new flip-flop
``new_symbol[7]`` after ``write_data[4]`` and before ``old_i[3]``, as its log
says, and then connects both scan inputs to ``eco1_net_586``, the output of a
new buffer on ``write_data[4]``. ``buffer_fanout`` in ``eco_patch.py`` gives
each net over the fanout limit a buffer tree. Its list of old loads left out
only the pins that the patch's logic moves, not those of the scan links, so
``old_i[3]``'s scan input still counted on ``write_data[4]``'s full net, was
taken as the old load nearest the new ones onto the tree, and lost the edit
that joined it to ``new_symbol[7]``. The functional proof of the round holds
``scan_en`` at 0 and does not see scan links. The head counts every pin that
any edit connects as gone from its old net.

Timing. Setup and hold passed, but the setup stays under release 1.0's. The
tree stage's flow view read -0.06 ns at its end: its last hold repair, run
with the test inputs free, in which view setup already reads -6.67 ns on the
shift paths, put a ``sg13g2_dlygate4sd3_1`` (0.64 ns) on ``previous_i[0]``,
which launches the scaler path into ``scale_acc_i[35]``. The routed
extraction read +0.324 ns before the repair stage and +0.321 ns after it
(13 endpoints under its 0.45 ns target; sizing only). Sign-off read
+0.3207 ns.

Sign-off figures (``build/signoff/NAME/report.json``), beside release 1.1's
run of record:

==========================  =================  =================  ================  ================
Figure                      Release 1.1 base   2c10be1 base       2c10be1 ``eco1``  2c10be1 ``eco2``
==========================  =================  =================  ================  ================
setup, func, slow           +0.103 ns          +0.321 ns          +0.152 ns         +0.152 ns
setup, func, typical, fast  +1.551, +1.971 ns  +1.470, +1.937 ns  not read          not read
hold, fast                  +0.032 ns          +0.064 ns          +0.061 ns         +0.061 ns
port skew, worst            within 0.5 ns      0.533 ns           0.534 ns          0.534 ns
clock slew, typical         71.2 ps            163.8 ps           163.8 ps          163.8 ps
power                       74.513 mW          76.369 mW          76.650 mW         76.663 mW
clock, sequential           20.42, 32.33 mW    21.92, 32.41 mW    not read          not read
combinational, SRAMs        10.85, 10.91 mW    11.07, 10.97 mW    not read          not read
cell area                   1.424 mm2          1.435 mm2          1.443 mm2         1.444 mm2
IR drop, worst rail         0.077%             0.070%             not read          not read
ECO cells (``eco_cells``)   n/a                n/a                354               18
8-tap figure                15,547             18,055             18,055            18,055
==========================  =================  =================  ================  ================

The power is that of the new workload, whose frame 0 visits every tap-row, so
it does not compare one to one with release 1.1's.

Trial: clock pins at the repair stage
-------------------------------------

The repair stage now splits a delay cell that drives more than 4 clock pins
into clones on the same input net, and puts the first cell of
``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1`` that
brings a port register within 0.45 ns of the mean in front of its clock pin
(``flow/scripts/clock_pins.tcl``). The trial ran ``make repair`` at 6 threads
in a worktree whose ``build/`` was a copy of this run's, so that only the
repair stage ran again, from the same final database. Its first pass read::

   clock-pins: useful_skew_238682 drove 8 clock pins: useful_skew_238682_split_1 takes 4
   clock-pins: useful_skew_838688 drove 6 clock pins: useful_skew_838688_split_1 takes 3
   clock-pins: useful_skew_538685 drove 6 clock pins: useful_skew_538685_split_1 takes 3
   clock-pins: 257 port registers, mean arrival 3.222 ns, 2 more than 0.45 ns ahead
   clock-pins: u_sequencer.combine_set_i[158]$_DFF_P_/CLK from 2.663 to 2.881 ns behind sg13g2_dlygate4sd1_1 (port_pull_140233)
   clock-pins: u_sequencer.combine_set_i[181]$_DFF_P_/CLK from 2.665 to 2.881 ns behind sg13g2_dlygate4sd1_1 (port_pull_240234)

``signoff run --only slack,clocks,electrical`` on the trial's repaired
database passed all three:

=============================  ==============  ==============
Figure                         2c10be1 base    trial
=============================  ==============  ==============
clock slew, typical            163.8 ps        109.4 ps
port skew, func slow           0.533 ns        0.316 ns
setup, func slow               +0.321 ns       +0.229 ns
hold, fast                     +0.064 ns       +0.065 ns
=============================  ==============  ==============

The split cells drive lighter loads and so delay their flip-flops less, which
took 0.09 ns of setup. The trial's other checks, its ECO rounds and a repair
stage at 12 threads were not run.

What was not run or stays open
------------------------------

- ``make release``, the views and the own reports were not run, as the base
  did not pass.
- ``runs/signoff.csv`` as the run wrote it is not committed: it would record
  figures of databases that are not signed off.
- The repair stage's clock pin step (above) mends the clock slew and port
  skew on this layout but has not been through a run of record. The tree
  stage still chooses its useful-skew cells on the constraints' 0.5 ns slew
  and moves the mean without regard to the registers it leaves.
- The mended ``eco_patch.py`` ran one ECO 1 round (``make eco1`` at 10
  threads) on the repair stage trial's base: its patch joins
  ``new_symbol[7]`` to ``write_data[4]`` and ``old_i[3]`` to
  ``new_symbol[7]``'s output, the round added and moved 351 cells, and
  ``make scan-shift`` on its netlist passed (16 chains, 11,570 flip-flops,
  chain 12 with 764). That round's sign-off, an ECO 2 round after it and a run
  of record were not run.
- The base's setup (+0.321 ns) is still below release 1.0's +0.395 ns. Hold
  (+0.064 ns) is above release 1.0's +0.051 ns.
