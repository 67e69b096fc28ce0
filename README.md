# Iapetus-DFE

Iapetus-DFE is the OTFS iterative rake-DFE detector of a vehicular test modem,
built as one flat block, `iapetus_dfe`, in IHP SG13G2 for a 115 MHz core
clock. It takes zero-padded frames of 64 delay rows by 32 Doppler columns
(4- or 16-QAM) with up to 12 integer channel taps, runs one or two
cancellation sweeps over the residual banks, and streams soft symbols to the
LDPC decoder. The block holds 13 SRAM macros: four receive banks, four two-port
residual banks, four symbol banks and the quarter-wave phase table. Two
revisions are ECO scripts on the routed base. `eco1` damps the soft refresh
from the second sweep on, and `eco2` adds the sticky `STATUS.SATURATED` bit to
`eco1`.

![Routed design](runs/iapetus_dfe_routed.png)

Release 1.0 is the signed-off release: the base, `eco1` and `eco2` each gave
SIGNOFF PASS with the release bars, in `make signoff` at 024a265 and `make
release` at 149ed11 in one clone (`runs/2026-12-25-release.rst`). Its
hand-off views are those of that run.

Release 1.1 lowers the power at the workload (`doc/release_notes.rst`) and is
**not signed off**. Its run of record so far is `make signoff
SIGNOFF_ARGS=--record` then `make release`, in one fresh clone of a48a36a with
an empty `build/` (`runs/2026-12-25-power-recovery.rst`); the table below
gives its figures. The base read 74.5 mW against the goal of 85 mW and met
setup and hold at every corner, and failed one item: one SRAM output,
`u_frame_loader.g_bank[1].u_bank.u_macro/A_DOUT[18]`, loads 64.51 fF against
its 64 fF limit. Both revisions read 74.8 mW, miss setup by 0.356 ns into
`dx_word` and carry two pins over their limits. The picture above is that
run's repaired base.

The flow at the head of `main` (from b9c1ee7) mends those three causes
(`runs/2026-12-25-sram-pins-eco-timing.rst`): the repair stage measures every
SRAM pin itself, since the resizer's list of violators left the 64.51 fF
output out, and the ECO round repairs after routing in a session of its own,
since the patch's `set_load` estimates had hidden the routed wires of its new
nets. Trials from a48a36a's databases, not a run of record: the repaired base
passed sign-off's `electrical`, `slack` (+0.103 ns, +0.032 ns), `antenna`
and `routing`; `eco1` passed `frozen`, `antenna`, `electrical`, `slack`
(+0.143 ns, +0.033 ns), `power` (74.8 mW) and `routing` with 344 cells added
and moved; `eco2` passed the same checks (+0.143 ns, +0.033 ns, 74.8 mW) with
16 cells. Then `make signoff SIGNOFF_ARGS=--record` ran in a fresh clone of
b9c1ee7 with an empty `build/` (3 h 49 min, ended 02:18 UTC on 2026-12-26):
SIGNOFF PASS for the base (74.5 mW, setup +0.103 ns, hold +0.032 ns), `eco1`
(74.8 mW, +0.143 ns, +0.033 ns) and `eco2` (74.8 mW, +0.143 ns, +0.033 ns).
`make release` has not yet run in that clone, so release 1.1 is not yet
signed off and the table below still gives a48a36a's run.

## Targets and results

Timing and electrical figures are sign-off's, with extracted parasitics and
5% OCV at the slow (1.08 V, 125 C), typical and fast corners. Power uses the
activity of the testbench's workload run at the typical corner. The release
1.1 columns come from the run of record at a48a36a (`make signoff` from an
empty `build/`, then `make release`), release 1.0's from `make signoff` at
024a265.

