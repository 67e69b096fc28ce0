Power recovery
==============

Release 1.0 read 102.1 mW at the workload (typical corner, 115 MHz) in its
sign-off power check, against a goal of at most 85 mW. Its per-instance
table put 41.1 mW in the clock tree, whose 3,186 buffers were all
``sg13g2_buf_16``, and 38.2 mW in the flip-flops, nearly all of it in their
clock pins. The netlist had 68 clock gates (all instantiated in the RTL), one
tie cell for every tied pin (13,273) and 2,489 delay cells after the clock
tree. This record covers the changes made to the flow, the three trial
runs that judged them at the clock tree stage, a first full run at 0fe31e0
that missed setup, and the run of record at a48a36a.

Causes and changes
------------------

Clock tree
   The tree builder was given no buffer list, so it took the kit's largest
   buffer for every leaf, although a leaf drives at most eight clock pins
   (22 fF) within a 60 um cluster. The leaves are now ``sg13g2_buf_4`` and the
   trunk is chosen from ``sg13g2_buf_4``, ``sg13g2_buf_8`` and
   ``sg13g2_buf_16`` (``flow/config.mk``). Both modes' constraints hold every
   clock pin's slew to 0.5 ns, so that sign-off's electrical check judges
   the smaller leaves.

Clock gating
   ``scripts/gating_report.py`` on release 1.0's final netlist and sign-off
   activity found 1,917 flip-flops that load under an enable without a clock
   gate, with a mean load duty of 0.06. A flip-flop's clock pin took 38.9 fJ a
   cycle and a gate 16.2 fJ, so a gate of eight pays for itself up to a duty
   of 0.9. Synthesis now infers a gate for every enable of eight flip-flops
   or more (``flow/scripts/synth_clock_gates.tcl``), which also takes the
   per-word enables of the soft-output buffer behind its RTL gates. The port
   stages, the APB bridge, the synchronizers and the lane are kept out: the
   first trial gated the lane's scale parameters, and a gated launch then
   arrived 0.5 ns after its ungated capture in the scaler's multiplier. The
   test enable is tied low in synthesis and connected to ``scan_en`` at the
   floorplan (``flow/scripts/scan_replace.tcl``).

Tie cells
   After global placement, the tied pins of each kind are taken in tiles of
   20 um, and up to eight pins in a tile share one tie cell
   (``flow/scripts/tie_share.tcl``). Larger tiles would share more, at the
   cost of long constant nets across the logic.

Scan order
   The chains were stitched by location before the tree existed. In release
   1.0, 8,836 of the links joined flip-flops on different leaves, and 1,113
   scan inputs needed a delay cell for the skew between leaves. After the tree, each
   chain keeps its flip-flops but takes them leaf by leaf
   (``flow/scripts/scan_reorder.tcl``).

Setup repair before routing
   In the first trial, repair after detailed placement strung 33
   ``sg13g2_buf_1`` in series on a multiplier path that then missed by
   0.5 ns after the tree. Rebuffering is left out of the setup repair after
   detailed placement. Release 1.0's repairs there had inserted no buffer.

Setup after the tree (from the third trial)
   The tree builder balances the branches behind clock gates against the
   free ones with chains of delay buffers (153 on this tree), and the
   scaler's multiplier stages came out with capture leaves up to 0.31 ns
   ahead of their launch leaves. ``flow/scripts/post_cts.tcl`` now runs, in
   the functional mode: setup repair with rebuffering; removal of every
   group of three or more rebuffer cells that drive one another
   (``flow/scripts/rebuffer_chains.tcl``: 111 of 167 cells, one chain of 36
   on a ``partial_q`` path); setup repair without rebuffering; and useful
   skew (``flow/scripts/useful_skew.tcl``), which moves each flip-flop still
   short of 0.05 ns from its leaf to a delay cell of its own where the paths
   it launches keep the margin after the delay. Scan order, scan hold and
   hold repair follow. Hold repair's delay cells had cost 0.41 ns of setup,
   so setup repair and useful skew run once more after it, and hold repair
   again for the flip-flops just moved. The ECO script gives no new
   flip-flop a leaf behind such a delay cell.

SRAM clock tap
   The tap's target lead on the registers' mean arrival
   (``MACRO_CLOCK_LEAD``) rose from 0.7 to 0.83 ns. The first run's tree
   gave a lead of 0.784 ns at the slow corner for 0.7, against release
   1.0's 0.912 ns; the 0.13 ns missing went into the target.

