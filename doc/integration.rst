Integration notes
=================

These notes are for the top level of the ISP, which carries two ``ldc`` pipes, one per concurrent sensor stream.
Ports and registers are in the interface specification; the hand-off views are built by ``make handoff``.

Releases 1.5 and 2.1, the two products
--------------------------------------

Release 1.5 is the slot layout, signed off at 1.2 GHz and 1.0 GHz; release 2.1 is the compact derivative, signed
off at 1.0 GHz only. They replace 1.4 and 2.0 with the same function, registers and ports: the RTL differs only in
the patch file's entry count, now the planned 12 (block specification, section Cell estimate), which no port or
register shows. Both were laid out again from synthesis, so every hand-off view of both is new (run R18). The two
serve different slots:

.. list-table:: The two products (run R18)
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 2.1, compact
   * - slot
     - the 31,182 um2 slot of releases 1.0 to 1.5; either grade
     - the lower-cost part, whose two pipes run at 1.0 GHz
   * - outline (die), area
     - 216.27 x 144.18 um, 31,181.8 um2
     - 192.78 x 128.52 um, 24,776.1 um2 (79.5%)
   * - core inset
     - one row north and south, two sites east and west
     - the same
   * - ``raw_`` pins, west edge, M4
     - y 88.3 to 142.2 um
     - y 88.3 to 126.5 um
   * - ``rgb_`` pins, east edge, M4
     - y 2.0 to 142.2 um
     - y 2.0 to 126.5 um
   * - ring, clock and reset pins, north edge, M5, 1 um apart
     - x 72.1 to 144.1 um
     - x 60.4 to 132.4 um
   * - scan pins, south edge, M5
     - east of the row stores
     - between bank 3 and the low row store, x 90.4 to 140.2 um
   * - supply pins, M9 straps at a 10.8 um pitch
     - 20 pairs
     - 18 pairs
   * - grades served
     - 1.2 GHz and 1.0 GHz
     - 1.0 GHz
   * - worst setup slack at SS, 1.0 GHz
     - +191.0 ps
     - +56.0 ps
   * - worst hold slack at FF
     - +9.0 ps
     - +9.5 ps
   * - power on the workload at TT, of it standard cells, 1.0 GHz
     - 55.3 mW, 13.3 mW
     - 55.4 mW, 13.4 mW
   * - standard-cell energy of the workload, 1.0 GHz
     - 1,015.7 nJ
     - 1,022.1 nJ
   * - the block's own static drop on its worst rail, 1.0 GHz
     - 1.54% (10.8 mV)
     - 1.59% (11.2 mV)
   * - share of the 3% drop left to the top's grid, 1.0 GHz
     - 1.46%
     - 1.41%

Release 1.5 keeps the outline, ports, pin shapes and pin order of release 1.3, which sign-off's frozen check
compares with 1.3's own final layout, so it drops into the slot of 1.0 to 1.4. Release 2.1 keeps 1.5's ports, their
order along each edge and their layers, so the top's netlist and constraints for the block are the same; its pins
stand where 2.0's did, following the shorter edges, so the top's routing to it differs from the slot's. Sign-off's
frozen check compares the derivative's ports and pin order with 1.5's final layout, and the floorplan check holds
each pin's edge and layer. The port budgets are the block's absolute ones, as for 1.5 at 1.0 GHz, and the hand-off
SDCs of the derivative are ``ldc_1000_*``. The derivative draws about the same current in 79.5% of the area, so its
own drop is higher and the share left to the top smaller: size the top's grid over the derivative for 1.41%. Its
hand-off views (``make handoff LAYOUT=compact``, in ``build/compact/handoff``) are those of the list below; the spare
report names 1,071 spares in 119 groups, all unused, their flops on ``ring_clk``.

