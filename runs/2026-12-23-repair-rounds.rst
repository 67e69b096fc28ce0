Repair rounds two and three
===========================

The repair stage of ``2026-12-23-repair-eco.rst`` left setup 0.145 ns short on
5 endpoints and 4 pins over their capacitance limit, and the first GDS had two
``NW.b1`` markers. The repairs are now flow stages after ``make final``
(``flow/flow.mk``): ``eco`` repairs the base route, ``eco2`` repairs ``eco``'s
database and ``eco3`` repairs ``eco2``'s, each in a variant of its own, on 8
threads. Sign-off judges ``eco3`` by default.

Well spacing at the SRAM corners
--------------------------------

The kit's main DRC rules on ``eco``'s GDS (``signoff run --only drc -D
variant=eco``, 22 minutes with the extra rules left out) found the same two
markers and nothing else:

.. code-block:: text

   fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions
   (different net) is 1.8 um' at (2646.82, 1617.62), (2646.82, 1134.29)

The SRAMs' column control, along the pin edge, sits in an n-well that reaches
0.225 um past the outline over the whole edge. The floorplan keeps cells out of
the pin channel but not out of the rows that pass the ends of the pin edge.
Those rows stop 2.1 um from the macro, and a cell's n-well reaches 0.24 um past
the cell, so an antenna diode in the last site stood 1.635 um from the SRAM's
well. ``eco_well_keepout.tcl`` puts a hard placement blockage in the quadrant
outside each end of every pin edge (2.4 um across the rows, 3.0 um along them)
and lets the round's legalization move the 13 cells that stood there. Whole
sign-off on ``eco2``: ``drc`` passes, 590 rules, 0 markers.

Setup and capacitance
---------------------

Each round now reads its source's own ``6_final.spef`` with the capacitance
unit at 1.12 (slow) and 0.88 (fast), which is exactly what sign-off reads, so
the round starts from sign-off's figures (``eco2``: -0.15 ns, TNS -0.39 ns, the
same 4 pins). The 5 setup misses came from two ``sg13g2_buf_1`` fanout buffers
that the first round had put after ``param_inv[2]`` and ``param_inv[5]``, each
driving 8 loads and 163 to 176 fF at a slew of 1.1 ns. With the extracted
parasitics, ``repair_timing`` sized them up, and setup ended at +0.116 ns.

``repair_design`` left 3 of the 4 pins over, because it judges a net by its own
estimate. ``u_frame_loader.g_bank[3]``'s ``A_DOUT[18]`` drove 220 um of wire to
its buffer (76 fF against the SRAM's 64 fF). ``eco_cap_edits.tcl`` now takes
every pin still over its limit with the extracted parasitics: a cell is sized
up one step, and an SRAM output's buffer and diode move to the outer edge of
the pin channel in front of the pin.

.. code-block:: text

   [INFO FLW-0970] 3 pins over their capacitance limit
   [INFO FLW-0973] ...g_bank[3].u_bank.u_macro/A_DOUT[18]: wire17291 (sg13g2_buf_4) moved to 706.49 1658.66
   [INFO FLW-0976] wire22602/X: wire22602 sized from sg13g2_buf_1 to sg13g2_buf_2
   [INFO FLW-0976] ...g_bank[0].u_bank.read_data[16]$_DFF_P_/Q: ... sized from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
   [INFO FLW-0950] eco, 356 s: cells: 19 added, 6 resized, 15 moved, 0 removed

Sign-off on ``eco2`` then left one pin: ``fanout23025/X``, a ``buf_1`` that
this round's ``repair_design`` had added on a 1.2 mm net (343.9 fF against 300
at slow). The resizer judges a net that it adds by wire load, with no wire. The
third round therefore skips ``repair_design`` (``ECO_REPAIR_DESIGN=0``) and
runs the capacitance edits alone:

.. code-block:: text

   [INFO FLW-0970] 1 pins over their capacitance limit
   [INFO FLW-0976] fanout23025/X: fanout23025 sized from sg13g2_buf_1 to sg13g2_buf_2
   [INFO FLW-0950] eco, 227 s: cells: 0 added, 1 resized, 0 moved, 0 removed

Results
-------

==============================  ==================  ==================  ==================
Figure (sign-off)               ``eco``             ``eco2``            ``eco3``
==============================  ==================  ==================  ==================
setup, func, slow               -0.145 ns           +0.116 ns           +0.114 ns
hold, worst corner and mode     +0.048 ns           +0.050 ns           +0.050 ns
capacitance                     4 pins over         1 pin over          0 pins over
drc (main rules)                2 ``NW.b1``         0                   0
lvs                             pass                pass                pass
cells placed                    89,753              89,774              89,774
stage time, 8 threads           67 min              38 min              about 30 min
==============================  ==================  ==================  ==================

The whole sign-off run on ``eco3`` (``signoff run signoff/iapetus_dfe.toml
--record``, 38 minutes) ended in SIGNOFF PASS with 29 checks passed and no
pending row, and wrote ``runs/signoff.csv``. ``make scan-shift`` (16 chains,
11,331 of 11,331 flip-flops, 13 of 13 SRAMs with their enables held low) and
``make four-state-final`` passed on its netlist.

The rounds ``eco`` and ``eco2`` were made before the last edits of
``eco_repair.tcl`` (the hook that sources a round's edits, and the switch
``ECO_REPAIR_DESIGN``), which are inactive in those rounds, so their cached
databases were kept. To check that, both rounds were run again from commit
569a18a into a separate work folder on 8 threads; their ``6_final.v`` and
``6_final.def`` equal the cached ones line for line, dates aside.
