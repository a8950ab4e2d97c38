# Hyrrokkin-LDC

`ldc` is one lens-correction and demosaic pipe of a phone ISP's camera path, hardened as a flat ASAP7 block for
1.0 GHz at SS, 0.63 V and 100 C. Raw Bayer blocks of an image stripe up to 256 pixels wide arrive on the west edge,
wait in a 32-row line buffer, are resampled through a 17 x 13 displacement mesh by two bilinear resamplers, then
demosaiced, scaled by channel gains and sharpened, and leave as RGB pixel pairs on the east edge. A 250 MHz
register ring on the north edge configures it. Seven SRAM macros: four line-buffer banks, the mesh, and two
register files for the demosaic's row store.

![Placement by unit](runs/r12_floorplan.png)

The placement of the signed-off layout of release 1.2, cells coloured by unit, the SRAMs named by role, the spare
cell groups outlined and the 28 groups whose spares the metal ECO of 1.2 uses outlined in blue, with the north-west
corner enlarged to show the core's inset from the die (`make pictures-1.2`). The routed layout is in
`runs/r12_layout.png`.

## Targets and results

Figures are from the whole sign-off run R12 of release 1.2 (`make signoff` from a clean checkout of commit cc7f831,
recorded in `runs/signoff.csv` and `runs/r12_release.rst`) unless the row names another source. SRAM figures rest on
the kit's typical-only macro views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup uncertainty 30 ps, 5% OCV | setup slack +43.1 ps | R12 `slack` |
| ring clock | 250 MHz, setup uncertainty 100 ps | met in both modes | R12 `slack` |
| hold at SS and FF | 8 ps uncertainty | +29.6 ps (SS), +9.6 ps (FF) | R12 `slack` |
| scan shift mode | 100 MHz on both clocks | setup +813.2 ps, hold +9.6 ps | R12 `slack` |
| scan enable to every scan flop and clock gate | shift period less the 2 ns shift input budget | setup +6399.5 ps at SS | R12 `make signoff-scripts-1.2` |
| raw input, RGB output, ring budgets | 450 ps, 400 ps, 2.0 ns | met; port skew 12.9 ps | R12 `sdc`, `clocks` |
| SLVT share | at most 28% of cells | 2.36% (1,198 of 50,856 standard cells) | R12 `make signoff-scripts-1.2` |
| outline | 3:2, 50% starting utilization; die area 31,181 to 31,183 um2 | 216.27 x 144.18 um, 31,181.8 um2; core 216.05 x 143.64 um, 52.9% after routing (cells, taps and macros) | R12 `goals`, `placement`; floorplan check |
| block edge | every shape inside the outline | every layer of the GDS and the abstract inside | R12 `make signoff-scripts-1.2` |
| pin edges | raw west, RGB east, ring and clocks north | in order on all four edges | R12 `make signoff-scripts-1.2` |
| layers | M1 to M7 signal, M8 and M9 power | met | R12 `routing` |
| M7 reservation (k mod 3 = 0) | no block wire, via or pin | none on the routed layout or in the abstract LEF | R12 `make signoff-scripts-1.2` |
| static IR drop | 3% per rail | 1.56% (10.9 mV) on the worst rail (estimate) | R12 `ir` |
| miss latency | at most 5 cycles | 5 cycles, hit or miss | RTL assertion in every bench run |
| sustained output | at least 1.8 pixels a cycle | 1.937 on overlapping stripes (RTL and routed netlist) | bench `+test=workload`; R12 `gatesim` |
| placed cells | about 50,000 (estimate) | 50,856 with 16 patch entries: 49,726 without the spares, 1,017 spares and 113 tie cells | R12 `placement`, spare report |
| spare cells | about 2% of placed cells; every type near every cell | 113 groups, 2.00%, 96 spares used by 1.2; each type within 34.7 um of every cell (limit 35 um) | R12 `make signoff-scripts-1.2` |
| metal-only change (1.2) | no cell added, removed or moved; M8, M9, V7, V8 and base layers unchanged | 0, 0 and 0 cells; 12 masks changed (V1 to V6, M2 to M7) | R12 `frozen`, `goals`, `make eco-reports-1.2` |
| power at 1 GHz | none | 58.0 mW, of it 42.1 mW for the SRAMs (estimate) | R12 `power` |
| DRC, LVS | no class beyond a stock block's | 0 DRC markers beyond the stock classes, LVS clean, 0 router violations | R12 `drc`, `lvs` |

Placed cells are sign-off's count: every standard cell of the final layout but fill, decap and tap cells, and
without the seven macros. The SLVT share counts the same population. The size estimate compares with the count
without the spare and tie cells, which the plan adds on top.

## Release

