# Iapetus-DFE

Iapetus-DFE is the OTFS iterative rake-DFE detector of a vehicular test modem,
implemented as one flat block, `iapetus_dfe`, in IHP SG13G2 for a 115 MHz core
clock. It takes zero-padded frames of 64 delay rows by 32 Doppler columns
(4- or 16-QAM) with up to 12 integer channel taps, runs one or two
cancellation sweeps over the residual banks, and streams soft symbols to the
LDPC decoder. The block holds 13 SRAM macros: four receive banks, four two-port
residual banks, four symbol banks and the quarter-wave phase table.

![Routed design](runs/iapetus_dfe_routed.png)

Figures below come from the repaired routed design that the committed flow
makes: RTL commit ff431e7, flow commit 569a18a (three repair rounds after the
final stage, `eco3` the last), and one whole `signoff run
signoff/iapetus_dfe.toml --record` on its GDS in both modes at the slow,
typical and fast corners (run record `runs/2026-12-23-repair-rounds.rst`),
unless a row says otherwise. That run ends in **SIGNOFF PASS**
(29 checks passed, none pending), and the project's own scripts pass on the
same database. The requirements call the design signed off once `make
signoff` gives this from a clean checkout in one piece, which has not been run
yet (see Status).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup, func (extracted, 5% OCV, 260 ps) | 8.696 ns, WNS >= 0 | slow +0.114 ns, typical +1.520 ns, fast +1.975 ns; TNS 0 | eco3, sign-off |
| Setup, shift mode (40 ns), and pclk (20 ns) | WNS >= 0 | slow +24.54 ns, typical +26.63 ns, fast +27.83 ns; TNS 0 | same |
| Hold, func and shift | >= 0 at every corner | fast +0.050 ns, typical +0.092 ns, slow +0.116 ns, both modes | same |
| 8-tap frame, last sample to last soft symbol | <= 19,999 cycles | 15,547 (one lane, one sweep) | bench workload run |
| Lanes | 1 to 2 | 1 (see below) | trial synthesis |
| Synthesized cells | about 33,000; ceiling 66,000 | 124,020 from Yosys; 59,277 logic cells without ABC buffers and ties; 11,331 flip-flops | flow synthesis of ff431e7, sign-off `size` |
| Core and die | 46% start, 1.5:1 | core 2,829 x 1,886 um (5.34 mm2), die 2,849 x 1,909 um | floorplan |
| Utilization | 42 to 56% | 45.8% of the core at the floorplan (netlist cells and macros); 51.1% final (1.542 mm2 of cells and 1.182 mm2 of macros, fill aside) | floorplan derivation in `flow/config.mk`; eco3, sign-off |
| Routing overflow, router violations | 0 | 0 at global routing, 0 after detailed routing and after each repair round | base route and eco to eco3 |
| Antennas | 0 | 0 | eco3, sign-off |
| DRC, LVS | clean | DRC: 0 markers, 590 rules of the kit's main deck (extra rules left out, see Status); LVS: 12 of 12 items, 750,124 instances compared (SRAMs as the kit's black boxes) | eco3, sign-off |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | 0 pins over at every corner in both modes | eco3, sign-off |
| Power, workload at 115 MHz | | 102.9 mW (typical corner, activity of the workload run) | eco3, sign-off |
| Static IR drop per rail | 3% | VSS 0.10% (1.24 mV), VDD 0.08% (1.02 mV), fed over the 40 TopMetal1 pins of each rail | eco3, sign-off |
| Bench, coverage, mutants | pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs; 98.2% lines, 97.6% branches; 26 of 30 general and 20 of 20 control mutants caught, four survive | eco3, sign-off |
| Scan shift, four-state | every chain, no unknown control output | 16 chains, 11,331 of 11,331 flip-flops, 13 of 13 SRAMs with their enables held low; four-state passes on the synthesized and final netlists | `make scan-shift`, `four-state`, `four-state-final` on eco3 |

## Lane count

