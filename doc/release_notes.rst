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

Release 1.0 is not yet made: its run, ``make signoff`` and ``make release``
on the three variants from one fresh clone, has not passed. ``make release``
after ``make signoff`` at fe3c788 (in the build folder of that day) passed the
base and failed both revisions on mutants, setup and the record, and
``eco2`` on one slew pin as well. Where each
variant stands:

- The base design is signed off by the one-piece ``make signoff`` at commit
  2ba8800 (``runs/2026-12-24-one-piece.rst``): SIGNOFF PASS with 30 checks,
  every own check passing, and the release bars met on the same database.
- The base of the current flow, with timing-driven placement, passed every
  sign-off check and own check at commit ea86f36 but the record comparison,
  which the change moved as intended (setup +0.395 ns against +0.088 ns);
  ``runs/signoff.csv`` was then renewed on that database
  (``runs/2026-12-24-timing-driven-placement.rst``).
- The base of the current flow passed sign-off again at 9d0323b (SIGNOFF
  PASS, 30 checks, record 16 of 16), built from an empty build folder by
  ``make repair`` and ``make signoff``.
- ``eco1`` and ``eco2`` (make signoff at fe3c788, with ECO 1 halving the
  change where the cancellation reads it): both are routed with no router
  violation and pass equiv, rtl, gatesim, frozen, routing, DRC, LVS, IR and
  their goals (283 cells added and moved in ``eco1``, 17 in ``eco2``), and
  their own checks. Both miss setup by 1.394 ns at the 16 D pins of
  ``new_symbol`` and the mutant bar by one mutant that no port shows;
  ``eco2`` has one slew pin over (``runs/2026-12-24-eco1-read-side.rst``).

Open items
----------

``signoff/pending`` lists every miss of a sign-off check with its figure, and
the README's Status section lists the rest with their reasons. The main ones:

- ECO 1's setup at ``new_symbol``: the midpoint's rounding runs as a carry
  after the subtractor's sign, and the damping multiplexer drives a long
  net; a form that selects by the sign at the end was routed once and was
  worse. The gap of about 2 ns between the round's repair estimate and its
  routed result is not explained.
- Mutants on the revisions: 25 of 30 against 26, the fifth survivor being in
  the damped symbol, which no later sweep reads at one lane.
- ``eco2``'s slew pin at residual bank 3's ``B_ADDR[6]``: the patch should
  keep a register's own driver where synthesis merged equal registers the
  other way.
- The current flow must run once as ``make signoff`` from a fresh clone, then
  ``make release``.
