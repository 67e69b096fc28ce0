Implementation runs
===================

Every run of the flow on the full design is listed here, oldest first. Timing
is read at ``slow_1p08V_125C`` in mode ``func`` (scan and clock gates in, 5%
derates, 260 ps setup uncertainty) with the parasitics of the stage reached.
Hold is read at ``fast_1p32V_m40C``, before any hold repair until the clock
tree is built; at the clock tree it is the flow's own view after repair, and
once routed it is sign-off's. Overflow is that of global routing on the stage's database, and
the DRC count is that of the detailed router, so it reads n/a before routing.
Area is the core area with its utilization by cells and macros.

==========  ==========  =================================================  ================  ========  ========  =========  ========  ===  ===============
Date        RTL         Change                                             Stage reached     WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area
==========  ==========  =================================================  ================  ========  ========  =========  ========  ===  ===============
2026-12-22  on bfea3f4  first full RTL, two lanes                          placed            -8.39     -17,488   -0.24      0         n/a  5.86 mm2, 47.8%
2026-12-22  40f8ded     one lane, core re-derived                          placed            -9.75     -16,307   -0.24      0         n/a  5.02 mm2, 47.5%
2026-12-22  on e428b1b  Booth multipliers, CI flow; supply check failed    global placement  not read  not read  not read   not read  n/a  5.02 mm2
2026-12-22  ff431e7     pipelined RTL, supply grid fixed, core re-derived  placed            -3.41     -251.9    -0.23      0         n/a  5.34 mm2, 47.4%
2026-12-22  ff431e7     setup repair after detailed placement              placed            +0.04     0         -0.23      0         n/a  5.34 mm2, 47.4%
2026-12-22  ff431e7     first clock tree; stopped in the repair            clock tree        -8.84     -32,823   not read   not read  n/a  5.34 mm2
2026-12-23  ff431e7     SRAM early tap, repairs with test inputs held      clock tree        -0.39     -8.13     +0.02      not read  n/a  5.34 mm2, 50%
2026-12-23  ff431e7     first route, antenna repair, GDS, whole sign-off   routed            -0.074    -0.65     -0.044     0         0    5.34 mm2, 51%
2026-12-23  ff431e7     names kept, scan hold cells; partial sign-off      routed            -0.138    -0.95     -0.087     0         0    5.34 mm2, 51%
2026-12-23  ff431e7     repair stage on the second route; partial          repaired          -0.145    -0.39     +0.048     n/a       0    5.34 mm2, 51%
2026-12-23  ff431e7     second repair round, well keep-outs; whole run     repaired          +0.116    0         +0.050     n/a       0    5.34 mm2, 51%
2026-12-23  ff431e7     third repair round, capacitance edits; whole run   repaired          +0.114    0         +0.050     n/a       0    5.34 mm2, 51%
2026-12-23  ff431e7     rebuild: corner keep-outs, SRAM registers, one     repaired          +0.088    0         +0.042     0         0    5.34 mm2, 52%
            (e6c9b5d)   repair stage; whole run with --record
2026-12-24  ff431e7     one-piece make signoff from a fresh clone,         repaired          +0.088    0         +0.042     0         0    5.34 mm2, 52%
            (2ba8800)   12 threads, 2 h 11 min; SIGNOFF PASS
2026-12-24  ff431e7     timing-driven placement; slew misses mended by     repaired          +0.395    0         +0.051     0         0    5.34 mm2, 51%
            (ea86f36)   the repair stage; all checks but record pass
2026-12-24  eco1 patch  ECO 1 round in make signoff; equiv, gatesim,       eco1              -1.724    -390.0    +0.049     n/a       0    5.34 mm2
            (ea86f36)   frozen and setup fail (own extraction)
2026-12-24  eco1 patch  rounding bit from delta's sign, ripple adder;      eco1              -0.750    -1.725    +0.047     n/a       0    5.34 mm2
            (7eb25de^)  ECO 1 round in the working folder
2026-12-24  eco1 patch  prefix adder, placement by data path; ECO 1        eco1              -0.204    -0.399    +0.049     n/a       0    5.34 mm2
            (7eb25de^)  round in the working folder
