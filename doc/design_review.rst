Iapetus-DFE design review
=========================

The plan of the detector was reviewed against its requirements before design
work began, by working concrete cases through it and recomputing its budgets.
Findings R1 to R12 come from that review. Findings S1 to S6 come from a second
review of the corrected plan. S7 was found while the RTL was written, and S8
by a testbench run. Every fix is part of the specification. Bench
runs are selected with ``+test=NAME`` on the top-level testbench
(``tb/iapetus_dfe_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Taps (delay 3, Doppler +1) and (delay 3, Doppler 0) fall in consecutive
       cancel slots. The second slot reads entry (``l + 3``, 0) in cycle 17,
       but the first writes it only in cycle ``15 + W``, so the second write
       erases the first cancellation.
     - Every slot visits its residual row in target-column order, in pairs
       (``X``, ``X + 2``) ordered by the parity of the start cycle. An entry
       is revisited 16 to 18 cycles later, and ``W`` is at most 12.
     - bench ``review`` (case ``equal_delay``), crossbar assertion that no
       entry is read with its write in flight
   * - R2
     - high
     - One tap (0, 0) of gain 1 without noise. The first sweep leaves
       ``r = 0``, the second combines zero, and every symbol slices to zero
       because the refresh ignored ``x_old``.
     - ``z = x_old + (1/E_l) * sum(conj(c) * r)``, with ``x_old`` read as zero
       in the first sweep.
     - model, bench ``modulation`` (case ``qam4_hard_1tap``, two frames),
       bench ``workload`` (back-to-back frames)
   * - R3
     - high
     - ``rst_n`` pulses between the ``tlast`` of frame n and tap list n. List
       n is paired with frame n + 1, and every later frame stays one list
       behind.
     - A list follows its frame and pairs with the oldest complete frame
       without a list. After a core reset the loader drops samples through the
       next ``tlast`` (see also S1).
     - bench ``pairing`` (core reset between a frame and its list, inside a
       frame and inside a list), bench ``reset_traffic``
   * - R4
     - high
     - The turned symbol banks and phase table have Metal4 supply bars
       parallel to the Metal5 stripes. No via can be placed, and five macros
       are unpowered.
     - Each turned macro gets its own TopMetal1 straps with stacked vias down
       to its bars.
     - flow supply-connection check, signoff ``grid`` and ``lvs``
   * - R5
     - medium
     - ``GUARD`` = 32 with taps of delay 31 and 0. Row 0 of the second sweep
       reads residual row 31 before the delay-0 cancel of row 31 is issued.
     - The hazard check compares residual row numbers against every pending
       or running cancel slot, so it covers the sweep wrap.
     - bench ``review`` (case ``guard32``), sequencer assertion
   * - R6
     - medium
     - A frame arrives before software has loaded the phase table, and scan
       shift writes random data into every macro.
     - ``CTRL.ENABLE`` (reset 0) gates frame start. Macro enables are held low
       while ``scan_en`` or ``test_mode`` is high.
     - bench ``registers`` (frame held until enable), scan shift simulation
   * - R7
     - medium
     - A two-sweep limit of 9 at two lanes lets a 9-tap frame take 21,632
       cycles, over the 20,000-cycle limit.
     - ``SWEEP_CFG`` resets to 8 at two lanes and 4 at one lane.
     - bench ``workload`` (``frame_cycles_8tap``), bench ``taps`` (case
       ``taps9`` gets one sweep)
   * - R8
     - medium
     - One lane, 12 taps, ``GUARD`` = 0. One sweep takes 26,624 cycles against
       a frame period of 23,575.
     - None in hardware, because the two-lane build is planned. The sample
       port holds off the front end and ``STATUS.OVERRUN`` is set. The limit
       is stated in the integration notes.
     - bench ``taps`` at ``LANES`` = 1 if that build is kept
   * - R9
     - medium
     - Macro input hold is 0.3 to 0.4 ns at the fast corner and up to 1.03 ns
       at the slow one. Flip-flop drive alone misses by 0.2 to 0.8 ns on about
       630 pins.
     - Macro clocks hang on an early tap of the tree (about 0.7 ns ahead).
       Delay cells cover the rest, with up to 1,000 budgeted.
     - signoff ``timing`` (routed hold at both corners)
   * - R10
     - low
     - ``GUARD`` = 0 with one tap of delay 1. Row 63 has ``E = 0``, and its
       slot wraps the 9-bit address to row 0.
     - Slots with ``l + d`` beyond 63 are skipped. A row with no tap inside is
       neither refreshed nor cancelled (see also S6).
     - bench ``review`` (cases ``edge_rows`` and ``no_zero_delay``)
   * - R11
     - low
     - At ``LANES`` = 1 a slot visits 32 columns, but a lane had 16
       accumulators.
     - A lane has ``32/LANES`` accumulators.
     - trial synthesis and bench at ``LANES`` = 1
   * - R12
     - low
     - About 5,000 flip-flops, 23 multipliers and 1,700 tie cells need 0.7 to
       0.85 mm2, so the planned core runs at 50%.
     - The core is sized from the trial netlist after scan insertion, counting
       tie and hold cells.
     - trial netlist report, ``scripts/check_floorplan`` (utilization)
   * - S1
     - high
     - A tap list offered before its frame is complete finds no frame and is
       discarded. The frame then waits for a list that never comes, or pairs
       with the next frame's list.
     - An early list is held at the port until a complete frame without a list
       exists. Lists are discarded only after a core reset or a frame dropped
       for a ``tlast`` error, until the next whole frame is accepted.
     - bench ``pairing`` (list offered inside its frame, two lists offered
       early)
   * - S2
     - high
     - ``GUARD`` = 0, seven taps of delay 5 and one of delay 0. From row 59 on
       only the delay-0 tap is inside, so the combine of row 59 takes one slot
       while the cancel of row 58 still has seven to run. The two cancels
       overlap, and a bank sees more than two accesses.
     - The last combine slot of a row starts no earlier than the last cancel
       slot of the previous row, so cancels never overlap.
     - bench ``review`` (case ``edge_rows``), sequencer and crossbar
       assertions
   * - S3
     - medium
     - ``rst_n`` is asserted during a phase table write. The macro access stops
       inside its setup and hold window and alters a stored word, and the
       following frames use a wrong coefficient.
     - Every core reset makes the phase table invalid, and software loads all
       512 entries again before it sets ``CTRL.ENABLE``.
     - bench ``reset_transfer`` (table reloaded after the resets, frame
       checked against the model). The SRAM simulation model does not show the
       corruption itself.
   * - S4
     - medium
     - ``rst_n`` is low for 5 to 25 ns during an APB write. The APB side
       completes the write with ``pslverr``, but the core domain leaves reset
       with the request still up and carries it out.
     - Each reset has a minimum low time of 160 ns with both clocks running,
       so the request is dropped before the core domain leaves reset.
     - bench ``reset_minimum`` (each reset at 160 ns, alone and together),
       bench ``reset_transfer`` (a reset in every cycle of a write)
   * - S5
     - medium
     - One soft-output row buffer, Doppler -1 on the shortest-delay tap. The
       first beat of a row (columns 0 and 1) is ready only at the end of the
       row's last slot, so the buffer is still draining when the next row's
       values arrive. The sequencer waits, and short rows exceed
       ``17P + 12``.
     - Two row buffers (768 flip-flops more). A last-sweep row starts when one
       is free.
     - bench ``review`` (case ``edge_rows``, Doppler -1 on the delay-0 tap),
       bench ``backpressure``
   * - S6
     - medium
     - A row with no tap inside the frame keeps its symbols. In the first
       sweep these are the previous frame's, and they leave on the soft
       output.
     - Such a row writes zero symbols in the first sweep, and its soft output
       is zero.
     - model, bench ``review`` (case ``no_zero_delay`` after other frames)
   * - S7
     - medium
     - A frame ends with an early ``tlast`` and is dropped. Its list still
       follows, pairs with the next complete frame, and every later frame
       stays one list behind.
     - A frame dropped for a ``tlast`` error puts the tap port into the same
       dropping state as a core reset.
     - bench ``pairing`` (early and missing ``tlast``, then a good frame
       checked against the model)
   * - S8
     - medium
     - After a reset, a one-tap list is taken in the cycle in which its frame
       completes. The list pairs with the frame, but the port still believes
       that a frame waits for a list and stays open, so the next list is taken
       before its frame.
     - Taking a list's last word clears the waiting state even in the cycle of
       a completion.
     - bench ``registers`` (frame held while ``CTRL.ENABLE`` is 0, with the
       port level checked every cycle)
