Iapetus-DFE integration guide
=============================

Iapetus-DFE is delivered as one hard block, ``iapetus_dfe``, for IHP SG13G2.
It sits between the OTFS front end and channel estimator on its west side and
the LDPC decoder on its east side, and software reaches it over APB3 on its
north side. The die is 2,849.28 by 1,908.90 um, with the long side east-west.
This guide tells you how to place, connect, power, time and test the block.
The port and register behaviour is given in the Iapetus-DFE interface
document, and the design itself in the Iapetus-DFE specification.

Hand-off views
--------------

``make views`` builds the views of each routed variant into
``build/views/VARIANT/``. By default it builds the base (the database that
sign-off reads) and the revisions ``eco1`` and ``eco2``. ``make views
VIEWS_VARIANTS="repair eco2"`` builds only the variants you name, and the
command stops before it starts when a variant has no routed database.
``make check-views`` checks the views of the same variants: it compares the
abstract's pins with the database's, requires the obstructions and an arc for
every port in each timing model, and reads the netlist with each mode's
constraints and a corner's parasitics in OpenSTA without a warning, an
unmatched object or an unconstrained endpoint.

===========================================  ===================================================
File                                         Content
===========================================  ===================================================
``iapetus_dfe.gds``                          layout, cells and SRAM macros included, top cell
                                             ``iapetus_dfe``
``iapetus_dfe.v``                            routed netlist with scan chains and antenna diodes
``iapetus_dfe.lef``                          abstract: pins, supply stripes, obstructions,
                                             antenna areas
``iapetus_dfe_slow_1p08V_125C.lib``          timing model, slow corner
``iapetus_dfe_typ_1p20V_25C.lib``            timing model, typical corner
``iapetus_dfe_fast_1p32V_m40C.lib``          timing model, fast corner
``iapetus_dfe_slow.spef``                    extracted parasitics, capacitance times 1.12
``iapetus_dfe_typ.spef``                     extracted parasitics, nominal
``iapetus_dfe_fast.spef``                    extracted parasitics, capacitance times 0.88
``iapetus_dfe.func.sdc``                     constraints of the functional mode
``iapetus_dfe.shift.sdc``                    constraints of the scan shift mode
===========================================  ===================================================

Abstract
~~~~~~~~

Use the LEF abstract to place the block and route the chip around and over it.
The signal pins are 0.2 by 1 um rectangles on the die edge, on Metal3 at the
west and east edges and on Metal2 at the north and south edges. ``VDD`` and
``VSS`` are vertical TopMetal1 stripes, 2.2 um wide at a pitch of 75.6 um, 40
for each rail. One stripe of each rail is cut in two over a macro, so each
supply pin has 41 shapes.

Every layer from Metal1 to TopMetal1, via layers included, is obstructed over
the whole outline. Only TopVia2 and TopMetal2 are free, so you can run the
chip's wires and grid over the block on TopMetal2 and drop TopVia2 onto the
supply stripes. The stock abstract obstructs only the metal layers, so the via
layers are added to it.

Each signal pin carries the gate area of the cell inputs on its net inside the
block and the diffusion area of its drivers and antenna diodes. The metal of
the block's own wire from the pin to its first cell is not given, so keep
antenna repair enabled on the chip's nets that reach the block.

Timing models
~~~~~~~~~~~~~

Use the Liberty models for chip-level timing with the block as one cell. Each
corner's model is written in an OpenROAD session of its own, because with
several corners loaded the fast model takes the slow clock-to-output delays
and hides hold misses at the chip. Each session reads the corner's Liberty of
the kit and the SRAMs and the block's parasitics at that corner, scaled as in
sign-off (capacitance times 1.12 at slow and 0.88 at fast).

The models are written from the functional constraints with ``scan_en`` and
``test_mode`` left free, as the implementation flow times the block, so each
model holds the functional and the shift arcs together. ``rst_n`` and
``presetn`` carry setup and hold arcs against the clocks for the release of the
reset. In functional use they are asynchronous, so you can time them as the
functional constraints do (see Clocks and resets). The constraints of the model
set no driving cell, because its delay would be counted into every arc. Your
own drivers and loads apply instead.

