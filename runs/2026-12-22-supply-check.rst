Supply check
============

The CI flow (``make -f flow/flow.mk flow-ci``) on the one-lane RTL of commit
``40f8ded`` with early pipelining edits on top, synthesized with Booth
multipliers, reached global placement and passed its
constraint, macro and legality checks, but its supply check failed on both
nets:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (10.080um, 1345.460um) - (14.895um, 1345.900um), layer: Metal1.
   [WARNING PSM-0039] Unconnected instance _164234_/VDD at location (149.390um, 687.628um).
   [WARNING PSM-0039] message limit (1000) reached. This message will no longer print.
   [ERROR PSM-0069] Check connectivity failed on VDD.
   [ERROR PSM-0069] Check connectivity failed on VSS.

Every Metal1 rail and every Metal2 and Metal3 pad of the rail via stacks was
reported, although each rail has a stack up to TopMetal1 under every core
strap.

Diagnosis
---------

The stacks were complete: each of the 6,790 rail crossings of a net carried
one via on each cut layer from Via1 to TopVia1, and the core straps were the
net's block pins. The same core grid, built alone on this floorplan or on the
kit's small ``gcd`` example, passed (``PSM-0040 All shapes on net VDD are
connected``). Adding the grid of the macros in the rows kept it passing, while
adding the grid of the turned macros, even for the phase table alone, failed
it again.

The turned macros had TopMetal1 straps of their own, 20 um apart, with stacked
vias down to their Metal4 bars. Those straps met no core strap and were no
block pin, so each turned macro formed an island. ``check_power_grid`` judges a
net as one connected network. It started from the phase table's island, whose
straps are the westmost TopMetal1 shapes, and reported the rest of the net as
unconnected. Adding block pins on the islands' straps did not change the
verdict, because the net is still two networks inside the block.

Fix
---

The turned macros now hang on the core straps (``flow/scripts/pdn.tcl``). Their
macro grid holds only the Metal4 to TopMetal1 connection, so the core's
TopMetal1 straps run on over each turned macro and stacked vias drop to the
bars where they cross. Each turned macro is crossed by three core straps.

=====================================  ==================  ==================
Figure (per net)                       Own straps          Core straps
=====================================  ==================  ==================
``check_power_grid``, VDD and VSS      PSM-0069            PSM-0040
TopMetal1 shapes                       100                 41
stacks onto turned macros' bars        1,128               348
Metal4 to TopMetal1 stacks on a        60                  60
symbol bank, VDD
=====================================  ==================  ==================

The check was repeated on the global placement of this run with the new grid,
after legalization as in the CI flow, and passed on both nets. The CI checks on
the global placement of the pipelined RTL (commit ``ff431e7``) then passed in
both modes:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   pass every supply pin is connected to the grid
   ci: 0 failed

Not checked
-----------

Static IR drop with the sparser straps over the turned macros is not measured
yet. It is judged at sign-off, counted from the TopMetal1 pins.
