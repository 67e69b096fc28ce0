Iapetus-DFE specification
=========================

Iapetus-DFE is the iterative rake-DFE detector of an OTFS vehicular test modem.
It detects one zero-padded frame of 64 delay rows by 32 Doppler columns while
the next frame is received, and streams soft symbols to the LDPC decoder. It is
built in IHP SG13G2 for a 115 MHz core clock as one flat level,
``iapetus_dfe``, of about 33,000 cells and 13 SRAM macros. Its one parameter,
``LANES``, sets the number of symbol lanes (1 or 2, and 2 in the planned
build). What you see at the ports and registers is specified in the
Iapetus-DFE interface document, and this page refers to it by section.

Detection
---------

The detector works in the delay-Doppler domain. The channel estimator gives up
to 12 integer taps for a frame, each with a delay ``d_i``, a Doppler ``k_i`` and
a gain ``h_i``. A symbol at row ``l`` and column ``k`` reaches residual entry
(``l + d_i``, ``(k + k_i) mod 32``) through the coefficient
``c_i(l) = h_i * exp(j*2*pi*k_i*l/2048)``. The residual banks hold
``r = y - H*x_hat``, which starts as the received frame ``y`` because the
symbol estimates start at zero.

A sweep visits the data rows in increasing order. For each row ``l`` the
detector:

1. combines ``conj(c_i(l)) * r`` at every tap's shifted position,
2. scales the sum by ``1/E_l``, the reciprocal of the energy of the taps that
   stay inside the frame for that row, and adds the old symbol, giving
   ``z = x_old + (1/E_l) * sum(conj(c_i(l)) * r)``,
3. refreshes the row's symbols from ``z`` by hard decision or soft estimate,
4. subtracts ``c_i(l) * (x_new - x_old)`` from every residual entry that the
   row reaches.

A tap is skipped for a row when its residual row ``l + d_i`` lies beyond row 63.
A row with no path energy, because no tap is inside the frame or every inside
tap has zero gain, is neither refreshed nor cancelled. Its symbols are written
as zero in the first sweep, so its soft output is zero and never a symbol of the
previous frame. In the first sweep ``x_old`` reads as zero
for every row, because the symbol banks still hold the previous frame.

A frame gets two sweeps when its tap count ``P`` is at most the two-sweep limit
and one sweep otherwise. The soft values ``z`` of the last sweep stream out on
the east port while that sweep runs.

Units
-----

=============================  ======================================  ==========================================
Unit                           Module                                  Job
=============================  ======================================  ==========================================
frame loader                   ``dfe_frame_loader``                    writes west samples into the receive
                                                                       buffer, then copies a complete frame into
                                                                       the residual banks in 512 cycles
tap table                      ``dfe_tap_table``                       takes up to 12 taps a frame, sorts them
                                                                       by descending delay, holds the lists of
                                                                       the current and the waiting frame, pairs
                                                                       each list with its frame
coefficient generator          ``dfe_coef_gen``                        phase index, quarter-wave lookup with
                                                                       quadrant folding, ``c_i(l)``, ``E_l`` and
                                                                       its reciprocal, one row ahead of the lanes
symbol lane (``LANES``)        ``dfe_lane``                            combining MAC with ``32/LANES`` complex
                                                                       accumulators, scaler, slicer, cancellation
                                                                       multiply with saturating subtract
realignment crossbars          ``dfe_xbar_read``, ``dfe_xbar_write``   route each lane's residual reads and writes
                                                                       to bank ``column mod 4`` and assign each
                                                                       bank's two ports every cycle
sweep sequencer                ``dfe_sequencer``                       rows, tap slots, bank parity, row hazard
                                                                       checks, sweep count, frame start and end
soft output                    ``dfe_soft_out``                        two row buffers and a registered-ready
                                                                       output stage at the east edge
APB registers                  ``dfe_apb_slave``, ``dfe_regs``         APB3 slave on ``pclk``, bridge into the
                                                                       core clock, control and status on ``clk``,
                                                                       phase table window