2026-12-24  eco1 patch  halving and select apart; make signoff in a        eco1              -0.213    -0.398    +0.049     n/a       0    5.34 mm2
            (7eb25de)   fresh clone, stopped after its ECO 1 round
2026-12-24  eco1 patch  ANDs of the halving as trees, sizing repeated;     eco1              +0.068    0         +0.049     n/a       0    5.34 mm2
            (1bdcb30)   make signoff in a fresh clone; mutants open
2026-12-24  eco2 patch  duplicated registers as one leaf; make signoff     eco2              +0.068    0         +0.049     n/a       0    5.34 mm2
            (1bdcb30)   in a fresh clone; mutants open
2026-12-25  ff431e7     one make signoff from an empty build/, 2 h 54      repaired          +0.395    0         +0.051     0         0    5.34 mm2, 51%
            (024a265)   min; base SIGNOFF PASS with the lock
2026-12-25  eco1 patch  ECO 1 round of that run; equal to the byte to      eco1              +0.068    0         +0.049     n/a       0    5.34 mm2
            (024a265)   1bdcb30's; mutants 27 of 30 from 8643754 on
2026-12-25  eco2 patch  ECO 2 round of that run; equal to the byte to      eco2              +0.068    0         +0.049     n/a       0    5.34 mm2
            (024a265)   1bdcb30's; mutants 27 of 30 from 8643754 on
2026-12-25  ff431e7     trial 2: buf_4 leaves, inferred gates, shared      tree              -0.295    n/a       not read   n/a       n/a  5.34 mm2
            (2ce1f7e)   ties, scan order by leaf; working folder
2026-12-25  ff431e7     first run of make signoff with the new tree in a   repaired          -0.217    -0.752    +0.049     0         0    5.34 mm2, 49%
            (0fe31e0)   fresh clone; power 74.4 mW; revisions not ended
2026-12-25  eco1 patch  ECO 1 round of that run; frozen fails on 97 gate   eco1              -0.958    n/a       +0.050     n/a       0    5.34 mm2
            (0fe31e0)   renames
2026-12-25  ff431e7     trial 3: rebuffer chains removed, useful skew,     tree              +0.064    0         +0.030     n/a       n/a  5.34 mm2
            (01f7cac)   setup after hold repair, tap lead 0.83 ns
2026-12-25  ff431e7     first run of record of release 1.1 from an empty   repaired          +0.101    0         +0.032     0         0    5.34 mm2, 49%
            (a48a36a)   build/, 4 h 19 min; 74.5 mW; electrical fails
2026-12-25  eco1 patch  ECO 1 round of that run; setup and electrical      eco1              -0.356    -0.424    +0.032     n/a       0    5.34 mm2, 49%
            (a48a36a)   fail; 74.8 mW
2026-12-25  eco2 patch  ECO 2 round of that run; eco1's misses carried;    eco2              -0.356    -0.424    +0.032     n/a       0    5.34 mm2, 49%
            (a48a36a)   74.8 mW
2026-12-25  ff431e7     trial R: repair stage from that run's final        repaired          +0.103    0         +0.032     n/a       0    5.34 mm2, 49%
            (21e8558)   stage, SRAM pins measured; electrical passes
2026-12-25  eco1 patch  trial E: from that run's base, sizing and useful   eco1              -0.139    -0.139    +0.032     n/a       0    5.34 mm2, 49%
            (21e8558)   skew in the round's session (read +0.106)
2026-12-25  eco1 patch  trial E3: from trial R's base, skew scored in a    eco1              -0.723    -5.703    +0.040     n/a       0    5.34 mm2, 49%
            (1cf5bb2)   session with set_load; stopped (own measurement)
2026-12-25  eco1 patch  trial E4: round in two sessions; 476 cells, over   eco1              +0.087    0         +0.038     n/a       0    5.34 mm2, 49%
            (9dce46c)   400 (own measurement)
2026-12-25  eco1 patch  trial E5: limits by sizing, 344 cells; frozen,     eco1              +0.143    0         +0.033     n/a       0    5.34 mm2, 49%
            (b9c1ee7)   electrical, slack, power, routing pass