.. list-table:: Grades of release 1.5 (run R18)
   :header-rows: 1

   * - Figure
     - 1.2 GHz
     - 1.0 GHz
   * - ``clk`` period
     - 833 ps
     - 1000 ps
   * - crossing and ``rst_n`` bounds
     - 833 ps
     - 1000 ps
   * - port budgets outside the block: raw, RGB, ring, scan in ``func``
     - 450 ps, 400 ps, 2.0 ns, 500 ps
     - the same
   * - SRAM power assumed, each ``fakeram_256x128``, ``fakeregfile_128x64``
     - 3.6 mW, 2.4 mW
     - 3.0 mW, 2.0 mW
   * - worst setup slack at SS
     - +24.0 ps
     - +191.0 ps
   * - worst hold slack (FF)
     - +9.0 ps
     - +9.0 ps
   * - power on the workload at TT, of it standard cells
     - 65.2 mW, 15.4 mW
     - 55.3 mW, 13.3 mW
   * - the block's own static drop on its worst rail
     - 1.79% (12.5 mV)
     - 1.54% (10.8 mV)
   * - share of the 3% drop left to the top's grid
     - 1.21%
     - 1.46%

The port budgets are absolute and the same at both grades, so the top's constraints for the block change only in
the core period and the three bounds of one core period. A top grid sized for the 1.0 GHz share would take the
sum past 3% at 1.2 GHz: size it for 1.21%. The hand-off SDCs are written for each grade
(``ldc_1200_*`` and ``ldc_1000_*``), each mode and each corner, and ``make signoff-scripts`` compares each one's
period, bounds and port budgets with its grade and with the constraints that sign-off read. The timing views
hold arcs and the registers' own checks, which no period changes, so one pair serves both grades.

For a top that held 1.4 or 2.0, everything but the interface is new: GDS, abstract, netlist, parasitics, timing
models and SDCs; the clock insertion delays (section Clocks and resets); the power and drop above; the spare cells
(section Spare cells); and the scan chains, which are shorter (section Scan). Release 1.4 (run R16) and release
2.0 (run R17) had 16 patch entries; their figures stand in their run records.

Release 1.3.1
-------------

Release 1.3.1 has the RTL, constraints, layout and hand-off views of release 1.3: its final DEF and GDS have 1.3's
digests (run R15). Only the testbench and its vectors changed, so the top need not take anything new.

Release 1.3
-----------

Release 1.3 is an all-layer spin of release 1.2's function, made to save power (block specification, section
Power). For the top:

* The interface is unchanged: the same ports, pin shapes, pin order and outline as release 1.2, which sign-off's
  frozen check compared with 1.2's own final layout (run R13). The registers and their behaviour are 1.2's.
* Every hand-off view is new, since every cell was placed and routed again: GDS, abstract, netlist, parasitics,
  timing models and SDCs. The clock insertion delays moved (section Clocks and resets), ``ring_clk``'s by about
  40 ps, because the spare flops now hang on its tree.
* The power is new: 56.0 mW at TT on the bench's workload, of it 13.8 mW in standard cells (1.2: 15.9 mW) and
  the same SRAM estimate. The static drop is 1.55% (10.8 mV).
* The spares are new: 111 groups, all unused, their flops on ``ring_clk``. Release 1.2's list of used spares no
  longer applies, and chain 0 holds 519 flops with 519 inversions.

Hand-off views
--------------

``make handoff`` writes these files to ``build/flow/handoff/``, all from the final layout of release 1.5 that
sign-off judged; ``make handoff LAYOUT=compact`` writes the same set for release 2.1 to ``build/compact/handoff/``
from the derivative's final layout, with the SDCs of the 1000 grade only.

