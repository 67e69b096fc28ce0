Placement with setup repair
===========================

This run placed RTL commit ``ff431e7`` again, from a clean checkout of flow
commit ``4b89976`` (a separate work tree, so no uncommitted file took part).
The only change against the pipelined placement is a setup repair in the
functional mode after detailed placement (``flow/scripts/post_detail_place.tcl``).

Cause and fix
-------------

The pipelined placement missed by 3.41 ns, mostly in the ``sg13g2_buf_1``
fan-out trees that ``repair_design`` builds for the fanout limit of 8, because
ORFS runs no setup repair before the clock tree. A trial ``repair_timing
-setup`` on that database took 50 s and ended at +0.05 ns. The hook now runs it
with ``scan_en`` and ``test_mode`` held at 0, since the flow leaves them free
and their fan-out need not meet the core period, and then legalizes.

.. code-block:: text

   [INFO RSZ-0094] Found 378 endpoints with setup violations.
       final |   9 |  118 |   50 |   0 |  25 |  +0.0% |  0.052 |  -49.5 |  0.0 |  0 | g_lane\[0\].u_lane.comb_k2\[30\]$_DFF_P_/D
   [INFO RSZ-0059] Removed 9 buffers.
   [INFO RSZ-0040] Inserted 50 buffers.
   [INFO RSZ-0051] Resized 118 instances: 118 up, 0 up match, 0 down, 0 VT

Figures
-------

Timing read afterwards in a fresh session on ``3_place.odb`` with the sign-off
SDC of mode ``func`` (case analysis on), placement parasitics, ideal clocks:

.. code-block:: text

   CORNER slow
   wns max 0.00
   g_lane[0].u_lane.comb_k2[29]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.05    8.01    0.04 (MET)
   worst slack min -0.58
   CORNER fast
   wns max 0.00
   worst slack min -0.23

==========================  ===================  ===================
Figure                      Pipelined placement  With setup repair
==========================  ===================  ===================
WNS, slow, func (ns)        -3.41                +0.04
TNS, slow, func (ns)        -251.9               0
hold WNS, fast (ns)         -0.23                -0.23
hold WNS, slow (ns)         not read             -0.58
placed instances            82,196               82,237
cell area                   1.345 mm2            1.346 mm2
utilization                 47.4%                47.4%
global-route overflow       0                    0
==========================  ===================  ===================

The placed trial netlist now meets the bar of WNS no worse than -0.43 ns at the
slow corner. Hold is not repaired before the clock tree; the misses are the
macro input holds and short paths that the tree step is to fix with the early
macro clock tap and delay cells.

Not checked in this run: the ``shift`` mode's slack, the clock tree and
everything after it. The worst remaining paths (``comb_k2``, ``partial_q``,
``comb_r_sum``) sit within 0.1 ns of the limit, so the combine read path is the
first candidate for another register if later stages lose slack.

First clock-tree attempt
------------------------

A ``make cts`` on this placement was stopped during the repair after the tree.
The flow's own SDC leaves ``scan_en`` and ``test_mode`` free, so after the tree
the repair saw their fan-out (every scan enable pin and the macro enables) as
functional paths at the core period:

.. code-block:: text

   [INFO RSZ-0094] Found 11855 endpoints with setup violations.
       0* | ... |   -8.837 |  -76.8 | -32823.1 | 11855 | g_lane\[0\].u_lane.g_symbol_bank\[3\].u_bank.u_macro/A_MEN

The next run is to repair setup in ``post_cts.tcl`` with ``scan_en`` and
``test_mode`` held at 0, as after detailed placement, and to repair hold with
them free, so that the shift paths still get hold buffers.
