Iapetus-DFE interface
=====================

Iapetus-DFE detects one zero-padded OTFS frame of 64 delay rows by 32 Doppler
columns while the next frame is received. You give it the samples of a frame on
the west sample port and the frame's tap list on the west tap port. It answers
with the soft symbols of the frame on the east port. Software sets the
modulation, the refresh type and the guard length over APB, loads the
quarter-wave phase table and then sets ``CTRL.ENABLE``.

This page specifies what is seen at the ports and registers. The arithmetic is
given in the specification (section "Number formats and arithmetic"), and a
frame's result is exactly what the reference model computes from the same
inputs.

Ports
-----

The core clock ``clk`` runs at 115 MHz (8.696 ns). The APB clock ``pclk`` runs
at 50 MHz (20 ns) and is asynchronous to ``clk``. Every port except ``pclk``,
``presetn`` and the APB ports belongs to ``clk``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Function
   * - west
     - ``clk``
     - in
     - 1
     - core clock
   * - west
     - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - west
     - ``s_axis_sample_tdata``
     - in
     - 24
     - sample, I in [11:0], Q in [23:12]
   * - west
     - ``s_axis_sample_tvalid``, ``_tlast``
     - in
     - 1 each
     - AXI4-Stream valid, last sample of a frame
   * - west
     - ``s_axis_sample_tready``
     - out
     - 1
     - AXI4-Stream ready
   * - west
     - ``s_axis_tap_tdata``
     - in
     - 48
     - tap word (see below)
   * - west
     - ``s_axis_tap_tvalid``, ``_tlast``
     - in
     - 1 each
     - valid, last tap of a list
   * - west
     - ``s_axis_tap_tready``
     - out
     - 1
     - ready
   * - east
     - ``m_axis_soft_tdata``
     - out
     - 48
     - two soft symbols, lower column in [23:0]
   * - east
     - ``m_axis_soft_tvalid``, ``_tlast``
     - out
     - 1 each
     - valid, last beat of a frame
   * - east
     - ``m_axis_soft_tready``
     - in
     - 1
     - ready from the decoder
   * - north
     - ``pclk``, ``presetn``
     - in
     - 1 each
     - APB clock, APB reset (active low)
   * - north
     - ``paddr``
     - in
     - 12
     - byte address; bits [1:0] are ignored
   * - north
     - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - APB3 control
   * - north
     - ``pwdata``, ``prdata``
     - in, out
     - 32 each
     - write and read data
   * - north
     - ``pready``, ``pslverr``
     - out
     - 1 each
     - APB3 completion and error
   * - south
     - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable, test mode
   * - south
     - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan chain inputs and outputs

In functional use, tie ``scan_en``, ``test_mode`` and ``scan_in`` low. The RTL
drives ``scan_out`` low; the chains are stitched during implementation.

Sample stream
-------------

A frame is 2,048 samples, sent row by row: sample ``n`` of the frame is delay
row ``l = n / 32`` and Doppler column ``k = n mod 32``. Each component is a
12-bit two's-complement number. ``tlast`` must be high on sample 2,047 and on no
other.

The receive buffer holds one frame. ``s_axis_sample_tready`` is low while the
receive buffer holds a complete frame that waits for the detector, and during
the 512 cycles in which that frame is copied into the residual banks. It is also
low while ``rst_n`` is asserted. Otherwise the port takes one sample a cycle.

A ``tlast`` at any other position than sample 2,047 ends the frame early. The
frame is dropped and ``STATUS.FRAME_ERROR`` is set. If sample 2,047 arrives
without ``tlast``, the frame is dropped, ``STATUS.FRAME_ERROR`` is set, and the
loader drops samples up to and including the next ``tlast``. After a core reset,
power-up included, the loader also drops samples up to and including the next
``tlast``, because it cannot know where the stream stands. Samples dropped
this way, and the ``tlast`` that ends them, set no flag. A front end that
starts at a frame boundary after the reset can send one sample with ``tlast``
high first, so that no frame is lost.

``STATUS.OVERRUN`` is set when a sample is offered (``tvalid`` high) and held
off because the receive buffer holds a complete frame while the previous frame
is still being detected. A frame that waits only for its tap list, for
``CTRL.ENABLE`` or for the copy does not set it.

Tap list
--------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [5:0]
     - delay ``d``
     - unsigned, 0 to 63
   * - [10:6]
     - Doppler ``k``
     - two's complement, -16 to 15
   * - [15:11]
     - zero
     - ignored
   * - [31:16]
     - gain I
     - two's complement, 4,096 = 1.0
   * - [47:32]
     - gain Q
     - two's complement, 4,096 = 1.0