| Target | Specification | Release 1.0 base | Release 1.1 base | Release 1.1 `eco1` | Release 1.1 `eco2` |
|---|---|---|---|---|---|
| Power at the workload, 115 MHz | at most 85 mW | 102.1 mW | **74.5 mW** | 74.8 mW | 74.8 mW |
| Setup, func, `clk` at 8.696 ns, 260 ps uncertainty | WNS >= 0 at every corner | slow +0.395 ns | slow +0.101 ns, typical +1.551, fast +1.971 | **slow -0.356 ns** (2 endpoints, TNS -0.424 ns); typical +1.550, fast +1.970 | **slow -0.356 ns** (eco1's 2 endpoints); typical +1.550, fast +1.970 |
| Setup, shift (40 ns) and `pclk` (20 ns) | WNS >= 0 | slow +24.87 ns | slow +24.91 ns | slow +24.91 ns | slow +24.91 ns |
| Hold, func and shift | WNS >= 0 at every corner | fast +0.051 ns | fast +0.032 ns, typical +0.112, slow +0.202 | fast +0.032 ns | fast +0.032 ns |
| Clock slew | 0.5 ns at every clock pin (from release 1.1) | 75.6 ps worst | 66.8 ps worst | 66.7 ps worst | 66.7 ps worst |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over | **1 pin over** (SRAM output, 64.51 fF for 64) | **2 pins over** (the base's; SRAM input slew 0.603 ns for 0.595) | **2 pins over** (eco1's) |
| 8-tap frame, last sample to last soft symbol | at most 19,999 cycles | 15,547 | 15,547 | 15,547 | 15,547 |
| Synthesized logic cells (sign-off `size`) | about 33,000, bar 99,000 | 59,416 | 53,484 | 53,813 | 53,899 |
| ECO size | at most 400 cells added or moved | none | none | 324 (319 added, 5 moved); 36 new flip-flops on existing leaves | 16 added, none moved; 2 new flip-flops on existing leaves |
| Core and die | 1.5:1, die at most 5,440,000 um2 | core 2,829 x 1,886 um, die 5,438,991 um2 | same outline | same outline | same outline |
| Utilization, cell area | 46% at the floorplan | 51.2% routed, 1.552 mm2 | 48.8% routed, 1.424 mm2 | 49.0% routed, 1.432 mm2 | 49.0% routed, 1.432 mm2 |
| Routing, antennas, DRC, LVS | no overflow or violation; clean | 0, 0, 0 markers (kit's main deck), 12 of 12 | 0, 0, 0 markers, pass | 0, 0, 0 markers, pass | 0, 0, 0 markers, pass |
| Static IR drop, worst rail | 3% | 0.076% (0.91 mV) | 0.077% (0.92 mV) | 0.077% (0.92 mV) | 0.077% (0.92 mV) |
| Bench, coverage, mutants | pass; 90% lines and branches; 85% and 70% of mutants | 12 of 12; 98.2%, 97.6%; 26 of 30, 20 of 20 | the same | 12 of 12; 98.3%, 97.7%; 27 of 30, 20 of 20 | 12 of 12; 98.3%, 97.7%; 27 of 30, 20 of 20 |
| Scan shift, four-state (own checks) | every chain; no unknown control output | 16 chains, 11,534 flip-flops; pass | 16 chains, 11,534 flip-flops; pass | 16 chains, 11,570 flip-flops; pass | 16 chains, 11,572 flip-flops; pass |
| Sign-off verdict (`make signoff`, then `make release`) | SIGNOFF PASS | PASS, PASS | FAIL on `electrical` alone; release bars FAIL on `electrical` (29 passed) | FAIL on `slack` and `electrical`; release bars the same (29 passed) | FAIL on `slack` and `electrical`; release bars the same (29 passed) |

Power split of each variant in its sign-off power check (clock tree, flip-flops,
SRAMs, other logic, leakage): release 1.0 base 42.3, 38.4, 10.9, 10.5 and
0.024 mW; release 1.1 base 20.4, 32.3, 10.9, 10.8 and 0.022 mW; `eco1` 20.4, 32.4, 10.9, 11.0 and 0.023 mW; `eco2` 20.4, 32.4, 10.9, 11.0 and 0.023 mW.
Sign-off counts the flip-flops' clock pins as sequential power.

The own clock tree report (`make clock-tree-report`, typical corner, on each
run's database and sign-off parasitics) puts the tree, clock pins included, at
68.7 mW in release 1.0 and 38.2 mW in the release 1.1 base, with 3,026 clock
buffers in 0.106 mm2 (0.136 mm2 before). The SRAM clock pins lead the
registers' mean arrival by 0.915 ns at the slow corner and 0.388 ns at the
fast one, within 50 ps of release 1.0's 0.912 and 0.379 ns. Synthesis infers
97 clock gates beside the RTL's 68 (165 in all, 7,199 gated flip-flops with a
mean enable duty of 0.010 in the workload); tie cells fell from 13,273 to
5,705 and delay cells from 2,812 to 1,936 in the final netlist.

## Lane count

Trial synthesis gave 61,002 cells at two lanes and 45,541 at one lane,
against the planned 33,000, so the block is built with `LANES = 1`. A row then
takes at most 33P + 12 cycles. Frames of up to four taps get two sweeps
(`SWEEP_CFG` resets to 4), and an 8-tap frame gets one sweep in 15,547
cycles. With 11 or 12 taps and a small guard, one sweep overruns the 205 us
frame period, and the sample port then holds off the front end and sets
`STATUS.OVERRUN`. The steps to this choice are in `runs/history.rst`.

## Rebuilding and checking

The tools are the machine's `signoff` command, which is the project's sign-off
(only SIGNOFF PASS counts), Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts with the IHP SG13G2 platform, Verilator 5, Icarus
Verilog, Python 3 with NumPy, and KLayout. `build/` holds every result and is
not committed.

To rebuild and sign off every variant, link `build/` to an empty folder with
about 30 GB free and run `make signoff`, then `make release`. After a change
that moves the figures, run `make signoff SIGNOFF_ARGS=--record` instead, so
that each variant's figures are written to `runs/signoff.csv` for the record
check of later runs. On 12 threads `make signoff` took 2 h 54 min for release
1.0 and 4 h 19 min (15,552 s) for release 1.1 at a48a36a, and `make release`
29 min with the three runs side by side, as a48a36a's Makefile had them; that ran the machine's memory out and eco2's run was killed, so it ran again alone on the same database (1,400 s). `make release` now runs them one at a time.

| Target | What it does |
|---|---|
| `make model-test`, `make cases` | model self-test, and regenerate `tests/cases/` |
| `make bench` | Verilator build and the 12 testbench runs |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages into `build/flow` |
| `make repair` | repair stage on the routed database, into the variant `repair` that sign-off reads; each SRAM output over 0.9 of its 64 fF limit gets its buffer in front of the pin |
| `make eco1`, `make eco2` | ECO rounds on the routed database, `eco1` from `repair` and `eco2` from `eco1`; each patches and routes in one session (`eco_round.tcl`) and repairs on its own extraction in a second (`eco_routed.tcl`), measuring each routed pass in a session of its own (`eco_measure.tcl`) |
| `make eco-copy`, `eco-bench` | patched copy of a revision (`VARIANT=eco1` or `eco2`) and its bench |
| `make signoff` | every stage to GDS and both ECO rounds, then each variant's own checks beside its sign-off run |
| `make release` | the sign-off run with the release bars for each variant, one after another |
| `make views`, `check-views` | hand-off views of the routed variants into `build/views/`, and their check |
| `make ci`, `flow-ci` | the landing checks, and the flow through global placement with its checks |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| `make four-state`, `four-state-final` | Icarus four-state reset check on the synthesized and the final netlist |
| `make scan-shift` | a pattern through all 16 scan chains of the final netlist, with every SRAM enable held low |
| `make clock-tree-report` | insertion, skew, SRAM tap lead, leaves, buffers and power of each clock tree, from sign-off's parasitics |
| `make gating-report` | gated and enabled flip-flops with their enable duty in the workload |
| `make cts-power` | power estimate of a clock tree stage database with sign-off's activity and placement parasitics |
| `make eco-midpoint-proof`, `eco-patch-test` | SAT proof of ECO 1's written symbol, and the ECO patch prover's self-test |

Each own check has a target that runs it on a damaged copy and must fail:
`check-views-broken`, `scan-shift-broken` (`SCAN_SHIFT_BREAK=swap`, `cut` or
`enable`), `clock-tree-report-broken`, `gating-report-broken` and
`cts-power-broken`. The SRAM pin measures of the repair stage and the ECO round's
measurement have no such target: they were seen to fail by hand on
a48a36a's databases, which miss those limits and setup
(`runs/2026-12-25-sram-pins-eco-timing.rst`).

The CI command is `make ci`, which `.ci/run` runs once it has installed
Xvfb and NumPy where they are missing and checked for the tools. It runs two
parts at once, each into its own log under `build/ci/`. The function part runs
the model's self-test, the ECO patch prover's self-test, ECO 1's midpoint
proof and `signoff run signoff/iapetus_dfe.toml --only
lock,design,bench,mutants,coverage`. The layout part runs the flow through
global placement, then its constraint, macro and supply checks, `signoff run
--early` on the globally placed database, and `scripts/check_floorplan.tcl` on
a legalized copy of that placement. From a fresh clone of a5ba033 with an
empty `HOME`, at low priority beside a run of `make signoff`, CI passed in
692 s, within the aim of 20 minutes (768 s at a48a36a). Earlier times are in `runs/history.rst`.

## RTL freeze

The RTL is frozen at ff431e7, the last commit that changed `rtl/`. A later
change to `rtl/` needs a reason from a report, a review finding or a failing
test, named in its commit message. The freeze covers the function, not the
synthesis, so the flow's settings may change and sign-off's RTL comparison
judges each new netlist against the frozen RTL. Release 1.1 changed no RTL.
`iapetus_dfe` is one flat level, so sign-off times the whole block at once and
no flat-timing script across levels is needed.

## Closed

- Specification, interface, design review table and integration guide in
  `doc/`, and a bit-exact reference model with its vectors in `tests/cases/`.
- Full RTL, pipelined for 8.696 ns and frozen, with a top-level testbench of
  12 runs, coverage and mutants.
- Flow from synthesis to GDS with constraints by mode, a designed floorplan,
  pins and power grid, 16 scan chains ordered by clock leaf, a clock tree with
  `sg13g2_buf_4` leaves, useful skew and the SRAM clocks on an early tap,
  inferred clock gates, shared tie cells, timing-driven placement, routing
  without overflow and one repair stage from sign-off's parasitics.
- ECO 1 and ECO 2 as scripts on the routed database, with their RTL and bench
  patches in `eco/`. Each round proves the patched netlist equal to the
  synthesis of the patched RTL before it edits anything, pairs clock gates by
  clock and enable, and puts its new flip-flops on existing leaves.
- Release 1.0 signed off for the base, `eco1` and `eco2`, with hand-off views
  built and checked for all three (`doc/integration.rst`).
- The power goal in release 1.1's run of record at a48a36a: 74.5 mW on the
  base, 74.8 mW on `eco1` and `eco2`. The SRAM clock tap holds release 1.0's lead within
  50 ps at every corner.

## Open

- Release 1.1 is not signed off. In its run of record at a48a36a the base
  fails `electrical` on one SRAM output (64.51 fF for 64 fF), and `eco1` and
  `eco2` fail `slack` (-0.356 ns into `dx_word[8]`) and `electrical` (that
  output, and one SRAM input 8 ps over its slew limit). The flow at b9c1ee7
  and later mends all three in trials from that run's databases
  (`runs/2026-12-25-sram-pins-eco-timing.rst`), but no run of record has been
  made with it: `signoff/pending` is empty because its rows would name
  failures that the head's flow no longer makes, and `make signoff` at the
  head is not yet proven from an empty `build/`.
- The revisions' useful skew changes the start's clock tree: `eco1` of the
  trial at b9c1ee7 put 15 existing flip-flops behind delay cells of their own
  on their leaves, which its `[frozen]` table excepts by name.
- The base's setup (+0.101 ns) and hold (+0.032 ns) are met but below release
  1.0's (+0.395 and +0.051 ns): the RTL-gated accumulator branch arrives
  0.36 ns ahead of the lane registers that feed it, and hold drifts 15 ps from
  the repair stage's extraction to sign-off's.
- The release 1.1 hand-off views are built from the run of record's
  databases, which are not signed off; release 1.0's views are the ones to
  integrate.
- The kit's extra DRC rules are not run, as a release of over 10,000 cells
  leaves them out. Density rules are not checked, since no metal fill is
  inserted.
- Four mutants survive on the base and three on the revisions, and
  `tb/README.rst` gives the reason for each. The revisions' `held_banks` case
  lowers `test_mode` at a cycle count found by trial on the RTL (3,183 to
  3,187 pass). The SRAM enables in scan are checked by `make scan-shift`, not
  by a testbench run.
- The IR drop is read with an ideal feed over every TopMetal1 supply pin. No
  run with a chip-level feed pattern was made.
- The cells take 1.42 mm2 against the plan's 0.65 to 0.85 mm2, so the core is
  5.34 mm2 rather than about 4.0 mm2, and in release 1.0 the SRAM input
  registers stood up to 1.15 mm from the pins (not measured again).