2026-12-25  eco2 patch  trial E5: ECO 2 round on E5's eco1, 16 cells;      eco2              +0.143    0         +0.033     n/a       0    5.34 mm2, 49%
            (b9c1ee7)   frozen, electrical, slack, power, routing pass
2026-12-26  ff431e7     run of record of release 1.1 from an empty         repaired          +0.103    0         +0.032     0         0    5.34 mm2, 49%
            (b9c1ee7)   build/, 3 h 49 min; 74.5 mW; SIGNOFF PASS
2026-12-26  eco1 patch  ECO 1 round of that run, 344 cells; 74.8 mW;       eco1              +0.143    0         +0.033     n/a       0    5.34 mm2, 49%
            (b9c1ee7)   SIGNOFF PASS
2026-12-26  eco2 patch  ECO 2 round of that run, 16 cells; 74.8 mW;        eco2              +0.143    0         +0.033     n/a       0    5.34 mm2, 49%
            (b9c1ee7)   SIGNOFF PASS
2026-12-26  ff431e7     make signoff from an empty build/, gate skew on;   repaired          +0.041    0         +0.067     0         0    5.34 mm2, 49%
            (fd1520e)   clocks fail (port skew 0.634 ns); 75.1 mW
2026-12-26  eco1 patch  ECO 1 round of that run, 335 cells; clocks fail    eco1              +0.049    0         +0.046     n/a       0    5.34 mm2, 49%
            (fd1520e)
2026-12-26  eco2 patch  ECO 2 round of that run, 16 cells; clocks fail     eco2              +0.042    0         +0.047     n/a       0    5.34 mm2, 49%
            (fd1520e)
2026-12-26  ff431e7     trial from fd1520e's placement, margin made at     repaired          +0.455    0         +0.058     0         0    5.34 mm2, 49%
            (e5fe013)   the tree stage; slack, clocks, electrical pass
2026-12-26  925b98a     make signoff from an empty build/, RTL mends, new  repaired          +0.321    0         +0.064     0         0    5.34 mm2, 49%
            (2c10be1)   workload; clocks fail (slew, port skew); 76.4 mW
2026-12-26  eco1 patch  ECO 1 round of that run, 351 cells; clocks and     eco1              +0.152    0         +0.061     n/a       0    5.34 mm2, 49%
            (2c10be1)   scan shift (chain 12 forked) fail; 76.7 mW
2026-12-26  eco2 patch  ECO 2 round of that run, 18 cells; clocks and      eco2              +0.152    0         +0.061     n/a       0    5.34 mm2, 49%
            (2c10be1)   scan shift fail; 76.7 mW
2026-12-26  925b98a     trial: repair stage again from that run's final    repaired          +0.229    0         +0.065     0         0    5.34 mm2, 49%
            (9364c3f)   stage with the clock pin step; slack, clocks,
                        electrical pass
2026-12-26  eco1 patch  trial: ECO 1 round on that base with the mended    eco1              not read  not read  not read   n/a       n/a  5.34 mm2
            (7e856d3)   patch, 351 cells; scan shift passes
2026-12-27  925b98a     release 1.2's make signoff from an empty build/;   repaired          +0.229    0         +0.065     0         0    5.34 mm2, 49%
            (b8c78c1)   clock pin step; 76.4 mW; SIGNOFF PASS
2026-12-27  eco1 patch  ECO 1 round of that run, 351 cells; 76.7 mW;       eco1              +0.188    0         +0.060     n/a       0    5.34 mm2, 49%
            (b8c78c1)   SIGNOFF PASS
2026-12-27  eco2 patch  ECO 2 round of that run, 18 cells; 76.7 mW;        eco2              +0.188    0         +0.060     n/a       0    5.34 mm2, 49%
            (b8c78c1)   SIGNOFF PASS
2026-12-27  925b98a     trial: repair stage again from 2c10be1's final     repaired          +0.458    0         +0.057     0         0    5.34 mm2, 49%
            (e642c2b)   stage with the endpoint skew step, 13 cells;
                        slack, clocks, electrical pass
==========  ==========  =================================================  ================  ========  ========  =========  ========  ===  ===============

