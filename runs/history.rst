Build history
=============

Iapetus-DFE reached releases 1.0, 1.1 and 1.2 through the runs listed in ``runs.rst``. The
steps that closed each part of the design are kept here with the commits that
made them, together with the lane count decision and the CI run times.

Lane count
----------

Trial synthesis (Yosys with Booth multipliers, macros as black boxes) gave
61,002 cells at two lanes and 45,541 at one lane, against the planned 33,000.
The block is built with ``LANES = 1``, the count nearest the plan, which the
specification allows after trial synthesis
(``2026-12-22-two-lane-placement.rst`` and
``2026-12-22-one-lane-placement.rst``). A row then takes at most 33P + 12
cycles, frames of up to four taps get two sweeps (``SWEEP_CFG`` resets to 4),
and an 8-tap frame gets one sweep. With every tap inside every row (frame 0 of
the workload case) it ends in 18,055 cycles, within the 18,176 that the
specification derives (release 1.2's run of record at b8c78c1). With 11 or 12
taps and a small guard, one sweep overruns the 205 us frame period. The sample
port then holds off the front end and ``STATUS.OVERRUN`` is set.

``LANES = 2`` still elaborates, lints and passes the bench when the default is
changed in a scratch copy. Pipelining for the period then raised the one-lane
netlist to 60,020 logic cells (the flow's synthesis, ABC buffers aside) and
11,347 flip-flops, about 1.8 times the planned size and within the sign-off
ceiling. The core was sized from that netlist for 46%
(``2026-12-22-pipelined-placement.rst``).

Closed before release 1.0
-------------------------

Design and verification
~~~~~~~~~~~~~~~~~~~~~~~

- The specification, interface, review table and integration notes were
  written in ``doc/``.
- The bit-exact reference model has its own self-test (``make model-test``)
  and generates the vectors in ``tests/cases/``.
- The full RTL at size, pipelined for 8.696 ns, was frozen at ff431e7. The
  top-level testbench passes all 12 runs, and coverage and mutants pass in
  sign-off and run in CI.
- The revisions' bench shows the symbols that a damped sweep writes (8643754).
  A zero-gain frame detected with ``test_mode`` high through its first sweep
  streams the banks that the frame before left (``held_banks``). It catches
  the midpoint-adder mutant that had kept both revisions at 25 of 30, and
  symbol bank 0's test-hold mutant, so both revisions reach 27 of 30.

Base flow
~~~~~~~~~

- The flow gained constraints by mode, a designed floorplan with well
  keep-outs at both ends of every SRAM pin edge, pins, a power grid, 16 scan
  chains stitched by placement, a clock tree with the SRAM clocks on an early
  tap (review finding R9), routing with no overflow and no router violation,
  antenna repair and GDS.
- Every SRAM has a register set of its own, so no macro shares an address,
  enable or data register with another (``scripts/macro_inputs.tcl``).
- One repair stage follows the final stage (``make repair``), from sign-off's
  parasitics, with a second pass only where its own extraction shows a miss.
- ``make signoff`` first went through in one piece at 2ba8800, from a fresh
  clone with an empty ``build/`` (2 h 11 min on 12 threads). Every stage and
  the repair stage ran, sign-off gave SIGNOFF PASS with 30 checks passed and
  none pending, the own checks passed beside it, and the release bars were met
  on the same database (``2026-12-24-one-piece.rst``).
- Timing-driven placement (ea86f36) mends the worst paths of that run at their
  cause, the tap table's sort selects. Sign-off read setup +0.395 ns and hold
  +0.051 ns, above the three repair rounds' +0.114 ns and +0.050 ns. The
  repair stage's second pass now also mends slew misses, which this build
  showed at two SRAM inputs (``2026-12-24-timing-driven-placement.rst``).
- The flow's stage digests are written through a file of each make process
  and moved into place. Sign-off's own checks and an ECO round that compute
  them side by side therefore cannot read each other's half-written digest.
  At fe3c788 such a read made a round start the base's synthesis again, and it
  was stopped before it wrote anything.

Revisions
~~~~~~~~~

- ECO 1 and ECO 2 were specified, modelled and written as RTL and testbench
  patches in ``eco/``, with their benches passing (``make eco-bench``).
- ``make signoff`` builds the base, runs ``make eco1`` and ``make eco2`` on
  the routed database and signs off the three variants, one sign-off run at a
  time beside the rounds. ``make release`` applies the release bars to each.
- The ECO scripts work by query. They put their new flip-flops on existing
  clock leaves (bit 18 of each change-buffer entry on its entry's gated clock)
  and into their scan chains, and route incrementally with no router
  violation. Before any edit they prove the patched netlist equal to the
  synthesis of the patched RTL (54 points for ``eco1`` and 8 for ``eco2`` at
  1bdcb30), with ABC's ``iprove`` ahead of Yosys's SAT solver. The prover's own
  self-test (``make eco-patch-test``, in CI) must prove an equal miter and
  refute an unequal one.
- ECO 1 meets setup at +0.068 ns at sign-off at 1bdcb30 (``eco2`` the same),
  from -1.352 ns at 9d0323b and -1.394 ns at fe3c788. The change buffer keeps
  the whole change and a flag of its damping. ``dfe_change_half`` halves the
  change where the cancellation reads an entry, and ``dfe_change_read``
  selects by the flag at the end. ``dfe_midpoint`` forms the written symbol
  with one prefix adder behind the slicer's output, its rounding bit taken
  from ``x_old`` and the sign of ``delta`` rather than from the subtractor.
  The written symbol is proved equal to the specification's form for every
  input (``make eco-midpoint-proof``, in CI). The round sizes again after its
  own reroute where that leaves a miss (``2026-12-24-eco1-rounding-bit.rst``).
- The ECO patch script counts the database's equal flip-flops (the flow's
  register set for each SRAM) as one leaf, so ``eco2`` no longer rewires the
  write crossbar to residual bank 3's address registers. Its slew miss at
  ``B_ADDR[6]`` is gone (0 pins over at sign-off), and its patch has one
  changed endpoint where it had ten. New flip-flops are placed beside the
  registers that feed them.
- The ``eco2`` round no longer damages the routing. A round's extraction runs
  in a session of its own, because ``extract_parasitics`` had rewritten every
  wire without the router's minimum-area patches (163 nets rerouted at
  fe3c788 against 87,701). Sign-off routing and DRC now pass on ``eco2``.

Release 1.0
~~~~~~~~~~~

``make signoff`` at 024a265 ran from an empty ``build/`` in one run of
2 h 54 min: every stage, both ECO rounds, the three sign-off runs and the own
checks. The base, ``eco1`` and ``eco2`` databases came out equal to the byte
to those built at 58f41a8 and 1bdcb30. ``make release`` at 149ed11 followed in
the same clone on those databases and gave SIGNOFF PASS with the release bars
for the base (30 checks), ``eco1`` (31) and ``eco2`` (31), with nothing
pending. The hand-off views of all three were built and checked in the same
clone (``make views``, ``make check-views``, about two minutes a variant on
one thread each). The record is ``2026-12-25-release.rst``.

Release 1.1
-----------

Release 1.1 recovered the power at the workload under the new power goal of
85 mW, keeping every other target (``2026-12-25-power-recovery.rst``):

- The clock tree takes ``sg13g2_buf_4`` leaves with clusters of up to 8
  sinks, where release 1.0 took ``sg13g2_buf_16`` for every leaf. The SRAM
  clock tap's target lead rose from 0.7 to 0.83 ns, so that the SRAMs keep
  release 1.0's lead on the registers within 50 ps at every corner.
- Synthesis infers clock gates (``sg13g2_slgcp_1``, test enable on
  ``scan_en``) for registers of at least 8 flip-flops that load under an
  enable; tied pins share their tie cells (up to 8 pins in a 20 um tile); the
  scan chains are reordered by clock leaf after the tree, which removed about
  half of the scan hold delay cells.
- After the tree, setup repair removes the chains of rebuffer cells that it
  strings on a path, and a useful-skew step moves capture flip-flops still
  short of setup behind delay cells of their own.
- The first run of record at a48a36a met the power goal (74.5 mW base,
  74.8 mW revisions) and failed on one SRAM output over its capacitance
  limit, and on the revisions' setup into ``dx_word``.
- The repair stage measures every SRAM pin itself (21e8558), since the
  resizer's list of violators left the 64.51 fF output out; the ECO round
  repairs after routing in a session of its own (9dce46c, b9c1ee7), since the
  patch's ``set_load`` estimates had hidden the routed wires of its new nets
  (``2026-12-25-sram-pins-eco-timing.rst``).
- ``make signoff SIGNOFF_ARGS=--record`` and ``make release`` at b9c1ee7 in
  one fresh clone gave SIGNOFF PASS for the base, ``eco1`` and ``eco2``,
  with the release bars (``2026-12-26-release-1.1.rst``).

After release 1.1: setup and hold margin
----------------------------------------

- Causes of the base's setup and hold below release 1.0's read, and useful
  skew at the clock gates judged at the tree stage
  (``2026-12-26-gate-skew-trial.rst``).
- ``make signoff`` at fd1520e, with that step on and the repair stage's
  margins raised, failed sign-off's port skew on all three variants at four
  chain-end accumulator bits, and read +0.041 ns of setup; the gate skew and
  the per-leaf useful skew now leave registers on port paths alone, and the
  margin is made at the tree stage (37fc1ce,
  ``2026-12-26-timing-margin.rst``). The head carries this flow, and its
  ``make signoff`` at 2c10be1 is below.

Release 1.2: RTL mends and the new workload frame
-------------------------------------------------

- ``STATUS.OVERRUN`` no longer counts the cycle in which a frame's copy
  begins, and the row-time assertion exempts exactly the rows that the output
  buffers hold (925b98a). The ``registers`` and ``backpressure`` runs gained
  a second part for each, which fails on release 1.1's RTL at one lane and at
  two (2c10be1).
- The workload case's frame 0 has every tap at delay 0, so that the 8-tap
  figure covers every tap-row.
- The interface and the specification were corrected in nine places where a
  reader had to guess (4a3951e, f83852a).
- ``make signoff SIGNOFF_ARGS=--record`` at 2c10be1 in one fresh clone failed
  the base's clock checks (useful-skew cells over the clock slew limit, two
  chain-end registers over the port skew limit) and passed every other check;
  no release was made (``2026-12-26-rtl-mends-run.rst``).
