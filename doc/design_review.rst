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

ECO plan
--------

The ECO plan (both functional changes after netlist freeze) was reviewed in the
same way against the requirements. Findings E1 to E15 come from that review;
E16 comes from the sign-off run of the first ECO 1 netlist.
Every fix is part of the ECO plan or of the revisions' RTL and testbench
patches in ``eco/``, whose runs are those of ``make eco-bench VARIANT=eco1`` or
``eco2``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - The ECO 1 budget items add up to 231 added cells, and with 170 moved
       cells to 401, over the bar of 400. Two scan connections per new
       flip-flop and the larger whole-lane synthesis figure push it higher.
     - Every item is counted again from the larger synthesis figure, with two
       hold buffers for each new flip-flop, the scan-enable buffers and the
       sign-gate copies: 239 added and at most 160 moved for ECO 1, 195 and
       200 for ECO 2. The script stops above 400.
     - ``make eco-cells``; the script's own count
   * - E2
     - high
     - ``written = x_old + applied`` puts the 8-bit adder behind the
       subtractor and the halving. From the plan's figures the path into
       ``new_symbol`` misses by about 0.3 to 0.45 ns.
     - ``written`` is the midpoint ``(new + x_old + r) >>> 1`` of ``new``
       and ``x_old``, with the rounding bit ``r`` (``new < x_old``) taken
       from ``x_old`` and ``delta``'s sign, so that nothing waits for the
       subtractor and ``new`` passes one prefix adder and the damping
       multiplexer (``dfe_midpoint``). Two earlier forms, one after
       ``change[8]`` and one with its own comparison of ``new`` and
       ``x_old``, missed setup by 1.35 and 1.39 ns in routed rounds.
     - ``make eco-midpoint-proof`` (SAT proof against
       ``x_old + trunc((new - x_old) / 2)`` for every input, and a broken
       copy refuted), model self-test (``test_damp_worked_numbers``), bench
       ``modulation`` (cases ``damp_qam16``, ``damp_qam4``), ``review`` and
       ``pairing`` (``guard32_eco1``) of both revisions, sign-off timing
   * - E3
     - medium
     - ``change[8]`` drives ten loads in the halving, over the fanout limit of
       8, and a buffer stage would take more than the 0.13 ns left.
     - The subtractor's sign gate is duplicated, five loads each, and the
       copies are counted. The script may not finish with negative slack on
       the change registers.
     - sign-off timing of the revision
   * - E4
     - high
     - The valid flip-flop of the set term is claimed to be misaligned with
       ``write_saturated`` by three cycles.
     - None needed: ``write_saturated`` and ``can_write_valid`` are both one
       register after ``can_r_q[3]`` and ``can_valid_q[6]``, which are
       aligned, and ``write_valid_q[1]`` of the netlist is ``can_valid``
       delayed eight cycles. The plan now counts the stages and tells the
       script to find the flip-flop by counting them.
     - bench ``review`` (case ``clamp_parts``: a single clamped write a frame
       sets the flag, a clean frame leaves it), equivalence of the revision
   * - E5
     - medium
     - The ECO 2 script on the base database would lack ECO 1, and its
       figures come from the base.
     - ECO 2 runs on the ECO 1 database, and its figures are taken again
       there. Each change keeps its own 400-cell count.
     - ECO plan
   * - E6
     - low
     - The halving rule was given for bits below 7 and for bit 8. Bit 7 built
       as a plain shift halves ``change`` = -1 to +128.
     - The rule is written for bits 0 to 7.
     - model self-test (``damp(5, 4)`` = 5); 66 to 143 changes of -1 in each
       damped frame of the bench cases (their info files)
   * - E7
     - medium
     - Driving D pins of synchronous-reset or enable flip-flops would bypass
       their D-side logic.
     - None needed: every register that ECO 1 drives is a plain flip-flop
       (``$_DFF_P_``), and the change registers are enabled by their clock
       gates, which stay. The plan says so.
     - equivalence of the revision
   * - E8
     - medium
     - The lane count is not stated. With two lanes a clamp in lane 1 would be
       missed and the ECO 1 logic would double.
     - The plan states one lane. A soft frame of more than four taps gets one
       sweep and is not damped.
     - bench ``modulation`` (``qam4_soft``, six taps, one sweep), ``taps``
       and ``workload`` on the revision RTL with the base's vectors
   * - E9
     - medium
     - If ACCESS lasted more than one cycle, the clear would repeat and the
       read bit could change under the acknowledge.
     - None needed: ACCESS lasts exactly one core cycle of each transfer, the
       cycle in which ``bridge_rdata`` loads. The plan says so.
     - bench ``review`` (write 0, other bits, then 1 to STATUS); a set in each
       core cycle of a transfer is not reachable from the ports and is not
       tested
   * - E10
     - medium
     - The outcome of a clear cut by an APB reset is not given.
     - The general rule of the interface applies: a write that reached the
       core takes effect. The plan names it for bit 8.
     - bench ``reset_transfer`` (APB reset in each cycle of a register
       write); no run cuts a write of bit 8 itself
   * - E11
     - medium
     - The start of the window of ``param_sweep`` and ``frame_soft`` for a
       row's first column is not given.
     - The plan gives it: only the last slot's columns enter the scaler, from
       the cycle after the latch, and a frame starts only after the previous
       frame's last cancellation. The base already depends on this window.
     - bench ``modulation`` (two damped frames back to back), ``registers``
       (CTRL.SOFT flipped during a hard two-sweep frame must not damp it)
   * - E12
     - low
     - ECO 1 did not plan the scan-enable nets of its four flip-flops.
     - ECO 2's rule is applied, and up to four buffers are counted.
     - ECO plan, scan shift simulation of the revision
   * - E13
     - low
     - Two positions were given for ``write_saturated``, and the distances
       were straight lines.
     - One position for the flip-flop and its AND gate, Manhattan distances.
     - ECO plan
   * - E14
     - low
     - The plan does not say whether the soft output is damped.
     - The soft output keeps ``z``, undamped, as the specification gives it.
       The plan says so with an example.
     - bench ``modulation`` (soft beats of the damped cases against the model)
   * - E15
     - low
     - The results directory ``eco3`` reads as a third ECO.
     - The plan calls it the base's third repair round and gives its path.
     - ECO plan
   * - E16
     - high
     - Halving the change in front of the change buffer misses setup by 1.35 ns
       at the buffer's registers (``make signoff`` at 9d0323b): the
       subtractor's sign is its latest bit, every halved bit depends on it,
       and each bit drives a tree of 32 registers behind it.
     - The buffer keeps the whole change and, in a new bit 18 of each entry,
       whether its refresh was damped. The halving is done where the
       cancellation reads the entry, in front of ``dx_word``, whose path has
       about 2.5 ns of slack. The written symbol's two roundings are summed
       beside the subtractor, and a comparison of the new and old symbols
       selects between them; the written symbol's path still misses setup
       (open).
     - bench ``modulation``, ``review`` and ``pairing`` on the revision
       (damped frames, changes of -1 and odd negative changes), equivalence of
       the revision's netlist with its RTL, sign-off timing of the revision
