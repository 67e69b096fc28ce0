# Iapetus-DFE

Iapetus-DFE is the OTFS iterative rake-DFE detector of a vehicular test modem,
implemented as one flat block, `iapetus_dfe`, in IHP SG13G2 for a 115 MHz core
clock. It takes zero-padded frames of 64 delay rows by 32 Doppler columns
(4- or 16-QAM) with up to 12 integer channel taps, runs one or two
cancellation sweeps over the residual banks, and streams soft symbols to the
LDPC decoder. The block holds 13 SRAM macros: four receive banks, four two-port
residual banks, four symbol banks and the quarter-wave phase table.

![Routed design](runs/iapetus_dfe_routed.png)

The run of record is `make signoff` at commit 024a265 on 2026-12-25, in a
fresh clone beside the locked copy whose `build/` was empty (2 h 54 min on
12 threads, `runs/2026-12-25-release.rst`): it built the base from synthesis
through the repair stage, ran the ECO 1 and ECO 2 rounds on the routed
database and the three sign-off runs with the own checks beside each. The
base, `eco1` and `eco2` databases came out equal to the byte to those of the
earlier builds at 58f41a8 and 1bdcb30. The base ended in **SIGNOFF PASS**
(30 checks, the lock comparison included) with setup +0.395 ns, hold
+0.051 ns and 102.1 mW. Both revisions passed 30 checks and were open on
mutants alone (25 of 30 with that commit's bench, the bar 26). Commit 8643754
added a revision bench case that shows the symbols a damped sweep writes
(`held_banks`, `tb/README.rst`), which brought both revisions to 27 of 30,
and `make release` followed in the same clone at 149ed11 on the same
databases: the base, `eco1` and `eco2` each ended
in **SIGNOFF PASS** with the release bars (30, 31 and 31 checks, nothing
pending), in 64 minutes one after another. Release 1.0 is made from these
databases; the figures below come from that run.

## Targets and results

| Target | Specification | Base, make signoff at 024a265 (the same database as the timing-driven build at ea86f36) | `eco1` and `eco2`, make signoff at 024a265 |
|---|---|---|---|
| Core clock, setup, func (extracted, 5% OCV, 260 ps) | 8.696 ns, WNS >= 0 | slow +0.395 ns, typical +1.409 ns, fast +1.917 ns; TNS 0 (one-piece run at 2ba8800: slow +0.088 ns) | slow +0.068 ns (`eco2` +0.068 ns), TNS 0; worst endpoints `dx_word` and `new_symbol` |
| Setup, shift mode (40 ns), and pclk (20 ns) | WNS >= 0 | slow +24.87 ns, typical +26.80 ns, fast +27.87 ns | met (sign-off `slack`, every item) |
| Hold, func and shift | >= 0 at every corner | fast +0.051 ns, typical +0.115 ns, slow +0.201 ns, both modes | +0.049 ns (`eco2` +0.049 ns), sign-off |
| 8-tap frame, last sample to last soft symbol | <= 19,999 cycles | 15,547 (one lane, one sweep; bench workload run) | unchanged (bench of each revision, 12 of 12 runs) |
| Lanes | 1 to 2 | 1 (see below) | 1 |
| Synthesized cells | about 33,000; sign-off bar 1.5 times the 66,000 ceiling | 59,416 logic cells as sign-off's `size` counts them (ABC buffers and ties aside, bar 99,000); 124,104 cells from Yosys with those; 11,534 flip-flops | 322 cells added, 6 moved, 1 removed, 36 new flip-flops, 13 resized (`eco2`: 17 added, 4 removed, 2 new flip-flops) |
| Core and die | 46% start, 1.5:1; die at most 5,440,000 um2 | core 2,829 x 1,886 um (5.34 mm2), die 2,849.28 x 1,908.90 um (5,438,991 um2) | same outline (frozen) |
| Utilization | 46% at the floorplan; 42 to 56% is the project's own check window | 46.0% at the floorplan; 51.2% final (1.552 mm2 of cells and 1.182 mm2 of macros, fill aside) | cell area 1.560 mm2 (`eco2` 1.561 mm2), sign-off figures |
| Routing overflow, router violations | 0 | 0 at global routing, 0 after detailed routing and after each repair pass | 0 router violations; 753 nets rerouted (`eco2`: 137); sign-off routing passes on both |
| Antennas | 0 | 0 | 0 (sign-off) |
| DRC, LVS | clean | DRC: 0 markers, 590 rules of the kit's main deck (extra rules left out, see Status); LVS: 12 of 12 items (SRAMs as the kit's black boxes) | DRC and LVS pass on both (main deck, as for the base) |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | 0 pins over at every corner in both modes | 0 pins over on both |
| Power, workload at 115 MHz | | 102.1 mW (typical corner, activity of the workload run) | 102.4 mW (`eco2` 102.4 mW) |
| Static IR drop per rail | 3% | worst rail 0.076% (0.91 mV), ideal feed over the 40 TopMetal1 pins of each rail | sign-off `ir` passes on both |
| Bench, coverage, mutants | pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs; 98.2% lines, 97.6% branches; 26 of 30 general and 20 of 20 control mutants caught, four survive | bench, gatesim, coverage, equiv and rtl pass; mutants 27 of 30 and 20 of 20 with the revisions' bench of 8643754 (`held_banks`; 25 of 30 with that of 024a265) |
| ECO size | at most 400 cells added or moved per ECO | none | 328 added and moved (sign-off counts 331); `eco2` 17 |
| Scan shift, four-state | every chain, no unknown control output | 16 chains, 11,534 of 11,534 flip-flops, 13 of 13 SRAMs with their enables held low; four-state passes on the synthesized and final netlists | 16 chains, 11,570 of 11,570 flip-flops (`eco2` 11,572); four-state passes on the synthesized and final netlists of both |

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
  the base, `eco1` and `eco2` from the databases of `make signoff` at 024a265,
  in the same clone at 149ed11 (three single-thread jobs a variant beside the
  release run, about two minutes each; check-views PASS), with their use in
  `doc/integration.rst`.