- The repair stage splits delay cells over 4 clock pins and pulls early port
  registers toward the mean (9364c3f); rerun on 2c10be1's final database it
  passed sign-off's slack, clock and electrical checks. The ECO patch counts
  every pin that an edit moves as gone from its old net (7e856d3), which
  mends the forked scan chain.
- Release 1.2's run of record, ``make signoff SIGNOFF_ARGS=--record`` and
  ``make release`` at b8c78c1 in one fresh clone, gave SIGNOFF PASS for the base, ``eco1`` and ``eco2``, then SIGNOFF PASS
  with the release bars for all three
  (``2026-12-27-release-1.2.rst``).

After release 1.2
-----------------

- The base's worst endpoints, the lane's partial sums, get a delay cell in
  front of their clock pins in the repair stage after sizing (e642c2b). A
  trial of the repair stage with it reached setup +0.458 ns and hold
  +0.057 ns at sign-off (``2026-12-27-endpoint-skew-trial.rst``). Not yet
  through a run of record.

CI run time
-----------

Every time below is ``make ci`` from a fresh clone with an empty ``HOME`` on
this machine (15 cores), and all are within the aim of 20 minutes. The first
two were noted with commit 13f04fa, without the commit that they ran at.

============  ========  ===========================================================
Commit        Time      Conditions
============  ========  ===========================================================
13f04fa       755 s
13f04fa       974 s     under load from other flows
e6c9b5d       744 s     beside a rebuild of the flow
55b8c40       942 s     beside other flows
2ba8800       407 s     beside other flows
ea86f36       907 s     at low priority beside the ECO and sign-off runs, timing-driven
                        placement