Trials at the clock tree stage
------------------------------

Sign-off's power check cannot judge a clock tree database, since its
extraction finds no routed net, but it writes the workload's activity for
that netlist first. ``scripts/cts_power.tcl`` applies that activity with
placement parasitics at the typical corner; on release 1.0's clock tree it
read 103.3 mW, 1.2% above that release's routed sign-off figure. Each trial
ran from synthesis in the working folder, on 12 threads.

=======================================  ===========  ==============  ==============  ==============
Figure at the clock tree stage           Release 1.0  Trial 1         Trial 2 (first  Trial 3 (run
                                                      (lane gated)    run's flow)     of record's)
=======================================  ===========  ==============  ==============  ==============
inferred clock gates (flip-flops)        0            100 (3,601)     97 (3,472)      97 (3,472)
setup after placement repair             +0.090 ns    -0.039 ns       -0.057 ns       -0.057 ns
rebuffer cells from placement repair     0            184             0               0
mean register clock arrival, slow        3.207 ns     3.570 ns        3.577 ns        3.577 ns
setup after the tree's repairs           +0.067 ns    -0.475 ns       -0.295 ns       +0.064 ns
                                                      (stopped)       (20 endpoints)  (none short)
rebuffer cells removed, useful-skew      n/a          n/a             n/a             111, 8
cells
scan links across leaves                 8,836        9,223 to 3,203  9,162 to 3,159  9,164 to 3,163
scan hold delay cells                    1,113        not reached     521             532
hold buffers                             1,376        not reached     924             801
tie cells                                13,273       5,625           5,705           5,705
power estimate (cts_power.tcl)           103.3 mW     not read        75.2 mW         75.2 mW
of which clock tree                      42.7 mW                      20.5 mW         20.6 mW
of which flip-flops                      38.6 mW                      32.5 mW         32.5 mW
=======================================  ===========  ==============  ==============  ==============

Trial 3 is the working folder's build of 01f7cac's flow from synthesis. Its
setup after the tree was read in an OpenSTA session of its own with the slow
corner alone, placement parasitics and the functional mode (worst endpoint
``partial_i[0][37]``, +0.064 ns); the flow's own report after the tree reads
no violating endpoint. Its power estimate used sign-off's activity for its
own netlist (``signoff run ... --only power -D variant=base -D stage=4_cts
--out build/signoff/cts_power``, which fails as expected at extraction after
writing the activity, then ``make cts-power``). Eight delay cells stand on
the tree for useful skew; 1,035 cells of the tree drive no sink (the tree
builder's dummy loads among them).

.. code-block:: text

   [INFO FLW-0930] Tie cells: 13263 before sharing, 5705 after, up to 8 pins each.
   [INFO FLW-0902] Early tap: mean register arrival 3.577 ns over 11448 registers, tap target 2.757 ns.
   [INFO FLW-0940] Scan order: 16 chains, links across leaves 9162 before, 3159 after, 4 repeaters left without loads removed.
   [INFO FLW-0921] Scan hold: 521 delay cells on scan inputs.
   [INFO RSZ-0032] Inserted 924 hold buffers.

Trial 3's tree stage log (``4_1_cts.log``):

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 153 delay buffers
   [INFO FLW-0902] Early tap: mean register arrival 3.577 ns over 11448 registers, tap target 2.627 ns.
   final |  0 |  37 | 167 | 0 | 48 | +0.1% | -0.133 | -70.6 | -0.7 | 10 | g_lane\[0\].u_lane.partial_q\[2\]\[36\]$_DFF_P_/D
   [INFO FLW-0932] Rebuffer chains of 3 or more: 5, 111 of 167 rebuffer cells.
   final |  0 |   5 | 167 | 0 | 21 | +0.0% | -0.066 | -70.1 | -0.2 |  7 | g_lane\[0\].u_lane.partial_q\[2\]\[36\]$_DFF_P_/D
   useful-skew: clknet_leaf_327_clk_regs: 2 flip-flops behind sg13g2_dlygate4sd3_1, -0.066 to 0.512 ns
   [INFO FLW-0940] Scan order: 16 chains, links across leaves 9164 before, 3163 after, 5 repeaters left without loads removed.
   [INFO FLW-0921] Scan hold: 532 delay cells on scan inputs.
   [INFO RSZ-0032] Inserted 799 hold buffers.
   wns max -0.41
   final |  1 |   8 | 167 | 0 | 18 | +0.0% | -0.007 | -70.0 | -0.0 |  6 | g_lane\[0\].u_lane.partial_q\[3\]\[37\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0933] Functional mode after the tree:
   wns max 0.00

(The repair tables' columns are iteration, removed, resized, inserted,
cloned, pin swaps, area, WNS, TNS at start points and at end points,
violating endpoints and the worst; the inserted count is the resizer's
running total.)

The worst paths after the second trial's tree are the lane's scaler
multiplier stages (``partial_i`` to ``partial_low_i``, ``param_inv`` to
``partial_q``), ungated at both ends, with the capture leaf 0.22 ns ahead of
the launch leaf. A second tree build with ``-balance_levels`` gave the same
tree and was stopped.

ECO script on the new base
--------------------------

The ECO patch script paired clock gates by instance name, which held for the
68 gates of the RTL. Synthesis names the gates it infers anew in each run, so
on the second trial's tree the eco1 patch saw every gated flip-flop's clock
as changed (3,526 changed endpoints and 133 new flip-flops). The script now
pairs gates by their clock and enable, as it pairs registers, and leaves a
gate's test enable to the flow. On the same database the patch then found
104 changed endpoints and 36 new flip-flops and proved 64 points, and its
self-test passed. After the first run, two more changes: a clock gate keeps
its database name through the patch (see below), and a leaf behind a
useful-skew delay cell takes no new flip-flop, since it is late on purpose
for the flip-flops that it holds.

First run (0fe31e0)
-------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of 0fe31e0 with
an empty ``build/``, beside the locked copy, on 12 threads, as the intended
run of record. Its base is the second trial's to the byte up to the clock
tree stage (the same figures at every step). The machine was replaced while
its revisions were being signed off, so ``make release`` did not run and its
build folder is gone: its figures below are those written down from its
logs and reports while it ran.

==========================================  ==================  ==================
Stage                                       Release 1.0         First run
==========================================  ==================  ==================
synthesis                                   106 s               87 s
global placement, detailed placement        410 s, 103 s        375 s, 126 s
clock tree                                  570 s               380 s
routing                                     1,745 s             2,678 s
final report and GDS                        366 s               366 s
repair stage (two passes)                   2,563 s             2,830 s
==========================================  ==================  ==================

Global routing had no overflow, and the repair after it stopped at -0.903 ns
on global-route parasitics (1,084 endpoints before it, 269 after), where
release 1.0's stopped at +0.001 ns. The final stage's extraction read
-0.209 ns, and neither repair pass moved it: the first pass's resizer
reported +0.083 ns on its estimate, but the nets it changed lose their read
parasitics, and the check on its own extraction read -0.210 ns.

.. code-block:: text

   repair-check: setup -0.210 ns, hold 0.051 ns, 1 timing misses
   flow: 1 capacitance, slew or timing misses after pass 1, running pass 2
   repair-check: setup -0.217 ns, hold 0.051 ns, 1 timing misses
   FAIL  slack        41 of 42 items passed, 301 s
           fail setup/func/slow_1p08V_125C: -0.21713 ns (at least 0), g_lane[0].u_lane.param_inv[8]$_DFFE_PP_/Q
           to g_lane[0].u_lane.partial_q[2][36]$_DFF_P_/D; 8 of 23763 endpoints miss, by 0.7517 ns in all
   SIGNOFF FAIL iapetus_dfe (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt,
   levels, faults, record

The worst path has 8.17 ns of logic from ``param_inv[8]`` through the scaler's
partial products, and its capture leaf arrives 0.31 ns ahead of its launch
leaf: the two leaves hang on different branches of the register tree
(``clkbuf_7_61_0`` and ``clkbuf_7_98_0``), which reach them 0.29 ns apart. The
eight endpoints are ``partial_q[2][35]`` to ``[38]``, ``partial_i[2][38]`` and
three accumulator bits.

Sign-off figures of the base, against release 1.0's (``report.json`` of each
run):

==============================  ==============  ==============
Figure                          Release 1.0     First run
==============================  ==============  ==============
power                           102.1 mW        74.4 mW
clock                           42.3 mW         20.3 mW
sequential                      38.4 mW         32.3 mW
combinational                   10.5 mW         10.8 mW
SRAMs                           10.9 mW         10.9 mW
leakage                         0.024 mW        0.022 mW
setup, slow                     +0.395 ns       -0.217 ns
hold, fast                      +0.051 ns       +0.049 ns
logic cells (``size``)          59,416          53,484
cell area                       1.552 mm2       1.425 mm2
wire length                     4.667 m         4.699 m
IR drop, worst rail             0.076%          0.087%
==============================  ==============  ==============

The own clock tree report on each run's database and sign-off parasitics
(``make clock-tree-report``, ``clk``):

===========================================  ====================  ====================
Figure                                       Release 1.0           First run
===========================================  ====================  ====================
register insertion, slow, mean (min, max)    2.669 (2.132, 3.099)  2.986 (2.452, 3.373)
ungated registers, slow, mean                2.651 ns              3.041 ns
gated registers, slow, mean                  2.689 ns              2.953 ns
skew, all registers, slow / fast             0.967 / 0.391 ns      0.921 / 0.397 ns
skew, ungated registers, slow / fast         0.258 / 0.141 ns      0.303 / 0.150 ns
SRAM lead on the registers, slow / fast      0.912 / 0.379 ns      0.784 / 0.335 ns
leaves, free sinks                           2,109, 4,008          2,121, 4,349
clock buffers (area)                         3,001 (0.136 mm2)     3,019 (0.105 mm2)
of which buf_16, buf_4                       3,001, 0              1,997, 1,022
clock power at typ: buffers, clock pins      38.4, 26.6 mW         17.2, 17.9 mW
clock power at typ, total                    68.7 mW               38.1 mW
===========================================  ====================  ====================

The clock power of the report counts the flip-flops' clock pins, which
sign-off's split counts as sequential. Unused cells on the tree (dummy loads
and branches that the SRAM taps left) fell from 1,106 to 952. The SRAM lead
misses its target of 50 ps of release 1.0's at the slow and typical corners
(128 and 70 ps less lead), and meets it at the fast corner (44 ps).

``make gating-report`` on the final netlist with the run's activity:

==========================================  ==============  ==============
Figure                                      Release 1.0     First run
==========================================  ==============  ==============
clock gates                                 68              165
gated flip-flops                            5,313           7,199
enable duty, mean over gated flip-flops     0.025           0.010
enabled flip-flops without a gate           1,917           467
flip-flops without an enable                4,304           3,868
==========================================  ==============  ==============

The 467 enabled flip-flops left are the lane's, the port stages', the APB
bridge's and 111 in enables narrower than eight.

Tie cells fell from 13,273 to 5,705 in the final netlist (0.096 to
0.041 mm2). Delay cells fell from 2,489 to 1,445 after the tree (1,113 to 521
on scan inputs, 1,376 to 924 for hold) and from 2,812 to 2,038 in the final
netlist. The difference at the end is smaller because the repair stage's first
pass added 471 hold cells, where release 1.0's added 198 cells of all kinds.

The first run's eco1 round on that base added 321 cells, moved none, put its
36 new flip-flops on existing leaves and proved 64 points before editing; its
router left no violation, and 695 antenna diodes stood in the layout. Its
setup after the round read -0.958 ns, into ``dx_word`` from
``can_column_q``. The eco1 sign-off failed on slack (-0.958 ns, 30
endpoints) and on ``frozen``, which counted 97 inferred clock gates renamed by
the patch: synthesis numbers the gates it infers among its other cells, so a
database gate's name often belonged to another synthesized cell. The patch
now leaves a clock gate's name alone. Every other check of that eco1 sign-off
passed (``equiv``, ``gatesim``, ``power``, ``ir``, ``rtl``, ``electrical``
among them). The eco2 round had not ended when the machine was replaced.

Run of record (a48a36a)
-----------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of a48a36a with
an empty ``build/`` beside the locked copy, on 12 threads, from 14:08 to
18:27 (15,552 s, within the 6 hours allowed), and ``make release`` followed in the same clone on the same
databases from 18:28 to 18:58 (1,761 s; its eco2 run was killed for memory
and ran again alone, 18:56 to 19:19, 1,400 s). Up to the clock tree stage the run equals trial 3
to the byte (the same figures in every log line). Stage times
(``build/flow/stage_times.txt``):

==========================================  ==================  ==================  ==================
Stage                                       Release 1.0         First run           Run of record
==========================================  ==================  ==================  ==================
synthesis                                   106 s               87 s                94 s
global placement, detailed placement        410 s, 103 s        375 s, 126 s        411 s, 145 s
clock tree                                  570 s               380 s               1,134 s
routing                                     1,745 s             2,678 s             3,488 s
final report and GDS                        366 s               366 s               420 s
repair stage (two passes)                   2,563 s             2,830 s             3,526 s
eco1 synthesis and round                    not recorded        96 s, 1,358 s       131 s, 2,805 s
eco2 synthesis and round                    not recorded        not ended           137 s, 1,767 s
base sign-off with its own checks           not recorded        not recorded        1,771 s
eco1, eco2 sign-off with their own checks   not recorded        not recorded        1,900 s, 1,462 s
==========================================  ==================  ==================  ==================

(CI ran at low priority beside the run's placement and routing, and the base's
views and own reports beside its revisions' rounds.)

Global routing had no overflow. Its repair stopped at -0.633 ns on
global-route parasitics (433 endpoints), where the first run's stopped at
-0.903 ns. The repair stage's first pass started from +0.106 ns on its own
extraction and mended hold (-0.082 ns) and two pins over their capacitance
limit; its check then read setup +0.100 ns, hold +0.046 ns and one pin over
capacitance, so the second pass ran, and its check read no miss:

.. code-block:: text

   [INFO FLW-0950] repair pass 1, 187 s: after setup repair, from 0.106 ns
   [INFO FLW-0950] repair pass 1, 210 s: after hold repair, from -0.082 ns
   repair-check: 1 pins over their capacitance limit
   repair-check: setup 0.100 ns, hold 0.046 ns, 0 timing misses
   repair-check: 0 pins over their capacitance limit
   repair-check: setup 0.101 ns, hold 0.047 ns, 0 timing misses
   flow: 0 capacitance, slew or timing misses after pass 2, left to sign-off

Sign-off of the base:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 459 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_frame_loader.g_bank[1].u_bank.u_macro/A_DOUT[18] 64.51 fF (at most 64)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_frame_loader.g_bank[1].u_bank.u_macro/A_DOUT[18] 64.51 fF (at most 64)
   PASS  slack        42 of 42 items passed, 465 s
   PASS  power        4 of 4 items passed, 842 s
   SIGNOFF FAIL iapetus_dfe (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The SRAM output drives one ``sg13g2_buf_4`` and one antenna diode 233 um away
along the macro's pin edge (pin at x = 706 um, buffer at 939 um); the wire
is 60 fF of the 64.5 fF. The repair stage judges capacitance on the flow's
own extraction scaled to each corner, which read this net under the limit,
so neither pass moved its buffer. The first run's base had no such pin. The
repair stage needs a margin on the SRAM outputs, or a rule that puts every
SRAM output's buffer in front of its pin; neither is in this run.

The base's setup (+0.101 ns) and hold (+0.032 ns) are met at every corner but
lie below release 1.0's (+0.395 and +0.051 ns). The worst setup path runs
from ``previous_i[0]`` to ``g_accumulator[9].stored_i[34]``, whose clock
passes the accumulator's RTL clock gate: the capture clock arrives at 2.864 ns
against the launch's 3.224 ns, 0.36 ns early, at the slow corner. The worst
hold path is ``scan_in[11]`` into ``g_residual[0].u_bank.a_write_data_q[30]``
at the fast corner; the repair stage held hold at 0.047 ns on its own
extraction, and sign-off reads 0.032 ns. Neither was mended in this release.

Sign-off figures of the base, against release 1.0's and the first run's
(``report.json`` of each run):

==============================  ==============  ==============  ==============
Figure                          Release 1.0     First run       Run of record
==============================  ==============  ==============  ==============
power                           102.1 mW        74.4 mW         74.5 mW
clock                           42.3 mW         20.3 mW         20.4 mW
sequential                      38.4 mW         32.3 mW         32.3 mW
combinational                   10.5 mW         10.8 mW         10.8 mW
SRAMs                           10.9 mW         10.9 mW         10.9 mW
leakage                         0.024 mW        0.022 mW        0.022 mW
setup, slow                     +0.395 ns       -0.217 ns       +0.101 ns
hold, fast                      +0.051 ns       +0.049 ns       +0.032 ns
clock slew, worst               75.6 ps         67.7 ps         66.8 ps
logic cells (``size``)          59,416          53,484          53,484
cell area                       1.552 mm2       1.425 mm2       1.424 mm2
wire length                     4.667 m         4.699 m         4.700 m
IR drop, worst rail             0.076%          0.087%          0.077%
pins over a limit               0               0               1
==============================  ==============  ==============  ==============

The own clock tree report (``make clock-tree-report``, ``clk``) on the run of
record's base and sign-off parasitics, beside release 1.0's:

===========================================  ====================  ====================
Figure                                       Release 1.0           Run of record
===========================================  ====================  ====================
register insertion, slow, mean (min, max)    2.669 (2.132, 3.099)  2.990 (2.464, 3.748)
ungated registers, slow, mean                2.651 ns              3.045 ns
gated registers, slow, mean                  2.689 ns              2.958 ns
skew, all registers, slow / fast             0.967 / 0.391 ns      1.284 / 0.576 ns
skew, ungated registers, slow / fast         0.258 / 0.141 ns      0.922 / 0.401 ns
SRAM lead on the registers, slow / fast      0.912 / 0.379 ns      0.915 / 0.388 ns
SRAM lead on the registers, typical          0.564 ns              0.575 ns
leaves, free sinks                           2,109, 4,008          2,129, 4,404
clock buffers (area)                         3,001 (0.136 mm2)     3,026 (0.106 mm2)
of which buf_16, buf_4                       3,001, 0              1,996, 1,022
clock power at typ: buffers, clock pins      38.4, 26.6 mW         17.3, 17.9 mW
clock power at typ, total                    68.7 mW               38.2 mW
===========================================  ====================  ====================

The skews include the eight useful-skew flip-flops, which their delay cells
put up to 0.6 ns after their leaves (the ungated maximum of 3.748 ns); the
first run's ungated skew without them was 0.303 ns at the slow corner. The
SRAM lead meets its target of 50 ps of release 1.0's at the slow, typical
and fast corners (3, 11 and 9 ps off). The tree's 1,074 cells without a sink
(dummy loads of the tree builder and branches that the SRAM taps left) take
2.7 mW of the 38.2 mW.

``make gating-report`` on the final netlist with the run's activity: 165 clock
gates (68 from the RTL, 97 inferred) hold 7,199 flip-flops, whose enables
are high 1.0% of the time on average; 467 flip-flops that load under an
enable have no gate (the lane's, the port stages', the APB bridge's and those
in enables narrower than eight), and 3,868 have no enable. Release 1.0 had 68
gates, 5,313 gated flip-flops at a duty of 0.025 and 1,917 enabled flip-flops
without a gate. The clock power fell by 21.9 mW in sign-off's split and the
flip-flops' by 6.1 mW.

Tie cells: 13,273 in release 1.0's final netlist, 5,705 here (5,368
``sg13g2_tiehi`` and 337 ``sg13g2_tielo``, 0.096 to 0.041 mm2). Delay cells:
2,812 in release 1.0's final netlist, 1,936 here (532 on scan inputs, 1,396
for hold, 8 for useful skew), all ``sg13g2_dlygate4sd3_1``.

Revisions in the run of record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eco1 round (``build/signoff_logs/eco1/round.log``) found 104 changed
endpoints and 36 new flip-flops, proved 64 points before editing, and added
314 cells and removed 4. Its 32 new change-buffer bits went on their entries'
gated leaves (5 sinks each before) and the other four on leaves of the
register tree with 4 to 7 sinks; none went behind a useful-skew cell. Its
setup read -0.347 ns once patched and +0.090 ns after repair on placement
parasitics, then -0.423 ns after routing on its own extraction, +0.152 ns
after sizing, -0.244 ns after the second routing and +0.152 ns after the
second sizing, on the resizer's estimate, which the last routing does not
re-read. Sign-off:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 376 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst g_lane[0].u_lane.g_symbol_bank[0].u_bank.u_macro/A_DIN[7] 0.6033 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_frame_loader.g_bank[1].u_bank.u_macro/A_DOUT[18] 64.51 fF (at most 64)
   FAIL  slack        41 of 42 items passed, 382 s
           fail setup/func/slow_1p08V_125C: -0.35637 ns (at least 0), g_lane[0].u_lane.can_column_q[2][2]$_DFF_P_/Q to g_lane[0].u_lane.dx_word[8]$_DFF_P_/D; 2 of 23835 endpoints miss, by 0.4237 ns in all
   PASS  frozen       7 of 7 items passed, 459 s
   SIGNOFF FAIL iapetus_dfe_eco1 (not signed off): 28 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults, record

``frozen`` passes now that the patch keeps the clock gates' names: 319 cells
added, 5 moved, 7 resized and 4 removed (``eco_cells`` 324, within 400), 873
nets rerouted. On the missing path, ``can_column_q[2][2]`` drives 16 loads
(127 fF) straight from an ``sg13g2_sdfrbpq_1`` (0.84 ns from clock to
output at the slow corner), and the capture leaf of ``dx_word[8]`` arrives
0.40 ns before the launch leaf (2.875 against 3.275 ns). Release 1.0's eco1
met this path at +0.068 ns. The SRAM input ``A_DIN[7]`` of symbol bank 0
comes from one of the round's new flip-flops, ``write_data_q[7]``, on a leaf
147 um from its logic.

The eco2 round found one changed endpoint and two new flip-flops
(``write_saturated`` and ``u_regs.saturated``, on leaves of 6 and 4 sinks),
proved 8 points, added 16 cells and removed 4, with no router violation and
no change of slack (-0.356 ns before and after). Its sign-off failed on the
same two checks with eco1's items (setup -0.356 ns into ``dx_word[8]``,
``A_DIN[7]`` and ``A_DOUT[18]``), and passed ``frozen`` (16 added, 0 moved,
196 nets rerouted), ``equiv``, ``gatesim``, ``power`` (74.8 mW) and the rest.