Records
-------

The runs that decided something have a record of their own:

* Two-lane trial placement (``2026-12-22-two-lane-placement.rst``)
* One-lane trial placement (``2026-12-22-one-lane-placement.rst``)
* Supply check (``2026-12-22-supply-check.rst``)
* Pipelined placement (``2026-12-22-pipelined-placement.rst``)
* Placement with setup repair (``2026-12-22-placement-repair.rst``)
* Clock tree with the early SRAM tap (``2026-12-23-clock-tree.rst``)
* Register names through synthesis (``2026-12-23-rtl-names.rst``)
* First routed design and whole sign-off run (``2026-12-23-first-route.rst``)
* Second routed design, names kept (``2026-12-23-second-route.rst``)
* Repair stage on the second routed design (``2026-12-23-repair-eco.rst``)
* Repair rounds two and three, and the whole run on the last (``2026-12-23-repair-rounds.rst``)
* Rebuild from a clean checkout with one repair stage (``2026-12-23-rebuild.rst``)
* One-piece rebuild of the base design (``2026-12-24-one-piece.rst``)
* Timing-driven global placement (``2026-12-24-timing-driven-placement.rst``)
* ECO 1 on the routed base (``2026-12-24-eco1-timing.rst``)
* ECO 1 with the halving at the read of the change buffer, and make signoff at
  fe3c788 (``2026-12-24-eco1-read-side.rst``)
* ECO 1's written symbol without the subtractor, ECO 2's duplicated registers,
  and make signoff at 1bdcb30 (``2026-12-24-eco1-rounding-bit.rst``)
* One make signoff from an empty build folder at 024a265, the revisions' bench
  case ``held_banks``, and make release at 149ed11 (``2026-12-25-release.rst``)
* Build history: what each step closed up to releases 1.0 and 1.1, the lane
  count and the CI run times (``history.rst``)
* Power recovery: the clock tree, clock gating, tie cells and scan order, three
  trials at the clock tree stage, the first run at 0fe31e0 and release 1.1's
  first run of record at a48a36a (``2026-12-25-power-recovery.rst``)
* SRAM pin limits and the revisions' timing: causes of the first run of record's
  three misses, the repair stage's own SRAM measures, the ECO round in two
  sessions, and trials from that run's databases
  (``2026-12-25-sram-pins-eco-timing.rst``)
* Release 1.1: make signoff and make release at b9c1ee7 in one fresh clone,
  the views, the clock tree and gating reports and the pictures
  (``2026-12-26-release-1.1.rst``)
* Useful skew at the clock gates: causes of the base's setup and hold, and a
  trial at the clock tree stage (``2026-12-26-gate-skew-trial.rst``)
* Setup and hold margin: make signoff at fd1520e with the gate skew on, its
  port skew failure, the repair stage's limits, and the tree stage trial of
  the head's flow (``2026-12-26-timing-margin.rst``)
* Two RTL mends and the workload's new frame 0: the faults, the runs that show
  them, and make signoff at 2c10be1, whose base failed sign-off's clock checks
  (``2026-12-26-rtl-mends-run.rst``)
* Release 1.2: make signoff and make release at b8c78c1 in one fresh clone,
  the views, the clock tree and gating reports and the pictures
  (``2026-12-27-release-1.2.rst``)
* Useful skew at the worst endpoints after routing: the lane's partial sums and
  a repair stage trial of the endpoint skew step
  (``2026-12-27-endpoint-skew-trial.rst``)

The picture of the latest placed design (``iapetus_dfe_placed.png``) is drawn
by ``make -f flow/flow.mk picture``. It shows cells in grey, macros in light
blue with their Metal4 supply bars, and the TopMetal1 straps in orange. Both
pictures are of release 1.2's run of record at b8c78c1. The routed picture
(``iapetus_dfe_routed.png``, the base's repair stage) is drawn with ``PICTURE_RESULTS=build/flow/results/ihp-sg13g2/iapetus_dfe/repair
PICTURE_STAGE=6_final PICTURE_NAME=routed``; there the grey includes the
filler cells and the blue Metal4 holds signal wires as well.