.. list-table::
   :header-rows: 1

   * - File
     - Format
     - Contents
     - Corner or mode
   * - ``ldc.gds``
     - GDSII
     - the block's layout, merged with the kit's cells; the SRAM macros are abstract in the kit and stay empty
       cells
     - any
   * - ``ldc.lef``
     - LEF abstract
     - outline, pins and obstructions; the M7 tracks that the top owns are free of obstruction
     - any
   * - ``ldc.v``
     - Verilog netlist
     - the final netlist with scan chains, for flat timing and gate-level simulation
     - any
   * - ``ldc.spef``
     - SPEF
     - parasitics of the final extraction; the kit has one set of RC rules for all corners
     - any
   * - ``ldc_ss.lib``, ``ldc_ff.lib``
     - Liberty
     - timing models of the block, each written in a session with only its own corner loaded, ``scan_en``
       held at 0
     - SS and FF, functional mode
   * - ``ldc_GRADE_MODE_CORNER.sdc``, for the grades 1200 and 1000, the modes ``func`` and ``shift`` and the
       corners ``ss`` and ``ff``
     - SDC
     - clocks, uncertainty, derates, case analysis, exceptions and port delays, with each port budget resolved to
       a number from the clock port at that corner; they read in a plain session and source nothing
     - each grade and mode at SS and FF
   * - ``ldc_pin_order.txt``
     - text
     - the pins in order along each edge
     - any
   * - ``ldc_m7_blockage.txt``
     - text
     - the reserved M7 tracks as the top's routing blockage over the block
     - any
   * - ``ldc_spares.rpt``
     - text
     - every spare group with its place, the used spares with the nets they drive, and each type's reach
     - any

The hand-off SDCs follow sign-off's budgets exactly. Each port delay holds its budget shifted by the clock
arrival at the register nearest the block's mean arrival, the late arrival for a ``-max`` delay and the early one
for a ``-min`` delay, so the files differ between corners only in those numbers. ``make signoff-scripts`` reads
all eight against ``ldc.v`` and fails on any warning, and compares each with its grade's period and with the
constraints that sign-off read.

Placement at the top
--------------------

The block is a 3:2 rectangle. Raw input pins are on the west edge, RGB output pins on the east edge, the ring,
both clocks and both resets on the north edge, and the scan pins on the south edge. The two copies can stand side
by side or mirrored about a vertical axis. Mirroring swaps the west and east edges, so it suits only a floorplan
in which the camera front end sits east of the second copy.

Keep-away at the edges
----------------------

From release 1.1 the block's core stands inside its die: one row (0.27 um) at the north and south edges and two
sites (0.108 um) at the west and east edges. Only pins reach the outline: the signal pins on M4 (west and east)
and M5 (north and south), and the M9 supply straps at the north and south edges. The abstract's obstructions end
exactly at its ``SIZE``. The edge report of ``make signoff-scripts`` gives, for every layer of the GDS, its least
distance from the outline; on the release 1.1 layout:

.. list-table::
   :header-rows: 1

   * - Shapes
     - Least distance from the outline
   * - cells (wells, diffusion, gates, local interconnect) and the M1 and M2 rails
     - 0.108 um at the west and east edges, 0.24 um at the north and south edges
   * - signal wires and vias on M2 to M7, away from the pins
     - 0.031 um (M2 beside a west pin), 0.036 um on M3, more above
   * - M8 straps (1.6 um wide)
     - 1.0 um
   * - M9 straps
     - 1.2 um at the west edge; they reach the north and south edges as supply pins
   * - SRAMs
     - 0.312 um above the south edge; bank 0 is 0.108 um from the west edge

What the top may therefore place against the block:

* Its own rows, fillers and the cells of another block may abut the outline on every edge. The block's cells keep
  more than the widest spacing of the base layers (0.108 um between wells, 0.092 um between source and drain
  regions) from it, even against a neighbour cell's 0.023 um overhang, and the block's first and last rows stand a
  row inside, so the rail phase of an abutting row does not matter.
* Its wires on M1 to M7 keep 0.040 um (the widest spacing of those layers) from the outline, except where they land
  on a pin. Over the block it routes only on its reserved M7 tracks.
* Its M8 and M9 wider than 1 um keep 1.0 um from the outline, except the top's M9 straps that land on the block's
  supply pins at the north and south edges.

