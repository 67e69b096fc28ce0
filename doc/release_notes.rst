Iapetus-DFE release notes
=========================

Release 1.2
-----------

Release 1.2 mends two faults of the RTL, measures the throughput on an 8-tap
frame with every tap inside every row, and builds the base with more timing
margin. The ports, the outline and the register map are those of release 1.1,
and the revisions' patches apply unchanged.

What changed
~~~~~~~~~~~~

- ``STATUS.OVERRUN`` is set only while a complete frame waits behind the
  detection of an earlier frame. In release 1.1 it was also set by a sample
  offered in the cycle in which a frame's copy began, so that a sample that
  waited only for its frame's list and copy could set it, and with the front
  end at the frame rate it read 1 after a few frames although detection kept
  up.
- The sequencer's row-time assertion exempts exactly the rows that the output
  buffers hold, including a row held while the previous row still commits and
  the other buffer is still being sent. In release 1.1 a stall shorter than a
  row inside a last-sweep row made the assertion fail in simulation. The
  assertion is not part of the netlist.
- The workload case's frame 0 has its eight taps at delay 0, so that every tap
  is inside every row, and ``FIGURE frame_cycles_8tap`` reads 18,055 cycles
  (15,547 on the former frame, which visited 429 of its 512 tap-rows). The
  power at the workload is read with this frame.
- The testbench's ``registers`` run also holds a sample only by a list and a
  copy and expects no ``OVERRUN``, and its ``backpressure`` run also stalls
  the output for less than a row inside rows. ``make bench-two-lanes`` runs
  every run with the design built at two lanes, and CI runs it.
- The flow makes its setup margin at the clock tree stage. Setup repair and
  the per-leaf useful skew there aim at 0.45 ns. A clock gate whose registers
  capture paths short of that target, while the paths that they launch have
  room, gets a delay cell in front of its clock pin. Registers on port paths
  stay within 0.4 ns of the registers' mean clock arrival, so that the port
  budgets and skew hold. The scan chains are reordered by leaf before the
  useful skew. After routing, the repair stage only sizes cells, toward
  0.45 ns of setup and 0.07 ns of hold.
- The repair stage gives each delay cell that drives more than four clock
  pins a clone for each further group of pins, so that no clock pin is over
  sign-off's slew limit, and puts a small cell in front of the clock pin of
  each port register more than 0.45 ns ahead of the registers' mean.
- The ECO patch counts every pin that an edit moves, scan links included, as
  gone from its old net when it buffers a net's fanout, so that no scan input
  is joined to a second chain.
- The interface and the specification were corrected where a reader had to
  guess: list dropping after a ``tlast`` error, flags of dropped lists and
  samples, the copy's start latency, how FRAME_CYCLES counts, the reset values
  of STATUS, FRAME_COUNT and FRAME_CYCLES, ``P`` in the row bound, and the
  ``pready`` bounds of APB accesses.

The clock tree is new, so the block's clock arrival and its timing models
differ from those of release 1.1 (``doc/integration.rst``, Timing models).
Integrate release 1.2's views.

Status of release 1.2
~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is signed off. Its run of record is ``make signoff
SIGNOFF_ARGS=--record`` and then ``make release``, both at commit b8c78c1 in
one fresh clone with an empty ``build/`` (``runs/2026-12-27-release-1.2.rst``).
``make signoff`` gave SIGNOFF PASS for the base (29 checks), ``eco1`` (30) and
``eco2`` (30), with every own check passing; ``make release`` gave SIGNOFF
PASS with the release bars for all three, nothing pending. The views of the
three variants were built from that run's databases and passed ``make
check-views``.

An earlier run at 2c10be1 failed sign-off's clock checks on all three
variants and the revisions' own scan shift check; the repair stage's clock
pin step and the ECO patch's fanout mend above mend those causes
(``runs/2026-12-26-rtl-mends-run.rst``).

=============================  ====================  ====================  ====================  ====================
Figure                         1.1 base              1.2 base              1.2 ``eco1``          1.2 ``eco2``
=============================  ====================  ====================  ====================  ====================
power at the workload          74.5 mW               76.4 mW               76.7 mW               76.7 mW
clock tree, flip-flops         20.4, 32.3 mW         21.9, 32.4 mW         22.0, 32.5 mW         22.0, 32.5 mW
SRAMs, other logic, leakage    10.9, 10.8,           11.0, 11.1,           11.0, 11.3,           11.0, 11.3,
                               0.022 mW              0.023 mW              0.023 mW              0.023 mW
