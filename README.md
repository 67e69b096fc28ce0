# Iapetus-DFE

Iapetus-DFE is the OTFS iterative rake-DFE detector of a vehicular test modem,
implemented as one flat block, `iapetus_dfe`, in IHP SG13G2 for a 115 MHz core
clock. It takes zero-padded frames of 64 delay rows by 32 Doppler columns
(4- or 16-QAM) with up to 12 integer channel taps, runs one or two
cancellation sweeps over the residual banks, and streams soft symbols to the
LDPC decoder. The block holds 13 SRAM macros: four receive banks, four two-port
residual banks, four symbol banks and the quarter-wave phase table.

![Routed design](runs/iapetus_dfe_routed.png)

Figures below come from the first routed design: RTL commit ff431e7 with flow
commit 13f04fa, and one whole `signoff run signoff/iapetus_dfe.toml` on its
GDS (run record `runs/2026-12-23-first-route.rst`), unless a row says
otherwise. The design is **not signed off**. The whole run shows every class
of miss that is still open, and each stands in `signoff/pending` with its
figure.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner, func (extracted, 5% OCV, 260 ps) | 8.696 ns, WNS >= 0 | -0.074 ns, 20 endpoints, TNS -0.65 ns | first route, sign-off |
| Setup, shift mode (40 ns), and pclk | WNS >= 0 | met | same |
| Hold, func and shift | >= 0 at every corner | -0.044 ns fast (70 endpoints), -0.032 ns slow | same |
| 8-tap frame, last sample to last soft symbol | <= 19,999 cycles | 15,547 (one lane, one sweep) | bench workload run |
| Lanes | 1 to 2 | 1 (see below) | trial synthesis |
| Synthesized cells | about 33,000; ceiling 66,000 | 125,533 from Yosys; 60,020 logic cells without ABC buffers; 11,347 flip-flops | flow synthesis of ff431e7 |
| Core and die | 46% start, 1.5:1 | core 2,829 x 1,886 um (5.34 mm2), die 2,849 x 1,909 um | same |
| Utilization | 42 to 56% | 47.4% after placement, 51% routed (cells and macros, fill aside) | same |
| Routing overflow, router violations | 0 | 0 at global routing, 0 after detailed routing | first route |
| Antennas | 0 | 0 (after two rounds of repair) | first route, sign-off |
| DRC, LVS | clean | LVS passes (SRAMs as the kit's black boxes); DRC: 2 `NW.b1` markers so far, two deck parts unfinished | same |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | 31 slew and 19 capacitance misses, one clock buffer with fanout 16 | same |
| Power, workload at 115 MHz | | 103.2 mW (typical corner); 102.9 mW on the second route | same |
| Static IR drop per rail | 3% | VDD 0.10% (1.14 mV), VSS 0.08% (0.92 mV), fed over the TopMetal1 pins | same |
| Bench, coverage, mutants | pass; 90% lines and branches | 12 of 12 runs; 98.2% lines, 97.6% branches; mutants pass, four survive | sign-off and CI |
| Scan shift, four-state | every chain, no unknown control output | 16 chains, 11,347 of 11,347 flip-flops; four-state passes on the synthesized and final netlists | `make scan-shift`, `four-state-final` on the first route |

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
- A whole sign-off run in both modes on the routed GDS. Passing: lock, design,
  size, structure, bench, coverage, mutants, gatesim, crossings, equiv,
  placement, macros, grid, routing, antenna, parasitics, corners, clocks, sdc,
  constrained, exceptions, power, ir, lvs.
- Own checks on the final netlist: scan shift through all 16 chains
  (`make scan-shift`, seen to fail on a broken chain with `make
  scan-shift-broken`) and the four-state reset check (`make four-state`,
  `make four-state-final`).

Open, each in `signoff/pending` with its figure:
- `slack`: setup -0.074 ns (func, slow) and hold -0.044 ns (fast) on the
  first route.
- `electrical`: slew, capacitance, and the `pclk` tree root's fanout of 16.
- A second routed run, which the committed flow makes (flow commit 3dc4392,
  `runs/2026-12-23-second-route.rst`), keeps the register names through
  synthesis and passes `rtl`, which the first route failed on mispaired
  names (`runs/2026-12-23-rtl-names.rst`). Every other check run on it passed
  except `slack` (setup -0.138 ns, hold -0.087 ns slow and -0.059 ns fast) and
  `electrical` (the same classes of miss). The pending rows give its figures.
  `drc`, `lvs` and the function checks were not run on it.
- The repair stage on the routed database (`make eco`) ran on the second
  route (`runs/2026-12-23-repair-eco.rst`, `signoff run ... -D variant=eco`):
  hold now meets at every corner in both modes, and slew and fanout meet;
  setup misses by 0.145 ns on 5 endpoints (TNS -0.39 ns) and capacitance on 4
  pins. Every other check run on it passed, `rtl`, `gatesim` and `lvs`
  included; `drc` was not run on its GDS.
- `drc`: on the first GDS, two `NW.b1` markers at the west corners of the
  turned symbol banks 2 and 3, and two parts of the deck still running after
  2 h 20 min when this was written.
- `record`: `runs/signoff.csv` waits for a run worth recording.
- Four mutants survive (listed in `tb/README.rst`).
- The IR drop is read with the supply fed over all TopMetal1 pins, since the
  package's bumps are not known; a real feed pattern will read higher.
- The plan's 0.65 to 0.85 mm2 of cells is exceeded (1.35 mm2 placed), so the
  core is 5.34 mm2 instead of about 4.0 mm2.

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
| `make scan-shift` | shift a pattern through all 16 scan chains of the final netlist (Verilator, cells from Liberty) and require every SRAM memory enable to stay low at each clock edge of its port |
| `make scan-shift-broken` | the same on a copy with one chain link swapped or cut, or one SRAM enable tied high (`SCAN_SHIFT_BREAK=swap`, `cut` or `enable`), which must fail |
| `make signoff` | every stage to GDS, own checks, then the whole sign-off run |

`build/` holds every result and is not committed. Tools: the machine's
`signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys
with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the IHP SG13G2
platform, Verilator 5, Icarus Verilog, Python 3 with NumPy, and KLayout.
