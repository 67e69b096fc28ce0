Register names through synthesis
================================

``signoff run signoff/iapetus_dfe.toml --only structure,equiv,rtl -D
stage=3_place`` was run on the placed database of the clock-tree run (RTL
``ff431e7``). Structure passed once the unread inputs of the interface were
listed, and equiv (final netlist against the synthesized one) passed. The RTL
comparison failed:

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 698 s
           fail registers: 3101 of 11183 registers' next states differ from the RTL:
             g_residual[0].u_bank.a_address_q[0], ... and 3096 more
           fail macros: 215 of 2396 macro inputs differ from the RTL:
             u_frame_loader.g_bank[3].u_bank.u_macro/A_ADDR[0], ... and 210 more
           note: 849 registers of the RTL have no partner: u_frame_loader.g_bank[3].u_bank.address_q[0],
             u_soft_out.g_buffer[0].row_data[22][0], u_regs.timer_start_index[0], ... and 844 more
           note: 498 registers of the final netlist have no partner: _227698_, _227699_, ... and 493 more

Cause
-----

The netlist was current: synthesis of the same RTL in a fresh clone gave a
byte-identical ``1_2_yosys.v``, and the check on ``1_synth.odb`` gave the same
figures. ORFS renames flip-flops after their RTL wires, but two earlier steps
inside ``synth`` had already moved the names.

* Memory widening (``OPT_MEM_WIDEN``) turned 11 register arrays that are read
  several entries at once into wide words, for example
  ``Widening base width of memory u_soft_out.g_buffer[0].row_data ... by
  factor 2``. Netlist ``row_data[k]`` then held RTL entry ``2k``, and the check
  paired it with RTL entry ``k``.
* FSM extraction recoded ``setup_state`` (one-hot), ``combine_state``,
  ``frame_state`` and ``u_regs.state``, and left the six flip-flops of
  ``u_coef_gen.lead`` unnamed (``_227698_`` to ``_227703_``).

The registers reported as different are consequences of the mispaired ones:
wrong pairs feed wrong inputs forward into the crossbar, the residual banks
and the coefficient path. The 215 SRAM inputs come from wrapper registers that
equal-register merging joined, which the check pairs once the array names are
right.

Fix
---

``SYNTH_ARGS = -nofsm`` keeps the state encodings, and
``flow/scripts/synth_names.tcl`` (``memory_collect`` and ``memory_map`` before
flattening, through ``SYNTH_CANONICALIZE_TCL``) maps every array entry to
flip-flops under its own name. Each variant was synthesized and checked on its
own ``1_synth.odb``:

=====================  ==================================  ==============
Variant                registers                           SRAM inputs
=====================  ==================================  ==============
flow as it was         3,101 of 11,183 differ              215 differ
``-nofsm`` only        2,597 differ                        216 differ
array mapping only     94 differ (``u_coef_gen.lead``)     pass
both                   pass, 11,545 of 11,829 proved       pass
=====================  ==================================  ==============

With both, the check passed on a synthesized and on a placed database of the
new netlist. 284 compare points (the multiplier registers ``can_k1`` to
``can_k3``, ``comb_k1`` to ``comb_k3`` and ``partial_*``) rest on 64 random
runs of 20,000 cycles, with no difference.

==========================  ===========  ===========
Figure                      Before       After
==========================  ===========  ===========
Yosys cells                 125,533      124,033
cells without ABC buffers   60,030       59,288
flip-flops                  11,347       11,331
placed instances            82,237       81,542
placed WNS, slow, func      +0.04 ns     +0.05 ns
==========================  ===========  ===========

Not done: the old netlist itself was never proved equal to the RTL, only
explained. Equal-register merging still joins the SRAM wrappers' input
registers across banks (one ``g_bank[0].u_bank.address_q`` set drives all four
receive banks), which lengthens those nets; it is not a check failure.
