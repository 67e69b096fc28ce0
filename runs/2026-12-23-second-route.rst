Second routed design: names kept, scan hold cells
=================================================

This run rebuilt RTL ``ff431e7`` from synthesis with flow commit ``3dc4392``
in a clean work tree: synthesis keeps the state encodings and array entry
names (``2026-12-23-rtl-names.rst``), and the tree step gives each scan input
below the hold margin a delay cell of its own (``flow/scripts/scan_hold.tcl``).
It ran to GDS on 6 threads, and sign-off was run on it without ``drc`` and
``lvs``, whose deck had not yet finished on the first GDS, and without the
function checks, whose RTL and bench are those of the first run.

Flow
----

.. code-block:: text

   [INFO FLW-0921] Scan hold: 1117 delay cells on scan inputs.
   [INFO RSZ-0032] Inserted 847 hold buffers.
   [INFO FLW-0910] Added 1012 diodes at the SRAM edges.
   Total          3118077        679628           21.80%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 6372864 um
   [INFO DRT-0199]   Number of violations = 19433.
   ...
   [INFO DRT-0199]   Number of violations = 0.

After the tree, setup read -0.20 ns on one endpoint (``m_axis_soft_tready``
into ``u_soft_out.frame_done_pulse``, a long wire after the input gate) against
-0.39 ns on 55 in the first run, and the repair after global routing closed it
at global-route parasitics. Detailed routing reached 0 violations, and three
rounds of antenna repair ended at 0. Global routing took 15 min and detailed
routing 2 h 01 min on 6 threads,
beside the first run's sign-off.

Sign-off, without drc, lvs and the function checks
--------------------------------------------------

========================  ==============================  ==============================
Check                     First route                     This run
========================  ==============================  ==============================
size, structure, equiv    pass                            pass
crossings, gatesim        pass                            pass
placement, macros, grid   pass                            pass
antenna, parasitics       pass                            pass
corners                   pass                            pass
setup, func, slow         -0.074 ns, 20 endpoints         -0.138 ns, 8 endpoints
                                                          (``u_tap_table.wait_gain_i``)
hold, slow                -0.032 ns, 2 endpoints          -0.087 ns, 22 endpoints
hold, fast                -0.044 ns, 70 endpoints         -0.059 ns, 142 endpoints
slew, slow                31 pins, worst 3.288 ns         31 pins, worst 3.099 ns
capacitance, slow         19 pins, worst 428.8 fF         18 pins, worst 458.4 fF
fanout                    ``clkbuf_0_pclk`` 16            ``clkbuf_0_pclk`` 16
utilization, routed       51%                             51%
========================  ==============================  ==============================

Of the checks that the table leaves out, ``rtl`` passed (every item but the
pending row, which still named the first route; 284 of 37,665 compare points
rest on random cycles), and ``ir``, ``routing``, ``power`` (102.9 mW),
``clocks``, ``sdc``, ``constrained`` and ``exceptions`` passed. ``goals``
could not run, because its figure comes from the bench, which this run left
out. The own checks passed on the final netlist: ``make scan-shift`` (16
chains, 11,331 of 11,331 flip-flops) and ``make four-state-final``.

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 835 s
           fail pending/*: nothing fails under the pending row iapetus_dfe:rtl: remove the row
           note: not a full proof: 284 of 37665 compare points rest on 20000 random cycles
   figures: synth_cells=1.2402e+05 die_area_um2=5.439e+06 core_area_um2=5.3363e+06 cell_area_um2=1.5346e+06
            wire_length_um=4.8967e+06 power_mw=102.88 period_ns=8.696 setup_slack_ns=-0.13785 hold_slack_ns=-0.086907

Diagnosis
---------

The scan hold cells did not carry through routing: they were sized at the tree
step with placement parasitics, and the hold misses after routing are again
scan inputs (``SCD``) fed from a neighbour's ``Q``, now at slow as well as
fast. The setup misses moved to the tap table's gain registers. Neither change
of this run touched slew, capacitance or the ``pclk`` root, so those misses
stay as they were. All of them are for the repair stage on the routed
database (``make eco``), which was started on this run's database.
