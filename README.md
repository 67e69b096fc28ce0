# Iapetus-DFE

Iapetus-DFE is the OTFS iterative rake-DFE detector of a vehicular test modem,
implemented as one flat block, `iapetus_dfe`, in IHP SG13G2 for a 115 MHz core
clock. It takes zero-padded frames of 64 delay rows by 32 Doppler columns
(4- or 16-QAM) with up to 12 integer channel taps, runs one or two
cancellation sweeps over the residual banks, and streams soft symbols to the
LDPC decoder. The block holds 13 SRAM macros: four receive banks, four two-port
residual banks, four symbol banks and the quarter-wave phase table.

![Routed design](runs/iapetus_dfe_routed.png)

The latest whole run is `make signoff` at commit 9d0323b on 2026-12-24, in a
build folder that started empty that day: the base flow (timing-driven
placement, 12 threads) to the repair stage by `make repair`, then
`make signoff`, which signed off the base, ran both ECO rounds and signed off
each revision. The base ended in **SIGNOFF PASS** (30 checks, record 16 of 16)
with every own script passing: setup +0.395 ns and hold +0.051 ns, the same
figures as the timing-driven build at ea86f36
(`runs/2026-12-24-timing-driven-placement.rst`), whose full per-corner figures
the table gives. The revisions are not signed off: `eco1` is now equivalent to
its patched RTL (equiv, rtl, gatesim and frozen pass) but misses setup by
1.352 ns; `eco2` passes equiv, gatesim and frozen too, but carries that miss
and its round damaged the routing (see Open, `signoff/pending` and
`runs/2026-12-24-eco1-timing.rst`).

## Targets and results

| Target | Specification | Base, timing-driven build (ea86f36; same figures at 9d0323b) | `eco1`, make signoff at 9d0323b |
|---|---|---|---|
| Core clock, setup, func (extracted, 5% OCV, 260 ps) | 8.696 ns, WNS >= 0 | slow +0.395 ns, typical +1.409 ns, fast +1.917 ns; TNS 0 (one-piece run at 2ba8800: slow +0.088 ns) | -1.352 ns at the slow corner, 592 endpoints at the change registers; a miss (`eco2`: -1.350 ns) |
| Setup, shift mode (40 ns), and pclk (20 ns) | WNS >= 0 | slow +24.87 ns, typical +26.80 ns, fast +27.87 ns | not yet read |
| Hold, func and shift | >= 0 at every corner | fast +0.051 ns, typical +0.115 ns, slow +0.201 ns, both modes | +0.049 ns (sign-off) |
| 8-tap frame, last sample to last soft symbol | <= 19,999 cycles | 15,547 (one lane, one sweep; bench workload run) | unchanged (bench of the revision, 12 of 12 runs) |
| Lanes | 1 to 2 | 1 (see below) | 1 |
| Synthesized cells | about 33,000; sign-off bar 1.5 times the 66,000 ceiling | 59,416 logic cells as sign-off's `size` counts them (ABC buffers and ties aside, bar 99,000); 124,104 cells from Yosys with those; 11,534 flip-flops | 282 cells added, 8 removed, 4 new flip-flops (`eco2`: 18 added, 4 removed, 2 new flip-flops) |
| Core and die | 46% start, 1.5:1; die at most 5,440,000 um2 | core 2,829 x 1,886 um (5.34 mm2), die 2,849.28 x 1,908.90 um (5,438,991 um2) | same outline (frozen) |
| Utilization | 46% at the floorplan; 42 to 56% is the project's own check window | 46.0% at the floorplan; 51.2% final (1.552 mm2 of cells and 1.182 mm2 of macros, fill aside) | not yet read |
| Routing overflow, router violations | 0 | 0 at global routing, 0 after detailed routing and after each repair pass | 0 router violations; 1,026 nets rerouted (`eco2`: 87,701 rerouted, routing and DRC fail, see Open) |
| Antennas | 0 | 0 | 0 (sign-off) |
| DRC, LVS | clean | DRC: 0 markers, 590 rules of the kit's main deck (extra rules left out, see Status); LVS: 12 of 12 items (SRAMs as the kit's black boxes) | not yet read |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | 0 pins over at every corner in both modes | 0 pins over (`eco2`: 1, B_ADDR[6] of residual bank 3 at 1.142 ns) |
| Power, workload at 115 MHz | | 102.1 mW (typical corner, activity of the workload run) | not yet read |
| Static IR drop per rail | 3% | worst rail 0.076% (0.91 mV), ideal feed over the 40 TopMetal1 pins of each rail | not yet read |
| Bench, coverage, mutants | pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs; 98.2% lines, 97.6% branches; 26 of 30 general and 20 of 20 control mutants caught, four survive | RTL bench, gate-level bench (`gatesim`), `equiv` and `rtl` pass, for `eco2` too |
| ECO size | at most 400 cells added or moved per ECO | none | 370 added and moved (282 added, 88 moved); `eco2` 18 |
| Scan shift, four-state | every chain, no unknown control output | 16 chains, 11,534 of 11,534 flip-flops, 13 of 13 SRAMs with their enables held low; four-state passes on the synthesized and final netlists | 16 chains, 11,538 of 11,538 flip-flops; four-state passes on the synthesized and final netlists |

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
- Constraints by mode, designed floorplan with well keep-outs at both ends of
  every SRAM pin edge, pins, power grid, 16 scan chains stitched by
  placement, clock tree with the SRAM clocks on an early tap (review finding
  R9), routing with no overflow and no router violation, antenna repair, GDS.