setup WNS, func, slow          +0.103 ns             +0.229 ns             +0.188 ns             +0.188 ns
hold WNS, fast                 +0.032 ns             +0.065 ns             +0.060 ns             +0.060 ns
pins over a limit              0                     0                     0                     0
cell area                      1.424 mm2             1.435 mm2             1.443 mm2             1.444 mm2
worst clock pin slew, typ      71.2 ps               109.4 ps              109.4 ps              109.4 ps
clock gates                    165                   165                   165                   165
tie cells (final netlist)      5,705                 5,654                 5,659                 5,659
delay cells (final netlist)    1,936                 1,987                 2,001                 2,001
ECO cells added and moved      n/a                   n/a                   354                   18
IR drop, worst rail            0.077%                0.070%                0.071%                0.071%
8-tap frame (cycles)           15,547                18,055                18,055                18,055
sign-off verdict               SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS
release bars                   SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS
=============================  ====================  ====================  ====================  ====================

The 1.1 figures come from its run of record at b9c1ee7
(``runs/2026-12-26-release-1.1.rst``), with the former workload frame 0; the
1.2 figures from the run of record at b8c78c1, with the new one.

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- The base's setup (+0.229 ns) is met but lies below release 1.0's
  +0.395 ns; hold (+0.065 ns) is above release 1.0's +0.051 ns. The worst
  endpoints are the lane's partial sums, which sizing after routing does not
  move. After b8c78c1 the repair stage gives them delay cells in front of
  their clock pins; a trial of that stage reached +0.458 ns
  (``runs/2026-12-27-endpoint-skew-trial.rst``), but no run of record holds it.
- ``eco1`` puts 12 existing flip-flops behind 7 useful-skew delay cells of
  their own on their leaves, which its ``[frozen]`` table excepts by name.
- In both revisions the output of the new flip-flop
  ``g_lane[0].u_lane.new_symbol[7]`` carries 297.3 fF at the slow corner,
  within 1% of its 300 fF limit.
- The tree builder leaves 1,042 cells without a sink (2.6 mW at typical) and
  balances the gated branches with chains of ``sg13g2_buf_16``.
- The open items of release 1.0 below still hold, but for the second:
  ``make signoff`` and ``make release`` of release 1.2 ran at one commit.

Release 1.1
-----------

Release 1.1 lowers the power of ``iapetus_dfe`` at the workload. The sign-off
limits now hold a power goal of at most 85 mW at the typical corner and
115 MHz, with the activity of the testbench's workload run, where release 1.0
read 102.1 mW. The RTL, the revisions' patches, the ports and the register map
are those of release 1.0. The changes are in synthesis, placement, the clock
tree step and the constraints, and ``make signoff`` runs the ECO 1 and ECO 2
rounds again on the new base.

What changed
~~~~~~~~~~~~

- The clock tree is sized for its loads. Its leaves are ``sg13g2_buf_4``, each
  driving a cluster of up to 8 flip-flops within 60 um, where release 1.0 took
  ``sg13g2_buf_16`` for every leaf. The tree builder picks the trunk's
  buffers from ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``, one
  every 200 um; in the first full run nearly all trunk buffers, and the delay
  buffers with which it balances the gated branches, were ``sg13g2_buf_16``.
- Synthesis infers a clock gate (``sg13g2_slgcp_1``) for every register of at
  least 8 flip-flops that loads under an enable. The test enable of each
  inferred gate is connected to ``scan_en``, so shift opens every gate as it
  opens the gates of the RTL.
- Tied pins share their tie cells. Pins of one kind within a 20 um tile take
  the tie cell nearest their centre, up to 8 pins a cell (the fanout limit).
  Ties that drive a port are kept as they were. Release 1.0 gave every tied
  pin a tie cell of its own.
- The scan chains are reordered by clock leaf after the clock tree is built.
  Each chain keeps its flip-flops and takes them leaf by leaf, which removes
  the hold delay cells that links across leaves needed on their scan inputs.
  The scan hold step still runs after the reorder for any link that is left
  short of the hold margin.
- After the tree, setup repair removes the chains of rebuffer cells that it
  strings on a path, and a useful-skew step moves each capture flip-flop still
  short of setup behind a delay cell of its own where the paths that it
  launches have room. Setup repair and useful skew run again after hold
  repair. The SRAM clock tap's target lead rose from 0.7 to 0.83 ns, so that
  the SRAMs keep release 1.0's lead on the registers.
- The constraints of both modes limit the slew at every clock pin to 0.5 ns
  (``set_max_transition -clock_path``), because a flip-flop's clock pin energy
  and its share of the derates grow with slew.