| Version | Commit | Signed off by | Contents |
|---|---|---|---|
| 1.0 | 5694d78 | R10: `make signoff` from a clean checkout (SIGNOFF PASS, every project script passed), then `signoff run --release` on the same layout (`SIGNOFF PASS ldc: 29 passed`) | RTL, model, bench, constraints, layout flow and sign-off configuration; `make handoff` builds GDS, abstract LEF, netlist, SPEF, SS and FF Liberty, four standalone SDCs (each mode at SS and FF), the pin order and the M7 blockage, listed in `doc/integration.rst` |
| 1.1 | 2783de0 | R11: `make signoff` from a clean checkout (SIGNOFF PASS, every project script passed), then `signoff run --release` on the same layout (`SIGNOFF PASS ldc: 29 passed`) | 1.0 with the same RTL, outline and ports, and a new base layout: the core stands inside the die so that every shape keeps off the outline, 113 spare-cell groups for metal-only fixes, an edge report and a spare report, and a GDS without time stamps whose digests (`runs/r11_digests.txt`) a second clean build reproduced |
| 1.2 | cc7f831 | R12: `make signoff` from a clean checkout (`SIGNOFF PASS ldc_eco: 29 passed`, `frozen` among them, every project script passed), then `signoff run signoff/ldc_eco.toml --release` on the same layout (`SIGNOFF PASS ldc_eco: 30 passed`) | 1.1 with `STATUS` bit 5, `OUTPUT_RANGE_ERROR`, made in metal on 96 spares of the 1.1 layout: no cell added, moved or removed, masks V1 to V6 and M2 to M7 changed; its own sign-off configuration with `[frozen]`; the hand-off views and a spare report rebuilt from the patched layout (`make handoff-1.2`); digests `runs/r12_digests.txt`, reproduced by a second clean build |

Release 1.0 stays buildable at its commit: `make signoff` there rebuilds its layout, with the core equal to the
die and no spares. Release 1.1 stays buildable at 2783de0, and the committed RTL, tests and flow of every later
commit are still those of 1.1: `make eco` rebuilds its database in `build/flow`, and
`make digests RELEASE_DIGESTS=runs/r11_digests.txt` confirms it byte for byte.

Release 1.2 is a metal-only change on that layout (block specification, section Change record). `make release-1.2`
rebuilds 1.1, stops unless its digests match the release's, applies `eco/output_range_error.patch` to a copy of the
RTL, model and tests, synthesises the new RTL, maps the patch onto spare cells and routes it, in `build/flow-1.2`.
`make spin-1.2` starts the next all-layer spin: the whole flow on the new RTL through global route, in
`build/spin-1.2`. The tool-specific steps are in `tools/`. Later commits than cc7f831 add the run records,
documents, pictures and make targets of the release, and drop the ECO scripts' file headers.

## Status

The block is signed off at release 1.2, a metal-only change on the 1.1 layout. Run R12 rebuilt 1.1 from synthesis
to GDS, checked its digests, made the metal ECO and the hand-off views in one pass, and gave:

    the rebuild gives the release's digests
    SIGNOFF PASS ldc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SCAN SHIFT PASS: 16 chains of 519 to 755 flops, 3461 bits checked in 955 shift cycles
    RESET X PASS: control outputs known in 400 core and 100 ring cycles after the release (RTL and netlist)
    SLVT SHARE PASS: 1198 of 50856 standard cells are SLVT (2.36%), limit 28%
    M7 RESERVATION PASS: no shape on or within spacing of 1127 reserved tracks
    PIN ORDER PASS: 281 pins on the sides of the pin order, in order on N, S, E and W
    SCAN ENABLE PASS: worst setup slack +6399.5 ps, 11942 of 11942 enable pins timed (1 used spare flop)
    HANDOFF SDC PASS: 4 files read against the hand-off netlist, 8 clocks, 1116 port delays, 26 exceptions
    EDGE PASS: every shape of the GDS (42 layers) and of the abstract (12 layers) lies inside the outline
    SPARE CELLS PASS: 113 groups, 1017 spares of 8 types, 96 used, farthest cell 34.72 um from an unused spare
    FLOORPLAN CHECK PASSED (1 used spare flop, on chain 0; 112 unused spare flops stay out)

Closed at 1.2: `OUTPUT_RANGE_ERROR` specified, modelled and tested (the new cases failed on the 1.1 RTL and on
the 1.1 netlists in gate simulation), and made in metal on the 1.1 spares with no cell added, moved or removed,
signed off with `frozen` run and passed; the change review's five cases (design review, C1 to C5) each covered;
the project checks that name spares count a used spare as logic; the 1.2 DEF and GDS rebuilt byte for byte by a
second clean build. Closed at 1.1: every shape inside the outline, spare cells as a plan, the 1.1 layout rebuilt
byte for byte. Closed at 1.0: the outline in the locked limits, the scan enable timed in the layout run, the
order of a victim chosen again while its fill is in flight, standalone hand-off SDCs with a read check, and the
timing views compared with flat timing (within 0.5 ps on delays once derated, R12).

