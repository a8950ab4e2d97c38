# Hyrrokkin-LDC

`ldc` is one lens-correction and demosaic pipe of a phone ISP's camera path, hardened as a flat ASAP7 block for
1.0 GHz at SS, 0.63 V and 100 C. Raw Bayer blocks of an image stripe up to 256 pixels wide arrive on the west edge,
wait in a 32-row line buffer, are resampled through a 17 x 13 displacement mesh by two bilinear resamplers, then
demosaiced, scaled by channel gains and sharpened, and leave as RGB pixel pairs on the east edge. A 250 MHz
register ring on the north edge configures it. Seven SRAM macros: four line-buffer banks, the mesh, and two
register files for the demosaic's row store.

![Placement by unit](runs/r11_floorplan.png)

The placement of the signed-off layout of release 1.1, cells coloured by unit, the SRAMs named by role and the spare
cell groups outlined, with the north-west corner enlarged to show the core's inset from the die (`make floorplan-picture`).
The routed layout is in `runs/r11_layout.png`.

## Targets and results

Figures are from the whole sign-off run R11 of release 1.1 (`make signoff` from a clean checkout of commit 2783de0,
recorded in `runs/signoff.csv` and `runs/r11_release.rst`) unless the row names another source. SRAM figures rest on the kit's
typical-only macro views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup uncertainty 30 ps, 5% OCV | setup slack +43.1 ps | R11 `slack` |
| ring clock | 250 MHz, setup uncertainty 100 ps | met in both modes | R11 `slack` |
| hold at SS and FF | 8 ps uncertainty | +29.6 ps (SS), +9.6 ps (FF) | R11 `slack` |
| scan shift mode | 100 MHz on both clocks | setup +814.3 ps, hold +9.6 ps | R11 `slack` |
| scan enable to every scan flop and clock gate | shift period less the 2 ns shift input budget | setup +6403.2 ps at SS | R11 `make signoff-scripts` |
| raw input, RGB output, ring budgets | 450 ps, 400 ps, 2.0 ns | met; port skew 13 ps | R11 `sdc`, `clocks` |
| SLVT share | at most 28% of cells | 2.36% (1,198 of 50,856 standard cells) | R11 `make signoff-scripts` |
| outline | 3:2, 50% starting utilization; die area 31,181 to 31,183 um2 | 216.27 x 144.18 um, 31,181.8 um2; core 216.05 x 143.64 um, 52.9% after routing (cells, taps and macros) | R11 `goals`, `placement`; floorplan check in CI |
| block edge | every shape inside the outline | every layer of the GDS and the abstract inside; the closest shape that is not a pin 0.031 um in; 1.0 failed (0.023 um beyond) | R11 `make signoff-scripts` |
| pin edges | raw west, RGB east, ring and clocks north | in order on all four edges | R11 `make signoff-scripts` |
| layers | M1 to M7 signal, M8 and M9 power | met | R11 `routing` |
| M7 reservation (k mod 3 = 0) | no block wire, via or pin | none on the routed layout or in the abstract LEF | R11 `make signoff-scripts` |
| static IR drop | 3% per rail | 1.56% (10.9 mV) on the worst rail (estimate) | R11 `ir` |
| miss latency | at most 5 cycles | 5 cycles, hit or miss | RTL assertion in every bench run |
| sustained output | at least 1.8 pixels a cycle | 1.937 on overlapping stripes (RTL and routed netlist) | bench `+test=workload`; R11 `gatesim` |
| placed cells | about 50,000 (estimate) | 50,856 with 16 patch entries: 49,726 without the spares, 1,017 spares and 113 tie cells | R11 `placement`, spare report |
| spare cells | about 2% of placed cells; every type near every cell | 113 groups, 2.00%; each type within 30.5 um of every standard cell (limit 35 um) | R11 `make signoff-scripts` |
| power at 1 GHz | none | 58.0 mW, of it 42.1 mW for the SRAMs (estimate) | R11 `power` |
| DRC, LVS | no class beyond a stock block's | 0 DRC markers beyond the stock classes, LVS clean, 0 router violations | R11 `drc`, `lvs` |

Placed cells are sign-off's count: every standard cell of the final layout but fill, decap and tap cells, and
without the seven macros. The SLVT share counts the same population. The size estimate compares with the count
without the spare and tie cells, which the plan adds on top.

## Release

| Version | Commit | Signed off by | Contents |
|---|---|---|---|
| 1.0 | 5694d78 | R10: `make signoff` from a clean checkout (SIGNOFF PASS, every project script passed), then `signoff run --release` on the same layout (`SIGNOFF PASS ldc: 29 passed`) | RTL, model, bench, constraints, layout flow and sign-off configuration; `make handoff` builds GDS, abstract LEF, netlist, SPEF, SS and FF Liberty, four standalone SDCs (each mode at SS and FF), the pin order and the M7 blockage, listed in `doc/integration.rst` |
| 1.1 | 2783de0 | R11: `make signoff` from a clean checkout (SIGNOFF PASS, every project script passed), then `signoff run --release` on the same layout (`SIGNOFF PASS ldc: 29 passed`) | 1.0 with the same RTL, outline and ports, and a new base layout: the core stands inside the die so that every shape keeps off the outline, 113 spare-cell groups for metal-only fixes, an edge report and a spare report, and a GDS without time stamps whose digests (`runs/r11_digests.txt`) a second clean build reproduced |

Release 1.0 stays buildable at its commit: `make signoff` there rebuilds its layout, with the core equal to the
die and no spares. A metal-only change to 1.1 starts from the database that `make eco` rebuilds at 2783de0, which
`make digests RELEASE_DIGESTS=runs/r11_digests.txt` confirms. Later commits add only the run records and
documents of the release.

