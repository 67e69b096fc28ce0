# Iapetus-DFE

Iapetus-DFE is the OTFS iterative rake-DFE detector of a vehicular test modem,
implemented as one flat block, `iapetus_dfe`, in IHP SG13G2 for a 115 MHz core
clock. It takes zero-padded frames of 64 delay rows by 32 Doppler columns
(4- or 16-QAM) with up to 12 integer channel taps, runs one or two
cancellation sweeps over the residual banks, and streams soft symbols to the
LDPC decoder. The block holds 13 SRAM macros: four receive banks, four two-port
residual banks, four symbol banks and the quarter-wave phase table.

![Placed trial netlist](runs/iapetus_dfe_placed.png)

Figures below come from RTL commit ff431e7 placed with flow commit 4b89976
(run record `runs/2026-12-22-placement-repair.rst`) unless a row says otherwise. The design is **not signed off**: it has reached a placed trial
netlist; clock tree, routing, GDS and the full sign-off run are open.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (placed, scan and clock gates in, 5% OCV, 260 ps) | 8.696 ns, WNS >= -0.43 ns at placement | +0.04 ns, TNS 0 | placement with setup repair |
| Hold at the fast corner | >= 0 after repair | -0.23 ns (fast), -0.58 ns (slow), before hold repair | same |
| 8-tap frame, last sample to last soft symbol | <= 19,999 cycles | 15,547 (one lane, one sweep) | bench workload run |
| Lanes | 1 to 2 | 1 (see below) | trial synthesis |
| Synthesized cells | about 33,000; ceiling 66,000 | 125,533 from Yosys; 60,020 logic cells without ABC buffers; 11,347 flip-flops; 82,237 placed instances | same |
| Core, utilization at placement | 46% start, 1.5:1 | 2,829 x 1,886 um (5.34 mm2), 47.4% after placement | same |
| Routing overflow (global route estimate) | 0 | 0 (5.94 m of wire) | same |
| Bench, coverage, mutants | pass; 90% lines and branches | pass (12 of 12 runs), coverage pass, mutants pass | signoff --only bench,mutants,coverage |
| Static IR drop | 3% per rail | not measured yet | |
| DRC, LVS, antennas, power | clean | not run yet | |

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
- Full RTL at size, pipelined for 8.696 ns; the top-level testbench passes all
  12 runs; coverage and mutants pass in sign-off.
- Constraints by mode, flow through placement with a designed floorplan, pins,
  power grid (supply check passes) and 16 scan chains stitched by placement.
- Placed trial netlist at full size meets the timing bar at the slow corner
  (WNS +0.04 ns against -0.43 ns), with no global-route overflow.
- Four-state reset check on the synthesized netlist (`make four-state`).
- Scan shift simulation through all 16 chains (`make scan-shift`), passed on
  the placed netlist and seen to fail on a copy with a broken chain.
- RTL freeze (see below), with coverage in CI.

Open (each stands in `signoff/pending` once the whole sign-off run has been
made):
- Hold repair, which waits for the clock tree; the shift mode's slack is not yet read.
- Clock tree with the early macro tap, routing, GDS, hand-off views.
- Whole sign-off run in both modes; power and IR drop; DRC and LVS.
- Four mutants survive (listed in `tb/README.rst`).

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
| `make flow-ci` | flow through global placement and its checks |
| `make check-floorplan` | placed design against floorplan and scan targets |
| `make four-state`, `four-state-final` | Icarus four-state reset check on the synthesized and the final netlist |
| `make scan-shift` | shift a pattern through all 16 scan chains of the final netlist (Verilator, cells from Liberty) |
| `make scan-shift-broken` | the same on a copy with one chain link swapped or cut, which must fail |
| `make signoff` | every stage to GDS, own checks, then the whole sign-off run |

`build/` holds every result and is not committed. Tools: the machine's
`signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys
with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the IHP SG13G2
platform, Verilator 5, Icarus Verilog, Python 3 with NumPy, and KLayout.