Trial synthesis (Yosys with Booth multipliers, macros as black boxes) gave
61,002 cells at two lanes and 45,541 at one lane, against the planned 33,000.
The block is built with `LANES = 1`, the count nearest the plan, as the
requirements allow after trial synthesis. A row then takes at most 33P + 12
cycles, frames of up to four taps get two sweeps (`SWEEP_CFG` resets to 4),
and an 8-tap frame gets one sweep and ends in 15,547 cycles. With 11 or 12
taps and a small guard, one sweep overruns the 205 us frame period: the sample
port then holds off the front end and `STATUS.OVERRUN` is set. `LANES = 2`
still elaborates, lints and passes the bench when the default is changed in a
scratch copy. Pipelining for the period then raised the one-lane netlist to
60,020 logic cells (the flow's synthesis, ABC buffers aside) and 11,347
flip-flops, about 1.8 times the planned size and within the sign-off ceiling;
the core was sized from that netlist for 46%.

## Status

Closed:
- Specification, interface, review table and integration notes in `doc/`.
- Bit-exact reference model with its own self-test (`make model-test`) and
  generated vectors in `tests/cases/`.
- Full RTL at size, pipelined for 8.696 ns, frozen (see below); the top-level
  testbench passes all 12 runs; coverage and mutants pass in sign-off and run
  in CI.
- Constraints by mode, designed floorplan, pins, power grid, 16 scan chains
  stitched by placement, clock tree with the SRAM clocks on an early tap
  (review finding R9), routing with no overflow and no router violation,
  antenna repair, GDS.
- Three repair rounds on the routed database as flow stages (`make eco`,
  `eco2`, `eco3`): slew, capacitance, fanout, setup and hold repair with the
  extracted parasitics of each corner, well keep-outs at the SRAM pin-edge
  corners (the `NW.b1` markers of the first GDS), and sizing of the last pins
  over their capacitance limit.
- A whole sign-off run in both modes on the GDS of `eco3` with SIGNOFF PASS:
  lock, design, size, structure, bench, coverage, mutants, gatesim, crossings,
  equiv, rtl, placement, macros, grid, routing, antenna, parasitics, corners,
  slack, clocks, electrical, sdc, constrained, exceptions, power, ir, lvs,
  drc and goals; `runs/signoff.csv` recorded from it.
- Own checks on the final netlist: scan shift through all 16 chains with
  every SRAM enable held low (`make scan-shift`, seen to fail on a swapped
  link, a cut link and an enable tied high with `make scan-shift-broken`) and
  the four-state reset check (`make four-state`, `make four-state-final`).

Open:
- `make signoff` has not been run in one piece from a clean checkout. Its
  stages were run from clean work trees (synthesis to GDS on the second
  route; the rounds `eco` and `eco2` rebuilt from commit 569a18a into a
  separate folder gave the same netlist and DEF as the cached ones) and its
  own checks and the command separately. A clean rebuild takes about 7 hours on this
  machine.
- The kit's extra DRC rules are not run (`[decks] extra_rules = false`, as a
  release of over 10,000 cells leaves them out); on the first GDS two of their
  six parts had not finished after 2 h 20 min, and the four that finished
  found nothing. Density rules are not checked, since no metal fill is
  inserted.
- Four mutants survive; `tb/README.rst` gives, for each one, why no port-level
  test can catch it. The hold of the SRAM enables in scan mode is covered on
  the netlist by `make scan-shift`, not by a testbench run.
- The IR drop is read with the supply fed over all TopMetal1 pins, since the
  package's bumps are not known; a real feed pattern will read higher.
- The plan's 0.65 to 0.85 mm2 of cells is exceeded (1.54 mm2 routed), so the
  core is 5.34 mm2 instead of about 4.0 mm2.
- Synthesis merges equal registers across the SRAM wrappers' input stages, so
  some banks share address and data registers over long nets.
- The floorplan itself still lets cells into the row ends beside the SRAM
  pin-edge corners; the keep-outs are placed by the second repair round, so a
  new floorplan should cut those rows instead.

## RTL freeze

The RTL is frozen at commit ff431e7, the last commit that changed `rtl/`.
From here on, a change to `rtl/` needs a reason from a report, a review
finding or a failing test, named in its commit message. Coverage has run in CI
since the freeze (98.2% of lines, 97.6% of branches in the CI runs that
measured it). The freeze covers the design's function, not its synthesis:
the flow's settings may still change, and the RTL comparison in sign-off
judges each new netlist against the frozen RTL.

`iapetus_dfe` is one flat level with no hardened partition, so there is no
flat-timing script across levels: sign-off times the whole block at once.

## Running

The test command is `make ci` (what `.ci/run` runs). It runs two parts at
once, each into its own log under `build/ci/`. The function part runs the
model's self-test and `signoff run signoff/iapetus_dfe.toml --only
lock,design,bench,mutants,coverage`. The layout part runs the flow through
global placement, then side by side its constraint, macro and supply checks,
`signoff run --early` on the globally placed database, and the floorplan and
scan check `scripts/check_floorplan.tcl` on a legalized copy of that placement.
Two runs from a fresh clone with an empty `HOME` took 755 s and 974 s on this
machine (15 cores, the second under load from other flows), within the aim of
20 minutes.

| Target | What it does |
|---|---|
| `make model-test`, `make cases` | model self-test; regenerate `tests/cases/` |
| `make bench` | Verilator build and the 12 testbench runs |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages into `build/flow` |
| `make eco`, `eco2`, `eco3` | repair rounds on the routed database, each into its own variant; `eco3` is the database that sign-off reads |
| `make flow-ci` | flow through global placement and its checks |
| `make check-floorplan` | placed design against floorplan and scan targets |
| `make four-state`, `four-state-final` | Icarus four-state reset check on the synthesized and the final netlist |
| `make scan-shift` | shift a pattern through all 16 scan chains of the final netlist (Verilator, cells from Liberty) and require every SRAM memory enable to stay low at each clock edge of its port |
| `make scan-shift-broken` | the same on a copy with one chain link swapped or cut, or one SRAM enable tied high (`SCAN_SHIFT_BREAK=swap`, `cut` or `enable`), which must fail |
| `make signoff` | every stage to GDS and the repair rounds, own checks, then the whole sign-off run |

`build/` holds every result and is not committed. Tools: the machine's
`signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys
with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the IHP SG13G2
platform, Verilator 5, Icarus Verilog, Python 3 with NumPy, and KLayout.