wrappers                       ``dfe_sram_*``, ``dfe_clock_gate``,     every macro, clock gate and synchronizer
                               ``dfe_sync``, ``dfe_reset_sync``        sits behind one
=============================  ======================================  ==========================================

Memories
--------

The receive buffer, the residuals and the symbol estimates use the same
mapping. Entry (``l``, ``k``) is in bank ``k mod 4`` at address
``l*8 + k/4``, so the copy from receive buffer to residuals needs no crossbar.
Lane 0 owns symbol banks 0 and 1, lane 1 banks 2 and 3. At one lane, the single
lane owns all four.

================  ===================================  =====  ===========================  ==============================
Memory            Macro                                Count  Word                         Content
================  ===================================  =====  ===========================  ==============================
receive buffer    ``RM_IHPSG13_1P_512x32_c2_bm_bist``  4      2 x 12-bit sample            next frame, filled during
                                                                                           detection
residuals         ``RM_IHPSG13_2P_512x32_c2_bm_bist``  4      2 x 16-bit residual          ``r`` of the frame in detection
symbol estimates  ``RM_IHPSG13_1P_512x16_c2_bm_bist``  4      2 x 8-bit symbol             ``x_hat`` of the frame in
                                                                                           detection
phase table       ``RM_IHPSG13_1P_512x32_c2_bm_bist``  1      cosine and sine, 16 bits     angle ``2*pi*n/2048`` for
                                                              each                         ``n`` below 512, over APB
================  ===================================  =====  ===========================  ==============================

The BIST inputs are tied inactive, ``A_DLY`` and ``B_DLY`` are tied to 1 and
the bit masks to all ones. The read access takes 6.4 to 6.9 ns at the slow
corner, which leaves no room for logic. Every data output is therefore captured
by a flip-flop beside the macro, and every address, enable and write-data pin is
driven by one.

Number formats and arithmetic
-----------------------------

Every number is two's complement unless it is called unsigned. A complex value
is a pair (I, Q) of equal width. ``sat_N(v)`` clamps ``v`` to the range of an
N-bit signed number. ``v >>> s`` is an arithmetic right shift, and
``round_s(v) = (v + 2^(s-1)) >>> s`` rounds half up.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Scale (value of 1.0)
     - Source
   * - sample ``y``
     - 2 x 12
     - 256
     - sample port
   * - residual ``r``
     - 2 x 16
     - 1,024
     - ``r = 4 * y`` at the copy
   * - tap gain ``h``
     - 2 x 16
     - 4,096
     - tap port
   * - phase table entry
     - 2 x 16
     - 16,384
     - APB, cosine in [15:0], sine in [31:16]
   * - coefficient ``c``
     - 2 x 16
     - 4,096
     - coefficient generator
   * - path energy ``E``
     - 35, unsigned
     - 2^24
     - coefficient generator
   * - reciprocal ``inv``
     - 16, unsigned
     - see below
     - coefficient generator
   * - accumulator ``acc``
     - 2 x 36
     - 2^22
     - combining MAC
   * - soft value ``z``
     - 2 x 12
     - 32
     - scaler, soft output
   * - symbol ``x``
     - 2 x 8
     - 32
     - slicer, symbol banks
   * - symbol change ``dx``
     - 2 x 9
     - 32
     - ``x_new - x_old``

Phase and coefficient
~~~~~~~~~~~~~~~~~~~~~

For tap ``i`` (delay ``d``, Doppler ``k_i``, gain ``h``) and symbol row ``l``, the
phase index is ``p = (k_i * l) mod 2048``, the low 11 bits of the signed
product. The quadrant is ``p[10:9]`` and the table entry ``n = p[8:0]`` gives
``C = cos``, ``S = sin``:

.. list-table::
   :header-rows: 1

   * - Quadrant
     - cosine
     - sine
   * - 0
     - ``C``
     - ``S``
   * - 1
     - ``-S``
     - ``C``
   * - 2
     - ``-C``
     - ``-S``
   * - 3
     - ``S``
     - ``-C``