The RTL was frozen at commit a6dc8eb, with the outline 216.27 x 144.18 um. A second review of the plan then led to
the output range of each stripe, refused shadow writes while `ARM` is set and a four-phase `HOLD` handshake
(design review, cases S1 to S6); the outline stays. Open or unchecked at 1.2:

- The AOI21 and OAI21 spares now reach every cell within 34.7 um of the 35 um limit, near the ring node: the 1.2
  patch took 25 and 18 of them. A change of that size in the control logic again would have to reach farther or
  miss the plan's reach.
- The spare buffers and inverter pairs have not been used for repair, since the ECO needed none; the reach of a
  spare to a neighbouring group is timed only for the nets of the 1.2 patch.
- The read path of bit 5 in the patch is written from the new RTL, not cut out of its synthesis; the equivalence
  checks prove the result.
- The next all-layer spin starts from the patched RTL; `make spin-1.2` has taken it through global route only
  (setup +25.4 ps, no overflow beyond 1.1's, `runs/r12_release.rst`).
- The DRC check runs the kit's deck on 66 of the die's 330 windows, the sign-off command's default. Seven draws
  on the R12 layout all passed and together cover 173 windows, 48 of the 67 that hold ECO wires, counted from
  the window clips (`runs/r12_release.rst`); the rest of the die and 19 windows of ECO wiring have not been seen
  by the deck.
- The keep-away at the block's edges (integration notes) comes from the layout and the kit's rules; no top-level
  run has placed anything against the block.
- Setup at TT and FF fell by 31 and 24 ps at 1.1 against 1.0, on functional-mode paths into a scan output whose
  chain end moved (`runs/r11_release.rst`); hold repair placed 200 more cells and repair 667 more SLVT cells at
  1.1, neither traced further.
- One mutant of the draw survives in control logic (the core reset of a flag in the mesh fetch), which 400 resets at
  different times showed to be unobservable at the ports; four more survive over all modules, each analysed in the
  block specification, section Verification. The draw of 1.2 holds no mutant in the new logic; one that reverses
  bit 5's priority cannot be told apart, since its event and its clear never meet.
- Power, the IR drop and every path through an SRAM rest on the kit's typical-only macro views and are estimates.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's checks of the bench (`signoff run signoff/ldc.toml --only lock,design,bench,coverage,mutants`)
and the regeneration check of the test vectors, then both again for release 1.2 on the patched copy
(`signoff/ldc_eco.toml`), and the flow from synthesis through placement with its constraint and floorplan checks,
the equivalence proof of the placed netlist against the RTL, and the early sign-off run on the placed DEF.
It took 12 minutes on 8 threads in a clean clone with an empty home folder (commit 6015315, which records release 1.2).

| Command | Result |
|---|---|
| `make bench` | every testbench run in Verilator (`make -C tb simulator` runs them in the simulator) |
| `make vectors` | the reference model's self-test and the regeneration check of `tests/cases/` |
| `make model` | the Murphi models of the patch file's protocol (about 12 minutes; needs the Debian package `rumur`) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `eco` | the layout flow of release 1.1 stage by stage, in `build/flow/` |
| `make release-1.2` | release 1.2: the 1.1 layout, its digest check and the metal ECO, in `build/flow-1.2/` |
| `make spin-1.2` | the flow on the new RTL through global route, the start of the next all-layer spin |
| `make signoff` | the whole sign-off run on the 1.2 layout (`signoff/ldc_eco.toml`), the project's own sign-off scripts, `make view-compare` and the ECO reports |
| `make signoff-1.1` | the same for the 1.1 layout with its own configuration (`signoff/ldc.toml`) |
| `make handoff-1.2`, `make handoff` | GDS, abstract LEF, netlist, SPEF, SS and FF Liberty, a standalone SDC for each mode and corner, pin order, M7 blockage and spare report, of 1.2 and of 1.1 |
| `make signoff-scripts-1.2`, `make signoff-scripts` | scan shift simulation, four-state reset check, SLVT share, M7 reservation, pin order, scan enable setup, hand-off SDC read, every shape against the outline, spare-cell report, floorplan and chain check |
| `make eco-reports-1.2` | the masks that changed, the nets that the router moved, and the timing of every register on the new flop's clock leaf |
| `make view-compare` | a few arcs of each Liberty view beside flat timing of the final netlist at its corner |
| `make pictures-1.2`, `make picture`, `make floorplan-picture` | the placement coloured by unit and the routed layout, of 1.2 and of 1.1 |
| `make equivalence` | the equivalence proof of the placed netlist against the RTL |
| `make digests-1.2`, `make digests` | SHA-256 of the final DEF and GDS; with `RELEASE_DIGESTS=FILE`, compared with a release's |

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
