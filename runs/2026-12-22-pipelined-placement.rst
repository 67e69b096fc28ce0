Pipelined placement
===================

This run placed the re-pipelined RTL of commit ``ff431e7`` (lane, sequencer,
crossbar and coefficient paths split for 8.696 ns). The top-level testbench
passed 12 of 12 runs on that RTL before the run, with
``FIGURE frame_cycles_8tap 15547``. The flow carried three changes: the
supply grid of the supply check record, the routing layer adjustments moved
from the floorplan to global routing, and a core re-derived from the new
netlist.

Core size
---------

.. code-block:: text

   number instances in verilog is 125533
   [INFO RSZ-0042] Inserted 11557 tie sg13g2_tiehi instances.
   [INFO RSZ-0026] Removed 65500 buffers.
   Scan replace: 11347 scan flip-flops
   Design area 2453093 um^2 49% utilization.

The netlist after scan replacement holds 1.271 mm2 of cells beside 1.182 mm2
of macros. At 46% the core takes 5.333 mm2, which is 2,829.12 by 1,886.22 um on
the site and row grid (5.336 mm2, 1.5 to 1). The derivation stands in the
floorplan section of ``flow/config.mk``.

=======================================  ==============  ==============
Figure                                   One lane        Pipelined
=======================================  ==============  ==============
cells from Yosys, macros included        110,204         125,533
ABC buffers removed                      57,511          65,500
logic cells without ABC buffers          52,680          60,020
flip-flops                               10,002          11,347
clock gates                              not counted     68
placed instances                         73,552          82,196
cell area after repair                   1.20 mm2        1.345 mm2
core                                     5.02 mm2        5.336 mm2
utilization                              47.5%           47.4%
=======================================  ==============  ==============

Timing
------

Timing was read at ``slow_1p08V_125C`` in mode ``func`` with placement
parasitics, ideal clocks, 260 ps setup uncertainty and 5% derates. No setup
repair runs before the clock tree.

.. code-block:: text

   wns max -3.41
   tns max -251.87
   worst slack min -0.23     (fast_1p32V_m40C, before hold repair)

======  =========  ====================================================================
Slack   Endpoints  Path group
======  =========  ====================================================================
-3.41   14         ``u_xbar_read.comb_bank_q`` to ``comb_r_sum``
-3.10   16         ``u_xbar_read.comb_bank_q`` to ``comb_r_difference``
-2.49   8          ``u_coef_gen.pick_tap`` to ``u_coef_gen.fetch_phase``
-2.38   32         ``u_soft_out.beat`` to ``u_soft_out.stage_data``
-1.72   10         ``u_tap_table.wait_count`` to ``u_tap_table.wait_doppler``
-1.71   32         ``u_tap_table.wait_count`` to ``u_tap_table.wait_gain_q``
-1.49   17         ``comb_c_difference`` to ``comb_k1``
-1.34   20         ``comb_r_sum`` to ``comb_k3``
-0.84   9          ``param_inv`` to ``partial_q``
-0.79   48         ``delta_q`` to ``g_change[*].stored``
-0.59   9          ``u_coef_gen.row_inside_count`` to ``u_coef_gen.row_inv``
======  =========  ====================================================================

The pipelining removed the long arithmetic: the worst miss fell from -9.75 to
-3.41 ns and TNS from -16,307 to -252 ns. The miss that is left is mostly the
fan-out trees that ``repair_design`` builds from ``sg13g2_buf_1`` for the
library's fanout limit of 8. On the worst path of each group they take 4.3 to
6.8 ns, for example eight of them (4.3 ns) behind ``comb_bank_q``. With every
such buffer swapped for ``sg13g2_buf_4`` in a scratch session, without
legalization, WNS became -1.32 ns and TNS -9.8 ns. Only two groups still
missed then: the residual read mux followed by a 17-bit ripple add into
``comb_r_sum`` and ``comb_r_difference`` (-1.32 to -0.30 ns), and ``delta_q``
to ``g_change[*].stored`` (-0.21 ns). The first needs a register between the
crossbar's mux and the adder, or the adder on its own cycle, which is an RTL
change.

Routing estimate
----------------

Global routing on the placed database, with the adjustments of 0.65, 0.5, 0.15
and 0.15 on Metal2 to Metal5, found no overflow:

.. code-block:: text

   Metal2          377625        164744           43.63%             0 /  0 /  0
   Metal3          661339        282925           42.78%             0 /  0 /  0
   Metal4          933259        113629           12.18%             0 /  0 /  0
   Metal5         1145854         67580            5.90%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 5939128 um

The placer now reads the full track capacity. Its first congestion estimate
hardly moved (1.13 weighted, against 1.15 on the one-lane netlist with the
adjustments read at the floorplan), and its cell inflation stayed under 0.3%,
so the adjustments had not been distorting placement much. They belong to
global routing all the same, and the placer ended at 1.034 instead of 1.079.

Checks
------

=============================================  ===========================================
Check                                          Result
=============================================  ===========================================
CI checks on the global placement, ``func``    0 failed, supply check passed on both nets
CI checks on the global placement, ``shift``   0 failed
floorplan check on the placed database         7 passed, 0 failed
early sign-off on the placed database          SIGNOFF PARTIAL: lock, constrained,
                                               exceptions and sdc passed
=============================================  ===========================================

Stage times at ``NUM_CORES`` = 8 were 2.1 minutes for Yosys, 1.5 minutes for
the floorplan and grid, 6.7 minutes for global placement (20 routability
iterations), 5.7 minutes for ``repair_design`` and 4.1 minutes for detailed
placement. ``make place`` took 18.5 minutes from the floorplan on.

Not checked
-----------

WNS misses the placement target of -0.43 ns. The -1.32 ns estimate rests on a
crude resizing without legalization and is not a repair result. No setup or
hold repair, clock tree or routing was run, and static IR drop was not
measured.