The coefficient is ``c = h * (cos + j sin)``:

- ``c.I = sat_16(round_14(h.I * cos - h.Q * sin))``
- ``c.Q = sat_16(round_14(h.I * sin + h.Q * cos))``

The table written by software holds ``C[n] = round(16384 * cos(2*pi*n/2048))``
and ``S[n] = round(16384 * sin(2*pi*n/2048))`` for ``n`` from 0 to 511. The
detector uses whatever the table holds.

Path energy and reciprocal
~~~~~~~~~~~~~~~~~~~~~~~~~~

A tap is inside the frame for row ``l`` when ``l + d <= 63``. The path energy of
row ``l`` is ``E = sum(h.I^2 + h.Q^2)`` over the taps inside the frame, exact
and unsigned. A row has ``E = 0`` when no tap is inside the frame or every inside tap has zero gain (see Refresh).

For ``E > 0``, let ``e`` be the index of its leading one (0 to 34). The mantissa
is ``m = E >> (e - 15)`` when ``e >= 15`` and ``m = E << (15 - e)`` otherwise,
so that ``2^15 <= m < 2^16``. The reciprocal is
``inv = floor((2^31 - 1) / m)``, between 32,768 and 65,535, and
``1/E`` is taken as ``inv * 2^-(e + 16)``.

Combining
~~~~~~~~~

For symbol column ``k`` of row ``l``, the combining MAC sums over the taps
inside the frame, reading residual entry (``l + d``, ``(k + k_i) mod 32``):

- ``acc.I = sum(c.I * r.I + c.Q * r.Q)``
- ``acc.Q = sum(c.I * r.Q - c.Q * r.I)``

The sums are exact; 36 bits hold 12 taps.

Scaling and refresh
~~~~~~~~~~~~~~~~~~~

With ``s = e + 9``, each component is scaled as
``delta = sat_12(round_s(acc * inv))``, and the soft value is
``z = sat_12(x_old + delta)``. ``x_old`` is the symbol that the banks hold for
(``l``, ``k``), read as zero in the first sweep of a frame.

The new symbol ``x_new`` is taken from each component of ``z`` separately:

.. list-table::
   :header-rows: 1

   * - Refresh
     - 4-QAM
     - 16-QAM
   * - hard decision
     - ``+32`` if ``z >= 0``, else ``-32``
     - ``-96`` if ``z < -64``; ``-32`` if ``-64 <= z < 0``; ``+32`` if ``0 <= z < 64``; ``+96`` if ``z >= 64``
   * - soft estimate
     - ``z`` clamped to -32 to +32
     - ``z`` clamped to -96 to +96

A row with ``E = 0`` is not refreshed and not cancelled. In the first sweep its
symbols are written as zero, and its soft value is ``z = x_old``, which is
therefore zero in every sweep.

Cancellation
~~~~~~~~~~~~

With ``dx = x_new - x_old``, each tap inside the frame updates residual entry
(``l + d``, ``(k + k_i) mod 32``) for every column ``k`` of the row:

- ``t.I = c.I * dx.I - c.Q * dx.Q``
- ``t.Q = c.I * dx.Q + c.Q * dx.I``
- ``r = sat_16(r - round_7(t))``

Order of operations
~~~~~~~~~~~~~~~~~~~

The result equals that of strict order: within a frame the sweeps, within a
sweep the rows in increasing order, and within a row the combine of every column
first, then the cancellation tap by tap. Taps are taken in descending delay;
taps of equal delay keep their order in the list. Saturation in the residual
update makes this order part of the result.

Schedule
--------

Tap slots
~~~~~~~~~

A row is processed in tap slots. A slot visits the 32 target columns of one
residual row for one tap. With two lanes it takes 16 cycles of accesses and one
more that loads the next coefficient, so a row's combine takes ``17P`` cycles.
With one lane a slot takes 33 cycles and the combine ``33P``. Combine and cancel
both visit the taps in descending delay, as section "Order of operations"
requires.

