# Iapetus-DFE

Iapetus-DFE is the OTFS iterative rake-DFE detector of a vehicular test modem,
built as one flat block, `iapetus_dfe`, in IHP SG13G2 for a 115 MHz core
clock. It takes zero-padded frames of 64 delay rows by 32 Doppler columns
(4- or 16-QAM) with up to 12 integer channel taps, runs one or two
cancellation sweeps over the residual banks, and streams soft symbols to the
LDPC decoder. The block holds 13 SRAM macros: four receive banks, four two-port
residual banks, four symbol banks and the quarter-wave phase table. It is
built with one symbol lane (`LANES = 1`), so an 8-tap frame gets one sweep,
in 18,055 cycles with every tap inside every row, and frames of up to four taps
get two (`runs/history.rst`, Lane count).

Three variants are delivered. The base is the design at RTL freeze, routed and
repaired. Two revisions are ECO scripts on the routed base: `eco1` damps the
soft refresh from the second sweep on, and `eco2` adds the sticky
`STATUS.SATURATED` bit to `eco1`.

![Routed design](runs/iapetus_dfe_routed.png)

The picture is the routed and repaired base of release 1.1's run of record
(b9c1ee7): cells in grey, SRAMs in light blue with their Metal4 supply bars,
Metal4 signal wires in blue and the TopMetal1 straps in orange. The placed
picture of the same run is `runs/iapetus_dfe_placed.png`.

## State

**Release 1.1 is the delivered release, and it is signed off.** Its run of
record is `make signoff SIGNOFF_ARGS=--record`, then `make release`, in one
fresh clone of **b9c1ee7** with an empty `build/`
(`runs/2026-12-26-release-1.1.rst`). `make signoff` took 3 h 49 min on 12
threads and gave SIGNOFF PASS for the base, `eco1` and `eco2`; `make release`
then gave SIGNOFF PASS with the release bars for all three, nothing pending.
The hand-off views of the three variants were built from that run's databases
and passed `make check-views`. Release 1.1 lowered the power at the workload
from 102.1 mW to 74.5 mW; its RTL, ports, outline and register map are those
of release 1.0, which is superseded.

**The head is not signed off, and it does not build release 1.1.** It mends
two RTL faults (`STATUS.OVERRUN` set by a sample that waits only for a copy,
and the sequencer's row-time assertion on rows that back-pressure holds),
carries the workload case's new frame 0, with every tap inside every row,
and makes its setup margin at the clock tree stage. `make signoff
SIGNOFF_ARGS=--record` at **2c10be1**, in one fresh clone with an empty
`build/`, gave SIGNOFF FAIL on the base, only on sign-off's clock checks:
two useful-skew delay cells give 14 clock pins 163.8 ps of slew (at most
150 ps at the typical corner), and two registers at chain ends take the
clock 0.533 ns ahead of the registers' mean (at most 0.5 ns). Both ECO
scripts applied unchanged; `eco1` (351 cells added and moved) and `eco2` (18)
failed the same clock checks, which they take over from the base, and their
own scan shift check found chain 12 forked after `u_soft_out.write_data[4]`.
`make release` was not run (`runs/2026-12-26-rtl-mends-run.rst`).

After that run the head adds a repair stage step for the two clock checks
(`flow/scripts/clock_pins.tcl`) and mends the ECO patch's fanout buffering,
which had joined two scan links. Rerun on that run's final database, the
repair stage passed sign-off's slack, clock and electrical checks (clock slew
109.4 ps, port skew 0.316 ns, setup +0.229 ns, hold +0.065 ns), and an ECO 1
round on that base passed `make scan-shift`. Neither change has been through
`make signoff`. To rebuild release 1.1, check out b9c1ee7 and
follow *Rebuilding and checking* there.

The release 1.1 figures below come from its run of record at b9c1ee7, the
head's from the run at 2c10be1, and release 1.0's from `make signoff` at
024a265 and `make release` at 149ed11 in one clone
(`runs/2026-12-25-release.rst`).

## Targets and results

Timing and electrical figures are sign-off's, with extracted parasitics and
5% OCV at the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners.
Power uses the activity of the testbench's workload run at the typical corner.

