Integration notes
=================

These notes are for the top level of the ISP, which carries two ``ldc`` pipes, one per concurrent sensor stream.
Ports and registers are in the interface specification; the hand-off views are built by ``make handoff-1.2``.

Hand-off views
--------------

``make handoff-1.2`` writes these files to ``build/flow-1.2/handoff/``, all from the final layout of release 1.2
that sign-off judged (``make handoff`` gives the same set for the 1.1 layout in ``build/flow/handoff/``).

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
   * - ``ldc_func_ss.sdc``, ``ldc_func_ff.sdc``, ``ldc_shift_ss.sdc``, ``ldc_shift_ff.sdc``
     - SDC
     - clocks, uncertainty, derates, case analysis, exceptions and port delays, with each port budget resolved to
       a number from the clock port at that corner; they read in a plain session and source nothing
     - each mode at SS and FF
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
all four against ``ldc.v`` and fails on any warning.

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
pins, is reported with the sign-off run (1.56%, 10.9 mV, in R11), and the top's grid down to those pins gets the
rest.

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

Together the seven macros take 42.1 mW of the block's 58.0 mW in R11, in the power figure and in the drop analysis.

Clocks and resets
-----------------

``clk`` (1.0 GHz) and ``ring_clk`` (250 MHz) are asynchronous. Each Liberty view gives the clock's insertion delay
from the block's clock pin as a minimum and maximum clock-tree path; at the views' smallest input slew (R11):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS view, min and max
     - FF view, min and max
     - Mean arrival at the registers, SS and FF
   * - ``clk``
     - 196.6 and 254.6 ps
     - 118.3 and 157.5 ps
     - 251.0 and 144.2 ps
   * - ``ring_clk``
     - 123.2 and 135.0 ps
     - 75.1 and 84.8 ps
     - 139.4 and 84.7 ps

The maximum of ``clk`` is the SRAMs' clock pins; the block's registers alone end 23 ps earlier at SS. The views'
delays carry no derate, so the top applies the 5% derate to the block's instance as to its own cells; the view
comparison of R11 then agrees with flat timing of the netlist within 0.4 ps on clock-to-output and insertion delays.
The setup and hold arcs of the inputs already include the derate: setup lies up to 5.5 ps on the pessimistic side
of flat timing, and hold within 0.1 ps of it.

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

In release 1.2 chain 0 holds 519 flops, one more than in 1.1, and passes 523 inversions (the flops and the
inverter pairs of hold repair), so it returns its input inverted, where 1.1 returned it as it came. The new flop,
``spare_g106_flop``, sits between ``u_config_sync.held_shadow[102]`` and ``u_config_sync.held_shadow[108]``. A
top that loads or compares chain 0 must use the 1.2 length and parity.

Spare cells
-----------

The block holds 113 groups of spare cells for metal-only fixes (block specification, section Spare cells), named
``spare_g<group>_<role>``, with each group's tie net ``spare_g<group>_lo``. Release 1.2 used 96 of the 1,017
spares for ``OUTPUT_RANGE_ERROR`` (block specification, section Change record). A used spare keeps its name and is
functional logic: the flop ``spare_g106_flop`` is a ``ring_clk`` register in chain 0, and the gates drive the
register's next state and bit 5 of the ring's read data. **No spare may be removed by its name**, neither by a
pattern such as ``spare_g*`` nor by a top's check that takes unread logic out: removing a used spare breaks the
``STATUS`` register and ``scan_out[0]``.

The used spares in release 1.2, by group:

.. list-table::
   :header-rows: 1

   * - Groups
     - Roles used
   * - 010, 044, 047
     - ``aoi21``, ``oai21``
   * - 011, 020, 037, 048, 055, 108
     - ``aoi21``
   * - 019
     - ``inv0``, ``nand2``, ``aoi21``, ``oai21``
   * - 026, 105, 111
     - ``inv0``, ``inv1``, ``nand2``, ``nor2``, ``aoi21``, ``oai21``, ``xor2``
   * - 106
     - ``inv0``, ``inv1``, ``nand2``, ``nor2``, ``aoi21``, ``oai21``, ``xor2``, ``flop``
   * - 027, 034, 035, 104
     - ``inv0``, ``inv1``, ``nand2``, ``aoi21``, ``oai21``, ``xor2``
   * - 028, 045, 066, 103
     - ``nand2``, ``aoi21``, ``oai21``
   * - 036
     - ``nand2``
   * - 046
     - ``inv0``, ``inv1``, ``nand2``, ``aoi21``, ``oai21``
   * - 054
     - ``inv0``, ``nand2``, ``aoi21``
   * - 065
     - ``inv1``, ``nand2``
   * - 100
     - ``inv0``, ``aoi21``
   * - 107
     - ``nand2``, ``oai21``

Every other spare is unused: its inputs, the flop's D, SI and SE included, are tied low by its group's tie cell,
its output is open, and the unused spare flops are clocked by ``clk``. The hand-off's ``ldc_spares.rpt`` lists
them all by group and the used ones with the nets they drive. A top that runs its own structural checks sees the
unused spares as unread constant logic and unobservable registers, and must waive them by the names of that list,
not by a pattern.
