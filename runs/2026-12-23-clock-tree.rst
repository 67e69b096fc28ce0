Clock tree with the early SRAM tap
==================================

This run built the clock tree on the placed database of
``2026-12-22-placement-repair.rst`` (RTL ``ff431e7``), with flow commit
``862684b``. The first attempt of the day before was stopped in its repair,
because it repaired setup with ``scan_en`` and ``test_mode`` free.

Changes
-------

* ``CTS_BUF_DISTANCE`` went from 100 to 200 um. At 100 the register tree was
  19 to 20 buffers deep across the 2.8 mm core, which multiplies the 5% derate
  on the part of the tree that two registers do not share. At 200 it is 12 to
  13 deep.
* ``flow/scripts/macro_clock_tap.tcl`` moves each SRAM's clock pins to a
  buffer of its own, fed from the tree net that leaves it about 0.7 ns ahead
  of the registers (review finding R9). It walks up the SRAM's branch of the
  tree and moves further up while the long wire to the tap still makes the
  SRAM late.
* ``flow/scripts/post_cts.tcl`` reads the SDC again after the tree, repairs
  setup with the test inputs held at 0, and repairs hold with them free.

.. code-block:: text

   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0100]  Leaf buffers 1010
   [INFO CTS-0102]  Path depth 12 - 13
   [INFO FLW-0902] Early tap: mean register arrival 3.199 ns over 11261 registers, tap target 2.379 ns.
   [INFO RSZ-0094] Found 55 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1829 endpoints with hold violations.
           0 |  0 |    0 |  0 | +0.0% | -0.416 | -100.532 | g_residual[2].u_bank.u_macro/A_DIN[21]
       final |  0 | 1605 |  0 | +1.0% |  0.050 |    0.000 | u_sequencer.cancel_set_i[129]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1605 hold buffers.

The SRAM clock pins arrive 0.48 to 0.80 ns ahead of the registers' mean
(slow corner, placement parasitics). The spread comes from SRAMs that share a
tap net and from legalization of the tap buffers.

Diagnosis
---------

Read afterwards on ``4_cts.odb`` in mode ``func`` (test inputs at 0, slow
corner, placement parasitics), setup misses by 0.39 ns (TNS -8.13 ns) on the
accumulator adders. The worst path starts with a ``sg13g2_dlygate4sd3_1`` of
0.65 to 0.76 ns that hold repair placed on the launching flip-flop's output,
where the short path that needed it shares the net with the long one. Many of
the 1,829 hold misses were scan inputs (``SCD``) next to their chain
predecessor.

A second try (``flow/scripts/scan_hold.tcl``, not yet in the main flow) gives
each scan input below the hold margin a delay cell of its own beside its
flip-flop before the general hold repair. On the same tree it added 1,106
such cells, and the general repair then needed 810 buffers instead of 1,605.
Setup improved only from -0.39 to -0.35 ns, because the worst path's delay
cell serves a functional hold path (``product_q`` into the accumulators).

==============================  ==================  ===================
Figure                          Tree, flow repair   With scan_hold.tcl
==============================  ==================  ===================
setup WNS, slow, func (ns)      -0.39               -0.35
setup TNS, slow, func (ns)      -8.13               -5.94
worst hold slack, flow view     0.02                0.02
hold buffers                    1,605               810 + 1,106 on SCD
utilization                     50%                 not read
run time                        21 min              23 min
==============================  ==================  ===================

Routing started from the first column's database, since the repair after
global routing is expected to recover the remaining setup misses.
