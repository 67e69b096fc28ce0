First routed design and whole sign-off run
==========================================

This run routed the clock-tree database of ``2026-12-23-clock-tree.rst`` (RTL
``ff431e7``, flow commit ``13f04fa`` for the routing stage), streamed the GDS
and ran ``signoff run signoff/iapetus_dfe.toml`` whole, in both modes at the
slow, typical and fast corners. It is the first complete pass, made to show
every class of miss rather than to close.

Routing
-------

Global routing ran with the layer adjustments of
``flow/scripts/global_route_layers.tcl`` (0.65 on Metal2, 0.5 on Metal3, 0.15
above), 1,012 diodes beside the SRAM pins (``flow/scripts/macro_diodes.tcl``)
and the flow's repairs with the test inputs held at 0. It ended with no
overflow, and the repair took setup from -0.904 to -0.056 ns at global-route
parasitics.

.. code-block:: text

   Metal2          377625        170998           45.28%             0 /  0 /  0
   Metal3          661339        295458           44.68%             0 /  0 /  0
   Metal4          933259        132232           14.17%             0 /  0 /  0
   Metal5         1145854         90419            7.89%             0 /  0 /  0
   Total          3118077        689107           22.10%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 6457176 um
          0* | ... | -0.904 | -102.7 | -177.2 | 790 | g_lane\[0\].u_lane.g_accumulator\[17\].stored_q\[33\]$_DFF_P_/D
       final | ... | -0.056 |  -67.4 |   -0.7 |  24 | u_coef_gen.row_coef_q\[58\]$_DFFE_PP_/D
   [INFO GRT-0012] Found 211 antenna violations.
   [INFO GRT-0012] Found 0 antenna violations.

Detailed routing converged from 20,215 violations after the first pass to 0
after six stubborn-tile passes. Antenna repair after detailed routing then
found 60 and 8 violations in two rounds, each followed by a detailed route,
and ended at 0. Global routing took 18 minutes and the routing stage 1 h 40 min
on 8 threads.

Sign-off
--------

========================  ===============================================================
Check                     Result on this database
========================  ===============================================================
lock, design, size        pass
bench, coverage, mutants  pass (four mutants survive, listed in ``tb/README.rst``)
gatesim                   pass, synthesized and final netlists
structure, crossings      pass
equiv                     pass (final against synthesized netlist)
rtl                       fail: 3,101 registers and 215 SRAM inputs differ, from names
                          that synthesis moved (``2026-12-23-rtl-names.rst``)
placement, macros, grid   pass
routing, antenna          pass
parasitics, corners       pass
clocks, sdc, constrained  pass
exceptions                pass
power, ir                 pass
lvs                       pass (SRAMs as the kit's black boxes)
electrical                fail: slew on 31 pins (worst 3.288 ns against 2.507, slow),
                          capacitance on 19 pins (worst 428.8 fF against 300 on
                          ``u_frame_loader.g_bank[2].u_bank.read_data[17]``), fanout 16
                          on the ``pclk`` tree's root buffer (at most 8), SRAM input slew
                          0.572 ns against the typical Liberty's 0.476 ns
slack                     fail: setup -0.074 ns (func, slow, 20 endpoints, TNS -0.65 ns);
                          hold -0.032 ns (slow), -0.011 ns (typical), -0.044 ns (fast,
                          70 endpoints, most of them scan inputs), the same in shift
========================  ===============================================================

The kit's DRC deck, which sign-off runs in parts, was still running when this
record was written. Of its parts, the wells part found two ``NW.b1`` markers,
one at the south-west corner of ``g_lane[0].u_lane.g_symbol_bank[2]`` (x 2,646
to 2,648 um, y 1,134 um) and one at the north-west corner of
``g_symbol_bank[3]`` (y 1,618 um), both turned a quarter (R270) on the east
edge. The front-end, back-end and four further parts found nothing. Two parts
had run for 2 h 20 min without an end.

Diagnosis and next fixes
------------------------

* The setup misses are the accumulator adders behind the hold delay cell that
  the tree step put on ``product_q``'s output (see the clock-tree record).
  The following run gives scan inputs their own delay cells and keeps the
  names through synthesis; its tree step left one endpoint at -0.20 ns
  instead of 55 at -0.39 ns.
* The hold misses that remain are scan inputs whose delay cell came from the
  flow's general repair, and SRAM read registers.
* Slew and capacitance: long nets from the SRAM wrapper registers, which
  equal-register merging shares between banks, and from
  ``a_write_data_q``. The repair after global routing saw them, but they grow
  in detailed routing. An ECO with ``repair_design`` on the routed database is
  the next step, with a maximum transition on the SRAM inputs for the typical
  corner, which the flow does not load.
* The two ``NW.b1`` markers sit where standard-cell wells meet the corners of
  the turned SRAMs. A placement blockage a few microns wide along those
  corners, or a wider halo on the turned macros, is the likely fix.
* The ``pclk`` tree's root drives 16 leaf buffers. The tree builder's cluster
  size binds the leaves only; the root needs splitting in the same ECO.
