Iapetus-DFE release notes
=========================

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

Open items
----------

The README's Status section lists each with its reason. The main ones:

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