In each cycle of a slot the two lanes take target columns ``X`` and ``X + 2``,
with ``X`` running 0, 1, 4, 5 and so on up to 29. Each lane takes the target
column whose symbol column ``(X - k_i) mod 32`` it owns. The two symbol columns
differ by 2, so one always falls to each lane. The order inside each pair (0
before 1, or 1 before 0) follows the parity of the cycle in which the slot
starts. Residual bank parity then equals cycle parity in every cycle, across
slot boundaries too. Because every slot visits its row in the same target
order, two slots on the same residual row touch an entry 16 to 18 cycles apart.

Bank ports and cancel latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cancellation of row ``l`` runs while row ``l + 1`` is combined. In a cycle
the banks see two combine reads, two cancel reads and two cancel writes. The
cancel write of an entry follows its read by a fixed, odd number of cycles
``W``, so the cancel reads and the cancel writes of a cycle always fall on
complementary bank pairs. Each bank then sees one cancel access and at most one
combine read, which fit its two ports. The write crossbar assigns ports A and B.
The RTL asserts in every cycle that no bank sees more than two accesses and that
no entry is read while a cancel write to it is in flight.

``W`` counts from the cancel's address at the residual macro to its write of
the same entry, SRAM access included. It must not exceed 12 cycles, because the
next row reads residual rows that this row is still cancelling. Consecutive
cancel slots on the same residual row (taps of equal delay) revisit an entry at
least 16 cycles later, so they need no forwarding.

Row hazard check
~~~~~~~~~~~~~~~~

The combine slot of row ``l + 1`` for delay ``d`` reads residual row
``l + 1 + d``. Row ``l`` writes that row only through its taps of delay
``d + 1``, which its cancel visits at least one slot before the combine reaches
delay ``d``. The sequencer makes this a rule. A combine slot that reads residual row ``q`` starts only when every
cancel slot of the previous row that targets ``q`` started at least 17 cycles
before it. Both slots use the same target order, so each cancel write lands at
least ``16 - W`` cycles before the combine reads that entry. The check compares
residual row numbers, so it also covers the wrap from the last data row of the
first sweep to row 0 of the second (for example ``GUARD`` = 32 with taps of
delay 31 and 0).

Near the end of the frame a row can have fewer taps inside than the row before
it. Its combine would then finish while the previous row's cancel still runs,
and its own cancel would overlap that one. To avoid this, the last combine slot
of a row starts no earlier than the last cancel slot of the previous row, and
two cancels never overlap.

Row overhead and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The row overhead runs from a row's last combine read to the next row's first
combine read. It holds the MAC drain, scaling, slicing and enough of the
cancel's lead that every ``x_new - x_old`` is ready when the cancel needs it,
and it must not exceed 12 cycles. With ``P`` the number of taps in the frame's
list, a row then takes at most ``17P + 12`` cycles with two lanes and
``33P + 12`` with one, counted from the previous row's last combine read to its
own last combine read, which is how the sequencer's assertion measures it.
Rows held by output back-pressure, or by the hazard
check after the wrap to a new sweep, are not bound by it. A frame costs the 512-cycle copy plus
its sweeps. The frame period is 205 us, which is 23,575 cycles, and an 8-tap
frame must leave its last soft symbol within 19,999 cycles (173.9 us) of its
last sample.

=============================================  ===============================  ============
Case (``GUARD`` = 0)                           Derivation                       Cycles
=============================================  ===============================  ============
row, 8 taps, two lanes                         17 * 8 + 12                      148
two sweeps of 64 rows, 8 taps, two lanes       2 * 64 * 148                     18,944
8-tap frame, last sample to last soft symbol   512 + 18,944 + last row output   about 19,500
two sweeps, 9 taps, two lanes                  512 + 2 * 64 * 165               21,632
one sweep, 12 taps, two lanes                  512 + 64 * 216                   14,336
two sweeps, 4 taps, one lane                   512 + 2 * 64 * 144               18,944
two sweeps, 5 taps, one lane                   512 + 2 * 64 * 177               23,168
one sweep, 8 taps, one lane                    512 + 64 * 276                   18,176
one sweep, 11 taps, one lane                   512 + 64 * 375                   24,512
one sweep, 12 taps, one lane                   512 + 64 * 408                   26,624
=============================================  ===============================  ============