Every input has setup and hold arcs against ``clk`` or ``pclk``, and every
output a clock-to-output arc. The exceptions are the inputs that reach no cell
(``paddr[1:0]`` and ``s_axis_tap_tdata[15:11]``), which have no arc. ``clk``
and ``pclk`` carry the block's clock insertion delay as minimum and maximum
clock tree paths. ``VDD`` and ``VSS`` are pg pins.

The clock arrival inside the block is large, so balance your clock tree
against it. The figures below are release 1.2's, from ``make views`` on the
databases of its run of record at b8c78c1
(``runs/2026-12-27-release-1.2.rst``). The earliest and latest sinks are the
minimum and maximum clock tree paths (rising clock) of each corner's timing
model of the base, and the registers' mean is the point that the port budgets
count from (sign-off's figure of the base). The revisions keep the base's
clock tree; their ``clk`` means differ from the base's by at most 2 ps.

=====================  ==============  ==============  ==============
``clk`` arrival        slow            typical         fast
=====================  ==============  ==============  ==============
earliest sink          1.803 ns        1.168 ns        0.806 ns
latest sink            4.114 ns        2.626 ns        1.822 ns
registers' mean        3.068 ns        1.953 ns        1.340 ns
=====================  ==============  ==============  ==============

``pclk`` arrives at its registers after 0.37 ns on average at the slow
corner (0.24 ns typical, 0.16 ns fast). The own clock tree report on the same
database puts the ``clk`` registers between 2.380 and 4.320 ns at the slow
corner (1.029 and 1.880 ns fast; the latest are flip-flops behind the clock
tree stage's useful-skew delay cells) and the SRAM clock pins between 2.007
and 2.364 ns (0.864 and 1.031 ns fast). The model's latest sink (4.114 ns) lies
under the report's latest register (4.320 ns); the two were not reconciled. Release 1.1's
registers' mean ``clk`` arrival was 2.990 ns slow, 1.906 ns typical and
1.308 ns fast, and release 1.0's 2.669, 1.706 and 1.176 ns, so a chip
balanced to an earlier release needs its tree balanced again.

Netlist, parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Use these for flat timing of the chip with the block's own netlist. Read the
netlist with the kit's Liberty and the SRAMs' Liberty, the SPEF of the corner,
and the constraints of the mode. The netlist also holds the antenna diodes,
which the final stage's netlist leaves out although its extraction names them.
Spare cells, the clock tree's dummy loads and tie cells have open outputs
without parasitics.

The views' SDC files are generated by ``scripts/views_sdc.tcl`` from the
project's constraints and the routed database, and their header says so. They
need nothing from the sign-off installation. Every value is resolved: the port
budgets of the project's constraints count from the registers' mean clock
arrival, which the generated files give as ``-reference_pin`` on the register
clock pin nearest that mean at every corner. Pin names are those of the flat
netlist, so add the block's instance path when you read them in the chip's
netlist. With a constraint file of the chip, use the budgets below instead.

Power and IR drop
-----------------

The block's only supply pins are the TopMetal1 stripes of ``VDD`` and ``VSS``.
Connect every stripe of each rail from your TopMetal2 grid. The block's grid
uses the Metal1 rails, Metal5 stripes and the TopMetal1 stripes, and the SRAMs
are fed from Metal5 or from the TopMetal1 stripes that cross them.

Static IR drop is limited to 3% of the supply on each rail, and the drops of
the block and the chip add. Release 1.2's run of record at b8c78c1
(``runs/2026-12-27-release-1.2.rst``) read a drop inside the block of
0.070% on ``VSS`` (0.84 mV) and 0.068% on ``VDD`` (0.82 mV) on the base at
76.4 mW, and 0.071% on ``VSS`` (0.85 mV) and 0.069% on ``VDD`` (0.82 mV) on
``eco1`` and ``eco2`` at 76.7 mW. These figures assume an ideal feed: every TopMetal1
supply pin of the block held at the supply voltage. Your grid therefore has
2.92% of the supply on ``VSS`` and 2.93% on ``VDD`` for its own drop, measured up to the block's TopMetal1 pins. Feeding only some of the
stripes raises the block's own drop above these figures, so check the drop of
the chip and the block together when your feed is not every stripe.

Clocks and resets
-----------------

=========  ===========  =======================================================
Clock      Frequency    Use
=========  ===========  =======================================================
``clk``    115 MHz      core (8.696 ns); 25 MHz in scan shift
``pclk``   50 MHz       APB (20 ns); 25 MHz in scan shift
=========  ===========  =======================================================

The two clocks may come from unrelated sources, and no phase relation is
assumed between them. The block's constraints set 260 ps of setup and 50 ps
of hold uncertainty on both, with 5% on-chip variation.

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low, may be asserted at any time, and are released through a
synchronizer in their own domain. Each must stay low for at least 160 ns with
both clocks running, and they may be released in either order (Iapetus-DFE
interface document, section "Resets"). In the functional mode the block bounds
each reset's wire to one core period (8.696 ns) from the port to every reset
pin, and gives it no hold check.

Port budgets
------------

The budgets hold in the functional mode and count from the mean clock arrival
at the block's registers. An input delay is the share of the period that the
chip may use before the block's pin, and an output delay the share it needs
after it. The minimum delay is 0 ns on every port.

=====  =====================================  =========  =====================  ==============================
Edge   Ports                                  Clock      Input delay            Output delay
=====  =====================================  =========  =====================  ==============================
west   ``s_axis_sample_*``                    ``clk``    3.5 ns                 3.5 ns (``tready``)
west   ``s_axis_tap_*``                       ``clk``    3.9 ns                 3.9 ns (``tready``)
east   ``m_axis_soft_*``                      ``clk``    5.65 ns (``tready``)   5.65 ns
north  ``paddr``, ``psel``, ``penable``,      ``pclk``   10 ns                  10 ns (``prdata``, ``pready``,
       ``pwrite``, ``pwdata``                                                   ``pslverr``)
south  ``scan_in[14:0]``, ``scan_out[14:0]``  ``clk``    2.174 ns (25%)         2.174 ns (25%)
south  ``scan_in[15]``, ``scan_out[15]``      ``pclk``   5 ns (25%)             5 ns (25%)
south  ``scan_en``, ``test_mode``             both       25% of each period
=====  =====================================  =========  =====================  ==============================

In the shift mode every port has 25% of the 40 ns period (10 ns). The block's
inputs are timed as driven by ``sg13g2_buf_4`` and its outputs as loaded with
15 fF.

The decoder sits across the die from the block with no pipeline stage in
between. Inside the block, ``m_axis_soft_tready`` goes straight to the
flip-flops of a registered-ready output stage, and ``m_axis_soft_tvalid``,
``_tlast`` and ``_tdata`` come straight from flip-flops. Drive ``tready`` from
a flip-flop in the decoder or through very little logic, because the budget
of 5.65 ns for the wire and the decoder's logic assumes it.

Pins
----

=====  ===========================================================  =========================================
Edge   Pins                                                         Position from the south-west corner
=====  ===========================================================  =========================================
west   ``clk``, ``rst_n``, ``s_axis_sample_*``                      y = 1,390.9 to 1,438.0 um
west   ``s_axis_tap_*``                                             y = 451.8 to 535.8 um
east   ``m_axis_soft_*``                                            y = 912.1 to 996.1 um
north  ``pclk``, ``presetn``, APB3                                  x = 1,077.0 to 1,234.5 um
south  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``        x = 1,123.1 to 1,186.5 um
=====  ===========================================================  =========================================

The positions are those of the base's database, which the revisions keep,
and the abstract gives the exact shape of every pin.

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

Scan
----

Every flip-flop is on one of 16 scan chains, from ``scan_in[n]`` to
``scan_out[n]``. Chains 0 to 14 hold the core flip-flops on ``clk`` (763 or
764 each in the base), and chain 15 holds the flip-flops of the APB domain on
``pclk`` (86), so no chain crosses clocks. The chains are stitched by placement, and the
delivered netlist gives their order.

To shift, hold ``test_mode`` and ``scan_en`` high and run both clocks at up to
25 MHz. ``scan_en`` opens every clock gate. ``test_mode`` connects ``rst_n``
and ``presetn`` directly to the flip-flop resets and holds every SRAM enable
low, so shifting never writes a memory. In functional use, tie ``scan_en``,
``test_mode`` and ``scan_in`` low. ``make scan-shift`` shifts a pattern
through all 16 chains of the final netlist.

Revisions
---------

The base and the two revisions have the same ports and register map. They
differ in function only:

- ``eco1`` damps the soft refresh from the second sweep on: each symbol moves
  half-way to its soft estimate, rounded toward the old symbol.
- ``eco2`` holds ``eco1`` and adds ``STATUS`` bit 8 (``SATURATED``), which is
  sticky, cleared by writing 1, and set when a cancellation saturates a
  residual.

Each revision is a script on the routed database of the base, with the clock
tree and the macros frozen and at most 400 cells added or moved. Its timing
views therefore differ from the base's only on the paths through the changed
cells. Use the views of the revision that you build, and never mix the
netlist of one variant with the parasitics of another.

The figures below come from release 1.2's run of record, ``make signoff``
and ``make release`` at commit b8c78c1 in a fresh clone whose ``build/`` was
empty (``runs/2026-12-27-release-1.2.rst``). The views of all three variants
were built from its databases by ``make views`` and passed ``make
check-views`` in the same clone. Both revisions' netlists are proved equal to
their synthesized netlists by sign-off's ``equiv`` and meet setup and hold at
every corner; all three variants are signed off with the release bars.

===================================  ====================  ====================  ====================  ==========================
Figure                               base                  ``eco1``              ``eco2``              Run
===================================  ====================  ====================  ====================  ==========================
cells added and moved                none                  354 (341 added)       18 (18 added)         sign-off ``frozen``
setup WNS, func, slow                +0.229 ns             +0.188 ns             +0.188 ns             sign-off
hold WNS, fast                       +0.065 ns             +0.060 ns             +0.060 ns             sign-off
pins over a slew limit               0                     0                     0                     sign-off
power at the workload                76.4 mW               76.7 mW               76.7 mW               sign-off
flip-flops on the scan chains        11,534                11,570                11,572                ``make scan-shift``
===================================  ====================  ====================  ====================  ==========================

``eco1`` also puts 12 existing flip-flops (bits of ``dx_word``) behind 7
delay cells of their own on their leaves (useful skew), so their clock
arrives after their leaf's by the delay of that cell.

The 36 new flip-flops of ``eco1`` are bit 18 of each change-buffer entry (on
that entry's gated clock) and four that split sign registers which synthesis
had merged in the base; ``eco2`` adds the status flag and the registered
saturation of the lane. All of them are on the chains of ``clk``.

Known limitations
-----------------

- The one-lane build (``LANES`` = 1) gives one sweep to frames of 5 or more
  taps. A frame of 11 taps with ``GUARD`` below 3, or of 12 taps with
  ``GUARD`` below 8, takes longer than the 205 us frame period. The sample port
  then holds off the front end and ``STATUS.OVERRUN`` is set.
- After a core reset, the tap port drops lists only until the first frame
  kept after the reset is complete. If the list of the frame cut by the reset
  arrives after that, it is paired with the next frame, and every later frame
  stays one list behind until the next core reset.
- The BIST inputs of the SRAM macros are tied inactive and scan holds their
  enables low, so the memory arrays are not covered by the block's test.
- The IR-drop figure assumes every TopMetal1 supply pin ideally fed. The
  package's bumps are not known to the block.