## Status

The block is signed off at release 1.1. Run R11 rebuilt everything from synthesis to GDS and the hand-off views
in one pass, and gave:

    SIGNOFF PASS ldc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SCAN SHIFT PASS: 16 chains of 518 to 755 flops, 3462 bits checked in 955 shift cycles
    RESET X PASS: control outputs known in 400 core and 100 ring cycles after the release (RTL and netlist)
    SLVT SHARE PASS: 1198 of 50856 standard cells are SLVT (2.36%), limit 28%
    M7 RESERVATION PASS: no shape on or within spacing of 1127 reserved tracks
    PIN ORDER PASS: 281 pins on the sides of the pin order, in order on N, S, E and W
    SCAN ENABLE PASS: worst setup slack +6403.2 ps, 11941 of 11941 enable pins timed (113 spare flops left out)
    HANDOFF SDC PASS: 4 files read against the hand-off netlist, 8 clocks, 1116 port delays, 26 exceptions
    EDGE PASS: every shape of the GDS (42 layers) and of the abstract (12 layers) lies inside the outline
    SPARE CELLS PASS: 113 groups, 1017 spares of 8 types (2.00% of 50856 placed cells), farthest cell 30.48 um

Closed at 1.1: every shape of the GDS and of the abstract inside the outline, with the margin derived in the
block specification (section Core inset) and the edge report failing on the 1.0 layout; spare cells designed in
as a plan (section Spare cells) with their report and picture; the final DEF and GDS rebuilt byte for byte from a
clean checkout (R11). Closed at 1.0: the outline in the locked limits, the scan enable timed in the layout run,
the order of a victim chosen again while its fill is in flight, standalone hand-off SDCs with a read check, and
the timing views compared with flat timing (within 0.4 ps on delays once derated, R11).

The RTL was frozen at commit a6dc8eb, with the outline 216.27 x 144.18 um. A second review of the plan then led to
the output range of each stripe, refused shadow writes while `ARM` is set and a four-phase `HOLD` handshake
(design review, cases S1 to S6); the outline stays. Open or unchecked at 1.1:

- The DRC check runs the kit's deck on 66 of the die's 330 windows, the sign-off command's default, so the deck
  has not seen the whole die or the whole new edge. Two more draws on the R11 layout also passed
  (`runs/r11_release.rst`), but their union was not counted.
- The keep-away at the block's edges (integration notes) comes from the layout and the kit's rules; no top-level
  run has placed anything against the block.
- No spare has been used yet: a metal-only change with them is untried, and their reach to a neighbouring group
  is untimed.
- Setup at TT and FF fell by 31 and 24 ps against 1.0, on functional-mode paths into a scan output whose chain
  end moved (`runs/r11_release.rst`); hold repair placed 200 more cells and repair 667 more SLVT cells, neither
  traced further.
- One mutant of the draw survives in control logic (the core reset of a flag in the mesh fetch), which 400 resets at
  different times showed to be unobservable at the ports; four more survive over all modules, each analysed in the
  block specification, section Verification.
- Power, the IR drop and every path through an SRAM rest on the kit's typical-only macro views and are estimates.


## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's checks of the bench (`signoff run signoff/ldc.toml --only lock,design,bench,coverage,mutants`),
the regeneration check of the test vectors, and the flow from synthesis through placement with its constraint and
floorplan checks, the equivalence proof of the placed netlist against the RTL, and the early sign-off run on the placed
DEF. It took 12 minutes on 8 threads in a clean clone with an empty home folder (commit 3dab60c, which records release 1.1).

| Command | Result |
|---|---|
| `make bench` | every testbench run in Verilator (`make -C tb simulator` runs them in the simulator) |
| `make vectors` | the reference model's self-test and the regeneration check of `tests/cases/` |
| `make model` | the Murphi models of the patch file's protocol (about 12 minutes; needs the Debian package `rumur`) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the layout flow stage by stage, in `build/flow/` |
| `make handoff` | GDS, abstract LEF, netlist, SPEF, SS and FF Liberty, a standalone SDC for each mode and corner, pin order and M7 blockage |
| `make signoff` | the whole sign-off run on the final layout, then the project's own sign-off scripts and `make view-compare` |
| `make signoff-scripts` | scan shift simulation, four-state reset check, SLVT share, M7 reservation, pin order, scan enable setup, hand-off SDC read, every shape against the outline, spare-cell report |
| `make view-compare` | a few arcs of each Liberty view beside flat timing of the final netlist at its corner |
| `make picture`, `make floorplan-picture` | the routed layout, and the placement coloured by unit |
| `make equivalence` | the equivalence proof of the placed netlist against the RTL |
| `make digests` | SHA-256 of the final DEF and GDS; with `RELEASE_DIGESTS=FILE`, compared with a release's |

Tools needed: the machine's `signoff` command (version 1.6d), which is the project's sign-off; OpenROAD-flow-scripts
with the ASAP7 platform; OpenROAD; Verilator 5; Python 3 with numpy and the klayout module. The synthesis, place-and-route, simulation and
equivalence tools, with their versions and the steps that each runs, are listed in `tools/README.rst`.

The block is flat, so flat timing across a hierarchy does not apply.

## Documents

- `doc/plan.rst`: the block specification, with the arithmetic, row window, pipeline, memories, clocks, floorplan and
  budgets.
- `doc/interface.rst`: ports, registers, the ring's frame format, resets, and the outcome wherever requests meet.
- `doc/integration.rst`: notes for the top level.
- `doc/design_review.rst`: the plan's review and the test or run that covers each finding.
- `runs/`: the table of layout runs and a record of each run that decided something.
- `model/README.rst` and `model/murphi/README.rst`: the reference model, the cycle model and the Murphi models.