- ECO 1 and ECO 2 specified, modelled and written as RTL and testbench
  patches in `eco/`, with their benches passing (`make eco-bench`).
- `make signoff` builds the base, runs the ECO scripts `make eco1` and
  `make eco2` on the routed database and signs off the three variants, one
  sign-off run at a time beside the rounds; `make release` applies the
  release bars to each. The ECO scripts work by query, put their new
  flip-flops on existing clock leaves (bit 18 of each change-buffer entry on
  its entry's gated clock) and into their scan chains, route incrementally
  with no router violation, and prove the patched netlist equal to the
  synthesis of the patched RTL before any edit (54 points for `eco1`, 8 for
  `eco2` at 1bdcb30), with ABC's `iprove` ahead of Yosys's SAT solver; the
  prover's own self-test (`make eco-patch-test`, in CI) must prove an equal
  miter and refute an unequal one.
- ECO 1 meets setup: +0.068 ns at sign-off at 1bdcb30 (`eco2` the same),
  from -1.352 ns at 9d0323b and -1.394 ns at fe3c788. The change buffer
  keeps the whole change and a flag of its damping; `dfe_change_half` halves
  the change where the cancellation reads an entry and `dfe_change_read`
  selects by the flag at the end; `dfe_midpoint` forms the written symbol
  with one prefix adder behind the slicer's output, its rounding bit taken
  from `x_old` and the sign of `delta` rather than from the subtractor. The
  written symbol is proved equal to the specification's form for every input
  (`make eco-midpoint-proof`, in CI). The round sizes again after its own
  reroute where that leaves a miss (`runs/2026-12-24-eco1-rounding-bit.rst`).
- The ECO patch script counts the database's equal flip-flops (the flow's
  register set for each SRAM) as one leaf, so that `eco2` no longer rewires
  the write crossbar to residual bank 3's address registers: its slew miss
  at `B_ADDR[6]` is gone (0 pins over at sign-off), and its patch has one
  changed endpoint where it had ten. New flip-flops are placed beside the
  registers that feed them.
- The eco2 round no longer damages the routing: a round's extraction runs in a
  session of its own, since `extract_parasitics` rewrote every wire without
  the router's minimum-area patches (163 nets rerouted at fe3c788 against
  87,701, and sign-off routing and DRC pass on `eco2`).
- The flow's stage digests are written through a file of each make process
  and moved into place, so that sign-off's own checks and an ECO round that
  compute them side by side cannot read each other's half-written digest (at
  fe3c788 such a read made a round start the base's synthesis again; it was
  stopped before it wrote anything).