These distances come from the block's layout and the kit's rules. No top-level DRC run has checked them, and
the block's own DRC check covers a sample of its windows.

M7 and the camera-to-fabric buses
---------------------------------

The top owns every third vertical M7 track across the whole block, index k mod 3 = 0 counted from the block's left
edge, at x = 0.016 + 0.192 j um in the block's coordinates. No block wire, via or pin is on those tracks, and the
abstract LEF leaves them open. The block's origin must therefore sit on the top's M7 track grid with the same
phase, which holds whenever the block's x origin is a multiple of 0.192 um from the top's first reserved track.
M8 and M9 carry the block's power; its supply pins are the M9 straps.

Power
-----

The block's supply pins are its M9 straps (``VDD`` and ``VSS``). The limit on static IR drop, 3% of the supply
on each rail, is shared between the levels, because the drops add: the block's own drop, measured from its M9
pins, is reported with the sign-off run (section Releases 1.5 and 2.1), and the top's grid down to those pins
gets the rest.

The SRAM macros' power is an estimate. For each macro the sign-off run takes the macro library's own figure at
the workload's activity, which rests on a typical-only view, and adds the specification's assumption at 1 GHz,
both in the power figure and in the IR analysis.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Library figure, each (R10 power report; R11 gives the same total)
     - Specification's assumption, each
   * - ``fakeram_256x128``
     - 5
     - 2.8 to 2.9 mW
     - 3 mW
   * - ``fakeregfile_128x64``
     - 2
     - 4.3 mW
     - 2 mW

Together the seven macros take 42.0 mW of the block's 55.3 mW at 1.0 GHz on release 1.5 (49.8 of 65.2 mW at
1.2 GHz) and 42.0 of 55.4 mW on release 2.1 (run R18), in the power figure and in the drop analysis.

Clocks and resets
-----------------

``clk`` (1.2 or 1.0 GHz, by grade) and ``ring_clk`` (250 MHz) are asynchronous. Each Liberty view gives the
clock's insertion delay from the block's clock pin as a minimum and maximum clock-tree path; at the views' smallest
input slew (run R18, ``make view-compare``), and the mean arrival at the registers from the hand-off SDCs' headers:

.. list-table::
   :header-rows: 1

   * - Release, clock
     - SS view, min and max
     - FF view, min and max
     - Mean arrival at the registers, SS and FF
   * - 1.5, ``clk``
     - 237.0 and 317.8 ps
     - 140.7 and 195.1 ps
     - 267.8 and 157.2 ps
   * - 1.5, ``ring_clk``
     - 152.4 and 171.3 ps
     - 86.6 and 106.6 ps
     - 171.6 and 102.2 ps
   * - 2.1, ``clk``
     - 203.9 and 275.6 ps
     - 122.4 and 169.7 ps
     - 253.6 and 145.2 ps
   * - 2.1, ``ring_clk``
     - 129.6 and 143.6 ps
     - 76.3 and 90.3 ps
     - 149.1 and 87.1 ps

The maximum of ``clk`` is the SRAMs' clock pins; the block's registers alone end about 50 ps earlier at SS in flat
timing (284.1 ps on 1.5, 257.1 ps on 2.1). The views' delays carry no derate, so the top applies the 5% derate to the
block's instance as to its own cells; the view comparison of R18 then agrees with flat timing of the netlist within
0.5 ps on clock-to-output and insertion delays. The setup and hold arcs of the inputs already include the derate and
agree within 0.2 ps, but for ``ring_in_data``, whose arcs lie on the pessimistic side of flat timing: setup by up to
5.9 ps at SS and 2.8 ps at FF on both layouts, and hold on 1.5 by 10.8 ps at SS and 6.4 ps at FF. The views serve
both grades.

