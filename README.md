# Hyrrokkin-LDC

`ldc` is one lens-correction and demosaic pipe of a phone ISP's camera path, hardened as a flat ASAP7 block for
1.0 GHz at SS, 0.63 V and 100 C. Raw Bayer blocks of an image stripe up to 256 pixels wide arrive on the west edge,
wait in a 32-row line buffer, are resampled through a 17 x 13 displacement mesh by two bilinear resamplers, then
demosaiced, scaled by channel gains and sharpened, and leave as RGB pixel pairs on the east edge. A 250 MHz
register ring on the north edge configures it. Seven SRAM macros: four line-buffer banks, the mesh, and two
register files for the demosaic's row store.

![Placement by unit](runs/r13_floorplan.png)

The placement of the signed-off layout of releases 1.3 and 1.3.1, which are the same layout, cells coloured by unit, the SRAMs named by role and the
spare cell groups outlined, with the north-west corner enlarged to show the core's inset from the die
(`make floorplan-picture`). The routed layout is in `runs/r13_layout.png`.

## Targets and results

Figures are from the whole sign-off run R13 of release 1.3 (`make signoff` from a clean checkout of commit 5d05d2c,
recorded in `runs/signoff.csv` and `runs/r13_release.rst`) unless the row names another source. Run R15 of release
1.3.1 (commit 3c073b8) rebuilt the same layout, with the same DEF and GDS digests, and sign-off gave the same
figures. SRAM figures rest on
the kit's typical-only macro views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup uncertainty 30 ps, 5% OCV | setup slack +72.6 ps | R13 `slack` |
| ring clock | 250 MHz, setup uncertainty 100 ps | met in both modes | R13 `slack` |
| hold at SS and FF | 8 ps uncertainty | +28.4 ps (SS), +8.7 ps (FF) | R13 `slack` |
| scan shift mode | 100 MHz on both clocks | setup +820.5 ps, hold +8.7 ps | R13 `slack` |
| scan enable to every scan flop and clock gate | shift period less the 2 ns shift input budget | setup +5848.2 ps at SS | R13 `make signoff-scripts` |
| raw input, RGB output, ring budgets | 450 ps, 400 ps, 2.0 ns | met; port skew 17.8 ps | R13 `sdc`, `clocks` |
| SLVT share | at most 28% of cells | 2.79% (1,423 of 50,997 standard cells) | R13 `make signoff-scripts` |
| outline | 3:2, 50% starting utilization; die area 31,181 to 31,183 um2 | 216.27 x 144.18 um, 31,181.8 um2; core 216.05 x 143.64 um, 52.8% after routing (cells, taps and macros) | R13 `goals`, `placement`; floorplan check |
| interface of release 1.2 | same ports, pin shapes, pin order and outline | no change against 1.2's final DEF, rebuilt at cc7f831 | R13 `frozen` |
| block edge | every shape inside the outline | every layer of the GDS and the abstract inside | R13 `make signoff-scripts` |
| pin edges | raw west, RGB east, ring and clocks north | in order on all four edges | R13 `make signoff-scripts` |
| layers | M1 to M7 signal, M8 and M9 power | met | R13 `routing` |
| M7 reservation (k mod 3 = 0) | no block wire, via or pin | none on the routed layout or in the abstract LEF | R13 `make signoff-scripts` |
| static IR drop | 3% per rail | 1.55% (10.8 mV) on the worst rail (estimate) | R13 `ir` |
| miss latency | at most 5 cycles | 5 cycles, hit or miss | RTL assertion in every bench run |
| sustained output | at least 1.8 pixels a cycle | 1.937 on overlapping stripes (RTL and routed netlist) | bench `+test=workload`; R13 `gatesim` |
| standard-cell energy of the workload (1.3) | at most 90% of 1.2's 1,215.5 nJ (R12), so 1,093.9 nJ | 1,050.8 nJ, 13.5% below 1.2 | R13 `goals` |
| workload cycles (1.3) | at most 1.2's 76,328 | 76,328 | R13 `goals` |
| timing exceptions (1.3) | none new: 15, as in 1.2 | 15, on 932 endpoints as in 1.2 | R13 `exceptions` |
| placed cells | about 50,000 (estimate) | 50,997 with 16 patch entries: 49,887 without the spares, 999 spares and 111 tie cells | R13 `placement`, spare report |
| spare cells | about 2% of placed cells; every type near every cell | 111 groups, 1.96%; each type within 30.6 um of every cell (limit 35 um) | R13 `make signoff-scripts` |
| power at 1 GHz | none | 56.0 mW, of it 42.2 mW for the SRAMs (estimate) and 13.8 mW in standard cells | R13 `power` |
| DRC, LVS | no class beyond a stock block's | 0 DRC markers beyond the stock classes, LVS clean, 0 router violations | R13 `drc`, `lvs` |

