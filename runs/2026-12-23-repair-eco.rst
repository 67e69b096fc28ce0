Repair stage on the second routed design
========================================

``make eco`` (``flow/scripts/eco_repair.tcl``, commit ``12d2a7b``) ran on the
routed database of ``2026-12-23-second-route.rst``, with the parasitics of
that run's sign-off for each corner, on 8 threads. Sign-off was then run on
the repaired database with ``-D variant=eco``, for the checks that a repair
can move: placement, routing, antenna, parasitics, electrical, slack, equiv
and structure.

.. code-block:: text

   [INFO FLW-0950] eco, 210 s: clkbuf_0_pclk drove 16 sinks: clkbuf_0_pclk_split_1 takes 8
   [INFO RSZ-0038] Inserted 87 buffers in 86 nets.
   [INFO RSZ-0032] Inserted 382 hold buffers.
   [INFO FLW-0950] eco, 431 s: cells: 470 added, 19 resized, 0 moved, 0 removed
   [INFO FLW-0950] eco, 438 s: wires removed from 1010 nets
   [INFO FLW-0950] eco, 1646 s: detailed routing done
   [INFO FLW-0950] eco, 1668 s: antenna check 1: 7 nets
   [INFO FLW-0950] eco, 2885 s: antenna check 2: 1 nets
   [INFO FLW-0950] eco, 3943 s: antenna check 3: 0 nets

Detailed routing of the touched nets took 20 minutes, and each of the two
antenna rounds that followed another 20, so the stage took 67 minutes.

=============================  =============================  ============================
Figure                         Second route                   After the repair stage
=============================  =============================  ============================
setup, func, slow              -0.138 ns, 8 endpoints         -0.145 ns, 5 endpoints
setup TNS, func, slow          -0.95 ns                       -0.39 ns
hold, every mode and corner    -0.087 ns slow, -0.059 fast    +0.048 ns, no miss
slew                           31 pins over (slow)            none
capacitance                    18 pins over (slow)            4 pins over (slow), 2 (typ)
fanout                         ``clkbuf_0_pclk`` 16           none
routing, antenna               pass                           pass
placement, parasitics          pass                           pass
equiv, structure               pass                           pass
cell area                      1.5346 mm2                     1.5417 mm2
=============================  =============================  ============================

The capacitance misses left are ``fanout22570/X`` (357.1 fF against 300) and
an SRAM output, ``u_frame_loader.g_bank[3].u_bank.u_macro/A_DOUT[18]`` (76.3
fF against the SRAM's 64 fF). The setup misses are in the lane's multiplier
(``param_inv`` into ``partial_q``). Both need a second round of the same stage,
with a margin on setup and the SRAM outputs' own limit in view.

A second sign-off run on the repaired database then passed gatesim, rtl,
crossings, macros, grid, power (102.9 mW), ir, corners, clocks, sdc,
constrained and exceptions. Not run on it: drc, whose deck had not finished
on the first GDS after more than three hours, and the function checks, whose
RTL and bench are unchanged. lvs passed on its GDS (12 of 12 items, 1,594 s).
