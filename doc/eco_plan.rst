Iapetus-DFE ECO plan
====================

Two functional changes are made after netlist freeze, each as a script on a
routed database. The ECO 1 script runs on the routed database of the base, and
the ECO 2 script on the routed database that the ECO 1 script leaves, so the
``eco2`` netlist holds both changes. The build has one symbol lane
(``LANES`` = 1), so each change is made once. The clock tree and the macros stay as they are, at
most 400 cells are added or moved for each change, and a new flip-flop joins an
existing clock leaf and the scan chain of its clock. The behaviour of each
revision is given in the specification (section "Late changes") and the
interface document (section "Revisions"). This plan gives the RTL change of
each revision and what its script must do on the netlist.

The RTL changes are the patches in ``eco/eco1`` and ``eco/eco2``, applied to a
copy of the frozen RTL by ``make eco-copy VARIANT=eco1`` (or ``eco2``, which
applies both). Register names below are those of the RTL. Synthesis keeps them
as instance names with a suffix (``g_lane[0].u_lane.old_i[3]$_SDFF_PN0_``),
so a script finds each object by its RTL name. The figures for the routed
database come from read-only OpenROAD queries of the base's database after its
third repair round (``build/flow/results/ihp-sg13g2/iapetus_dfe/eco3/6_final.odb``,
a repair round and no functional change), with the slow corner's Liberty and
the extracted parasitics. The ECO 2 figures must be taken again from the ECO 1
database before the ECO 2 script is written, and each change keeps its own
count against the 400-cell bar.

ECO 1: damped soft refresh
--------------------------

RTL change
~~~~~~~~~~

The change sits in the refresh stage of ``dfe_lane``, the stage in which
``scale_valid_q[5]`` is high for a column, and in the stage that reads the
change buffer for the cancellation. The refresh stage already holds every value
that the change needs in registers:

.. list-table::
   :header-rows: 1

   * - Register
     - Content at the refresh stage
     - Use
   * - ``old_i``, ``old_q``
     - ``x_old`` of the column, read one stage earlier, zero in the first
       sweep
     - base of the damped symbol
   * - ``param_sweep``
     - 1 in the second sweep, latched when the row's last slot reaches the
       accumulate stage and held until the row's last symbol is written
     - damping enable
   * - ``u_sequencer.frame_soft`` (the lane's ``soft_mode``)
     - refresh type, sampled at frame start
     - damping enable
   * - ``delta_i``, ``delta_q``
     - scaled change, as in the base
     - unchanged

The base forms ``new`` (the slicer output) and ``change = new - x_old`` (9 bits)
from these registers, and writes ``change`` into the change buffer entry of the
column (``g_change[k].stored``, k = 0 to 31, behind one clock gate each). The
cancellation reads an entry nine or more cycles later into ``dx_word``. The
revision adds, for each of I and Q:

- ``damp = frame_soft & param_sweep``,
- bit 18 of every change buffer entry, written with ``damp`` beside the change,
  which stays whole in bits 0 to 17,
- ``applied = damped ? trunc(change / 2) : change`` where the cancellation
  reads the entry, in front of ``dx_word``, with ``damped`` the entry's bit
  18: module ``dfe_change_half`` halves the read change and
  ``dfe_change_read`` selects, so that ``damped``, which comes through the
  read multiplexer as late as the change, is the select of one multiplexer
  at the end (a round in which synthesis folded it into the halving's carry
  missed setup at ``dx_word`` by 0.204 ns),
- ``written = damp ? (new + x_old + r) >>> 1 : new``, which drives
  ``new_symbol``, the register of the symbol bank's write data, with ``r = 1``
  when ``new < x_old``. Module ``dfe_midpoint`` forms it with one adder whose
  carry in is ``r``, and takes ``r`` from ``x_old`` and the sign of
  ``delta`` rather than from ``new``: in a soft refresh ``new`` is
  ``x_old + delta`` clamped to ``[-L, L]`` (L = 96 at 16-QAM, 32 at 4-QAM),
  so ``new < x_old`` exactly when ``x_old > L``, or ``x_old > -L`` and
  ``delta < 0``. ``r`` is then ready long before ``new``, and only the adder
  stands between ``new`` and the written symbol; it is written as a
  parallel-prefix (Kogge-Stone) adder, four levels of carry logic deep, since
  a ripple adder's nine carries took 2.6 ns after ``new`` in a routed trial.
  An earlier form compared
  ``new`` with ``x_old``; the patch took the subtractor's sign for that
  comparison, the latest net of the stage, and the rounding ran as a carry
  after it (-1.394 ns at ``new_symbol``,
  ``runs/2026-12-24-eco1-read-side.rst``).

The cancellation therefore subtracts ``trunc(change / 2)`` for an entry whose
refresh was damped and the whole change for any other entry, whatever sweep or
refresh type holds when the entry is read. A first version halved the change
before the change buffer; it missed setup by 1.35 ns at the buffer's registers,
whose path from the subtractor had 0.4 ns of slack and a 0.66 ns buffer tree
behind it (``runs/2026-12-24-eco1-timing.rst``). The read of the buffer has
about 2.5 ns of slack in the base.

``written`` equals ``x_old + applied``: the midpoint of ``new`` and ``x_old``
is rounded down when the symbol rises and up when it falls, which is toward
``x_old`` in both cases. ``make eco-midpoint-proof`` (in CI) proves, with
Yosys's SAT solver, that the written symbol of ``dfe_midpoint`` equals
``x_old + trunc((new - x_old) / 2)`` in a damped refresh and ``new`` otherwise,
for every value of ``delta``, ``x_old``, the modulation, the refresh type,
the sweep flag and the zero-row flag, with ``new`` formed by copies of the
base's saturation and slicer functions; the same proof must fail on a copy of
``dfe_midpoint`` without the second term of ``r``. The soft value
``soft_data`` (``z``) keeps its base definition and is not damped, so in the
second sweep the soft output and the symbol bank hold different values (at
4-QAM, ``x_old`` = 32 and ``z`` = -10 write the symbol 11 and send -10).

The enables are stable for the whole refresh of a row. Only the columns of a
row's last slot enter the scaler, in the cycle after ``param_sweep`` is latched
for that row, and each reaches the refresh stage five cycles later. The next
row latches its parameters no earlier than nine cycles after this row's last
request, and by then its last column has been written. The base already depends
on this window, because ``param_sweep`` selects ``x_old`` one stage before the
refresh. ``frame_soft`` is sampled at frame start, and a frame starts only
after the previous frame's last cancellation is written, so a frame of the
other refresh type cannot overlap a damped row.

So the cancellation subtracts exactly the change that is written to the symbol
bank. Every register that the change drives (``new_symbol``, ``soft_data``,
``u_soft_out.write_data``, the symbol banks' input registers and ``dx_word``)
is a plain D flip-flop in the netlist (suffix ``$_DFF_P_``) with no synchronous
reset or enable in front of its D pin. The new bit 18 of each entry is enabled
through the entry's clock gate, which stays as it is. ``trunc(change / 2)`` is
formed as ``(change + change[8]) >>> 1``, with the sign carried up bit by bit:
an odd negative change is moved up by one before the arithmetic shift, and an
even one is not changed by the carry.

Rounding
~~~~~~~~

``change`` lies in -2L to +2L (L = 32 at 4-QAM, 96 at 16-QAM), so
``applied`` lies in -L to +L and ``written`` between ``x_old`` and the base's
symbol. Nothing can overflow the 8-bit symbol or the 9-bit change.

.. list-table::
   :header-rows: 1

   * - ``change``
     - Bits
     - ``change[8] & change[0]``
     - ``applied``
     - Case
   * - 3
     - 0 0000 0011
     - 0
     - 1 (0 0000 0001)
     - odd positive
   * - -3
     - 1 1111 1101
     - 1
     - -1 (1 1111 1111)
     - odd negative
   * - -1
     - 1 1111 1111
     - 1
     - 0 (0 0000 0000)
     - sign bit clears
   * - 1
     - 0 0000 0001
     - 0
     - 0
     - odd positive
   * - 192 (2L at 16-QAM)
     - 0 1100 0000
     - 0
     - 96 (0 0110 0000)
     - upper limit
   * - -192 (-2L at 16-QAM)
     - 1 0100 0000
     - 0
     - -96 (1 1010 0000)
     - lower limit
   * - -191
     - 1 0100 0001
     - 1
     - -95 (1 1010 0001)
     - odd, next to the limit
   * - 64 (2L at 4-QAM)
     - 0 0100 0000
     - 0
     - 32 (0 0010 0000)
     - upper limit
   * - -63
     - 1 1100 0001
     - 1
     - -31 (1 1110 0001)
     - odd, next to the limit

With ``x_old`` = 96 and a soft estimate of -96, ``change`` is -192 and the
symbol written is 96 - 96 = 0. With ``x_old`` = 31 and -32 at 4-QAM, ``change``
is -63 and the symbol is 31 - 31 = 0. These cases are in the model's self-test.

Netlist change
~~~~~~~~~~~~~~

The change buffer's registers and their trees stay as they are. The new logic
sits at three places: the 32 new flip-flops of bit 18 with the buffer tree of
``damp``, the read of bit 18 and the halving between the buffer's read
multiplexer and ``dx_word``, and the two midpoints with the damping
multiplexers in front of ``new_symbol``. The script reconnects the D pins of ``dx_word`` and
``new_symbol`` to the new logic. The revision's synthesis keeps
``dfe_change_half``, ``dfe_change_read`` and ``dfe_midpoint`` as blocks of their own
(``keep_hierarchy``), so that the read multiplexer's output and the symbols
``new`` stay single nets that the patch starts from. ``dfe_change_read``
(one multiplexer a bit) is mapped again from its RTL for the fewest cells;
``dfe_change_half``, whose ANDs of the low bits are written whole so that they
map to trees, and ``dfe_midpoint`` keep the flow's mapping, since both stand
behind late nets; the netlist is then flattened
(``flow/scripts/eco_flatten.tcl``). Synthesis merges the added logic with the
logic around it otherwise, and the patch then copies the whole read multiplexer
(540 gates in a trial) or the slicer.

Registers merged by synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the base the sign of a symbol always equals the sign of its soft value,
because slicing and clamping keep the sign. Synthesis therefore merged the
sign registers of the two paths, and ECO 1 breaks that equality (``x_old`` =
32 and a soft value of -40 write the symbol 0 at 4-QAM). The symbol banks'
input registers were also merged across the four banks and with the soft
output's write register. The netlist holds, for the two sign bits:

.. list-table::
   :header-rows: 1

   * - RTL register
     - Netlist flip-flop that holds it
     - Also holds
   * - ``new_symbol[7]``
     - ``soft_data[11]``
     - the I sign of the soft value
   * - write data register of symbol banks 0 to 3, bit 7
     - ``u_soft_out.write_data[11]``
     - the soft output's write data, bit 11
   * - ``soft_data[23]``
     - ``new_symbol[15]``
     - the Q sign of the symbol
   * - ``u_soft_out.write_data[23]``
     - ``g_symbol_bank[0].u_bank.write_data_q[15]``
     - bit 15 of the banks' write data

ECO 1 therefore adds four flip-flops to split these pairs. A new
``new_symbol[7]`` takes ``written_i[7]``, and a new bank register behind it
takes over the bank branches of the tree of ``u_soft_out.write_data[11]``
(``fanout16791`` and ``fanout16793``, which reach pin ``A_DIN[7]`` of all four
banks). A new ``soft_data[23]`` takes the present D net of ``new_symbol[15]``
(the soft value's Q sign), and a new ``u_soft_out.write_data[23]`` behind it
takes over the soft-output branches of the tree of ``write_data_q[15]``.
``new_symbol[15]`` is then driven by ``written_q[7]``. The script finds these
pairs by tracing back from the symbol macros' ``A_DIN`` pins and from the soft
output's row buffers, not by name alone, since the names are those of
whichever register synthesis kept.

Timing
~~~~~~

The base's path from the subtractor into the change buffer has 0.4 ns of
slack, and the subtractor's sign arrives last, at about 9.7 ns of the slow
corner with the clock's latency, with a buffer tree of 0.66 ns behind it. A
halving in front of the buffer depends on the sign in every bit and cannot fit
there (the first netlist missed by 1.35 ns). At the read, the buffer's
multiplexer output reaches ``dx_word`` at up to 8.34 ns, so the halving's
carry and the selection of bit 18 fit in the 2.5 ns left. The written symbol's
path starts at ``new`` (about 8.3 ns) and must reach ``new_symbol`` by about
10.6 ns. In the routed base, ``new`` arrives at about 7.6 to 8.0 ns and
``new_symbol`` has about 3.0 ns of slack (slow corner, sign-off's
parasitics). ``dfe_midpoint`` therefore takes nothing from the subtractor:
its rounding bit comes from ``x_old`` and ``delta``'s sign, and ``new`` passes
one prefix adder and the damping multiplexer. The patch script places the new
``new_symbol`` flip-flops beside the registers that feed them rather than
beside the SRAMs that their outputs reach, and weighs each net once when it
places the new gates, so that the damping enable, which also reaches the 32
new change-buffer flip-flops, does not draw the multiplexers away from the
slicer (the first routed trial of this form had the multiplexer of
``new_symbol[15]`` 660 um from its flip-flop and 500 um from ``new``).

Cells
~~~~~

The patch's count comes from the round itself (``eco1_figures.txt``); the
round prints a count over 400, and the revision's sign-off goal judges it. The round
of ``make signoff`` at 1bdcb30 added 322 cells and moved 6 (328; sign-off
counts 331): 36 new flip-flops (bit 18 of the 32 entries and the four that
split merged sign registers, below), the halving and the select at the read,
the two midpoints with their damping multiplexers, 16 buffers for nets over
the fanout limit, one tie cell, and the cells that its sizing after routing
resized and legalization moved. The new flip-flops take the tie cells of the
database's own flip-flops within 40 um where those have room under the
fanout limit. Antenna diodes are counted apart, as sign-off counts them (565
in that round).

``make eco-cells`` synthesizes the kept blocks alone for reference.

Clock and scan
~~~~~~~~~~~~~~

Each of the four new flip-flops joins the scan chain right after the
flip-flop that it is split from, so the chain order and the clock domain stay
those of the pair. Three of those flip-flops sit on full leaves, so the new
ones use the nearest leaves with room:

.. list-table::
   :header-rows: 1

   * - New flip-flop
     - Split from (leaf, sinks)
     - Clock leaf of the new one (sinks before)
   * - ``new_symbol[7]``
     - ``soft_data[11]`` (``clknet_leaf_685_clk_regs``, 7)
     - ``clknet_leaf_685_clk_regs`` (7)
   * - bank write data bit 7
     - ``u_soft_out.write_data[11]`` (``clknet_leaf_689_clk_regs``, 8)
     - ``clknet_leaf_723_clk_regs`` (3)
   * - ``soft_data[23]``
     - ``new_symbol[15]`` (``clknet_leaf_721_clk_regs``, 8)
     - ``clknet_leaf_722_clk_regs`` (7)
   * - ``u_soft_out.write_data[23]``
     - ``write_data_q[15]`` (``clknet_leaf_721_clk_regs``, 8)
     - ``clknet_leaf_723_clk_regs`` (4)

All four leaves lie within 60 um of the refresh stage (the leaves of the
round of ``make signoff`` are named in its log, since the script finds them
by query). Bit 18 of each entry is clocked by the entry's own gated clock:
the script puts it on a leaf of that clock gate's tree with room under the
fanout limit, and into the scan chain of ``clk`` next to its nearest
neighbour, so the chains grow by 36 flip-flops. Every flip-flop without
reset in the netlist has a tie cell on ``RESET_B``; the new ones share the
database's tie cells nearby. Each new flip-flop takes its partner's scan-enable net when that
net has fewer than 8 sinks, or else the nearest scan-enable buffer with room.
A new buffer off the scan-enable tree is counted above where neither exists.

ECO 2: cancellation saturation flag
-----------------------------------

RTL change
~~~~~~~~~~

The lane already forms ``write_saturated``, the OR of the two clamp flags of
``subtract_term``, registered beside ``can_write_data``, and
``can_saturated = can_write_valid & write_saturated``. The top already ORs the
lanes' flags into ``cancel_saturated``. ECO 2 connects ``cancel_saturated`` to
``dfe_regs`` and adds there:

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Next value
   * - ``u_regs.saturated``
     - ``clk``
     - core reset (``rst_n`` through ``dfe_reset_sync``), asynchronous, to 0
     - ``(saturated & ~clear) | cancel_saturated``

with ``clear = register_write & (address == 3) & wdata[8]`` and STATUS bit 8
read as ``saturated``. A set in the cycle of a clear wins, as for the other
flags.

Because nothing read ``write_saturated`` in the base, synthesis removed it and
its clamp logic. The clamp is folded into ``can_write_data``: its flip-flops
are synchronous set and reset types before mapping, and the clamp condition is
an unnamed net in their D logic. The script therefore rebuilds
``write_saturated`` from registers rather than tracing that net:

- ``write_saturated``, new flip-flop, D is ``clamp(can_r_q[3][15:0],
  rounded_i) | clamp(can_r_q[3][31:16], rounded_q)``,
- ``clamp(r, t)`` is 1 when the 20-bit difference ``r - t`` lies outside the
  16-bit range, that is when its bits 19 to 15 are not all equal. It needs the
  borrow out of bit 14 (a 15-bit borrow chain) and the top five bits.

``can_write_valid`` has no flip-flop of its own in the netlist. Synthesis
merged the lane's valid pipeline with the write crossbar's and renumbered the
merged flip-flops. ``can_write_valid`` is ``can_valid`` delayed by eight
cycles (``can_valid_q[6]`` and one more register), in the same cycle as
``can_write_data`` and ``write_saturated``, which are both formed from
``can_r_q[3]`` and ``rounded``. In the netlist the chain runs from
``can_valid_q[3]`` (four cycles) through flip-flops named
``u_xbar_write.write_valid_q[4]`` (five), ``[3]`` (six) and ``[2]`` (seven) to
``[1]`` (eight), so ``write_valid_q[1]`` holds ``can_write_valid``. The
crossbar's RTL numbering is different (its stage 7, the one that the lane's
assertion names), so the script finds the flip-flop by counting eight
register stages from ``can_valid``, not by name. The set term is the AND of
that flip-flop and ``write_saturated``, placed beside ``write_saturated``.

The read path changes only ``bridge_rdata[8]``. In the base its D logic gives
0 for every register read, because bit 8 reads 0 at every address, so the script
ORs in ``(state == ACCESS) & ~write & (address == 3) & saturated``. The state
encoding is ACCESS = 1. The clear uses the same decode with ``write`` and
``wdata[8]``. The bridge stays in ACCESS for exactly one core cycle of each
transfer (it leaves for TABLE, ACKED or IDLE in the next cycle), and that is
the cycle in which ``bridge_rdata`` loads and ``register_write`` is high, so
both terms act once. A write of 1 to bit 8 that is cut by an APB reset clears
the flag if and only if the core side saw its request before the reset, as for
every register write (interface document, section "Resets").

Registers that the flow duplicated
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow gives each SRAM a register set of its own
(``scripts/macro_inputs.tcl``), so several flip-flops of the database hold one
function: the B-port address registers of residual banks 2 and 3, for one,
with the write crossbar's ``write_address_q[1]`` reading those of bank 2.
The revision's synthesis merges such registers again and may keep the other
name, so that ``write_address_q[1]`` seems to read bank 3's registers. A
patch that follows the names rewires the crossbar to bank 3's registers,
600 um away, and the slew at bank 3's ``B_ADDR[6]`` broke its limit (1.323 ns
against 0.5952 ns at fe3c788). The patch script therefore counts flip-flops
of the database that take the same clock, data and reset as one leaf, found
again until the groups settle, and takes a group apart as soon as one of its
members is a changed endpoint. An endpoint that reads another member of its
group is then unchanged, and a copied gate that needs a group's value takes
the nearest member. On the ECO 2 start database of fe3c788 this left one
changed endpoint (``bridge_rdata[8]``) where there were ten; the ECO 2 round
of ``make signoff`` at 1bdcb30 then added 17 cells, and sign-off found no pin
over a slew, capacitance or fanout limit.

Timing of the set path
~~~~~~~~~~~~~~~~~~~~~~

Every path of the change is a single-cycle path on ``clk``, and no new path
crosses between the clocks.

.. list-table::
   :header-rows: 1

   * - Path
     - Distance
     - Budget
   * - ``can_r_q[3]`` and ``rounded_i`` to ``write_saturated`` at (1274,
       1215)
     - 20 um, at the I half of the cancel stage
     - the same registers reach ``can_write_data[15:0]`` with 1.18 ns of
       slack through a deeper cone (borrow chain and clamp multiplexer)
   * - ``can_r_q[3]`` and ``rounded_q`` to ``write_saturated``
     - about 600 um Manhattan (the Q half sits at x = 1,820 to 1,900 um,
       y = 1,200 to 1,330 um)
     - ``can_write_data[31:16]`` has 1.30 ns of slack; the wire adds one
       buffer pair, about 0.6 ns
   * - ``u_xbar_write.write_valid_q[1]`` at (1365, 1022) to the AND beside
       ``write_saturated``
     - 284 um Manhattan
     - short
   * - the AND to ``u_regs.saturated`` at (792, 1302)
     - 569 um Manhattan
     - about 1 ns of the 8.44 ns that the period leaves after uncertainty
   * - ``saturated`` to ``bridge_rdata[8]`` at (994, 1794)
     - 694 um Manhattan
     - ``bridge_rdata[8]`` has 3.84 ns of slack today

The flag rises at the clock edge after the one at which the lane registers the
clamped word in ``can_write_data``, the same edge at which the write crossbar
takes the word, two edges before the bank stores it. An APB
read returns the flag as it stands in the core cycle after the synchronized
request is first seen, through ``bridge_rdata``, which stays stable while the
acknowledge crosses back. That crossing is the existing qualified one. An APB
reset alone does not touch the flag, and a core reset clears it.

Cells
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
   * - clamp detection of I and Q and ``write_saturated`` (``eco2_detect``)
     - 141
   * - tie cell of ``write_saturated``
     - 1
   * - buffers for the 70 added loads on operand nets that are full
     - up to 20
   * - wire buffers from the Q half and to the register file
     - 4
   * - ``saturated``, its set, clear and read term (``eco2_regs``)
     - 13
   * - reset buffer, because the status flags' reset net has 8 sinks
     - 1
   * - hold buffers on the new scan paths, two for each new flip-flop
     - 4
   * - scan-enable buffer for ``write_saturated`` (its neighbour's net has 8)
     - 1
   * - sizing and repair after the ECO route
     - 10
   * - added, total
     - 195
   * - moved by legalization, at most
     - 200

Eight spare groups lie within 150 um of ``u_regs.status_flags``. Their NAND,
NOR and inverter can take the register-file part, which brings the added count
down by about ten. Synthesizing ``dfe_regs`` whole gives 714 cells for the
revision against 711 for the base, because synthesis shares the address
decode of the read multiplexer.

Clock and scan
~~~~~~~~~~~~~~

The kit's fanout limit of 8 binds the clock leaves too. Of the 2,372 leaf
nets of the core clock, 650 already have 8 sinks.

.. list-table::
   :header-rows: 1

   * - New flip-flop
     - Clock leaf (sinks before)
     - Scan position, chain on ``clk``
   * - ``g_lane[0].u_lane.write_saturated``
     - ``clknet_leaf_521_clk_regs`` (5)
     - between ``rounded_i[17]`` and ``rounded_i[18]``, both on that leaf,
       at (1274, 1215)
   * - ``u_regs.saturated``
     - ``clknet_leaf_309_clk_regs`` (4), 70 um from the status flags, whose
       own leaf has 8
     - between ``u_regs.status_flags[3]`` and
       ``u_coef_gen.u_phase_table.write_data_q[1]``

Each new flip-flop takes the neighbour's scan-enable net when that net has
fewer than 8 sinks (``status_flags[3]``: 6 sinks), or else the nearest
scan-enable buffer with room (``rounded_i[17]``'s net has 8). The chains grow
by one flip-flop each, and the scan shift simulation must be run on the
revised netlist.

Checks of each ECO
------------------

Each script counts the cells that it adds and the cells that legalization
moves, and stops when the sum exceeds 400. Both estimates above reach the bar
only with the move caps given, so the counts are printed in the script's log.

Each revision has its own sign-off configuration
(``signoff/iapetus_dfe_eco1.toml``, ``signoff/iapetus_dfe_eco2.toml``) with
the base's limits and a ``design.json`` that lists the patched files. The
revision's testbench runs on its RTL and, after the script, on its netlist.
The equivalence check compares the script's netlist with the patched RTL.
The testbench of each revision is described in the testbench guide (section
"Revisions").