A list is one to 12 tap words, the last with ``tlast`` high. Words beyond the
twelfth are dropped, the first 12 are kept, and ``STATUS.LIST_TOO_LONG`` is set.
A list that the port drops sets only ``STATUS.LIST_DROPPED``, however long it
is. Taps of equal delay may come in any order, and taps may repeat.

A list follows its frame. It belongs to the oldest complete frame that has no
list. ``s_axis_tap_tready`` stays low until such a frame exists, so a list that
is offered early is held at the port, never dropped. The tap table holds the
list of the frame in detection and the list of the waiting frame.

After a core reset, and after the loader drops a frame for a ``tlast`` error,
the tap port takes and drops lists, setting ``STATUS.LIST_DROPPED``, until the
next frame that the loader keeps is complete. A list whose first word is taken
in a later cycle than that frame's last sample belongs to that frame. The list
of the cut or dropped frame is dropped this way, provided that it starts before
the next frame is complete.

Frame start and sweeps
----------------------

A frame starts when all four hold:

- ``CTRL.ENABLE`` is 1,
- the receive buffer holds the complete frame,
- the tap table holds its list,
- the detection of the previous frame has ended (its last cancellation is
  written; soft symbols may still be leaving the east port).

At the start, the detector samples ``CTRL.SOFT``, ``CTRL.QAM16``,
``FRAME_CFG.GUARD`` and ``SWEEP_CFG.TWO_SWEEP_MAX``. A write to these registers
takes effect at the next frame start. The frame is copied into the residual
banks in 512 cycles, after which the receive buffer takes the next frame.
The copy begins at most 16 cycles after the last of the four conditions is
met, where a list counts as held from the handshake of its last word.

With ``P`` taps, the frame gets two sweeps when ``P`` is at most
``SWEEP_CFG.TWO_SWEEP_MAX`` and one sweep otherwise. A sweep visits rows 0 to
``63 - GUARD`` in order. Soft symbols stream out during the last sweep only.

Clearing ``CTRL.ENABLE`` during a frame lets that frame finish and holds the
next one.

Soft symbol stream
------------------

Each row of the last sweep gives 16 beats, in column order. Beat ``b`` of a row
carries column ``2b`` in [23:0] and column ``2b + 1`` in [47:24]. Each symbol is
I in the lower 12 bits and Q in the upper 12 bits, two's complement, with 32 =
1.0 (the soft value ``z`` of the specification). ``tlast`` is high on the last
beat of row ``63 - GUARD``.

A row whose taps all fall beyond row 63 (no tap with ``l + d <= 63``), or whose
inside taps all have zero gain, gives zero symbols.

``m_axis_soft_tvalid`` stays high until the beat is taken, and ``tdata`` and
``tlast`` are stable while it waits. Back-pressure stops the detector only
between rows. Two row buffers let the detector start a row while the previous
row is still leaving. The decoder may hold ``tready`` low for any time.

The throughput with ``tready`` always high is 17P + 12 cycles a row at two lanes
(33P + 12 at one lane), with P the number of taps in the frame's list. An 8-tap
frame at two sweeps leaves its last soft symbol at most 19,999 cycles after its
last sample was taken, when the detector was idle before.

Registers
---------

Registers are 32 bits wide at word addresses. Unused bits read 0 and ignore
writes. An address with no register reads 0, ignores writes and completes
without error.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - CTRL
     - read/write
     - [0] ENABLE, [1] SOFT (1 soft refresh, 0 hard decision), [2] QAM16 (1 16-QAM, 0 4-QAM); reset 0
   * - 0x004
     - FRAME_CFG
     - read/write
     - [5:0] GUARD, rows ``64 - GUARD`` to 63 are not visited; reset 0
   * - 0x008
     - SWEEP_CFG
     - read/write
     - [3:0] TWO_SWEEP_MAX; reset 8 at two lanes, 4 at one lane
   * - 0x00C
     - STATUS
     - read, write 1 to clear
     - [0] BUSY (read only), [1] LIST_DROPPED, [2] OVERRUN, [3] FRAME_ERROR, [4] LIST_TOO_LONG, [8] SATURATED in revision ``eco2``, reserved and read as 0 before it; reset 0
   * - 0x010
     - FRAME_COUNT
     - read only
     - [15:0] frames finished since reset, wrapping; reset 0
   * - 0x014
     - FRAME_CYCLES
     - read only
     - [15:0] cycles of the last finished frame, saturating at 65,535; reset 0
   * - 0x018
     - INFO
     - read only
     - [3:0] LANES, [31:16] 0xDFE0
   * - 0x800 to 0xFFC
     - PHASE[n]
     - read/write
     - entry ``n = (paddr - 0x800) / 4``: [15:0] cosine, [31:16] sine of ``2*pi*n/2048``