The two-sweep limit (``SWEEP_CFG.TWO_SWEEP_MAX``) is the largest ``P`` that
keeps a frame under 20,000 cycles. It resets to 8 at two lanes and to 4 at one
lane. At two lanes every frame of up to 12 taps then ends within its period. At
one lane, one sweep of 11 taps overruns the period for ``GUARD`` below 3, and
one of 12 taps for ``GUARD`` below 8. The sample port then holds off the front
end and ``STATUS.OVERRUN`` is set.

The workload run of the testbench prints the throughput as
``FIGURE frame_cycles_8tap N``. The measured frame is frame 0 of the workload
case, whose eight taps all have delay 0, so every tap is inside every row.
``N`` counts from the handshake of that frame's last sample to the handshake of
its last soft symbol, with the tap list offered right after the frame, the
output always ready and the detector idle before. At one lane the run prints
``N`` = 18,055, within the 18,176 cycles of the table's one-sweep 8-tap row
(the bench run of ``make signoff`` at b8c78c1, release 1.2's run of
record).

Frames and tap lists
--------------------

A frame starts when ``CTRL.ENABLE`` is set, the receive buffer holds the whole
frame, the tap table holds its list and the previous frame's detection has
ended. A tap list follows its frame and belongs to the oldest complete frame
that has no list. A list offered before such a frame exists is held at the tap
port, not discarded. Lists are discarded (with ``STATUS.LIST_DROPPED``) only
after a core reset, and after the loader drops a frame for a ``tlast`` error,
until the next frame that the loader keeps is complete, because the list of the
cut or dropped frame may still arrive. After a core reset the loader
also discards samples up to and including the next ``tlast``. Section "Tap
list" of the interface document gives the port behaviour.

Soft output
-----------

A row of the last sweep gives 16 beats of two soft values each, in column order.
The scaled values of a row are complete only after its last combine slot, and
with a Doppler shift on the shortest-delay tap column 0 can be among the last to
finish. The soft output therefore holds two row buffers of 32 soft values
(768 flip-flops each). A last-sweep row starts only when one buffer is free, so
the previous row can still be leaving while the next one is computed.
Back-pressure from the decoder stops the sequencer between rows, never inside
one.

``m_axis_soft_tready`` drives only the flip-flops of the registered-ready
output stage, which holds one beat while the decoder stalls, because its budget
leaves 35% of the period (see Port timing).

Clocks, resets and modes
------------------------

=====  ========  =========================================  ==============
Clock  Port      ``func``                                   ``shift``
=====  ========  =========================================  ==============
core   ``clk``   115 MHz (8.696 ns)                         25 MHz (40 ns)
APB    ``pclk``  50 MHz (20 ns), asynchronous to ``clk``    25 MHz (40 ns)
=====  ========  =========================================  ==============

Timing is signed off at ``slow_1p08V_125C`` and ``fast_1p32V_m40C`` with 5%
OCV. Clock uncertainty is 260 ps for setup and 50 ps for hold in every mode.
The design is one flat level, so its timing is closed in one run and no timing
across levels needs to be checked.

The macro clock pins hang on an early tap of the core clock tree, about 0.7 ns
ahead of the registers. The macros need 0.3 to 0.4 ns of input hold at the fast
corner and up to 1.03 ns at the slow one, which flip-flop drive alone misses.
The early clock covers most of that and also adds to the read path's slack.
Delay cells cover the rest, and up to 1,000 are budgeted.

Only the APB bridge crosses between the clocks. It is a four-phase request and
acknowledge pair through two-flop synchronizers, and the address, write data
and read data stay stable while the request is up. No other path crosses. The
constraints bound each crossing, in both directions, to one core period with a
maximum delay that ignores clock latency, and drop its hold check, because the
held data is sampled only after the handshake has passed two synchronizer
stages.