- The repair stage measures every SRAM pin itself: each output's net
  capacitance against 0.9 of its 64 fF limit, and each input's slew against
  0.9 of the slow view's 0.5952 ns. An output over that margin gets its
  buffer moved in front of the pin, and the stage's check counts what is left.
  The resizer's own list of violators had left out an output at 64.51 fF.
- The ECO rounds repair after routing in a session of their own. The first
  session patches, repairs with a wire estimate on the new nets and routes;
  the second reads the routed database and the round's own extraction,
  sizes cells for setup, sizes the drivers of nets over a limit, and moves a
  capture flip-flop that is still short behind a delay cell of its own, within
  395 cells added and moved. Each routed pass is timed in a session of its
  own. The wire estimate of the first session had hidden the routed wires of
  the new nets from every later reading in that session.
- ``make signoff SIGNOFF_ARGS=--record`` renews ``runs/signoff.csv`` after a
  change that moves the figures. Sign-off's record check holds every later run
  within 2% of that file. ``make release`` runs the three variants' sign-off
  runs one at a time.

The clock tree is new, so the block's clock arrival and its timing models
differ from those of release 1.0 (``doc/integration.rst``, Timing models).
Integrate release 1.1's views.

Status of release 1.1
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is signed off. Its run of record is ``make signoff
SIGNOFF_ARGS=--record`` and then ``make release``, both at commit b9c1ee7 in
one fresh clone with an empty ``build/`` (``runs/2026-12-26-release-1.1.rst``).
``make signoff`` took 3 h 49 min on 12 threads and gave SIGNOFF PASS for the
base (29 checks), ``eco1`` (30) and ``eco2`` (30), with every own check
passing; ``make release`` gave SIGNOFF PASS with the release bars for all
three, nothing pending. The views of the three variants were built from that
run's databases and passed ``make check-views``.

An earlier run of record at a48a36a met the power goal and failed sign-off on
one SRAM output over its capacitance limit and on the revisions' setup into
``dx_word`` (``runs/2026-12-25-power-recovery.rst``); the two last changes
above mend those causes (``runs/2026-12-25-sram-pins-eco-timing.rst``).

=============================  ====================  ====================  ====================  ====================
Figure                         1.0 base              1.1 base              1.1 ``eco1``          1.1 ``eco2``
=============================  ====================  ====================  ====================  ====================
power at the workload          102.1 mW              74.5 mW               74.8 mW               74.8 mW
clock tree, flip-flops         42.3, 38.4 mW         20.4, 32.3 mW         20.5, 32.4 mW         20.5, 32.4 mW
SRAMs, other logic, leakage    10.9, 10.5,           10.9, 10.8,           10.9, 11.0,           10.9, 11.0,
                               0.024 mW              0.022 mW              0.023 mW              0.023 mW
setup WNS, func, slow          +0.395 ns             +0.103 ns             +0.143 ns             +0.143 ns
hold WNS, fast                 +0.051 ns             +0.032 ns             +0.033 ns             +0.033 ns
pins over a limit              0                     0                     0                     0
cell area                      1.552 mm2             1.424 mm2             1.432 mm2             1.433 mm2
worst clock pin slew, typ      75.6 ps               71.2 ps               71.2 ps               71.2 ps
clock gates                    68                    165                   165                   165
tie cells (final netlist)      13,273                5,705                 5,706                 5,706
delay cells (final netlist)    2,812                 1,936                 1,954                 1,954
ECO cells added and moved      n/a                   n/a                   344                   16
IR drop, worst rail            0.076%                0.077%                0.077%                0.077%
sign-off verdict               SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS
release bars                   SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS
=============================  ====================  ====================  ====================  ====================

The 1.0 figures come from ``make signoff`` at 024a265 and ``make release`` at
149ed11 (``runs/2026-12-25-release.rst``), the 1.1 figures from the run of
record at b9c1ee7.

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- The base's setup (+0.103 ns) and hold (+0.032 ns) are met but lie below
  release 1.0's (+0.395 and +0.051 ns). Their causes were read (the RTL-gated
  accumulator branch arrives 0.36 ns ahead of the lane registers that feed
  it; hold drifts 15 ps between the repair stage's extraction and
  sign-off's) and not mended.
- ``eco1`` puts 15 existing flip-flops behind useful-skew delay cells of their
  own on their leaves, which its ``[frozen]`` table excepts by name.
- The tree builder leaves 1,074 cells without a sink (2.7 mW at typical) and
  balances the gated branches with chains of ``sg13g2_buf_16``.
- The open items of release 1.0 below still hold, but for the second:
  ``make signoff`` and ``make release`` of release 1.1 ran at one commit.