- One register set for each SRAM: no macro shares an address, enable or data
  register with another (`scripts/macro_inputs.tcl`).
- One repair stage after the final stage (`make repair`), from sign-off's
  parasitics, with a second pass only where its own extraction shows a miss.
- `make signoff` in one piece from a fresh clone with an empty `build/`
  (commit 2ba8800, 2 h 11 min on 12 threads): every stage, the repair stage,
  SIGNOFF PASS with 30 checks passed and none pending, the own checks passing
  beside it, and the release bars met on the same database
  (`runs/2026-12-24-one-piece.rst`).
- Timing-driven placement, which mends the worst paths of that run at their
  cause (the tap table's sort selects): setup +0.395 ns and hold +0.051 ns at
  sign-off, above the three repair rounds' +0.114 ns and +0.050 ns. The
  repair stage's second pass now also mends slew misses, which this build
  showed at two SRAM inputs (`runs/2026-12-24-timing-driven-placement.rst`).
- Hand-off views (`make views`, `make check-views`), built and checked for
  the base and `eco1` of the timing-driven build, with their use in
  `doc/integration.rst`; those of `eco2` are not yet built.
- ECO 1 and ECO 2 specified, modelled and written as RTL and testbench
  patches in `eco/`, with their benches passing (`make eco-bench`).
- `make signoff` builds the base, runs the ECO scripts `make eco1` and
  `make eco2` on the routed database and signs off the three variants, one
  sign-off run at a time beside the rounds; `make release` applies the
  release bars to each.
  The ECO scripts work by query, put their new flip-flops on existing clock
  leaves and into their scan chains, and route incrementally with no router
  violation Before any edit, each round now proves its patched netlist equal to the
  synthesis of the patched RTL at every changed endpoint and new flip-flop
  (127 points for `eco1`, 20 for `eco2` at 9d0323b); the same proof refuted the
  earlier `eco1` patch at bit 8 of the change registers, where a net that no
  random pattern set had been tied to 0 unproved.

Open:
- ECO 1 misses setup at the change registers, and `eco2` with it, since it is
  built on `eco1`: -1.352 ns at the slow corner, 592 endpoints (make signoff
  at 9d0323b). The copied halving logic stands behind the subtractor's late
  bits, where the budget allows about one gate
  (`runs/2026-12-24-eco1-timing.rst`). A structural form of the ECO RTL
  (shift plus a carried correction, the change kept as its own nets) brought
  the estimated latest tree-root arrival from 11.05 to 10.66 ns in a patch
  computation on the base at the tree stage, but took 468 cells, over the
  budget, because its new synthesis restructured unrelated logic; it is not
  used.
- The eco2 round rewrites the wires of most nets (87,701) although it
  reconnects 66; at 9d0323b sign-off found 19,334 minimum-area and 6 spacing
  violations and four DRC errors on its GDS. The cause is not found.
- `eco2` leaves one slew miss at residual bank 3's B_ADDR[6] (1.142 ns against
  0.5952 ns), on a net that its patch does not touch.
