# Iapetus-DFE

Iapetus-DFE is the OTFS iterative rake-DFE detector of a vehicular test modem,
built as one flat block, `iapetus_dfe`, in IHP SG13G2 for a 115 MHz core
clock. It takes zero-padded frames of 64 delay rows by 32 Doppler columns
(4- or 16-QAM) with up to 12 integer channel taps, runs one or two
cancellation sweeps over the residual banks, and streams soft symbols to the
LDPC decoder. The block holds 13 SRAM macros: four receive banks, four two-port
residual banks, four symbol banks and the quarter-wave phase table. It is
built with one symbol lane (`LANES = 1`), so an 8-tap frame gets one sweep,
in 18,055 cycles with every tap inside every row (release 1.2's run of
record), and frames of up to four taps get two (`runs/history.rst`, Lane
count).

Three variants are delivered. The base is the design at RTL freeze with two
later RTL mends, routed and repaired. Two revisions are ECO scripts on the
routed base: `eco1` damps the soft refresh from the second sweep on, and
`eco2` adds the sticky `STATUS.SATURATED` bit to `eco1`.

![Routed design](runs/iapetus_dfe_routed.png)

The picture is the routed and repaired base of release 1.2's run of record
(b8c78c1): cells in grey, SRAMs in light blue with their Metal4 supply bars,
Metal4 signal wires in blue and the TopMetal1 straps in orange. The placed
picture of the same run is `runs/iapetus_dfe_placed.png`.

## State

**Release 1.2 is the delivered release, and it is signed off.** Its run of
record is `make signoff SIGNOFF_ARGS=--record`, then `make release`, in one
fresh clone of **b8c78c1** with an empty `build/`
(`runs/2026-12-27-release-1.2.rst`). `make signoff` took 5 h 1 min on 12
threads and gave SIGNOFF PASS for the base, `eco1` and `eco2`; `make release`
then gave SIGNOFF PASS with the release bars for all three, nothing pending.
The hand-off views of the three variants were built from that run's
databases and passed `make check-views`. Release 1.2 supersedes releases 1.0
and 1.1.
Release 1.2 mends two RTL faults (`STATUS.OVERRUN` set by a sample that waits
only for a copy, and the sequencer's row-time assertion on rows that
back-pressure holds), carries the workload case's new frame 0, with every tap
inside every row, and makes its setup margin at the clock tree stage. Its
ports, outline and register map are those of releases 1.0 and 1.1.

**The head is not signed off.** After b8c78c1 it adds a repair stage step,
`flow/scripts/endpoint_skew.tcl`, that puts a delay cell in front of the
clock pin of each register endpoint still under 0.45 ns of setup after
sizing, where the paths that it launches and the hold into it have room. A
trial of the repair stage with it, from the final database of b8c78c1's flow
at 3 threads, passed sign-off's slack, clock and electrical checks with setup
+0.458 ns and hold +0.057 ns (`runs/2026-12-27-endpoint-skew-trial.rst`);
no `make signoff` has run with it. To rebuild release 1.2, check out b8c78c1
and follow *Rebuilding and checking* there.

The release 1.2 figures below come from its run of record at b8c78c1, release
1.1's from its run of record at b9c1ee7 (`runs/2026-12-26-release-1.1.rst`),
and release 1.0's from `make signoff` at 024a265 and `make release` at
149ed11 in one clone (`runs/2026-12-25-release.rst`).

## Targets and results

Timing and electrical figures are sign-off's, with extracted parasitics and
5% OCV at the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners.
Power uses the activity of the testbench's workload run at the typical corner.
Release 1.2's workload has the new frame 0, so its power is not read on the
same activity as release 1.1's.

