Two-lane trial placement
========================

This was the first placement of the full RTL, built with two symbol lanes
(``LANES`` = 2) from the working tree on top of commit ``bfea3f4``. The flow ran
to the placed database with the trial core of 2,966 by 1,977 um, sized for 46%
from this netlist.

Results
-------

Synthesis with ``ABC_AREA`` = 1 at the slow corner gave far more logic than
the plan's 33,000 cells and 5,000 flip-flops:

.. code-block:: text

   number instances in verilog is 183021
   [INFO RSZ-0026] Removed 94698 buffers.
   Scan replace: 11174 scan flip-flops
   Instance count before 102343, after 112533
   Design area 2800254 um^2 48% utilization.

==================================  ==========
Figure                              Value
==================================  ==========
logic cells without ABC buffers     87,800
flip-flops                          11,069
cell area after scan replacement    1.52 mm2
cell area after repair              1.62 mm2
core                                5.86 mm2
utilization                         47.8%
==================================  ==========

Timing was read at ``slow_1p08V_125C`` in mode ``func`` with placement
parasitics, ideal clocks, 260 ps setup uncertainty and 5% derates:

.. code-block:: text

   wns max -8.39
   tns max -17488.13

The worst groups were all inside the lanes. The shift of the scaled value into
the change registers (``shifted_q`` to ``g_change[*].stored``, 576 endpoints)
had about 55 logic levels and 16.4 ns of delay. The column select into the
combining accumulators (``comb_column_q`` to ``g_accumulator[*].stored_i`` and
``stored_q``, about 2,260 endpoints) missed by 7.3 to 7.7 ns. Hold at
``fast_1p32V_m40C`` read -0.24 ns before any hold repair. Global routing on the
placed database found no overflow (Metal2 45%, Metal3 44%).

Diagnosis and what followed
---------------------------

Flip-flops by unit showed where the area went: lane accumulators 2,304, soft
output row buffers 1,536, other lane registers 1,417, coefficient generator
1,200, change registers 1,152, tap table 1,092 and sequencer 1,018. At two lanes
the block is about 2.6 times the planned size. The lane count was set to one,
which the requirements accept after trial synthesis, and synthesis moved to
Booth multipliers (``SYNTH_OPERATIONS_ARGS``). The lane arithmetic was left for
a later RTL change, because a -8.4 ns miss is a pipelining problem and not one
that placement or repair can close.

Not checked
-----------

No timing repair, clock tree or routing was run. The floorplan check passed
(7 of 7) and the early sign-off run passed its sdc, constrained and exceptions
items in both modes, with a design description that the repository did not
hold yet.
