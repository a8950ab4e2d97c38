# Hyrrokkin-LDC

`ldc` is one lens-correction and demosaic pipe of a phone ISP's camera path, hardened as a flat ASAP7 block at
SS, 0.63 V and 100 C. Two products are built from one tree: release 1.5, one layout signed off at two grades of the
core clock, 1.2 GHz and the base 1.0 GHz, in a 216.27 x 144.18 um die; and release 2.1, the compact derivative, the
same RTL and ports laid out again in a 192.78 x 128.52 um die (79.5% of the area) and signed off at 1.0 GHz. Raw
Bayer blocks of an image stripe up to 256 pixels wide arrive on the west edge, wait in a 32-row line buffer, are
resampled through a 17 x 13 displacement mesh by two bilinear resamplers, fed by a patch file of 12 entries, then
demosaiced, scaled by channel gains and sharpened, and leave as RGB pixel pairs on the east edge. A 250 MHz register
ring on the north edge configures it. Seven SRAM macros: four line-buffer banks, the mesh, and two register files
for the demosaic's row store.

![Placement by unit, release 1.5](runs/r18_floorplan.png)

The placement of the signed-off layout of release 1.5, cells coloured by unit, the SRAMs named by role and the spare
cell groups outlined, with the north-west corner enlarged to show the core's inset from the die
(`make floorplan-picture`, run R18). Its routed layout is in `runs/r18_layout.png`; release 2.1's placement and routed
layout are in `runs/r18_compact_floorplan.png` and `runs/r18_compact_layout.png`.

## Targets and results

