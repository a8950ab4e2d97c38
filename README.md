# Hyrrokkin-LDC

`ldc` is one lens-correction and demosaic pipe of a phone ISP's camera path, hardened as a flat ASAP7 block for
1.0 GHz at SS, 0.63 V and 100 C. Raw Bayer blocks of an image stripe up to 256 pixels wide arrive on the west edge,
wait in a 32-row line buffer, are resampled through a 17 x 13 displacement mesh by two bilinear resamplers, then
demosaiced, scaled by channel gains and sharpened, and leave as RGB pixel pairs on the east edge. A 250 MHz
register ring on the north edge configures it. Seven SRAM macros: four line-buffer banks, the mesh, and two
register files for the demosaic's row store.

![Routed layout](runs/r05_layout.png)

## Targets and results

Figures are from the whole sign-off run R6 (`make signoff`, recorded in `runs/signoff.csv`) unless the row names
another source. SRAM figures rest on the kit's typical-only macro views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup uncertainty 30 ps, 5% OCV | setup slack +79.1 ps | R6 `slack` |
| ring clock | 250 MHz, setup uncertainty 100 ps | met in both modes | R6 `slack` |
| hold at SS and FF | 8 ps uncertainty | +23.4 ps (SS), +8.4 ps (FF) | R6 `slack` |
| scan shift mode | 100 MHz on both clocks | setup +813.0 ps, hold +8.4 ps | R6 `slack` |
| raw input, RGB output, ring budgets | 450 ps, 400 ps, 2.0 ns | met; port skew 10 ps | R6 `sdc`, `clocks` |
| SLVT share | at most 28% of cells | 2.62% (1,443 of 55,008) | `make signoff-scripts`, R6 layout |
| outline | 3:2, 50% starting utilization | 216.27 x 144.18 um; 50.8% at the floorplan, 53.4% after routing (cells, taps and macros) | floorplan check; R6 `placement` |
| pin edges | raw west, RGB east, ring and clocks north | in order on all four edges | `make signoff-scripts` |
| layers | M1 to M7 signal, M8 and M9 power | met | R6 `routing` |
| M7 reservation (k mod 3 = 0) | no block wire, via or pin | none on the routed layout or in the abstract LEF | `make signoff-scripts` |
| static IR drop | 3% per rail | 1.57% (11.0 mV) on the worst rail (estimate) | R6 `ir` |
| miss latency | at most 5 cycles | 5 cycles, hit or miss | RTL assertion in every bench run |
| sustained output | at least 1.8 pixels a cycle | 1.973 (RTL); 1.973 on the routed netlist | bench `+test=workload`; R6 `gatesim` |
| placed cells | about 50,000 (estimate) | 55,001, with 16 patch entries | R6 `placement` |
| power at 1 GHz | none | 58.4 mW, of it 42.4 mW for the SRAMs (estimate) | R6 `power` |
| DRC, LVS | no class beyond a stock block's | 0 DRC markers beyond the stock classes, LVS clean, 0 router violations | R6 `drc`, `lvs` |


## Status

The block is signed off. Run R6, `make signoff` on commit f9ea424 with the layout built from the frozen RTL,
gave `SIGNOFF PASS ldc: 28 passed` (frozen, antenna, rebuilt, levels, faults and record not applicable), and every
project script passed:

    SIGNOFF PASS ldc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SCAN SHIFT PASS: 16 chains of 484 to 746 flops, 3484 bits checked in 946 shift cycles
    RESET X PASS: control outputs known in 400 core and 100 ring cycles after the release (RTL and netlist)
    SLVT SHARE PASS: 1443 of 55008 cells are SLVT (2.62%), limit 28%
    M7 RESERVATION PASS: no shape on or within spacing of 1127 reserved tracks
    PIN ORDER PASS: 281 pins on the sides of the pin order, in order on N, S, E and W

The RTL is frozen at commit a6dc8eb, with the outline 216.27 x 144.18 um. Points that remain open or unchecked:

- R6 ran on a build tree that make had brought up to date stage by stage (every stage from synthesis was rebuilt
  after the last RTL change, in run R5); one `make signoff` from a clean checkout in a single pass has not been run.
- The DRC check runs the kit's deck on 66 of the die's 330 windows, its default; the others were not checked.
- Placed cells are 10% over the 50,000 estimate, because hold repair placed about 10,600 buffers against the plan's
  1,600, most on the scan shift paths (block specification, section Cell estimate).
- RTL simulation from a random or all-ones start trips three RTL assertions before the synchronized reset acts;
  the bench and the gate-level runs pass, and the ports behave as specified.
- Power, the IR drop and every path through an SRAM rest on the kit's typical-only macro views and are estimates.


## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's checks of the bench (`signoff run signoff/ldc.toml --only lock,design,bench,coverage,mutants`),
the regeneration check of the test vectors, and the flow from synthesis through placement with its constraint and
floorplan checks, the equivalence proof of the placed netlist against the RTL, and the early sign-off run on the placed
DEF. It takes about 16 minutes on 8 threads.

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
with the ASAP7 platform; OpenROAD; Verilator 5; Python 3.11 with numpy. The synthesis, place-and-route, simulation and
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