Placed cells are sign-off's count: every standard cell of the final layout but fill, decap and tap cells, and
without the seven macros. The SLVT share counts the same population. The size estimate compares with the count
without the spare and tie cells, which the plan adds on top.

### Power, 1.2 against 1.3

Sign-off's power at TT on the bench's workload run (76,328 cycles), and on its streaming interval alone (first raw
beat to last RGB beat, 59,206 cycles, `make stream-power`). Groups are sign-off's own; the classes come from
`make power-report` (`runs/r12_power.rst`, and the same report on R13's output). 1.2 is run R12, 1.3 run R13.

| Figure (mW unless named) | 1.2 | 1.3 | Change |
|---|---|---|---|
| standard-cell energy of the workload (nJ) | 1,215.5 | 1,050.8 | -13.5% |
| standard-cell power | 15.92 | 13.77 | -13.5% |
| standard-cell power, streaming interval | 18.24 | 16.71 | -8.4% |
| clock network (buffers and gates) | 3.73 | 3.21 | -14.0% |
| sequential (flops) | 8.59 | 6.97 | -18.8% |
| combinational | 3.60 | 3.59 | -0.4% |
| leakage, of it standard cells | 0.981, 0.079 | 0.984, 0.082 | +0.3% |
| flops clocked in every cycle, their power | 4,335, 6.04 | 1,755, 2.00 | |
| spares | 0.143 | 0.036 | |
| hold cells | 0.143 | 0.159 | |
| SRAMs (estimate) | 42.12 | 42.23 | |

## Release

| Version | Commit | Signed off by | Contents |
|---|---|---|---|
| 1.0 | 5694d78 | R10: `make signoff` from a clean checkout (SIGNOFF PASS, every project script passed), then `signoff run --release` on the same layout (`SIGNOFF PASS ldc: 29 passed`) | RTL, model, bench, constraints, layout flow and sign-off configuration; `make handoff` builds GDS, abstract LEF, netlist, SPEF, SS and FF Liberty, four standalone SDCs (each mode at SS and FF), the pin order and the M7 blockage, listed in `doc/integration.rst` |
| 1.1 | 2783de0 | R11: `make signoff` from a clean checkout (SIGNOFF PASS, every project script passed), then `signoff run --release` on the same layout (`SIGNOFF PASS ldc: 29 passed`) | 1.0 with the same RTL, outline and ports, and a new base layout: the core stands inside the die so that every shape keeps off the outline, 113 spare-cell groups for metal-only fixes, an edge report and a spare report, and a GDS without time stamps whose digests (`runs/r11_digests.txt`) a second clean build reproduced |
| 1.2 | cc7f831 | R12: `make signoff` from a clean checkout (`SIGNOFF PASS ldc_eco: 29 passed`, `frozen` among them, every project script passed), then `signoff run signoff/ldc_eco.toml --release` on the same layout (`SIGNOFF PASS ldc_eco: 30 passed`) | 1.1 with `STATUS` bit 5, `OUTPUT_RANGE_ERROR`, made in metal on 96 spares of the 1.1 layout: no cell added, moved or removed, masks V1 to V6 and M2 to M7 changed; its own sign-off configuration with `[frozen]`; the hand-off views and a spare report rebuilt from the patched layout; digests `runs/r12_digests.txt`, reproduced by a second clean build |
| 1.3 | 5d05d2c | R13: `make signoff SIGNOFF_ARGS=--record` from a clean checkout (`SIGNOFF PASS ldc: 29 passed`, `frozen` and the energy goal among them, every project script passed), then `signoff run --release` on the same layout (`SIGNOFF PASS ldc: 30 passed`) | an all-layer spin, pin-compatible with 1.2: `OUTPUT_RANGE_ERROR` folded into the RTL, model and tests, which are the locked bench of 1.2; 24 new clock gates and the spare flops on `ring_clk`, for 13.5% less standard-cell energy on the workload at the same cycle count; a new spare plan (111 groups) with no spare used; new hand-off views; digests `runs/r13_digests.txt`, reproduced by a second clean build |
| 1.3.1 | 3c073b8 | R15: `make signoff SIGNOFF_ARGS=--record` from a clean checkout (`SIGNOFF PASS ldc: 29 passed`, every project script passed), then `signoff run --release` on the same layout (`SIGNOFF PASS ldc: 30 passed`) | the RTL, constraints, layout and hand-off views of 1.3, with the same DEF and GDS digests (`runs/r13_digests.txt`), and a stronger bench: odd walk starts, mesh fields at the widths' limits, the tallest legal stripe, odd gains on every bit, back-pressure against margin pairs and the answers to eight seeded mutant draws, in the same twelve runs, with the workload's vectors unchanged; bugs planted in a copy of the RTL that the 1.3 vectors pass fail it (`make bench-probes`) |

Each earlier release is rebuilt at its own commit:

| Version | Rebuild at its commit |
|---|---|
| 1.0 | `make signoff` at 5694d78 rebuilds its layout, with the core equal to the die and no spares |
| 1.1 | `make eco` at 2783de0, and `make digests RELEASE_DIGESTS=runs/r11_digests.txt` confirms it byte for byte |
| 1.2 | `make release-1.2` at cc7f831; `make start-1.2` in this tree runs it in a worktree of that commit under `build/release-1.2` and checks it against `runs/r12_digests.txt` |

A sign-off of 1.0, 1.1 or 1.2 at its own commit was not run against the present locked limits; their layouts and
digests rebuild as the table says. The frozen check of 1.3 and 1.3.1 takes 1.2's final DEF from `make start-1.2`,
whose build stops unless the digests match.

## Status

The block is signed off at release 1.3.1, the layout of release 1.3 (an all-layer spin of the 1.2 function for
power) with a stronger bench. Run R15 built the layout from synthesis to GDS with 1.3's digests, rebuilt 1.2 at its
commit for the frozen interface check, and gave:

    SIGNOFF PASS ldc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SCAN SHIFT PASS: 16 chains of 519 to 755 flops, 3460 bits checked in 955 shift cycles
    RESET X PASS: control outputs known in 400 core and 100 ring cycles after the release (RTL and netlist)
    SLVT SHARE PASS: 1423 of 50997 standard cells are SLVT (2.79%), limit 28%
    M7 RESERVATION PASS: no shape on or within spacing of 1127 reserved tracks
    PIN ORDER PASS: 281 pins on the sides of the pin order, in order on N, S, E and W
    SCAN ENABLE PASS: worst setup slack +5848.2 ps, 11967 of 11967 enable pins timed (131 clock gates)
    HANDOFF SDC PASS: 4 files read against the hand-off netlist, 8 clocks, 1116 port delays, 26 exceptions
    EDGE PASS: every shape of the GDS (42 layers) and of the abstract (12 layers) lies inside the outline
    SPARE CELLS PASS: 111 groups, 999 spares of 8 types, 0 used, farthest cell 30.59 um from an unused spare
    FLOORPLAN CHECK PASSED (111 unused spare flops stay out of the chains)

Closed at 1.3.1: the bench review of release 1.3 (design review, B1 to B6). B1 to B5 were checked against the
decoded vectors and closed in the existing cases, and the bugs that they name, planted in a copy of the RTL, fail
the new runs while the 1.3 vectors pass them, with one exception noted in `runs/r15_bench.rst`. B6, the sharpening
mutant that kept the stage gates out of 1.3, is shown equivalent. Coverage reaches every line and branch; every survivor of sign-off's own draw argued in the
block specification; eight seeded draws before and after, 219 to 222 of 240 over all modules and 150 to 153 of 160
in control logic, with six of their survivors caught; eight more DRC draws. Closed at 1.3: `OUTPUT_RANGE_ERROR` in
the RTL, with the bench of 1.2; standard-cell energy 13.5% below
1.2's on the same workload and cycle count; the baseline of 1.2's power broken down and every lever ranked before
any change (block specification, section Power); each RTL change checked by coverage, mutants and the four-state
reset check before layout (`runs/r13_release.rst`); the interface of 1.2 kept, against 1.2's own rebuilt layout;
no new timing exception; the change review's five cases (design review, P1 to P5) each covered. Closed at 1.2:
`OUTPUT_RANGE_ERROR` in metal on the 1.1 spares. Closed at 1.1: every shape inside the outline, spare cells as a
plan, the layout rebuilt byte for byte. Closed at 1.0: the outline in the locked limits, the scan enable timed in
the layout run, the order of a victim chosen again while its fill is in flight, standalone hand-off SDCs with a
read check, and the timing views compared with flat timing.

Open or unchecked at 1.3.1:

- The sharpening unit's stage gates (about 0.27 mW, 1.7% of the energy) were written and left out: with them the
  mutant draw lands on bit 0 of a blue low product, which sign-off leaves undecided and so counts as a survivor.
  The mutant is equivalent, since that bit never carries into the kept bits, so no test can catch it. The gates
  come back at the next all-layer spin (block specification, sections Power and Mutant survivors).
- The streaming interval saved 8.4%, against 13.5% over the whole workload: while the pipe is full most stage gates
  stay open.
- The new gated branches brought 410 more hold cells and 225 more SLVT cells than 1.2 (0.09 mW in all); no path
  was traced.
- The SLVT and hold-cell growth of 1.1 is now traced to the router's repair at global route, which sized cells on
  paths that already met and padded hold beyond the flow's margin; neither was needed, and the part that could go
  draws about 0.06 mW (`runs/r13_release.rst`, estimates on the 1.1 layout with its wires unchanged). The repair
  settings were left as they are, and 1.3 has 1,423 SLVT and 2,954 hold cells from the same pass.
- The spare buffers and inverter pairs have never been used for repair. No spare of 1.3 is used, and a fix that
  needs a core register must now move a spare flop's clock pin from `ring_clk` to a `clk` leaf in metal.
- The DRC check runs the kit's deck on 66 of the die's 330 windows, the sign-off command's default. R13's draw and
  sixteen seeded draws (seeds 11 to 26) on the layout of 1.3 and 1.3.1 all passed and together cover 206 windows,
  counted from the window clips (`runs/r15_release.rst`). Of the 124 never seen, 76 lie mostly over the SRAMs and 48
  over standard-cell rows, most along the north-east corner and the south edge.
- The keep-away at the block's edges (integration notes) comes from the layout and the kit's rules; no top-level
  run has placed anything against the block.
- The `rtl` check rests 443 of 36,606 compare points, in the demosaic's chroma estimate, on random runs; `equiv`
  proves every point against synthesis.
- Five mutants of sign-off's own draw survive, the same as in 1.2; sign-off leaves each undecided. One is
  equivalent, three change no port in any cycle, and one changes only the victim order and so the cycle timing,
  which neither specification fixes (block specification, section Mutant survivors).
- Of the 25 survivors of the eight seeded draws on the 1.3.1 bench, ten are misses: seven change only the cycle
  timing, two need a ring reset between a mesh commit and the core's take of the word, which no run tries, and one
  (seed 5, mutant 26, in the victim ranking's prefix adder) was not classified. The other fifteen are argued to
  change no port, not proved (`runs/r15_bench.rst`).
- The bench is 1.3.1's; the 1.2 GHz grade that run R14 studied will restructure the logic it checks. R14 found that
  1.3's RTL meets 833 ps in the flow's own timing after the tree with the flow's settings (+23.1 ps at the ECO stage,
  2.70% SLVT) and with SLVT free (+53.2 ps, 12.5%), with no failing path class; no sign-off ran at 833 ps, and the
  grade still needs its own sign-off configuration, SLVT aimed at the lookup loop, resamplers and mesh, a decision
  on the scan ports' functional budget, and an IR check at 3.6 and 2.4 mW (`runs/r14_speed_study.rst`).
- Power, the IR drop and every path through an SRAM rest on the kit's typical-only macro views and are estimates.
  Glitch power is not counted.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's checks of the bench (`signoff run signoff/ldc.toml --only lock,design,bench,coverage,mutants`),
the regeneration check of the test vectors, and the flow from synthesis through placement with its constraint and
floorplan checks, the equivalence proof of the placed netlist against the RTL, and the early sign-off run on the
placed DEF. It took 19 minutes on 8 threads in a clean clone with an empty home folder, on a machine shared with
sign-off runs (commit 1471262, with the bench of release 1.3.1).

| Command | Result |
|---|---|
| `make bench` | every testbench run in Verilator (`make -C tb simulator` runs them in the simulator) |
| `make vectors` | the reference model's self-test and the regeneration check of `tests/cases/` |
| `make bench-probes` | each bug of `tb/probes.tsv` planted in a copy of the RTL, with the run that must fail on it; `PROBE_ARGS="--cases DIR --expect pass"` shows that older vectors miss them |
| `make speed-study` | the 1.2 GHz timing study of run R14: the flow at 833 ps in two runs (the flow's settings, and SLVT free), with paths reported by class |
| `make model` | the Murphi models of the patch file's protocol (about 12 minutes; needs the Debian package `rumur`) |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `finish`, `eco` | the layout flow stage by stage, in `build/flow/` |
| `make signoff` | the whole sign-off run (`signoff/ldc.toml`), after `make start-1.2`, with the project's own sign-off scripts and `make view-compare` |
| `make start-1.2` | release 1.2 rebuilt at cc7f831 in `build/release-1.2`, checked against its digests: the start of the frozen interface check |
| `make handoff` | GDS, abstract LEF, netlist, SPEF, SS and FF Liberty, a standalone SDC for each mode and corner, pin order, M7 blockage and spare report |
| `make signoff-scripts` | scan shift simulation, four-state reset check, SLVT share, M7 reservation, pin order, scan enable setup, hand-off SDC read, every shape against the outline, spare-cell report, floorplan and chain check |
| `make power-report` | the breakdown of a sign-off run's power (`POWER_SIGNOFF`, default `build/signoff/ldc`) by unit, class, threshold voltage and clock gate |
| `make stream-power` | sign-off's power check on the workload's streaming interval alone, found by a probe in RTL simulation |
| `make view-compare` | a few arcs of each Liberty view beside flat timing of the final netlist at its corner |
| `make picture`, `make floorplan-picture` | the routed layout, and the placement coloured by unit |
| `make equivalence` | the equivalence proof of the placed netlist against the RTL |
| `make digests` | SHA-256 of the final DEF and GDS; with `RELEASE_DIGESTS=FILE`, compared with a release's |

Tools needed: the machine's `signoff` command (version 1.6d), which is the project's sign-off; OpenROAD-flow-scripts
with the ASAP7 platform; OpenROAD; Verilator 5; git (for `make start-1.2`); Python 3 with numpy and the klayout
module. The synthesis, place-and-route, simulation and equivalence tools, with their versions and the steps that
each runs, are listed in `tools/README.rst`.

The block is flat, so flat timing across a hierarchy does not apply.

## Documents

- `doc/plan.rst`: the block specification, with the arithmetic, row window, pipeline, memories, clocks, floorplan and
  budgets.
- `doc/interface.rst`: ports, registers, the ring's frame format, resets, and the outcome wherever requests meet.
- `doc/integration.rst`: notes for the top level.
- `doc/design_review.rst`: the plan's review and the test or run that covers each finding.
- `runs/`: the table of layout runs and a record of each run that decided something.
- `model/README.rst` and `model/murphi/README.rst`: the reference model, the cycle model and the Murphi models.
