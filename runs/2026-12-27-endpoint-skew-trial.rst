Useful skew at the worst endpoints after routing: a repair stage trial
======================================================================

This record gives the cause of the base's setup margin after release 1.1 and
a trial of the repair stage step ``flow/scripts/endpoint_skew.tcl``, which
is in the head after b8c78c1. The trial is not a run of record: release 1.2's
run of record at b8c78c1 does not hold the step.

The paths
---------

Sign-off's slack check on the repair stage trial of 9364c3f (the clock pin
step, rerun on 2c10be1's final database; ``2026-12-26-rtl-mends-run.rst``)
read +0.229 ns of setup at the slow corner, with 8 endpoints under +0.395 ns
and 13 under the repair stage's 0.45 ns target. Every one of the 13 is a
partial sum of the lane (``g_lane[0].u_lane.partial_i`` and ``partial_q``),
reached from ``scale_acc_i`` (54 cells on the worst path). Read in
OpenSTA on that database with sign-off's slow and fast parasitics (3 threads,
``find_timing_paths``, each pin's ``slack_max`` and ``slack_min``), the
paths that these registers launch had 5.38 to 6.08 ns to spare, and hold
into them was 0.25 to 0.66 ns. The worst, ``partial_i[1][34]``, takes its
clock from a clone of a useful-skew ``sg13g2_dlygate4sd3_1`` that the clock
pin step made: with 4 clock pins in place of 8 the clone is faster, and that
endpoint fell from +0.332 ns (2c10be1's sign-off) to +0.229 ns. At 2c10be1
the same partial sums were the worst endpoints too (+0.321 ns).

Sizing after routing did not move the worst endpoint in either run: +0.324
to +0.321 ns at 2c10be1, and +0.200 to +0.197 ns in the first pass of the
trial below.

The step
--------

After the setup repair by sizing, with the functional case analysis, each
register endpoint under the setup margin (0.45 ns) gets a cell of its own in
front of its clock pin: the first of ``sg13g2_buf_1``,
``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1`` that brings it to the
margin, or else the one that gains it the most, as long as the paths that it
launches keep the setup margin and hold into it keeps the hold margin
(0.07 ns). Where no cell qualifies, the register goes back to its leaf.
Registers on port paths are left alone. In the second pass a cell of the
first may give way to a longer one of the list. Hold on the scan inputs is
left to the hold repair that follows, which runs with the test inputs free.

In these sessions the resizer's running worst slack (``worst_slack -max``)
read -12.6 ns after the cells were tried, while a search of every path and
every data pin read nothing under +0.43 ns. The stage's log therefore reads
the worst path by ``find_timing_paths``.

The trial
---------

``make repair`` in a clone of the head with the step, at 3 threads, from
2c10be1's final database, which is the same to the byte as b8c78c1's
(``6_final.odb``, same checksum). Pass 1 ran a first version of the script,
which had no second-pass branch and looked a register up by its database name
where it connects one back to its leaf; neither part was reached in pass 1,
where no cell of the step existed yet and every cell tried was kept. Pass 2
was run again with the committed script (``make repair-pass2``).

==============================  ===================  ===================
Figure                          Pass 1               Pass 2
==============================  ===================  ===================
endpoints under 0.45 ns         8                    7
cells kept                      8                    7 (2 of them longer
                                                     cells in place of
                                                     pass 1's)
cells added, resized            378, 7               5, 6
own check: setup, hold          +0.282, +0.066 ns    +0.458, +0.057 ns
minutes                         57                   29
==============================  ===================  ===================

The final netlist holds 13 cells of the step: 5 ``sg13g2_buf_1``, 5
``sg13g2_dlygate4sd1_1`` and 3 ``sg13g2_dlygate4sd2_1``. One endpoint,
``partial_i[2][38]``, had 0.083 ns of hold and got no cell.

``signoff run signoff/iapetus_dfe.toml -j 3 --only slack,clocks,electrical``
on the result::

   PASS  electrical   19 of 19 items passed, 283 s
   PASS  slack        42 of 42 items passed, 284 s
   PASS  clocks       16 of 16 items passed, 644 s
   figures: period_ns=8.696 setup_slack_ns=0.45816 hold_slack_ns=0.056852

Setup at the slow corner +0.458 ns (typical +1.470, fast +1.937), hold
+0.057 ns at the fast corner (typical +0.108, slow +0.176), worst clock pin
slew 104.9 ps, port skew 0.317 ns.

Not run
-------

No full sign-off, no ECO round and no run of record were made with the step;
its effect on power, on the revisions' rounds and on their ``frozen`` check is
not known. The trial ran at 3 threads; a run at 12 threads may place and route
the cells differently.