1622326       885 s     at low priority beside the release runs, with the ECO patch
                        prover's self-test added to the function part
208a52b       1,184 s   at low priority beside the release runs, with ECO 1's midpoint
                        proof added to the function part
2977fea       498 s     idle machine, release 1.0
a48a36a       768 s     conditions not noted
b9c1ee7       807 s     beside the first 15 minutes of a run of ``make signoff``
a5ba033       692 s     at low priority beside a run of ``make signoff``
28140c5       654 s     beside a 4-thread OpenROAD session, release 1.1's landing
4632a91       1,189 s   at the lowest priority beside a 12-thread detailed routing
fd1520e       672 s     on a new machine, at the lowest priority beside a 12-thread
                        detailed routing
e5fe013       629 s     at the lowest priority beside a 12-thread global routing
0907260       783 s     failed: sign-off's design check allows twelve bench runs, and
                        this commit had fourteen; at the lowest priority beside the
                        first 15 minutes of a run of ``make signoff``
2c10be1       908 s     at the lowest priority beside the clock tree stage of
                        ``make signoff`` at 2c10be1, with the two-lane bench added
9de2861       893 s     at the lowest priority beside a trial ECO 1 round
b8c78c1       795 s     at the lowest priority beside the first 20 minutes of a run of
                        ``make signoff`` at b8c78c1
bde1781       942 s     at the lowest priority beside ``make release`` at b8c78c1
============  ========  ===========================================================
