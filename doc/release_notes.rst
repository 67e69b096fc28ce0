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

Link ``build/`` to an empty folder with about 20 GB free, then run::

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

Release 1.0 is not made: its revisions are not signed off. The run of record
is ``make signoff`` at commit 1bdcb30 in a fresh clone, whose ``build/`` was
empty when the clone was made; its base stages were built there at 58f41a8
by ``make repair`` and kept at 1bdcb30, since their inputs had not changed
(the README gives the stage times). ``make release`` followed in the same
clone: the base passed with the release bars, and ``eco1`` and ``eco2`` each
passed 29 checks and failed the mutant bar alone. Where each variant stands:

- The base: SIGNOFF PASS (29 checks; the lock comparison is not applicable in
  a clone without the locked copy) with setup +0.395 ns, hold +0.051 ns and
  102.1 mW, every own check passing. Its database is equal to the byte to the
  one built in the working folder that morning, which passed with 30 checks
  and the release bars at fe3c788.
- ``eco1``: routed with no router violation; setup +0.068 ns and hold
  +0.049 ns at sign-off; 328 cells added and moved; equiv, rtl, gatesim,
  frozen, routing, DRC, LVS, electrical, IR, goals and every own check pass.
  It misses the mutant bar by one mutant (25 of 30, the bar 26).
- ``eco2``: 17 cells added; setup +0.068 ns, hold +0.049 ns, no slew or
  capacitance miss; the same checks pass, and it misses the mutant bar by
  the same mutant.

Open items
----------

``signoff/pending`` lists every miss of a sign-off check with its figure, and
the README's Status section lists the rest with their reasons. The main ones:

- Mutants on the revisions: 25 of 30 against 26. The fifth survivor is in
  ECO 1's midpoint adder, whose output, the symbol written in a damped sweep,
  is read by no later sweep at one lane and shown at no port; the bench may
  not reach inside the design, so no run can catch it.
- The release run itself: one ``make signoff`` at one commit from an empty
  ``build/`` followed by ``make release`` has not been made (the base stages
  of the run of record come from an earlier commit with the same inputs).