Run R18 (`make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit cfd1a6f with an empty build folder and
an empty home folder) built both layouts from synthesis and signed off all three configurations side by side:
`signoff/ldc_1200.toml` and `signoff/ldc.toml` on release 1.5's layout, `signoff/ldc_compact.toml` on release 2.1's.
Every figure below is R18's unless its row names another source; the figures are recorded in `runs/signoff.csv`
and `runs/r18_release.rst`. SRAM figures rest on the kit's typical-only macro views and are estimates.

| Product, grade | Die | Core clock | Setup slack at SS | Hold slack at FF | Power at TT, of it standard cells | Standard-cell energy of the workload | Static drop, share left to the top | Sign-off |
|---|---|---|---|---|---|---|---|---|
| 1.5, 1.2 GHz | 216.27 x 144.18 um | 833 ps | +24.0 ps | +9.0 ps | 65.2 mW, 15.4 mW | 1,021.2 nJ | 1.79%, 1.21% | R18 `SIGNOFF PASS ldc_1200` |
| 1.5, 1.0 GHz | 216.27 x 144.18 um | 1000 ps | +191.0 ps | +9.0 ps | 55.3 mW, 13.3 mW | 1,015.7 nJ | 1.54%, 1.46% | R18 `SIGNOFF PASS ldc` |
| 2.1, 1.0 GHz | 192.78 x 128.52 um | 1000 ps | +56.0 ps | +9.5 ps | 55.4 mW, 13.4 mW | 1,022.1 nJ | 1.59%, 1.41% | R18 `SIGNOFF PASS ldc_compact` |

### Release 2.1, the compact derivative

Every target not named here is the block's 1.0 GHz target and is met as the table of release 1.5 below gives for
1.5 at 1.0 GHz.

| Target | Limit | Measured | Source |
|---|---|---|---|
| outline | 3:2, at most 24,945 um2; pinned by a goal at 24,775 to 24,777 um2 | 192.78 x 128.52 um, 24,776.1 um2; core 192.56 x 127.98 um, 63.8% after routing | R18 `goals`, `placement` |
| interface of release 1.5 | the same ports, on the same edges and layers, in the same order | no change in ports or pin order against 1.5's final DEF; every pin on its edge and layer | R18 `frozen`; floorplan check |
| core clock | 1000 ps, pinned by a goal on `period_ns` | setup +56.0 ps at SS | R18 `slack`, `goals` |
| hold at SS and FF | 8 ps uncertainty, and the block's 6 ps more at FF (goal `hold_slack_ns`) | +20.4 ps (SS), +13.9 ps (TT), +9.5 ps (FF) | R18 `slack`, `goals` |
| scan shift mode | 100 MHz | setup +770.9 ps at SS, hold as in `func` | R18 `slack` |
| SLVT share | at most 28% | 1.88% (875 of 46,455 standard cells) | R18 `make signoff-scripts` |
| static IR drop | 3% per rail | 1.59% (11.2 mV) on the worst rail (estimate) | R18 `ir` |
| standard-cell energy of the workload | at most R13's 1,050.8 nJ | 1,022.1 nJ | R18 `goals` |
| workload cycles | exactly R13's 76,328 | 76,328 | R18 `goals` |
| sustained output | at least 1.8 pixels a cycle | 1.937 pixels a cycle on the workload (as 1.5) | R18 `goals` |
| placed cells | at most 100,000 | 46,455 (40,619 from synthesis) | R18 `placement` |
| spare cells | about 2%, each type within 35 um of every cell | 119 groups, 1,071 spares, 2.31%; each type within 17.2 um of every cell | R18 `make signoff-scripts` |
| M7 reservation, layers, edge | as 1.5 | met | R18 `routing`, `make signoff-scripts` |
| DRC, LVS | no class beyond a stock block's | 0 DRC markers beyond the stock classes in sign-off's 52 windows and in seven seeded draws (162 of 260 windows seen), LVS clean, 0 router violations | R18 `drc`, `lvs`; seeded draws |

### Release 1.5

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.2 GHz and 1.0 GHz, each pinned by a goal on `period_ns`; setup uncertainty 30 ps, 5% OCV | setup slack +24.0 ps at 833 ps, +191.0 ps at 1000 ps | R18 `slack`, `goals` |
| ring clock | 250 MHz, setup uncertainty 100 ps | met in both modes | R18 `slack` |
| hold at SS and FF | 8 ps uncertainty; the block keeps 6 ps more at FF (goal `hold_slack_ns`) | +21.4 ps (SS), +9.0 ps (FF) | R18 `slack`, `goals` |
| scan shift mode | 100 MHz on both clocks | setup +769.6 ps, hold +9.0 ps | R18 `slack` |
| scan enable to every scan flop and clock gate | shift period less the 2 ns shift input budget | setup +6738.5 ps at SS | R18 `make signoff-scripts` |
| raw input, RGB output, ring and scan budgets | 450 ps, 400 ps, 2.0 ns, 500 ps in `func`, at both grades | met; port skew 9.8 ps; scan ports +67.6 ps at 1.2 GHz | R18 `sdc`, `clocks`, `make signoff-classes` |
| SLVT share | at most 28% of cells | 5.97% (2,839 of 47,572 standard cells) | R18 `make signoff-scripts` |
| outline | 3:2, 50% starting utilization; die area 31,181 to 31,183 um2 | 216.27 x 144.18 um, 31,181.8 um2; core 216.05 x 143.64 um, 51.0% after routing (cells, taps and macros) | R18 `goals`, `placement`; floorplan check |
| interface of release 1.3 | same ports, pin shapes, pin order and outline | no change against 1.3's final DEF, rebuilt at 5d05d2c | R18 `frozen` |
| block edge | every shape inside the outline | every layer of the GDS and the abstract inside | R18 `make signoff-scripts` |
| pin edges | raw west, RGB east, ring and clocks north | in order on all four edges | R18 `make signoff-scripts` |
| layers | M1 to M7 signal, M8 and M9 power | met | R18 `routing` |
| M7 reservation (k mod 3 = 0) | no block wire, via or pin | none on the routed layout or in the abstract LEF | R18 `make signoff-scripts` |
| static IR drop | 3% per rail, SRAMs at 3.6 and 2.4 mW at 1.2 GHz | 1.79% (12.5 mV) at 1.2 GHz, 1.54% (10.8 mV) at 1.0 GHz, on the worst rail (estimate) | R18 `ir` |
| miss latency | at most 5 cycles | 5 cycles, hit or miss | RTL assertion in every bench run |
| sustained output | at least 1.8 pixels a cycle on the bench's lens mesh, and 2.16 pixels a ns at 1.2 GHz | 1.937 pixels a cycle on the workload, the mesh's centre band (RTL and routed netlist), 2.325 pixels a ns; 1.907 over whole stripes of the frame's 3,072 rows, the figure to plan with (block specification, section Throughput) | bench `+test=workload`; R18 `gatesim`, `goals`; `make stripe-rate` (R18) |
| standard-cell energy of the workload | at most 1.10 times R13's 1,050.8 nJ, so 1,155.9 nJ, at either clock | 1,021.2 nJ at 1.2 GHz, 1,015.7 nJ at 1.0 GHz | R18 `goals` |
| workload cycles | at most 1.01 times R13's 76,328, so 77,091 | 76,328 | R18 `goals` |
| timing exceptions | none new: 15, as in 1.3 | 15, on 932 endpoints as in 1.3 | R18 `exceptions` |
| placed cells | about 50,000 (estimate, not a target) | 47,572: 46,482 without the 981 spares and 109 tie cells, 7.0% under the estimate (2.1: 45,265, 9.5% under) | R18 `placement`, spare report |
| spare cells | about 2% of placed cells; every type near every cell | 109 groups, 981 spares, 2.06%; each type within 30.5 um of every cell (limit 35 um) | R18 `make signoff-scripts` |
| DRC, LVS | no class beyond a stock block's | 0 DRC markers beyond the stock classes in sign-off's 66 windows and in seven seeded draws (185 of 330 windows seen), LVS clean, 0 router violations | R18 `drc`, `lvs`; seeded draws |

Placed cells are sign-off's count: every standard cell of the final layout but fill, decap and tap cells, and
without the seven macros. The SLVT share counts the same population. The size estimate compares with the count
without the spare and tie cells, which the plan adds on top; the patch file's entry count is set by function, not
to reach it (block specification, section Cell estimate).

### Power and area, 1.3, 1.5 and 2.1

Sign-off's figures at TT on the bench's workload run (76,328 cycles); the classes come from `make power-report` on
each run's output. 1.3 is run R13, 1.5 and 2.1 run R18; release 1.4's and 2.0's are in `runs/r16_release.rst` and `runs/r17_release.rst`.

| Figure (mW unless named) | 1.3 at 1.0 GHz | 1.5 at 1.0 GHz | 1.5 at 1.2 GHz | 2.1 at 1.0 GHz |
|---|---|---|---|---|
| die, core (um2) | 31,181.8, 31,034.0 | 31,181.8, 31,034.0 | the same | 24,776.1, 24,644.3 |
| routed utilization (cells, taps and macros over the core) | 52.8% | 51.0% | the same | 63.8% |
| wire length (um) | 368,383 | 332,169 | the same | 314,792 |
| standard-cell energy of the workload (nJ) | 1,050.8 | 1,015.7 (-3.3%) | 1,021.2 (-2.8%) | 1,022.1 (-2.7%) |
| standard-cell power | 13.77 | 13.31 | 15.37 | 13.39 |
| clock network (buffers and gates) | 3.21 | 3.03 | 3.53 | 3.11 |
| sequential (flops) | 6.97 | 6.89 | 7.96 | 6.94 |
| combinational | 3.59 | 3.39 | 3.88 | 3.35 |
| SLVT cells, their leakage | 1,423, 0.013 | 2,839, 0.023 | 2,839, 0.023 | 875, 0.008 |
| hold cells, their power | 2,954, 0.159 | 1,687, 0.105 | 1,687, 0.120 | 1,717, 0.125 |
| SRAMs (estimate) | 42.23 | 42.03 | 49.80 | 42.02 |
| total power | 56.00 | 55.34 | 65.17 | 55.41 |
| static IR drop, worst rail (estimate) | 1.55% | 1.54% | 1.79% | 1.59% |

Release 1.3 against 1.2 is in `runs/r13_release.rst`: the standard-cell energy fell 13.5%, from 1,215.5 nJ.

## Release

| Version | Commit | Signed off by | Contents |
|---|---|---|---|
| 1.0 | 5694d78 | R10: `make signoff` from a clean checkout (SIGNOFF PASS, every project script passed), then `signoff run --release` on the same layout (`SIGNOFF PASS ldc: 29 passed`) | RTL, model, bench, constraints, layout flow and sign-off configuration; `make handoff` builds GDS, abstract LEF, netlist, SPEF, SS and FF Liberty, four standalone SDCs (each mode at SS and FF), the pin order and the M7 blockage, listed in `doc/integration.rst` |
| 1.1 | 2783de0 | R11: `make signoff` from a clean checkout (SIGNOFF PASS, every project script passed), then `signoff run --release` on the same layout (`SIGNOFF PASS ldc: 29 passed`) | 1.0 with the same RTL, outline and ports, and a new base layout: the core stands inside the die so that every shape keeps off the outline, 113 spare-cell groups for metal-only fixes, an edge report and a spare report, and a GDS without time stamps whose digests (`runs/r11_digests.txt`) a second clean build reproduced |
| 1.2 | cc7f831 | R12: `make signoff` from a clean checkout (`SIGNOFF PASS ldc_eco: 29 passed`, `frozen` among them, every project script passed), then `signoff run signoff/ldc_eco.toml --release` on the same layout (`SIGNOFF PASS ldc_eco: 30 passed`) | 1.1 with `STATUS` bit 5, `OUTPUT_RANGE_ERROR`, made in metal on 96 spares of the 1.1 layout: no cell added, moved or removed, masks V1 to V6 and M2 to M7 changed; its own sign-off configuration with `[frozen]`; the hand-off views and a spare report rebuilt from the patched layout; digests `runs/r12_digests.txt`, reproduced by a second clean build |
| 1.3 | 5d05d2c | R13: `make signoff SIGNOFF_ARGS=--record` from a clean checkout (`SIGNOFF PASS ldc: 29 passed`, `frozen` and the energy goal among them, every project script passed), then `signoff run --release` on the same layout (`SIGNOFF PASS ldc: 30 passed`) | an all-layer spin, pin-compatible with 1.2: `OUTPUT_RANGE_ERROR` folded into the RTL, model and tests, which are the locked bench of 1.2; 24 new clock gates and the spare flops on `ring_clk`, for 13.5% less standard-cell energy on the workload at the same cycle count; a new spare plan (111 groups) with no spare used; new hand-off views; digests `runs/r13_digests.txt`, reproduced by a second clean build |
| 1.3.1 | 3c073b8 | R15: `make signoff SIGNOFF_ARGS=--record` from a clean checkout (`SIGNOFF PASS ldc: 29 passed`, every project script passed), then `signoff run --release` on the same layout (`SIGNOFF PASS ldc: 30 passed`) | the RTL, constraints, layout and hand-off views of 1.3, with the same DEF and GDS digests (`runs/r13_digests.txt`), and a stronger bench: odd walk starts, mesh fields at the widths' limits, the tallest legal stripe, odd gains on every bit, back-pressure against margin pairs and the answers to eight seeded mutant draws, in the same twelve runs, with the workload's vectors unchanged; bugs planted in a copy of the RTL that the 1.3 vectors pass fail it (`make bench-probes`) |
| 1.4 | 867dcb4 | R16: `make signoff SIGNOFF_ARGS=--record` from a clean checkout of 867dcb4 (`SIGNOFF PASS ldc_1200: 29 passed` and `SIGNOFF PASS ldc: 29 passed` on the same layout, `frozen`, the goals and every project script passing), then `signoff run --release` for each configuration in its own folder (`SIGNOFF PASS ldc_1200: 30 passed` and `SIGNOFF PASS ldc: 30 passed`, release true, nothing unrun) | the 1.2 GHz grade: an all-layer spin of 1.3.1 closed at 833 ps and signed off at 833 and 1000 ps, with the RTL and bench of 1.3.1 and the ports, pin shapes, pin order and outline of 1.3; constraints that take the core period from `LDC_CLK_PERIOD`; repair margins from the timing study, SLVT on its four tightest classes (3.25% SLVT) and a hold trim (1,746 hold cells against 2,954); hand-off SDCs for each grade; digests `runs/r16_digests.txt`, reproduced by two more clean builds |
| 2.0 | 7a97684 | R17: `make signoff SIGNOFF_ARGS=--record` from a clean checkout of 7a97684 with an empty build folder and home folder (`SIGNOFF PASS ldc_1200: 29 passed`, `SIGNOFF PASS ldc: 29 passed` and `SIGNOFF PASS ldc_compact: 29 passed`, `frozen`, the goals and every project script passing on both layouts), then `signoff run --release` for each configuration in its own folder (`SIGNOFF PASS ldc_1200: 30 passed`, `SIGNOFF PASS ldc: 30 passed` and `SIGNOFF PASS ldc_compact: 30 passed`, release true, nothing unrun) | the compact derivative: the RTL, bench and ports of 1.4 in a 192.78 x 128.52 um die (79.5%), at 1.0 GHz; the mesh SRAM at the north edge, the placer's density at 0.70, a spare grid of 13 x 10; standard-cell energy 1,047.4 nJ against R13's 1,050.8 nJ; an ECO hold round and a hold-trim rule for SRAM pins; FF hold held at 6 ps by a goal in every configuration; hand-off views of both products; digests `runs/r17_digests.txt`, reproduced by a second clean build, and 1.4's `runs/r16_digests.txt` at the head |
| 1.5 | cfd1a6f | R18: `make signoff SIGNOFF_ARGS=--record` from a clean checkout of cfd1a6f with an empty build folder and home folder (`SIGNOFF PASS ldc_1200: 29 passed`, `SIGNOFF PASS ldc: 29 passed` and `SIGNOFF PASS ldc_compact: 29 passed`, `frozen`, the goals and every project script passing on both layouts), then `signoff run --release` for each configuration in its own folder (`SIGNOFF PASS ldc_1200: 30 passed`, `SIGNOFF PASS ldc: 30 passed` and `SIGNOFF PASS ldc_compact: 30 passed`, release true, nothing unrun) | the slot layout at both grades, laid out again from synthesis on the RTL with the patch file at its planned 12 entries (16 before); the ports, pin shapes, pin order and outline of 1.3; standard-cell energy 1,015.7 nJ at 1.0 GHz and 1,021.2 nJ at 1.2 GHz; the ECO hold round out of the build; digests `runs/r18_digests.txt`, reproduced by a second build |
| 2.1 | cfd1a6f | R18, as 1.5 | the compact derivative laid out again on the same RTL with the outline, plan and settings of 2.0 and 1.5's ports and pin order; standard-cell energy 1,022.1 nJ; digests `runs/r18_compact_digests.txt`, reproduced by a second build |

Each release is rebuilt as the table says:

| Version | Rebuild at its commit |
|---|---|
| 1.0 | `make signoff` at 5694d78 rebuilds its layout, with the core equal to the die and no spares |
| 1.1 | `make eco` at 2783de0, and `make digests RELEASE_DIGESTS=runs/r11_digests.txt` confirms it byte for byte |
| 1.2 | `make release-1.2` at cc7f831; `make start-1.2` in this tree runs it in a worktree of that commit under `build/release-1.2` and checks it against `runs/r12_digests.txt` |
| 1.3 | `make eco` at 5d05d2c; `make start-1.3` in this tree runs it in a worktree of that commit under `build/release-1.3` and checks it against `runs/r13_digests.txt` (R16) |
| 1.3.1 | `make eco` at 3c073b8, whose DEF and GDS have the digests of `runs/r13_digests.txt` (R15); its layout is 1.3's, so `make start-1.3` serves it too |
| 1.4 | `make eco` at 867dcb4 or c392935, and `make digests RELEASE_DIGESTS=runs/r16_digests.txt` confirms it byte for byte (R17) |
| 2.0 | `make eco LAYOUT=compact` at c392935, in `build/compact`, and `make digests LAYOUT=compact RELEASE_DIGESTS=runs/r17_digests.txt` confirms it |
| 1.5 | `make eco` at the head, in `build/flow`, and `make digests RELEASE_DIGESTS=runs/r18_digests.txt` confirms it byte for byte |
| 2.1 | `make eco LAYOUT=compact` at the head, in `build/compact`, and `make digests LAYOUT=compact RELEASE_DIGESTS=runs/r18_compact_digests.txt` confirms it |

A sign-off of 1.0, 1.1 or 1.2 at its own commit was not run against the present locked limits; their layouts and
digests rebuild as the table says. The frozen check of 1.3 and 1.3.1 took 1.2's final DEF from `make start-1.2`, and
that of 1.4 and 1.5 takes 1.3's from `make start-1.3`; each build stops unless the digests match. Release 1.5 is
the lowest-energy implementation of the 1.0 GHz grade (1,015.7 nJ, against 1.3.1's 1,050.8 nJ).

## Status

The block is signed off at release 1.5, at both grades, and at release 2.1, the compact derivative at 1.0 GHz, all
three on the same tree. Run R18 rebuilt release 1.3 at its commit for 1.5's frozen check, built both layouts from
synthesis to GDS, and gave:

    SIGNOFF PASS ldc_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ldc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ldc_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with `frozen` and every goal passing in each (10 goals on the derivative, among them `hold_slack_ns` at +9.5 ps,
`std_cell_energy_nj` at 1,022.1 nJ, `bench_cycles` at 76,328 and `die_area_um2` at 24,776 um2; the sustained figure's
goal at 1.937 in all three). `record` wrote the three configurations' rows. The project's scripts on both layouts are
listed in `runs/r18_release.rst`.

Since R18 the configurations hold two faults (`tests/faults/`), copies of the RTL whose core recovery is 32 cycles
short or 32 cycles long, on each of which the recovery test must fail. Run R19 (`make signoff` from a clean checkout
of 66d3bf8) built both layouts again with R18's digests and every figure of R18, and gave

    SIGNOFF PASS ldc_1200: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ldc: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ldc_compact: 31 passed; not applicable: antenna, rebuilt, levels

with `faults` passing both faults and `record` passing against R18's rows (`runs/r19_signoff.rst`). R19 ran no
release runs; R18's stand for the same RTL and layouts.

Closed at 1.5 and 2.1: the patch file at its planned 12 entries, set by function, since no measured case needs
another count (the RTL takes the same cycles at 8, 12 and 16 entries on the workload and over the frame's top,
bottom and whole height); both products laid out again from synthesis and signed off at the same locked limits,
each with its ports, pin order and outline; the placed-cell count reported against the estimate, 7.0% and 9.5%
under it; the sustained figure measured at the new count by the bench's workload run, which stands as its check,
with its goal kept; the ECO hold round, which neither layout needs, kept in the tree outside the build.
Closed at 2.0: the compact derivative in 79.5% of 1.4's die with 1.4's ports, edges, layers and pin order, designed
again rather than scaled (block specification, section Compact derivative); the block's 6 ps of FF hold held by a
goal in every configuration; the DRC window count on a grid derived from the die; CI with both layouts side by side;
the change review's five cases (design review, K1 to K5) each covered.
Closed at 1.4: the 1.2 GHz grade, signed off with the 1.0 GHz grade on the same layout; the functional constraints
take the core period from one variable, and each derived figure is stated with its reason (block specification,
section Speed grades); the hand-off SDC check compares each file with its grade and with sign-off's constraints,
and fails on a 1.2 GHz file left at 1000 ps; the repair margins set from the timing study; SLVT on the study's four
tightest classes by rule; the hold cells that routing made surplus trimmed; the clock-tree balance of the lookup
loop tried and left out; the change review's five cases (design review, G1 to G5) each covered. Closed at 1.3.1: the
bench review of release 1.3 (design review, B1 to B6). Closed at 1.3: `OUTPUT_RANGE_ERROR` in the RTL, standard-cell
energy 13.5% below 1.2's on the same workload, the interface of 1.2 kept. Closed at 1.2: `OUTPUT_RANGE_ERROR` in
metal on the 1.1 spares. Closed at 1.1: every shape inside the outline, spare cells as a plan, the layout rebuilt
byte for byte. Closed at 1.0: the outline in the locked limits, the scan enable timed in the layout run,
standalone hand-off SDCs with a read check, and the timing views compared with flat timing.

Open or unchecked at 1.5 and 2.1:

- The sustained figure holds on the workload, the lens mesh's centre band (1.937), and over whole stripes of the
  frame's 3,072 rows (1.907). A pair of 256-row stripes over the frame's top rows alone gives 1.783 pixels a cycle,
  under 1.8, and over its bottom rows 1.815, at any entry count from 8 to 16 (`make stripe-rate`, run R18): the rate
  falls where the channels' vertical displacements spread (block specification, section Throughput).
- The ECO hold round (`flow/eco_hold.tcl`) stays in the tree outside the build and CI; it runs at commit c392935,
  where `make eco` still calls it. The hold trim's rule for SRAM pins answers the one case that the round was made
  for (trial F3 of 2.0); the trim still judges every other removal on the wires as they stand, and only sign-off's
  checks of the whole layout stand behind the result.
- Global routing ends with 5 tracks of overflow on 1.5 and 6 on 2.1, and after repair 2 gcell edges of 2.1 stay 2
  tracks over the adjusted capacity, with free tracks; detailed routing closed both with no violation.
- The DRC check sees 66 of 1.5's 330 windows and 52 of 2.1's 260 a run. With sign-off's own draw and seven seeded
  draws on each new layout, 185 of 1.5's windows and 162 of 2.1's have been seen, every draw passing; unseen are
  79 and 61 windows mostly over the SRAMs, which the deck reads as black boxes, and 66 and 37 over standard-cell
  rows, most in the northern corners and along the south edge (`runs/r18_release.rst`, section DRC draws).
- The worst path at 833 ps is in the demosaic's chroma estimate (+24.0 ps), then the sharpening multipliers
  (+26.2 ps), each class with 9 endpoints within 5% of the period; the lookup loop is at +55.5 ps. Moving the tag
  write out of the loop remains the RTL change for any faster grade.
- About 350 hold cells on 1.5 and 310 on 2.1 could still go with FF hold at 6 ps on sign-off's extraction
  (`make hold-surplus`, an upper bound: 347 on 1.5; on 2.1 the script's own check after removing 312 reads
  5.99 ps and fails by 0.01 ps); they stay. The trim judges each removal on parasitics that lose the removed
  cell's output wire.
- The keep-away at the block's edges (integration notes) comes from the layout and the kit's rules; no top-level
  run has placed anything against either product.
- The timing views lie on the pessimistic side of flat timing for `ring_in_data`: setup by up to 5.9 ps, and on
  1.5 hold by 10.8 ps at SS and 6.4 ps at FF (integration notes, section Clocks and resets).
- The option that holds the crossbar's rows to a lower density (`LDC_CROSSBAR_MAX_DENSITY`) stays in the flow,
  unused by both layouts, so that trial F3b of 2.0 can be run again.
- The derivative's pins keep the slot layout's edges, layers and order at 2.0's positions, so the top's routing to
  it is its own.
- The sharpening unit's stage gates (about 0.27 mW) stay out: with them sign-off's mutant draw lands on an
  equivalent bit-0 mutant of a blue low product and falls to 25 of 30 against a bar of 26 (design review, G1;
  block specification, sections Power and Mutant survivors).
- The `rtl` check rests 431 of 35,094 compare points on 1.5 (in the demosaic's chroma estimate) and 184 on 2.1 (in
  the input's beat count) on random runs; `equiv` proves every point against synthesis.
- Five mutants of sign-off's own draw survive, the same as in 1.2 to 2.0; sign-off leaves each undecided (block
  specification, section Mutant survivors). Of the 25 survivors of the eight seeded draws on the 1.3.1 bench, ten
  are misses with no test (`runs/r15_bench.rst`).
- The recovery test times the core's recovery at the rated clocks only; the ring periods of up to 14 core periods
  that the recovery allows are not run, and no run looks for a handshake that a shortened recovery could break
  (block specification, section Verification).
- No committed bench run chooses a patch-file entry again one cycle after its earlier choice, an order that is
  possible at 12 entries: the `conflicts` run's 470 such fills all come two cycles after. A scratch copy with the
  cycle model's trial 1604 as its `victim_in_flight` case reached it 40 times and passed; the case's vectors are
  locked (block specification, section Verification).
- The spare buffers and inverter pairs have never been used for repair, and a fix that needs a core register must
  move a spare flop's clock pin from `ring_clk` to a `clk` leaf in metal.
- Power, the IR drop and every path through an SRAM rest on the kit's typical-only macro views and are estimates.
  Glitch power is not counted.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's checks of the bench (`signoff run signoff/ldc.toml --only lock,design,bench,coverage,mutants`)
and, side by side with it, the flow of each layout, release 1.5's and the compact derivative's, from synthesis
through placement with its constraint and floorplan checks, the equivalence proof of the placed netlist against the
RTL and the early sign-off run on the placed DEF (`signoff/ldc_1200.toml` for 1.5, `signoff/ldc_compact.toml` for
2.1); then the regeneration check of the test vectors, and the recovery test (`make recovery`) with sign-off's faults
check (`signoff run signoff/ldc.toml --only faults`), which plants each fault of `tests/faults/` in a copy of the
project and requires the recovery test to fail on it. Each stage writes its log to `build/ci/` and prints its time.
It took 3.3 minutes (196 s for `.ci/run`, 193 s for `make ci`) on 8 threads a job in a clean clone of commit
842c7ed with an empty home folder:

| Stage | Time | Of it |
|---|---|---|
| the bench under sign-off (lock, design, bench, coverage, mutants) | 146 s | beside both flows |
| release 1.5's flow | 189 s | synthesis, placement, the constraint and floorplan checks, the three equivalence jobs and the early run |
| the derivative's flow | 182 s | the same stages |
| the model's vectors | 2 s | after the rest |
| the recovery test and the faults check | 2 s | after the vectors |

The two flows set the time.

| Command | Result |
|---|---|
| `make bench` | every testbench run in Verilator (`make -C tb simulator` runs them in the simulator) |
| `make vectors` | the reference model's self-test and the regeneration check of `tests/cases/` |
| `make recovery` | the core's recovery after sixteen core resets, timed at the ports against the window of the interface specification (section Resets), in the simulator (`tb/recovery/`) |
| `make bench-probes` | each bug of `tb/probes.tsv` planted in a copy of the RTL, with the run that must fail on it; `PROBE_ARGS="--cases DIR --expect pass"` shows that older vectors miss them |
| `make speed-study` | the flow at another core period (`STUDY_PERIOD`, default 833 ps) in two runs, the flow's settings and SLVT free, with paths reported by class; run R14 made it at 3c073b8 on the RTL of 1.3. `make study-classes` reports the stages of `build/flow` the same way |
| `make stripe-rate` | the workload's pair of stripes over the frame's top and bottom 256 rows and its whole height, on a copy of the bench with larger case arrays, each with its sustained figure; `STRIPE_ENTRIES=N` runs a copy of the RTL at another entry count |
| `make model` | the Murphi models of the patch file's protocol (about 12 minutes; needs the Debian package `rumur`) |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `finish`, `eco` | the layout flow stage by stage, in `build/flow/`; with `LAYOUT=compact`, the compact derivative's in `build/compact/` (this applies to every layout target below) |
| `make signoff` | the whole sign-off run, three configurations side by side (`signoff/ldc_1200.toml` and `signoff/ldc.toml` on 1.5's layout, `signoff/ldc_compact.toml` on 2.1's, each in `build/signoff/NAME`), after `make start-1.3` and both layouts' flows, with the project's own sign-off scripts and `make view-compare` on both layouts |
| `make start-1.3` | release 1.3 rebuilt at 5d05d2c in `build/release-1.3`, checked against its digests: the start of the frozen interface check |
| `make start-1.2` | release 1.2 rebuilt at cc7f831 in `build/release-1.2`, checked against its digests |
| `make handoff` | GDS, abstract LEF, netlist, SPEF, SS and FF Liberty, a standalone SDC for each grade, mode and corner, pin order, M7 blockage and spare report |
| `make signoff-scripts` | scan shift simulation, four-state reset check, SLVT share, M7 reservation, pin order, scan enable setup, hand-off SDC read, hand-off SDCs against their grade and sign-off's constraints, every shape against the outline, spare-cell report, floorplan and chain check |
| `make signoff-classes` | sign-off's worst setup path at SS in each path class of the timing study, from a sign-off run (`CLASS_SIGNOFF`, default `build/signoff/ldc_1200`) |
| `make hold-surplus` | the hold cells of the final layout that could go with FF hold still at 6 ps, on a sign-off run's extraction (`HOLD_SIGNOFF`, default `build/signoff/ldc_1200`) |
| `make power-report` | the breakdown of a sign-off run's power (`POWER_SIGNOFF`, default `build/signoff/ldc_1200`) by unit, class, threshold voltage and clock gate |
| `make stream-power` | sign-off's power check at 1.0 GHz (`signoff/ldc.toml`) on the workload's streaming interval alone, found by a probe in RTL simulation |
| `make view-compare` | a few arcs of each Liberty view beside flat timing of the final netlist at its corner |
| `make picture`, `make floorplan-picture` | the routed layout, and the placement coloured by unit |
| `make equivalence` | the equivalence proof of the placed netlist against the RTL |
| `make digests` | SHA-256 of the final DEF and GDS; with `RELEASE_DIGESTS=FILE`, compared with a release's |
| `make drc-windows DRC_RUNS="FOLDERS"` | the die windows that the DRC draws of sign-off runs have seen together, on a grid derived from the die; `make drc-windows-selftest` must fail on a 12 um grid |

Tools needed: the machine's `signoff` command (version 1.6d), which is the project's sign-off; OpenROAD-flow-scripts
with the ASAP7 platform; OpenROAD; Verilator 5; git (for `make start-1.3` and `make start-1.2`); Python 3 with numpy and the klayout
module. The synthesis, place-and-route, simulation and equivalence tools, with their versions and the steps that
each runs, are listed in `tools/README.rst`.

The block is flat, so flat timing across a hierarchy does not apply.

## Documents

- `doc/plan.rst`: the block specification, with the arithmetic, row window, pipeline, memories, clocks, floorplan and
  budgets.
- `doc/interface.rst`: ports, registers, the ring's frame format, resets, and the outcome wherever requests meet.
- `doc/integration.rst`: notes for the top level, with a table of the two products.
- `doc/design_review.rst`: the plan's review and the test or run that covers each finding.
- `runs/`: the table of layout runs and a record of each run that decided something.
- `model/README.rst` and `model/murphi/README.rst`: the reference model, the cycle model and the Murphi models.
