One-lane trial placement
========================

The second placement used the one-lane RTL of commit ``40f8ded`` with the core
re-derived from its trial netlist: 2,745.6 by 1,829.52 um (5.02 mm2) for 46%.

Results
-------

.. code-block:: text

   number instances in verilog is 110204
   [INFO RSZ-0026] Removed 57511 buffers.
   Scan replace: 10002 scan flip-flops
   Instance count before 65174, after 73552
   Design area 2385499 um^2 47% utilization.
   wns max -9.75
   tns max -16306.96

==================================  ==================  ==================
Figure                              Two lanes           One lane
==================================  ==================  ==================
logic cells without ABC buffers     87,800              52,700
flip-flops                          11,069              10,002
placed instances                    112,533             73,552
core                                5.86 mm2            5.02 mm2
utilization                         47.8%               47.5%
WNS, slow corner, ``func``          -8.39 ns            -9.75 ns
TNS                                 -17,488 ns          -16,307 ns
hold WNS, fast corner               -0.24 ns            -0.24 ns
global-route overflow               0                   0
==================================  ==================  ==================

The stage times at ``NUM_CORES`` = 8 were 1.6 minutes for Yosys, 1 minute for
the floorplan and grid, 4.5 minutes for global placement with scan stitching
and spares, 5.5 minutes for ``repair_design`` and 3.7 minutes for detailed
placement.

Diagnosis and what followed
---------------------------

Halving the lanes cut the logic by 40% but made the worst path longer, because
one lane now selects among 32 accumulator columns instead of 16. The worst
groups were:

======  =========  =====================================================================
Slack   Endpoints  Path group
======  =========  =====================================================================
-9.75   1,081      ``comb_column_q`` to ``g_accumulator[*].stored_i``
-9.44   1,150      ``comb_column_q`` to ``g_accumulator[*].stored_q``
-9.25   33         ``comb_column_q`` to ``scale_acc_i``
-7.77   21         ``comb_r_difference`` to ``product_q``
-7.73   38         ``param_inv`` to ``partial_high_i``
-6.22   288        ``shifted_q`` to ``g_change[*].stored``
-5.44   11         ``u_coef_gen.setup_state`` to ``u_coef_gen.fetch_phase``
-4.57   2          ``u_sequencer.combine_index`` to ``u_sequencer.combine_state``
-4.17   48         ``u_soft_out.beat`` to ``m_axis_soft_tdata``
======  =========  =====================================================================

The column select fans out through a tree of ``sg13g2_buf_1`` to every
accumulator and then runs a 36-bit carry chain, 16 ns in all. The scaler's
multiply and shift and the coefficient generator's phase fetch also take more
than a cycle. These paths were handed back to the RTL, which adds pipeline
stages to the lane (a one-hot accumulator select among them) and splits the
coefficient generator's adders.

Not checked
-----------

No timing repair, clock tree or routing was run. The supply check of the CI
flow failed on this database (see the record of the supply check).