===========  ================  ================
Reset        Domain            Minimum low time
===========  ================  ================
``rst_n``    core (``clk``)    160 ns
``presetn``  APB (``pclk``)    160 ns
===========  ================  ================

Each reset is asserted asynchronously and released through ``dfe_reset_sync``
in its own domain. The minimum lengths come from the bridge. A core reset must
last until the APB side has seen it and dropped its request, or the core domain
could leave reset, find the request still up and carry out a write that the APB
side has already completed with ``pslverr``. The APB side samples the core reset
through a two-flop synchronizer, which takes up to three ``pclk`` periods
(60 ns), and drops the request in the next period (20 ns). The APB reset drops
the request at once, and the core domain needs about four ``clk`` periods
(35 ns) to see it fall and drop its acknowledge. The minimum of 160 ns (eight
``pclk`` periods) is twice the longer of the two, and both clocks must run
during the reset.

A core reset can stop a phase table access inside the macro's setup and hold
window and alter a stored word. Every core reset therefore makes the phase table
invalid, and software must load all 512 entries again before it sets
``CTRL.ENABLE``.

=========  ===========  ===============  ===============================
Mode       ``scan_en``  ``test_mode``    Use
=========  ===========  ===============  ===============================
``func``   0            0                detection
``shift``  1            1                scan load and unload at 25 MHz
=========  ===========  ===============  ===============================

Test
----

Every flip-flop is a scan flip-flop in one of 16 chains, stitched by placement.
The APB domain has its own chain on ``pclk``, so no chain crosses clocks. Clock
gates are ``sg13g2_slgcp_1`` cells behind ``dfe_clock_gate``, opened by
``scan_en``. While ``test_mode`` is high, the reset synchronizers pass
``rst_n`` and ``presetn`` straight to the flip-flop resets. Macro enables are
held low while ``scan_en`` or ``test_mode`` is high, so shifting never writes a
macro.

The ``shift`` mode is timed with ``scan_en`` and ``test_mode`` both held high
and every clock at 40 ns. Chain 15 (``scan_in[15]`` to ``scan_out[15]``) holds
the ``pclk`` flip-flops and is timed on ``pclk``; chains 0 to 14 hold the core
flip-flops on ``clk``. The implementation flow leaves ``scan_en`` and
``test_mode`` free while it repairs timing, so that shift paths are repaired
too; sign-off then holds them by case analysis in each mode. Each chain keeps
the two stages of a synchronizer next to each other, so no chain ends on a
synchronizer's first stage.

Floorplan
---------

The macro sizes are those of the PDK's abstracts.

===================================  ===============  =====  ==========
Macro                                Size (um)        Count  Area (mm2)
===================================  ===============  =====  ==========
``RM_IHPSG13_2P_512x32_c2_bm_bist``  685.49 x 219.77  4      0.6026
``RM_IHPSG13_1P_512x32_c2_bm_bist``  416.64 x 191.34  5      0.3986
``RM_IHPSG13_1P_512x16_c2_bm_bist``  236.8 x 191.34   4      0.1812
total                                                 13     1.1824
===================================  ===============  =====  ==========

The core is sized for 46% utilization of cells and macros together. The cell
area is taken from the trial netlist after scan insertion, counting tie and
hold cells. The plan expected 0.65 to 0.85 mm2 of cells, which would have given
a core of (0.65 + 1.182) / 0.46 = 3.98 mm2 to (0.85 + 1.182) / 0.46 =
4.42 mm2. The pipelined one-lane trial netlist holds about 1.27 mm2 of cells
after scan replacement, so the core is (1.27 + 1.182) / 0.46 = 5.34 mm2, or
2,829 by 1,886 um at 1.5:1 with the long side east-west (flow settings,
floorplan section).