Release 1.0
-----------

Release 1.0 delivers the OTFS rake-DFE detector ``iapetus_dfe`` as one hard
block in IHP SG13G2 for a 115 MHz core clock, built from this repository in
three variants:

===========  ==================================================  ================================
Variant      Content                                             Flow variant and sign-off file
===========  ==================================================  ================================
base         the design at RTL freeze, routed and repaired       ``repair``, ``iapetus_dfe.toml``
``eco1``     the base with the damped soft refresh (ECO 1)       ``eco1``, ``iapetus_dfe_eco1.toml``
``eco2``     ``eco1`` with the sticky ``STATUS.SATURATED`` bit   ``eco2``, ``iapetus_dfe_eco2.toml``
             (ECO 2)
===========  ==================================================  ================================

Each revision is a script on the routed database of the variant before it.
The RTL and testbench changes of a revision are patches in ``eco/``, which
make applies to a copy of the frozen ``rtl/`` and ``tb/``. The behaviour of
each variant is given in the specification (section "Late changes") and the
interface document (section "Revisions").

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

- RTL, reference model, testbench and their generated vectors, with the
  revisions' patches.
- Constraints for the functional and shift modes, the flow settings and
  scripts, and the sign-off configurations with the locked limits.
- The project's own checks (four-state, floorplan, scan shift, hand-off view
  check) and the run records under ``runs/``.
- The hand-off views that ``make views`` builds for each variant: GDS,
  Verilog netlist, a resolved SDC for each mode, a LEF abstract, Liberty
  timing models at the slow, typical and fast corners, and SPEF at each
  corner. ``doc/integration.rst`` tells you how to use them.

No netlist, database, GDS, SPEF or log is committed. Every one of them is
rebuilt by make.

Rebuilding
~~~~~~~~~~

Link ``build/`` to an empty folder with about 30 GB free, then run::

   make signoff
   make release
   make views check-views

``make signoff`` builds the base through synthesis, placement, clock tree,
routing and the repair stage, runs the ECO 1 and ECO 2 scripts in turn, and
runs each variant's own checks beside its sign-off run. ``make release``
judges each variant against the release bars. The tools are those named in
the README, with the machine's ``signoff`` command as the sign-off.

Status of release 1.0
---------------------

The run of record is ``make signoff`` at commit 024a265 in a fresh clone
whose ``build/`` was empty, 2 h 54 min on 12 threads, followed by
``make release`` in the same clone at commit 149ed11 on the same databases
(``runs/2026-12-25-release.rst``). Between the two, 8643754 added the
``held_banks`` case to the revisions' bench, and 149ed11 removed the
revisions' pending rows and made ``make release`` write the revisions'
patched copies first; no flow input of the base changed, and the revisions'
RTL is the same. The release run passed: SIGNOFF PASS with the release bars, nothing pending,
for the base (30 checks), ``eco1`` (31) and ``eco2`` (31), in 19, 24 and 22
minutes. Release 1.0 is made.

- The base: SIGNOFF PASS in ``make signoff`` (30 checks, the lock comparison
  included) with setup +0.395 ns, hold +0.051 ns and 102.1 mW, every own
  check passing. Its database is equal to the byte to the ones built at
  58f41a8 and in the working folder.
- ``eco1``: 322 cells added and 6 moved (sign-off's ``eco_cells`` 331), 753
  nets rerouted with no router violation; setup +0.068 ns and hold +0.049 ns
  at sign-off; 27 of 30 general mutants caught with the revision's bench.
- ``eco2``: 17 cells added, 137 nets rerouted; setup +0.068 ns, hold
  +0.049 ns, no slew or capacitance miss; 27 of 30 mutants caught.

Open items of release 1.0
-------------------------

The README's Open list gives those that still hold, each with its reason.
The main ones:

- ``make signoff`` runs the three sign-off runs one at a time, each beside
  the next ECO round, since two side by side beside a round ran the
  machine's memory out.
- The release run's revisions were judged at a later commit than the one
  that routed them (bench change only, above); at 149ed11 ``make`` would run
  both ECO rounds again, since the bench patch is an input of their digests.
- The kit's extra DRC rules and the density rules are not run.
- The IR drop is read with an ideal feed over every TopMetal1 supply pin.
- Four mutants survive on the base and three on the revisions
  (``tb/README.rst``); the bench lowers ``test_mode`` in ``held_banks`` at a
  cycle count found by trial on the RTL.
- The cell area exceeds the plan, so the core is 5.34 mm2 rather than about
  4.0 mm2, and the SRAM input registers stand up to 1.15 mm from the pins.
