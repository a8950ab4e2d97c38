# Hyrrokkin-LDC

`ldc` is one lens-correction and demosaic pipe of a phone ISP's camera path, hardened as a flat ASAP7 block for
1.0 GHz at SS, 0.63 V and 100 C. Raw Bayer blocks of an image stripe up to 256 pixels wide arrive on the west edge,
wait in a 32-row line buffer, are resampled through a 17 x 13 displacement mesh by two bilinear resamplers, then
demosaiced, scaled by channel gains and sharpened, and leave as RGB pixel pairs on the east edge. A 250 MHz
register ring on the north edge configures it. Seven SRAM macros: four line-buffer banks, the mesh, and two
register files for the demosaic's row store.

![Routed layout](runs/r09_layout.png)

## Targets and results

Figures are from the whole sign-off run R9 (`make signoff` from a clean checkout, recorded in `runs/signoff.csv`)
unless the row names another source. SRAM figures rest on the kit's typical-only macro views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup uncertainty 30 ps, 5% OCV | setup slack +60.4 ps | R9 `slack` |
| ring clock | 250 MHz, setup uncertainty 100 ps | met in both modes | R9 `slack` |
| hold at SS and FF | 8 ps uncertainty | +30.0 ps (SS), +8.4 ps (FF) | R9 `slack` |
| scan shift mode | 100 MHz on both clocks | setup +809.6 ps, hold +8.4 ps | R9 `slack` |
| raw input, RGB output, ring budgets | 450 ps, 400 ps, 2.0 ns | met; port skew 12 ps | R9 `sdc`, `clocks` |
| SLVT share | at most 28% of cells | 1.60% (792 of 49,634) | `make signoff-scripts`, R9 |
| outline | 3:2, 50% starting utilization | 216.27 x 144.18 um; 51.2% at the floorplan, 52.2% after routing (cells, taps and macros) | floorplan check in CI; R9 `placement` |
| pin edges | raw west, RGB east, ring and clocks north | in order on all four edges | `make signoff-scripts`, R9 |
| layers | M1 to M7 signal, M8 and M9 power | met | R9 `routing` |
| M7 reservation (k mod 3 = 0) | no block wire, via or pin | none on the routed layout or in the abstract LEF | `make signoff-scripts`, R9 |
| static IR drop | 3% per rail | 1.55% (10.8 mV) on the worst rail (estimate) | R9 `ir` |
| miss latency | at most 5 cycles | 5 cycles, hit or miss | RTL assertion in every bench run |
| sustained output | at least 1.8 pixels a cycle | 1.937 on overlapping stripes (RTL and routed netlist) | bench `+test=workload`; R9 `gatesim` |
| placed cells | about 50,000 (estimate) | 49,627, with 16 patch entries | R9 `placement` |
| power at 1 GHz | none | 57.7 mW, of it 42.1 mW for the SRAMs (estimate) | R9 `power` |
| DRC, LVS | no class beyond a stock block's | 0 DRC markers beyond the stock classes, LVS clean, 0 router violations | R9 `drc`, `lvs` |


## Status

The block is signed off. Run R9, one `make signoff` from a clean checkout of commit 64834c4, rebuilt everything
from synthesis to GDS and the hand-off views in one pass and gave `SIGNOFF PASS ldc: 28 passed` (frozen, antenna,
rebuilt, levels, faults and record not applicable), and every project script passed:

    SIGNOFF PASS ldc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SCAN SHIFT PASS: 16 chains of 518 to 755 flops, 3462 bits checked in 955 shift cycles
    RESET X PASS: control outputs known in 400 core and 100 ring cycles after the release (RTL and netlist)
    SLVT SHARE PASS: 792 of 49634 cells are SLVT (1.60%), limit 28%
    M7 RESERVATION PASS: no shape on or within spacing of 1127 reserved tracks
    PIN ORDER PASS: 281 pins on the sides of the pin order, in order on N, S, E and W

The RTL was frozen at commit a6dc8eb, with the outline 216.27 x 144.18 um. A second review of the plan then led to
the output range of each stripe, refused shadow writes while `ARM` is set and a four-phase `HOLD` handshake
(design review, cases S1 to S6); the outline stays. Points that remain open or unchecked:

- The DRC check runs the kit's deck on 66 of the die's 330 windows, the sign-off command's default; the others were
  not checked.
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
DEF. It took 11.5 minutes on 8 threads in a clean clone with an empty home folder.

| Command | Result |
|---|---|
| `make bench` | every testbench run in Verilator (`make -C tb simulator` runs them in the simulator) |
| `make vectors` | the reference model's self-test and the regeneration check of `tests/cases/` |
| `make model` | the Murphi models of the patch file's protocol (about 12 minutes; needs the Debian package `rumur`) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the layout flow stage by stage, in `build/flow/` |
| `make handoff` | GDS, abstract LEF, netlist, SPEF, SS and FF Liberty, SDC, pin order and M7 blockage |
| `make signoff` | the whole sign-off run on the final layout, then the project's own sign-off scripts |
| `make signoff-scripts` | scan shift simulation, four-state reset check, SLVT share, M7 reservation, pin order |

Tools needed: the machine's `signoff` command (version 1.6d), which is the project's sign-off; OpenROAD-flow-scripts
with the ASAP7 platform; OpenROAD; Verilator 5; Python 3 with numpy. The synthesis, place-and-route, simulation and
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