| Target | Specification | Release 1.0 base | Release 1.1 base | Release 1.2 base | Release 1.2 `eco1` | Release 1.2 `eco2` |
|---|---|---|---|---|---|---|
| Power at the workload, 115 MHz | at most 85 mW (from release 1.1) | 102.1 mW | **74.5 mW** | **76.4 mW** | **76.7 mW** | **76.7 mW** |
| Setup, func, `clk` at 8.696 ns, 260 ps uncertainty | WNS >= 0 at every corner | slow +0.395 ns | slow +0.103 ns, typical +1.551, fast +1.971 | slow +0.229 ns, typical +1.470, fast +1.937 | slow +0.188 ns, typical +1.466, fast +1.935 | slow +0.188 ns, typical +1.466, fast +1.935 |
| Setup, shift (40 ns) and `pclk` (20 ns) | WNS >= 0 | slow +24.87 ns | slow +24.91 ns | slow +23.99 ns | slow +23.99 ns | slow +23.99 ns |
| Hold, func and shift | WNS >= 0 at every corner | fast +0.051 ns | fast +0.032 ns, typical +0.112, slow +0.202 | fast +0.065 ns, typical +0.117, slow +0.176 | fast +0.060 ns, typical +0.112, slow +0.170 | fast +0.060 ns, typical +0.112, slow +0.169 |
| Clock slew at the clock pins | 150 ps at typical (sign-off); 0.5 ns in the constraints | 75.6 ps | 71.2 ps | 109.4 ps | 109.4 ps | 109.4 ps |
| Port registers' clock against their mean | 0.5 ns (`clk`, func) | not noted | not noted | 0.316 ns | 0.317 ns | 0.317 ns |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over | 0 pins over (SRAM address 0.553 ns for 0.595) | 0 pins over (SRAM data in 0.480 ns for 0.595) | 0 pins over (`new_symbol[7]` 297.3 fF for 300) | 0 pins over (`new_symbol[7]` 297.3 fF for 300) |
| 8-tap frame, last sample to last soft symbol | at most 19,999 cycles | 15,547 (former frame 0) | 15,547 | 18,055 (every tap inside every row) | 18,055 | 18,055 |
| Synthesized logic cells (sign-off `size`) | about 33,000, bar 99,000 | 59,416 | 53,484 | 53,533 | 53,948 | 53,828 |
| ECO size | at most 400 cells added or moved | n/a | n/a | n/a | 354 (341 added, 10 moved); 36 new flip-flops on existing leaves | 18 added, none moved; 2 new flip-flops on existing leaves |
| Core and die | 1.5:1, die at most 5,440,000 um2 | core 2,829 x 1,886 um, die 5,438,991 um2 | same outline | same outline | same outline | same outline |
| Utilization, cell area | 46% at the floorplan | 51.2%, 1.552 mm2 | 48.8%, 1.424 mm2 | 49.1%, 1.435 mm2 | 49.2%, 1.443 mm2 | 49.2%, 1.444 mm2 |
| Routing, antennas, DRC, LVS | no overflow or violation; clean | 0, 0, 0 markers (kit's main deck), pass | 0, 0, 0 markers, pass | 0, 0, 0 markers, pass | 0, 0, 0 markers, pass | 0, 0, 0 markers, pass |
| Static IR drop, worst rail | 3% | 0.076% | 0.077% `VDD` (0.92 mV), 0.068% `VSS` | 0.070% `VSS` (0.84 mV), 0.068% `VDD` | 0.071% `VSS` (0.85 mV), 0.069% `VDD` | 0.071% `VSS` (0.85 mV), 0.069% `VDD` |
| Bench, coverage, mutants | pass; 90% lines and branches; 85% and 70% of mutants | 12 of 12; 98.2%, 97.6%; 26 of 30, 20 of 20 | 12 of 12; 98.2%, 97.6%; 26 of 30, 20 of 20 | 12 of 12; 98.2%, 97.6%; 26 of 30, 20 of 20 | 12 of 12; 98.3%, 97.7%; 27 of 30, 20 of 20 | 12 of 12; 98.3%, 97.7%; 27 of 30, 20 of 20 |
| Scan shift, four-state (own checks) | every chain; no unknown control output | 16 chains, 11,534 flip-flops; pass | 16 chains, 11,534 flip-flops; pass | 16 chains, 11,534 flip-flops; pass | 16 chains, 11,570 flip-flops; pass | 16 chains, 11,572 flip-flops; pass |
| Sign-off verdict (`make signoff`, then `make release`) | SIGNOFF PASS | PASS, PASS | **PASS, PASS** | **PASS, PASS** | **PASS, PASS** | **PASS, PASS** |

Power split in each variant's sign-off power check (clock tree, flip-flops,
SRAMs, other logic, leakage): release 1.0 base 42.3, 38.4, 10.9, 10.5 and
0.024 mW; release 1.1 base 20.4, 32.3, 10.9, 10.8 and 0.022 mW; release 1.2
base 21.9, 32.4, 11.0, 11.1 and 0.023 mW, `eco1` 22.0, 32.5, 11.0, 11.3 and 0.023 mW, `eco2`
22.0, 32.5, 11.0, 11.3 and 0.023 mW. Sign-off counts the flip-flops' clock pins as sequential power.