Sign-off figures of the revisions (``report.json``):

==============================  ==============  ==============
Figure                          eco1            eco2
==============================  ==============  ==============
power                           74.76 mW        74.77 mW
clock, sequential               20.43, 32.39    20.43, 32.40
combinational, SRAMs            11.03, 10.91    11.03, 10.91
setup, slow                     -0.356 ns       -0.356 ns
setup, typical, fast            +1.550, +1.970  +1.550, +1.970
hold, fast                      +0.032 ns       +0.032 ns
logic cells (``size``)          53,813          53,899
ECO cells (added and moved)     324             16
cell area                       1.432 mm2       1.432 mm2
IR drop, worst rail             0.077%          0.077%
mutants, control mutants        90%, 100%       90%, 100%
==============================  ==============  ==============

Own checks beside each sign-off run: four-state on the synthesized and final
netlists and ``make scan-shift`` passed on all three variants (16 chains;
11,534, 11,570 and 11,572 flip-flops; the 13 SRAMs' enables held low), and
``make check-floorplan`` passed on the base (8 of 8). ``make views`` for the
base (405 s) and for ``eco1`` and ``eco2``, each in three single-thread jobs,
ran in the same clone beside the revisions' rounds and sign-off runs, and
``make check-views`` passed for the three.

What failed or went unchecked
-----------------------------

- Release 1.1 is not signed off. The base fails ``electrical`` on one SRAM
  output (64.51 fF for 64 fF), and both revisions fail ``slack`` (-0.356 ns
  into ``dx_word[8]``) and ``electrical`` (that pin and ``A_DIN[7]`` of symbol
  bank 0, 0.603 ns for 0.595 ns). The rows are in ``signoff/pending``.
  ``make release`` on the same databases: SIGNOFF FAIL on each with the
  release bars (29 checks passed; the base on ``electrical``, the revisions
  on ``slack`` and ``electrical``).
- The repair stage needs a margin on SRAM outputs and inputs against the
  difference between its scaled extraction and sign-off's; the eco1 round
  needs either useful skew of its own or a buffered select for
  ``can_column_q`` into ``dx_word``. Neither was tried.
- The base's setup and hold lie below release 1.0's; their worst paths were
  read (above) and not mended.
- The tree builder leaves 1,074 cells without a sink (2.7 mW at typical) and
  balances the gated branches with chains of ``sg13g2_buf_16`` delay buffers.
  Smaller delay buffers and the builder's option against dummy loads were
  not tried.
- ``make release`` ran the three variants' sign-off runs side by side, as
  a48a36a's Makefile has it: the machine's 47 GB ran out and the eco2 run was
  killed. The eco2 release run was made again alone in the same clone on the
  same database (18:56 to 19:19, SIGNOFF FAIL with 29 passed, as eco1's), and the Makefile now runs them one at a
  time again, as release 1.0 did; that change has not been through a release
  run.
- Trial 3's setup after the tree was read in an OpenSTA session that is not
  in the repository.
- The SRAM input registers' distance to the pins was not measured again.