Every macro has its pins on one long edge. The macros therefore stand in rows
against the north and south core edges with their pins facing the central band,
and each keeps a 40 um routing channel along its pin edge. A two-port
bank has 376 signal pins on its 685 um edge, one every 1.8 um. The channel holds
95 tracks on each of Metal3 and Metal5 for the pins whose nets must move
sideways before they reach the cells.

==========  ==========================  ==============================================  ===============
Place       Orientation                 Macros, west to east or south to north          Extent (um)
==========  ==========================  ==============================================  ===============
south row   mirrored, pins face north   receive banks 0 and 1, scan channel, residual   core width by
                                        banks 0 and 1                                   220
north row   pins face south             receive banks 2 and 3, APB channel, residual    core width by
                                        banks 2 and 3                                   220
east edge   turned, pins face west      symbol banks 0 to 3, soft-output channel        191 by 947 and
                                        between banks 1 and 2                           the channel
west edge   turned, pins face east      phase table                                     191 by 417
==========  ==========================  ==============================================  ===============

Each row holds 2,204 um of macros. The width left over, about 600 um in the
2,829 um core, forms a channel between the receive banks at the west end and
the residual banks at the east end. The north channel carries the 83 APB pins
and must be at least 100 um wide. The south channel carries the 34 scan pins.
The band between the rows is 1,886 - 2 x 220 = 1,446 um tall, and 1,366 um
after the two pin channels. The symbol column (4 x 237 = 947 um) fits in it
with 419 um left for the soft-output channel, which carries 51 pins. The
receive banks sit next to the sample input, and the residual banks above and
below the lanes and crossbars. In the band, the loader, tap table and
coefficient generator are placed west, the crossbars and lanes under the
residual banks, and the output stage east.

=====  ================================================
Edge   Pins
=====  ================================================
west   ``clk``, ``rst_n``, sample stream, tap list
east   soft symbol stream
north  APB3, ``pclk``, ``presetn``
south  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=====  ================================================

Power grid
----------

The grid uses the Metal1 rails of the cell rows, horizontal Metal5 stripes and
vertical TopMetal1 stripes, which are the block's supply pins. The Metal5
stripes cross the vertical Metal4 supply bars of the macros in the rows and
connect to them. The turned symbol banks and phase table have their Metal4
bars running east-west, parallel to the Metal5 stripes, so no via can join
them. These five macros hang on the core's TopMetal1 straps instead, with
stacked vias from each strap that crosses a macro down to its bars; at least
three straps cross each of them. Straps of their own would form islands that
reach no supply pin. Signals use Metal1 to Metal5, and TopMetal2 is left to the
chip.

Static IR drop must stay within 3% of the supply on each rail (36 mV at 1.2 V),
counted from the TopMetal1 pins. The design is one flat level, so its grid
takes the whole budget.

Port timing
-----------

The budgets hold in mode ``func``. In ``shift`` every port is budgeted at 25%
of the 40 ns period. Inputs are driven by ``sg13g2_buf_4``, and every output
carries 15 fF.

=====  ======================================  ======================  ======================
Edge   Interface                               Clock                   Input and output delay
=====  ======================================  ======================  ======================
west   sample stream (``s_axis_sample_*``)     ``clk``                 3.5 ns
west   tap list (``s_axis_tap_*``)             ``clk``                 3.9 ns
east   soft symbols (``m_axis_soft_*``)        ``clk``                 5.65 ns
north  APB3                                    ``pclk``                10 ns
south  ``scan_*``, ``test_mode``               ``clk`` or ``pclk``     25% of the period
=====  ======================================  ======================  ======================

The decoder sits across the die with no pipeline stage in between, so the soft
stream has 3.05 ns (35% of the period) inside the block in each direction.

Late changes
------------

Two functional changes follow netlist freeze. Each is applied as a script on
the routed database with the clock tree and macros frozen, at most 400 cells
added or moved, and new flip-flops on existing clock leaves and scan chains.
Spare gates (about 1% of cells) are spread over the lanes and the register file
for them. The frozen RTL stays the base. Each change is kept as a patch in
``eco/`` and makes a revision of the design:

=========  ==============================================  ==========================
Revision   Contents                                        Stepping
=========  ==============================================  ==========================
``base``   the frozen design                               current
``eco1``   damped soft refresh                             after field-trial approval
``eco2``   ``eco1`` and the cancellation saturation flag   next
=========  ==============================================  ==========================

The implementation of both changes on the netlist is planned in the
Iapetus-DFE ECO plan.

Damped soft refresh (``eco1``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the second sweep of a frame, a soft refresh moves each symbol only half-way
to its soft estimate. Let ``s`` be the symbol that the base writes in soft
refresh, that is ``z = sat_12(x_old + delta)`` clamped to -L to +L, with
``L`` = 32 at 4-QAM and 96 at 16-QAM (section "Scaling and refresh"). For each
of I and Q, the change that is applied is

- ``h = trunc((s - x_old) / 2)``, half of ``s - x_old`` rounded toward zero,
  so toward ``x_old``,
- ``x_new = x_old + h``, which is written to the symbol banks,
- ``dx = h``, which the cancellation subtracts (section "Cancellation").

Because ``dx`` is exactly the change that was written, the residual banks keep
``r = y - H*x_hat`` and do not drift. ``s`` and ``x_old`` both lie in -L to +L,
so ``s - x_old`` lies in -2L to +2L, ``h`` in -L to +L, and ``x_new`` between
``x_old`` and ``s``. No new clamp is needed, and ``dx`` keeps its 2 x 9-bit
format.

==========  ======  =====  ===============  ======  ==========
Modulation  x_old   s      s - x_old        h       x_new
==========  ======  =====  ===============  ======  ==========
16-QAM      10      13     3                1       11
16-QAM      10      7      -3               -1      9
16-QAM      5       4      -1               0       5
16-QAM      -96     96     192              96      0
16-QAM      96      -96    -192             -96     0
16-QAM      95      -96    -191             -95     0
4-QAM       32      -32    -64              -32     0
4-QAM       -31     32     63               31      0
4-QAM       31      -32    -63              -31     0
==========  ======  =====  ===============  ======  ==========

The soft value ``z`` of every row, and so the east port's format, keeps its
definition. Its values in the second sweep differ from the base's, because the
residuals that later rows combine were cancelled with the damped changes.

Nothing else changes. Hard decision is never damped, the first sweep of every
frame refreshes as in the base, and a one-sweep frame (``P`` above the
two-sweep limit) is therefore unchanged. A row with ``E = 0`` is neither
refreshed nor cancelled in any sweep. At one lane only frames of up to four taps
get a second sweep at the reset value of ``SWEEP_CFG``.

The lane takes the sweep index and ``x_old`` from the registers that already
hold them at the refresh stage (``param_sweep``, ``old_i`` and ``old_q``) and
the refresh type from ``soft_mode``, which is sampled at frame start.

Cancellation saturation flag (``eco2``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS.SATURATED`` (bit 8) is a sticky flag in the core clock domain. It is
set by every cancel write of a residual whose I or Q part was clamped by
``sat_16``, in any bank, any sweep and any frame. It rises one core cycle after
the lane registers the clamped word (``can_write_data``), two cycles before
the bank stores it. A result that
lands exactly on 32,767 or -32,768 without a clamp does not set it. Writing 1 to
bit 8 of STATUS clears it, writing 0 leaves it, and a set in the cycle of a
clear wins, as for the other flags.

The flag lives beside the other status flags in ``dfe_regs`` on ``clk``. A core
reset clears it. An APB reset alone leaves it, as it leaves every core
register, and accesses that complete without ``pslverr`` afterwards read the
kept value. A read returns the flag as it stands in the core cycle after the
one in which the synchronized request is first seen, so a saturation after that
cycle shows in the next read.

The lanes keep the saturation of each cancel write in ``write_saturated``,
beside ``can_write_data``, and ``can_saturated`` qualifies it with
``can_write_valid``. The base RTL already holds both, so ``eco2`` adds only the
flag, its clear and its read path.