``STATUS.SATURATED`` (revision ``eco2``) is set when a cancellation clamps the
I or Q part of a residual that it writes, in any bank, sweep or frame. It is
cleared by writing 1 to bit 8 and kept by writing 0. It belongs to the core
domain: ``rst_n`` clears it and ``presetn`` alone leaves it.

``STATUS.BUSY`` is 1 from a frame's start until its last soft symbol has been
taken. A frame finishes when its last soft symbol is taken. FRAME_CYCLES counts
the cycles from the first cycle of the frame's copy to the cycle of that
handshake, both included. ``s_axis_sample_tready`` rises in the cycle after the
copy's last cycle.

The phase table is an SRAM. Its contents are not defined after power-up or a
core reset. Load all 512 entries after every core reset, before you set
``CTRL.ENABLE``. A core reset can alter stored words, because it can stop an
access in the middle of the macro's setup and hold window.

APB transfers
-------------

The APB slave runs on ``pclk``. Each access crosses into the core clock through
a four-phase request and acknowledge. Counting the first cycle of the access
phase as cycle 1, ``pready`` is high by cycle 11 for a register access and by
cycle 17 for a phase-table access during a frame, back-to-back accesses
included. ``pslverr`` is 0 except for an access made while the core domain is
in reset. Such an access completes with ``pslverr`` = 1, reads 0 and has no
effect.

Revisions
---------

The ports, the register map and the reset values are the same in every
revision. The revisions differ only in these points:

.. list-table::
   :header-rows: 1

   * - Revision
     - Difference from the base
   * - ``base``
     - none; STATUS bit 8 reads 0 and ignores writes
   * - ``eco1``
     - In the second sweep of a soft-refresh frame each symbol moves half-way
       to its soft estimate, rounded toward the old symbol, so the soft symbols
       of that sweep differ from the base's (specification, section "Damped
       soft refresh"). Hard-decision frames and one-sweep frames give the
       base's output. STATUS bit 8 reads 0.
   * - ``eco2``
     - as ``eco1``, and STATUS bit 8 is SATURATED

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB write to CTRL, FRAME_CFG or SWEEP_CFG in the cycle in which a frame starts
     - The frame uses the old or the new value; the order is free.
   * - STATUS flag set by the hardware in the cycle in which software clears it
     - The flag stays set. This holds for SATURATED too.
   * - APB read of the phase table during a frame
     - The access waits at most 12 core cycles while the coefficient generator
       reads the table for a row. The read then returns the stored word, and
       the frame's output is exact.
   * - APB write of the phase table during a frame
     - The write completes and the coefficient reads after it see the new
       value. The frame's output is then not specified.
   * - Tap list offered before its frame is complete
     - Held at the port until the frame is complete.
   * - Sample offered during the copy or while a complete frame waits
     - Held at the port.
   * - ``CTRL.ENABLE`` cleared during a frame
     - The frame finishes; the next one waits.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. While ``test_mode`` is high, the synchronizers
are bypassed and each reset pin acts on its flip-flops directly, both at
assertion and at release.

``rst_n`` resets the core domain. Every register returns to its reset value, the
frame in the receive buffer, the frame in detection and both tap lists are
dropped, and the soft stream stops (``m_axis_soft_tvalid`` falls, so a beat in
flight is lost). Both ready outputs of the stream ports are low during the
reset. The phase table must be loaded again. An APB access while ``rst_n`` is
asserted, or before the APB domain has seen it end, completes with ``pslverr``.

``presetn`` resets the APB domain. An access in progress ends, and a write that
had already reached the core domain takes effect. The core domain keeps its
registers, STATUS flags included, and goes on detecting.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must clear
   * - ``rst_n``
     - 160 ns (8 ``pclk`` periods) with both clocks running
     - the APB side must see the core reset and drop its request before the
       core domain leaves reset, so no write that returned ``pslverr`` takes
       effect
   * - ``presetn``
     - 160 ns (8 ``pclk`` periods) with both clocks running
     - the core domain must see the request fall and drop its acknowledge
       before the APB domain leaves reset

The first APB access may begin in the first ``pclk`` cycle after ``presetn``
rises. It completes with ``pslverr`` while the core domain is still in reset or
the APB side has not yet seen its release.