| Target | Specification | Release 1.0 base | Release 1.1 base | Release 1.1 `eco1` | Release 1.1 `eco2` | Head base, 2c10be1 |
|---|---|---|---|---|---|---|
| Power at the workload, 115 MHz | at most 85 mW (from release 1.1) | 102.1 mW | **74.5 mW** | **74.8 mW** | **74.8 mW** | 76.4 mW (new workload) |
| Setup, func, `clk` at 8.696 ns, 260 ps uncertainty | WNS >= 0 at every corner | slow +0.395 ns | slow +0.103 ns, typical +1.551, fast +1.971 | slow +0.143 ns, typical +1.549, fast +1.970 | slow +0.143 ns, typical +1.550, fast +1.970 | slow +0.321 ns, typical +1.470, fast +1.937 |
| Setup, shift (40 ns) and `pclk` (20 ns) | WNS >= 0 | slow +24.87 ns | slow +24.91 ns | slow +24.91 ns | slow +24.91 ns | slow +23.99 ns |
| Hold, func and shift | WNS >= 0 at every corner | fast +0.051 ns | fast +0.032 ns, typical +0.112, slow +0.202 | fast +0.033 ns, typical +0.102, slow +0.205 | fast +0.033 ns, typical +0.102, slow +0.205 | fast +0.064 ns, typical +0.117, slow +0.177 |
| Clock slew at the clock pins | 150 ps at typical (sign-off); 0.5 ns in the constraints | 75.6 ps | 71.2 ps | 71.2 ps | 71.2 ps | **163.8 ps, 14 pins over** |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over | 0 pins over (SRAM address 0.553 ns for 0.595) | 0 pins over (0.562 ns for 0.595) | 0 pins over (0.562 ns for 0.595) | 0 pins over |
| 8-tap frame, last sample to last soft symbol | at most 19,999 cycles | 15,547 (former frame 0) | 15,547 | 15,547 | 15,547 | 18,055 (every tap inside every row) |
| Synthesized logic cells (sign-off `size`) | about 33,000, bar 99,000 | 59,416 | 53,484 | 53,813 | 53,899 | 53,533 |
| ECO size | at most 400 cells added or moved | n/a | n/a | 344 (334 added, 10 moved); 36 new flip-flops on existing leaves | 16 added, none moved; 2 new flip-flops on existing leaves | n/a |
| Core and die | 1.5:1, die at most 5,440,000 um2 | core 2,829 x 1,886 um, die 5,438,991 um2 | same outline | same outline | same outline | same outline |
| Utilization, cell area | 46% at the floorplan | 51.2%, 1.552 mm2 | 48.8%, 1.424 mm2 | 49.0%, 1.432 mm2 | 49.0%, 1.433 mm2 | 49.1%, 1.435 mm2 |
| Routing, antennas, DRC, LVS | no overflow or violation; clean | 0, 0, 0 markers (kit's main deck), pass | 0, 0, 0 markers, pass | 0, 0, 0 markers, pass | 0, 0, 0 markers, pass | 0, 0, 0 markers, pass |
| Static IR drop, worst rail | 3% | 0.076% | 0.077% `VDD` (0.92 mV), 0.068% `VSS` | the same | the same | 0.070% (0.84 mV) |
| Bench, coverage, mutants | pass; 90% lines and branches; 85% and 70% of mutants | 12 of 12; 98.2%, 97.6%; 26 of 30, 20 of 20 | 12 of 12; 98.2%, 97.6%; 26 of 30, 20 of 20 | 12 of 12; 98.3%, 97.7%; 27 of 30, 20 of 20 | 12 of 12; 98.3%, 97.7%; 27 of 30, 20 of 20 | 12 of 12; 98.2%, 97.6%; 26 of 30, 20 of 20 |
| Scan shift, four-state (own checks) | every chain; no unknown control output | 16 chains, 11,534 flip-flops; pass | 16 chains, 11,534 flip-flops; pass | 16 chains, 11,570 flip-flops; pass | 16 chains, 11,572 flip-flops; pass | 16 chains, 11,534 flip-flops; pass |
| Sign-off verdict (`make signoff`, then `make release`) | SIGNOFF PASS | PASS, PASS | **PASS, PASS** | **PASS, PASS** | **PASS, PASS** | **FAIL (clocks; port skew 0.533 ns for 0.5)**, not run |

Power split in each variant's sign-off power check (clock tree, flip-flops,
SRAMs, other logic, leakage): release 1.0 base 42.3, 38.4, 10.9, 10.5 and
0.024 mW; release 1.1 base 20.4, 32.3, 10.9, 10.8 and 0.022 mW; `eco1` 20.5,
32.4, 10.9, 11.0 and 0.023 mW; `eco2` 20.5, 32.4, 10.9, 11.0 and 0.023 mW;
the head's base at 2c10be1 21.9, 32.4, 11.0, 11.1 and 0.023 mW, with the
activity of the new workload. Sign-off counts the flip-flops' clock pins as
sequential power.