The own reports below are release 1.2's, on the base of its run of record.
The own clock tree report (`make clock-tree-report`, sign-off's parasitics,
typical corner) puts the tree, clock pins included, at 39.7 mW (38.2 mW in
release 1.1, 68.7 mW in release 1.0), with 3,162 clock buffers in 0.110 mm2
and 4,459 free sinks on 2,143 leaves for the revisions. The SRAM clock pins
lead the registers' mean arrival by 0.915 ns at the slow corner and 0.398 ns
at the fast one (0.915 and 0.388 ns in release 1.1). 165 clock gates (68
from the RTL, 97 inferred) hold 7,199 flip-flops, whose enables are high
1.0% of the time in the workload (`make gating-report`). The final netlist
holds 5,654 tie cells and 1,987 delay cells.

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
signoff` took 5 h 1 min at b8c78c1 and `make release` (one variant at a
time) 1 h 26 min; the views take about three minutes a variant.

| Target | What it does |
|---|---|
| `make model-test`, `make cases` | model self-test, and regenerate `tests/cases/` |
| `make bench`, `bench-two-lanes` | Verilator build and the 12 testbench runs, with the design at one lane and at two |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages into `build/flow` |
| `make repair` | repair stage on the routed database, into the variant `repair` that sign-off reads: clock driver and delay cell splits, early port registers pulled toward the mean, sizing, at the head a delay cell in front of the clock pin of each endpoint still under 0.45 ns, and hold repair; each SRAM output over 0.9 of its 64 fF limit gets its buffer in front of the pin |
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
copy. From a fresh clone of bde1781 with an empty `HOME`, CI passed in 942 s
at the lowest priority beside a sign-off run, within the aim of 20 minutes;
`runs/history.rst` lists every CI time.

The RTL was frozen at ff431e7. A change to `rtl/` needs a reason from a
report, a review finding or a failing test, named in its commit message.
Release 1.1 changed no RTL; 925b98a, the last commit that changed `rtl/` and
part of release 1.2, mends two faults that failing testbench runs showed
(`STATUS.OVERRUN` and the sequencer's row-time assertion,
`doc/release_notes.rst`). Sign-off's RTL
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
- Release 1.2: SIGNOFF PASS with the release bars for the three variants at
  b8c78c1, the power goal met on each, and their views built and checked.
  How each step got there is in
  `runs/history.rst` and `runs/runs.rst`. Release 1.1 (b9c1ee7) and release
  1.0 were signed off the same way and are superseded.
- The two RTL faults found after release 1.1 are mended in `rtl/` (925b98a),
  and the `registers` and `backpressure` runs, which fail on release 1.1's
  RTL at one lane and at two, pass on the mended RTL and on both revisions'
  patched copies. The workload case's frame 0 has every tap inside every row,
  and `model/gen_cases.py` writes the vectors that the specification's lock
  holds. Release 1.2's figures (power, the 8-tap figure, enable duties) are
  read with it.
- The interface and the specification give the list-dropping rule after a
  `tlast` error, the flags of dropped lists and samples, the copy's start
  latency, how FRAME_CYCLES counts, the reset values of STATUS, FRAME_COUNT
  and FRAME_CYCLES, `P` in the row bound, and the `pready` bounds.

## Open

- The base's setup in release 1.2 (+0.229 ns; +0.103 ns in release 1.1) is
  below release 1.0's +0.395 ns; hold (+0.065 ns) is above release 1.0's
  +0.051 ns. The 13 endpoints under 0.45 ns are partial sums of the lane,
  reached from `scale_acc_i` (54 cells on the worst path); the paths that
  they launch have more than 5.3 ns to spare, and sizing after routing does
  not move them. The head's endpoint skew step gives each a delay cell in front of its
  clock pin; a trial of the repair stage with it read +0.458 ns of setup and
  +0.057 ns of hold at sign-off, but no `make signoff` has run with it, so its
  effect on power and on the ECO rounds is not known
  (`runs/2026-12-27-endpoint-skew-trial.rst`).
- The clock tree stage's last hold repair runs with the test inputs free, a
  view in which setup already reads -6.67 ns on the shift paths, so it can
  put a delay cell on a long functional path (a 0.64 ns
  `sg13g2_dlygate4sd3_1` at the start of the scaler path into
  `scale_acc_i[35]` at 2c10be1 and b8c78c1, -0.06 ns in the tree stage's
  view). It is not mended; after routing that endpoint is not among those
  under 0.45 ns.
- `eco1` puts 12 existing flip-flops behind 7 useful-skew delay cells of
  their own on their leaves; its `[frozen]` table excepts them by name.
- In both revisions the output of the ECO 1 flip-flop
  `g_lane[0].u_lane.new_symbol[7]` carries 297.3 fF at the slow corner, within
  1% of its 300 fF limit.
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
- The cells take 1.44 mm2 against the plan's 0.65 to 0.85 mm2, so the core is
  5.34 mm2 rather than about 4.0 mm2; the SRAM input registers' distance to
  the pins (up to 1.15 mm in release 1.0) was not measured again.
