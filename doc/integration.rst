Iapetus-DFE integration notes
=============================

Iapetus-DFE is delivered as one hard block, ``iapetus_dfe``, for IHP SG13G2. It
sits between the OTFS front end and channel estimator on its west side and the
LDPC decoder on its east side, and software reaches it over APB3 on its north
side. These notes tell you how to connect, start and test it. The port and
register behaviour is given in the Iapetus-DFE interface document, and the
design itself in the Iapetus-DFE specification.

Clocks and resets
-----------------

The block has two clocks, ``clk`` at 115 MHz for the core and ``pclk`` at
50 MHz for APB, and they may come from unrelated sources. No phase relation is
assumed between them.

``rst_n`` and ``presetn`` are active low and may be asserted at any time without
regard to their clocks. Each must stay low for at least 160 ns while both clocks
run. A shorter pulse can let an APB write that returned ``pslverr`` take effect.
The two resets may be released in either order. While ``rst_n`` is low, both
stream ready outputs stay low and every APB access completes with ``pslverr``.
A reset of the APB domain alone leaves the core detecting.

Software sequence
-----------------

After power-up or any core reset, software must:

1. read ``INFO`` until it returns ``0xDFE0`` in bits [31:16] without
   ``pslverr``, which shows that the APB side has seen the core leave reset,
2. write all 512 entries of the phase table (``PHASE[n]``, with the values
   given in section "Phase and coefficient" of the specification),
3. write ``FRAME_CFG.GUARD`` and, if the default does not suit,
   ``SWEEP_CFG.TWO_SWEEP_MAX``,
4. write ``CTRL`` with the modulation (``QAM16``) and the refresh type
   (``SOFT``), and set ``CTRL.ENABLE`` in the same or a later write.

The phase table is not defined after a core reset, so step 2 can never be
skipped. Configuration written while a frame runs takes effect at the next
frame start.

Streams
-------

The front end sends frames in order, 2,048 samples each in row order, with
``tlast`` on the last sample only. The channel estimator sends the tap list of
a frame after that frame, 1 to 12 tap words with ``tlast`` on the last. A list
offered early is held at the tap port until its frame is complete.

The estimator must deliver each list before the next frame is complete. A
frame waits in the receive buffer until its list arrives, and the front end is
held off meanwhile. After a core reset, a late list is also paired with the
wrong frame (see Known limitations).

The decoder may hold ``m_axis_soft_tready`` low for any time. Each frame ends
with ``tlast`` on the last beat of row ``63 - GUARD``.

Decoder timing
--------------

The decoder sits across the die from the block with no pipeline stage in
between. The port budget gives the chip 5.65 ns of each 8.696 ns period for
the wire and the decoder's logic, in both directions. Inside the block,
``m_axis_soft_tready`` goes straight to the flip-flops of a registered-ready
output stage, and ``m_axis_soft_tvalid``, ``_tlast`` and ``_tdata`` come
straight from flip-flops. Drive ``tready`` from a flip-flop in the decoder or
through very little logic, because the budget assumes it.

Pins and floorplan
------------------

The core is a rectangle near 1.5:1 with the long side east-west, about 2.5 by
1.7 mm. Its exact size follows from the cell area of the trial netlist.

=====  ===========================================================  ====================================
Edge   Pins                                                         Position
=====  ===========================================================  ====================================
west   ``clk``, ``rst_n``, ``s_axis_sample_*``, ``s_axis_tap_*``    samples, clock and reset above the
                                                                    phase table, tap list below it
east   ``m_axis_soft_*``                                            between symbol banks 1 and 2
north  ``pclk``, ``presetn``, APB3                                  channel between the receive and
                                                                    residual banks
south  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``        channel between the receive and
                                                                    residual banks
=====  ===========================================================  ====================================

Signals use Metal1 to Metal5 inside the block. The block's own supply pins are
vertical TopMetal1 stripes of ``VDD`` and ``VSS``. TopMetal2 is not used by the
block, so you can run the chip's grid and wires over it on that layer and
connect to the TopMetal1 stripes from above. The static IR drop limit of 3% on
each rail is counted from these pins, so the chip's own grid needs its own
budget on top of it.

Scan
----

Every flip-flop is on one of 16 scan chains, from ``scan_in[n]`` to
``scan_out[n]``. One chain holds the APB domain and is clocked by ``pclk``, and
the others are clocked by ``clk``, so no chain crosses clocks. Which chain holds
the APB domain is set when the chains are stitched, and the delivered netlist
shows it.

To shift, hold ``test_mode`` and ``scan_en`` high and run both clocks at up to
25 MHz. ``scan_en`` opens every clock gate. ``test_mode`` connects ``rst_n``
and ``presetn`` directly to the flip-flop resets and holds every SRAM enable
low, so shifting never writes a memory. In functional use, tie ``scan_en``,
``test_mode`` and ``scan_in`` low.

Hand-off views
--------------

``make views`` builds every view from the routed database.

===========  ==============================================================
View         Content
===========  ==============================================================
GDS          layout of the block with the SRAM macros referenced by name
LEF          abstract with pins, obstructions and supply stripes
Liberty      timing model at ``slow_1p08V_125C`` and ``fast_1p32V_m40C``
netlist      routed Verilog netlist with scan chains
SPEF         extracted parasitics at both corners
SDC          constraints for modes ``func`` and ``shift``
===========  ==============================================================

Known limitations
-----------------

- The one-lane build (``LANES`` = 1) gives one sweep to frames of 5 or more
  taps. A frame of 11 taps with ``GUARD`` below 3, or of 12 taps with
  ``GUARD`` below 8, takes longer than the 205 us frame period. The sample port
  then holds off the front end and ``STATUS.OVERRUN`` is set. The two-lane build
  has no such case.
- After a core reset, the tap port drops lists only until the first frame
  kept after the reset is complete. If the list of the frame cut by the reset
  arrives after that, it is paired with the next frame, and every later frame
  stays one list behind until the next core reset.
- The BIST inputs of the SRAM macros are tied inactive and scan holds their
  enables low, so the memory arrays are not covered by the block's test.