The own reports below are release 1.1's. The own clock tree report on the base (`make clock-tree-report`, sign-off's
parasitics, typical corner) puts the tree, clock pins included, at 38.2 mW
(68.7 mW in release 1.0), with 3,026 clock buffers in 0.106 mm2 (3,001 in
0.136 mm2) and 4,404 free sinks on 2,129 leaves for the revisions. The SRAM
clock pins lead the registers' mean arrival by 0.915 ns at the slow corner and
0.388 ns at the fast one, within 50 ps of release 1.0's 0.912 and 0.379 ns.
165 clock gates (68 from the RTL, 97 inferred) hold 7,199 flip-flops, whose
enables are high 1.0% of the time in the workload (`make gating-report`).
The final netlist holds 5,705 tie cells (13,273 in release 1.0) and 1,936
delay cells (2,812).

## Rebuilding and checking

The tools are the machine's `signoff` command, which is the project's sign-off
(only SIGNOFF PASS counts), Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts with the IHP SG13G2 platform, Verilator 5, Icarus
Verilog, Python 3 with NumPy, and KLayout. `build/` holds every result and is
not committed; `make` rebuilds everything from the committed files.

To rebuild and sign off every variant, link `build/` to an empty folder with
about 30 GB free and run `make signoff`, then `make release`, then `make views
check-views`. After a change that moves the figures, run `make signoff
SIGNOFF_ARGS=--record` instead, so that each variant's figures are written to
`runs/signoff.csv` for the record check of later runs. On 12 threads, `make
signoff` took 3 h 49 min at b9c1ee7 and `make release` (one variant at a time)
1 h 14 min; the views take about three minutes a variant.

| Target | What it does |
|---|---|
| `make model-test`, `make cases` | model self-test, and regenerate `tests/cases/` |
| `make bench`, `bench-two-lanes` | Verilator build and the 12 testbench runs, with the design at one lane and at two |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages into `build/flow` |
| `make repair` | repair stage on the routed database, into the variant `repair` that sign-off reads; each SRAM output over 0.9 of its 64 fF limit gets its buffer in front of the pin |
| `make eco1`, `make eco2` | ECO rounds on the routed database, `eco1` from `repair` and `eco2` from `eco1`: patch and route in one session (`eco_round.tcl`), repair on the round's own extraction in a second (`eco_routed.tcl`), each routed pass measured in a session of its own (`eco_measure.tcl`) |
| `make eco-copy`, `eco-bench` | patched copy of a revision (`VARIANT=eco1` or `eco2`) and its bench |
| `make signoff` | every stage to GDS and both ECO rounds, then each variant's own checks beside its sign-off run |
| `make release` | the sign-off run with the release bars for each variant, one after another |
| `make views`, `check-views` | hand-off views of the routed variants into `build/views/` (`doc/integration.rst`), and their check |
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
`cts-power-broken`. The repair stage's SRAM pin measure and the ECO round's
measurement have no such target; they were seen to fail by hand on a48a36a's
databases, which miss those limits and setup
(`runs/2026-12-25-sram-pins-eco-timing.rst`).

The CI command is `make ci`, which `.ci/run` runs once it has installed Xvfb
and NumPy where they are missing and checked for the tools. Its function part
runs the model's self-test, the ECO patch prover's self-test, ECO 1's midpoint
proof, the testbench at two lanes (`make bench-two-lanes`) and `signoff run
signoff/iapetus_dfe.toml --only lock,design,bench,mutants,coverage`; its layout part runs the flow through
global placement with its constraint, macro and supply checks, `signoff run
--early` on that placement, and `scripts/check_floorplan.tcl` on a legalized
copy. From a fresh clone of b8c78c1 with an empty `HOME`, CI passed in 795 s
at the lowest priority beside a flow run, within the aim of 20 minutes;
`runs/history.rst` lists every CI time.

