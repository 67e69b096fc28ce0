One-piece rebuild of the base design
====================================

This run is the first ``make signoff`` that went through in one piece: a fresh
clone of commit 2ba8800, ``build/`` linked to an empty folder under
``/var/cache``, every stage from synthesis to the repaired GDS, then the four
own checks beside the whole sign-off run. The flow is that of the rebuild in
``2026-12-23-rebuild.rst`` with the second repair pass mended (d9e909c) and the
thread count pinned at 12 (2ba8800). Nothing else ran on the machine during
synthesis and routing. A development ECO run and a timing-driven placement
trial shared it from the repair stage on.

Run
---

=================================  ===========  =======================================
Stage                              Wall time    Note
=================================  ===========  =======================================
synthesis                          66 s
floorplan                          22 s
global placement, scan stitching   147 s
repair and detailed placement      212 s
clock tree                         464 s        1,905 hold buffers
global and detailed routing        2,303 s      antenna round after routing
final report and GDS               292 s
repair stage                       2,907 s      first pass 32 min, second pass 16 min
sign-off and own checks            1,448 s      side by side
whole ``make signoff``             2 h 11 min   02:43 to 04:54 UTC
=================================  ===========  =======================================

Every stage ran on 12 threads on this machine (15 cores, 48 GB). The same flow
took about 5 h 25 min on 10 threads in the rebuild, with the load held near 15
by other work; detailed routing alone fell from 7,443 s to 2,303 s. The
results are identical to the rebuild's, figure for figure, because the flow
is deterministic and nothing in it changed but the thread count and the
second pass's mend.

The repair stage's first pass added 295 cells and resized 28, and its own
check left the same three capacitance pins as in the rebuild, so the second
pass ran. It sized three buffers up and left nothing:

.. code-block:: text

   repair-check: 3 pins over their capacitance limit
   repair-check: setup 0.088 ns, hold 0.042 ns, 0 timing misses
   flow: 3 capacitance or timing misses after pass 1, running pass 2
   [INFO FLW-0950] repair pass 2, 139 s: cells: 0 added, 3 resized, 0 moved, 0 removed
   flow: 0 capacitance or timing misses after pass 2, left to sign-off

Results
-------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 401 s
   PASS  lvs          12 of 12 items passed, 1410 s
   PASS  drc          3 of 3 items passed, 1437 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS iapetus_dfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: passed

The own checks all passed beside it: ``four-state``, ``four-state-final``,
``check-floorplan`` (8 of 8, 26 corners kept clear) and ``scan-shift`` (16
chains, 11,534 of 11,534 flip-flops, 13 of 13 SRAMs, 17 of 17 ports, 0
enabled).

========================================  ==================  ==================
Figure (sign-off)                         ``eco3``            one-piece run
========================================  ==================  ==================
setup, func, slow / typical / fast        +0.114 / +1.520 /   +0.088 / +1.414 /
                                          +1.975 ns           +1.910 ns
hold, fast / typical / slow               +0.050 / +0.092 /   +0.042 / +0.093 /
                                          +0.116 ns           +0.107 ns
electrical misses                         0                   0
drc (main rules), lvs                     0, pass             0, pass
flip-flops                                11,331              11,534
cells placed                              89,774              92,038
cell area                                 1.542 mm2           1.589 mm2
utilization, final                        51.1%               51.9%
power, workload                           102.9 mW            105.3 mW
IR drop VSS / VDD                         0.10% / 0.08%       0.083% / 0.076%
========================================  ==================  ==================

Worst paths
-----------

Setup is 26 ps and hold 8 ps below the three chained rounds of ``eco3``. The
worst setup paths were read on the first pass's database with its own
extraction at the slow corner. The 40 worst endpoints of ``clk`` lie in three
groups, all between +0.088 and +0.17 ns: the waiting list of the tap table
(``u_tap_table.wait_doppler``, ``wait_gain_i``, ``wait_gain_q``,
``wait_delay``), the row coefficients (``u_coef_gen.row_coef_i``) and the top
bits of the accumulators (``g_accumulator[k].stored_q[29]``). The worst one:

.. code-block:: text

   Startpoint: u_tap_table.wait_count[1]$_DFFE_PN0P_
   Endpoint: u_tap_table.wait_doppler[8]$_DFFE_PP_
       2.860   clock network delay (propagated)
     8 0.048 0.255 0.304  3.521 v fanout16838/X (sg13g2_buf_1)
     4 0.118 0.313 0.337  4.303 v fanout14501/X (sg13g2_buf_2)
     4 0.046 0.243 0.379  4.688 v fanout14500/X (sg13g2_buf_1)
     8 0.115 0.307 0.417  5.107 v fanout14499/X (sg13g2_buf_2)
     8 0.095 0.254 0.418  5.531 v fanout14498/X (sg13g2_buf_2)
     ...
     8 0.065 0.414 0.465 10.467 ^ fanout13802/X (sg13g2_buf_1)
                         10.750   data arrival time
       2.588   clock network delay (propagated), capture
                          0.088   slack (MET)

The path is the append and swap select of the tap list's odd-even sort
(``wait_count`` compared with each index, then the swap enables). Each
select drives every bit of two list entries, so the kit's fanout limit of 8
gives each of four selects in series a tree of three or four small buffers,
about 4.4 ns of the path, and the launching register's clock arrives 0.27 ns
after the capturing one's. The repair stage sized three cells and stopped at
+0.098 ns (``RSZ-0062``), and placement is not timing-driven
(``GPL_TIMING_DRIVEN = 0``), so the select trees spread over the tap table.
A trial with timing-driven placement on the same commit reached +0.067 ns
after the clock tree's repair, against -0.113 ns here, with 1,376 hold buffers
against 1,905; its routed result is in the run table once it has one.

Hold is 8 ps under the 0.05 ns margin that the repair stage aims at: its
buffers are judged before they are routed, and the second pass leaves a met
check alone.

Record and release runs
-----------------------

On the same database, ``signoff run signoff/iapetus_dfe.toml --record`` then
wrote ``runs/signoff.csv``, which came out byte for byte as committed, since
every figure equals the rebuild's. The release bars were applied after it
(``--release``, out ``build/signoff/release``):

.. code-block:: text

   SIGNOFF PASS iapetus_dfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS iapetus_dfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The two runs took about 27 and 29 minutes beside the development runs.