Port budgets count from the block's mean clock arrival at its registers, the last column, which comes from the
header of each hand-off SDC (the register nearest the mean, between its early and late arrival). The top therefore
balances its own registers that face the block to that arrival. A top register that drives the ``raw_`` inputs
then has 450 ps from its clock edge to the block's pins, and one that takes the ``rgb_`` outputs has 400 ps from
the block's pins to its setup time before the next edge. Both resets are asynchronous at the port and synchronized inside;
at power-up they must be applied together, overlapping for at least four ``ring_clk`` cycles. Each may be applied
alone later, with the results that the interface specification gives.

Configuration ring
------------------

The ring node forwards every word one ``ring_clk`` cycle later and executes a frame when its ``HOP`` field arrives
as 0, forwarding ``HOP - 1``. With the two pipes chained, a frame for the second pipe on the ring is sent with
``HOP`` = 1. The ring has no back-pressure, so software spaces mesh commits by at least eight ring cycles, or
retries those answered busy.

From release 1.2, ``STATUS`` bit 5 (``OUTPUT_RANGE_ERROR``) tells software that it armed a shadow set whose
output range ends beyond the stripe, counted in column pairs (interface specification, section Output range). The
reset value of ``OUTPUT`` covers 256 columns, so software that leaves it at reset sees the bit on every armed
stripe narrower than 256. Earlier releases read 0 there.

Stripes of a frame
------------------

A frame is cut into input stripes that overlap, and each stripe emits only its output range (interface
specification, section Output range). The output ranges of neighbouring stripes abut, and each input stripe
covers its output range widened on each side by the largest horizontal displacement of the mesh there, plus two
columns for the demosaic's window. At a frame edge the output range may reach the stripe's edge, where the block
clamps and mirrors as the block specification gives. The bench's workload, for example, takes input columns 1024
to 1279 and 1248 to 1503 with output ranges of 224 columns from column 16 of each, which give image columns 1040
to 1487 without a seam. Every stripe delivers all its input beats, so the overlap costs input bandwidth, of which
the block has four times what its output needs.

Software changes an armed shadow set only after writing ``CONTROL`` with ``ARM`` clear, since shadow writes while
``ARM`` is set are refused. Each time it sets ``HOLD``, it waits for ``MESH_OPEN`` to read 1 before the first mesh
commit, even when ``HOLD`` was cleared only a moment before.

Scan
----

Sixteen chains: chain 0 holds the ring clock domain and chains 1 to 15 the core. ``scan_en`` is also the test
enable of every clock gate. Scan flops in ASAP7 invert, so a chain may return its input inverted; the chain lengths
and inversions are written with the layout (``scan_chains.tsv`` beside the final database). Shift runs at up to
100 MHz on both clocks.

In releases 1.5 and 2.1 chain 0 holds 519 flops, every ``ring_clk`` register, and passes 519 inversions, so it
returns its input inverted; chains 1 to 15 hold 720 or 721 flops each (754 or 755 in 1.3 to 2.0), with as many
inversions. A top that loads or compares the chains must use the
lengths and parities of the release it holds, from ``scan_chains.tsv``.

Spare cells
-----------

The block holds groups of spare cells for metal-only fixes (block specification, section Spare cells), 109 in
release 1.5 and 119 in release 2.1 (run R18), named ``spare_g<group>_<role>``, with each group's tie net
``spare_g<group>_lo``. In both every spare is unused:
its inputs, the flop's D, SI and SE included, are tied low by its group's tie cell, and its output is open. The
spare flops are clocked by ``ring_clk``, the domain of the configuration and status registers; in releases 1.1
and 1.2 they were on ``clk``. The hand-off's ``ldc_spares.rpt`` lists every spare by group.

A top that runs its own structural checks sees the unused spares as unread constant logic and unobservable
registers, and must waive them by the names of that list, not by a pattern. **No spare may be removed by its
name**: a later metal fix makes a spare functional logic under its old name, as release 1.2 did, and removing it
then breaks the block.