- The revisions have no row in `runs/signoff.csv`: a `--record` run waits
  until each passes but for the record.
- The current flow has run from an empty build folder at 12 threads
  throughout, but as `make repair` then `make signoff` in that folder (9d0323b),
  not as one `make signoff` from a fresh clone; base stage times in
  `build/flow/stage_times.txt` of that run: synth 70 s, global place 300 s,
  CTS 491 s, route 1,749 s, final 280 s, repair 2,148 s; base sign-off 1,186 s,
  eco1 round 1,659 s, eco2 round 1,265 s.
- `make release` has not run on the three variants; the base's release bars
  were met at 2ba8800.
- The SRAM input registers are each macro's own but are not held beside the
  pins: the longest stand up to 1.15 mm away.
- The kit's extra DRC rules are not run (`[decks] extra_rules = false`, as a
  release of over 10,000 cells leaves them out); on the first GDS two of their
  six parts had not finished after 2 h 20 min, and the four that finished
  found nothing. Density rules are not checked, since no metal fill is
  inserted.
- Four mutants survive; `tb/README.rst` gives, for each one, why no port-level
  test can catch it. The hold of the SRAM enables in scan mode is checked on
  the netlist by `make scan-shift`, not by a testbench run.
- The IR drop is read with an ideal feed over every TopMetal1 supply pin;
  `doc/integration.rst` states that feed and the share of the 3% that the
  block leaves to the chip. No run with a chip-level feed pattern was made.
- The plan's 0.65 to 0.85 mm2 of cells is exceeded (1.55 mm2 routed), so
  the core is 5.34 mm2 instead of about 4.0 mm2.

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
Runs from a fresh clone with an empty `HOME` took 755 s, 974 s and, beside
other flows, 744 s (commit e6c9b5d), 942 s (commit 55b8c40), 407 s (commit
2ba8800) and, at low priority beside the ECO and sign-off runs, 907 s (commit
ea86f36, timing-driven placement) on this machine (15 cores), within the aim
of 20 minutes.

| Target | What it does |
|---|---|
| `make model-test`, `make cases` | model self-test; regenerate `tests/cases/` |
| `make bench` | Verilator build and the 12 testbench runs |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages into `build/flow` |
| `make repair` | repair stage on the routed database, into the variant `repair`, which sign-off reads; a second pass only on a miss of its own extraction |
| `make views`, `check-views`, `check-views-broken` | hand-off views of routed variants into `build/views/`, their check, and the check on a damaged copy, which must fail |
| `make eco-copy`, `eco-bench`, `eco-observable`, `eco-base-runs` | patched copy of a revision (`VARIANT=eco1` or `eco2`), its bench, its new runs failing on the base RTL, and the base runs that still pass on it |
| `make flow-ci` | flow through global placement and its checks |
| `make check-floorplan` | placed design against floorplan and scan targets |
| `make four-state`, `four-state-final` | Icarus four-state reset check on the synthesized and the final netlist |
| `make scan-shift` | shift a pattern through all 16 scan chains of the final netlist (Verilator, cells from Liberty) and require every SRAM memory enable to stay low at each clock edge of its port |
| `make scan-shift-broken` | the same on a copy with one chain link swapped or cut, or one SRAM enable tied high (`SCAN_SHIFT_BREAK=swap`, `cut` or `enable`), which must fail |
| `make eco1`, `make eco2` | the ECO scripts on the routed database: `eco1` from the repair stage's result, `eco2` from `eco1`'s, each with its synthesis of the patched RTL, incremental placement and routing, its own extraction check and GDS |
| `make signoff` | every stage to GDS, the repair stage and both ECO rounds, then for each variant its own checks beside its whole sign-off run, one sign-off run at a time beside the rounds; stage times in `build/flow/stage_times.txt` |
| `make release` | the sign-off run with the release bars for each variant, one after another |

`build/` holds every result and is not committed. Tools: the machine's
`signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys
with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the IHP SG13G2
platform, Verilator 5, Icarus Verilog, Python 3 with NumPy, and KLayout.