- `make signoff` at 024a265 from an empty `build/` in one run of 2 h 54 min
  (every stage, both ECO rounds, the three sign-off runs and the own checks),
  then `make release` at 149ed11 on its databases: SIGNOFF PASS with the
  release bars for the base (30 checks), `eco1` (31) and `eco2` (31),
  nothing pending. Release 1.0 is made.
- The revisions' bench shows the symbols that a damped sweep writes: a
  zero-gain frame detected with `test_mode` high through its first sweep
  streams the banks that the frame before left (`held_banks`). It catches the
  midpoint-adder mutant that had kept both revisions at 25 of 30, and symbol
  bank 0's test-hold mutant, so that both reach 27 of 30.

Open:
- `make signoff` runs the three sign-off runs one at a time, each beside the
  next ECO round, not all side by side: each holds up to 12 GB, and two of
  them beside an ECO round ran the machine's 48 GB out. The whole run still
  takes under 3 hours.
- The release judged the revisions at 149ed11, a later commit than 024a265,
  which routed them: 8643754 and 149ed11 changed the revisions' bench (one
  test case), the pending rows, the release target and documents, not the
  RTL or the flow. At 149ed11 `make` would run both ECO rounds again, since
  the bench patch is an input of their synthesis digests (`flow/eco.mk`).
- The SRAM input registers are each macro's own but are not held beside the
  pins: the longest stand up to 1.15 mm away.
- The kit's extra DRC rules are not run (`[decks] extra_rules = false`, as a
  release of over 10,000 cells leaves them out); on the first GDS two of their
  six parts had not finished after 2 h 20 min, and the four that finished
  found nothing. Density rules are not checked, since no metal fill is
  inserted.
- Four mutants survive on the base and three on the revisions; `tb/README.rst`
  gives, for each one, why no port-level test can catch it. The base bench is
  frozen, so it has no `held_banks` run, which would catch one of its four.
  The bench lowers `test_mode` at a cycle count found by trial on the RTL
  (3,183 to 3,187 cycles pass), not one that the interface gives. The hold
  of the SRAM enables in scan mode is checked on the netlist by
  `make scan-shift`, not by a testbench run.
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
model's self-test, the ECO patch prover's self-test, ECO 1's midpoint proof
and `signoff run signoff/iapetus_dfe.toml --only
lock,design,bench,mutants,coverage`. The layout part runs the flow through
global placement, then side by side its constraint, macro and supply checks,
`signoff run --early` on the globally placed database, and the floorplan and
scan check `scripts/check_floorplan.tcl` on a legalized copy of that placement.
Runs from a fresh clone with an empty `HOME` took 755 s, 974 s and, beside
other flows, 744 s (commit e6c9b5d), 942 s (commit 55b8c40), 407 s (commit
2ba8800) and, at low priority beside the ECO and sign-off runs, 907 s (commit
ea86f36, timing-driven placement) and, at low priority beside the release
runs, 885 s (commit 1622326: the ECO patch prover's self-test is in
the function part) and, at low priority beside the release runs, 1,184 s
(commit 208a52b: ECO 1's midpoint proof is in the function part) and, on
an idle machine, 498 s (commit 2977fea, release 1.0) on this machine (15
cores); all are within the aim of 20 minutes.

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
| `make eco-midpoint-proof`, `eco-patch-test` | SAT proof of ECO 1's written symbol against the specification's form, with a broken copy that must be refuted; the ECO patch prover on an equal and an unequal miter (both in CI) |
| `make eco1`, `make eco2` | the ECO scripts on the routed database: `eco1` from the repair stage's result, `eco2` from `eco1`'s, each with its synthesis of the patched RTL, incremental placement and routing, its own extraction check and GDS |
| `make signoff` | every stage to GDS, the repair stage and both ECO rounds, then for each variant its own checks beside its whole sign-off run, one sign-off run at a time beside the rounds; stage times in `build/flow/stage_times.txt` |
| `make release` | the sign-off run with the release bars for each variant, one after another |

`build/` holds every result and is not committed. Tools: the machine's
`signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys
with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the IHP SG13G2
platform, Verilator 5, Icarus Verilog, Python 3 with NumPy, and KLayout.