The RTL was frozen at ff431e7. A change to `rtl/` needs a reason from a
report, a review finding or a failing test, named in its commit message.
Release 1.1 changed no RTL; 925b98a, the last commit that changed `rtl/`, mends
two faults that failing testbench runs showed (`STATUS.OVERRUN` and the
sequencer's row-time assertion, `doc/release_notes.rst`). Sign-off's RTL
comparison judges each new netlist against the RTL of its commit.

## Closed

- Specification, interface, design review table, integration guide and
  release notes in `doc/`; a bit-exact reference model with its vectors in
  `tests/cases/`; RTL and a 12-run testbench with coverage and mutants.
- A flow from synthesis to GDS and one repair stage, with constraints by mode,
  a designed floorplan and grid, 16 scan chains ordered by clock leaf, a clock
  tree with `sg13g2_buf_4` leaves and the SRAM clocks on an early tap, inferred
  clock gates and shared tie cells.
- ECO 1 and ECO 2 as scripts on the routed database, within 400 cells, their
  new flip-flops on existing leaves and chains.
- Release 1.1: SIGNOFF PASS with the release bars for the three variants at
  b9c1ee7, the power goal met on each, and their views built and checked.
  How each step got there is in `runs/history.rst` and `runs/runs.rst`.
- The two RTL faults found after release 1.1 are mended in `rtl/` (925b98a),
  and the `registers` and `backpressure` runs, which fail on release 1.1's
  RTL at one lane and at two, pass on the mended RTL and on both revisions'
  patched copies. The workload case's frame 0 has every tap inside every row,
  and `model/gen_cases.py` writes the vectors that the specification's lock
  holds.
- The interface and the specification give the list-dropping rule after a
  `tlast` error, the flags of dropped lists and samples, the copy's start
  latency, how FRAME_CYCLES counts, the reset values of STATUS, FRAME_COUNT
  and FRAME_CYCLES, `P` in the row bound, and the `pready` bounds.

## Open

- No release carries the RTL mends yet. `make signoff` at 2c10be1 failed the
  base's clock checks (`runs/2026-12-26-rtl-mends-run.rst`): the per-leaf
  useful skew put 8 and 6 clock pins behind single `sg13g2_dlygate4sd3_1`
  cells (163.8 and 161.7 ps at the typical corner, at most 150 ps), and the
  gate skew, which delayed 65 of the 165 clock gates by about 0.5 ns, raised
  the registers' mean arrival to 3.068 ns at the slow corner and so left two
  registers of the combine row set, which end scan chains, 0.533 ns ahead of
  it (at most 0.5 ns). `eco1` inherits both, and its own scan shift check
  failed: the ECO 1 round left chain 12 forked after
  `u_soft_out.write_data[4]` (two scan inputs on one flip-flop's output),
  which the round's scan stitch has not been read for yet. The repair stage
  now splits delay cells over 4 clock pins and pulls early port registers
  toward the mean; a trial on 2c10be1's final database passed the clock
  checks, and the next run of record must confirm it. The release
  figures of the new workload (power, the 8-tap figure, enable duties) come
  from the next run of record.
- The ECO 1 round's fanout buffering could take a scan input that the round
  had just moved to a new flip-flop back onto its old net's buffer tree; at
  2c10be1 it joined `new_symbol[7]` and `old_i[3]` on one link. The head's
  `eco_patch.py` counts every pin that an edit moves as gone from its old
  net. An ECO 1 round with it on the repair stage trial's base (10 threads)
  added and moved 351 cells, and `make scan-shift` on its netlist passed all
  16 chains (11,570 flip-flops, chain 12 with 764); its sign-off was not run.
- The base's setup (+0.321 ns at 2c10be1, +0.103 ns in release 1.1) is below
  release 1.0's +0.395 ns; hold (+0.064 ns at 2c10be1) is above release 1.0's
  +0.051 ns. The tree stage's last hold repair runs with the test inputs free,
  a view in which setup already reads -6.67 ns on the shift paths, so it can
  put a delay cell on a long functional path: at 2c10be1 it put a 0.64 ns
  `sg13g2_dlygate4sd3_1` at the start of the scaler path into
  `scale_acc_i[35]` (-0.06 ns in the tree stage's view). The repair stage
  after routing only sizes, and left 13 endpoints under its 0.45 ns target.
- `eco1` puts 15 existing flip-flops behind useful-skew delay cells of their
  own on their leaves; its `[frozen]` table excepts them by name.
- The kit's extra DRC rules are not run, as a release of over 10,000 cells
  leaves them out, and no density check is made, since no metal fill is
  inserted.
- Four mutants survive on the base and three on the revisions
  (`tb/README.rst`). The revisions' `held_banks` case lowers `test_mode` at a
  cycle count found by trial on the RTL. The SRAM enables in scan are checked
  by `make scan-shift`, not by a testbench run.
- Sign-off's notes say what its checks leave out. Among them: the RTL
  comparison rests 282 of 37,773 compare points on 20,000 random cycles
  rather than a proof, with `scan_en` and `test_mode` at 0; the power check's
  activity comes from a run without cell delays, so glitch power is left out;
  the slow and fast parasitics are the nominal extraction's capacitance times
  1.12 and 0.88.
- The IR drop is read with an ideal feed over every TopMetal1 supply pin; no
  chip-level feed pattern was run.
- The cells take 1.42 mm2 against the plan's 0.65 to 0.85 mm2, so the core is
  5.34 mm2 rather than about 4.0 mm2; the SRAM input registers' distance to
  the pins (up to 1.15 mm in release 1.0) was not measured again.
