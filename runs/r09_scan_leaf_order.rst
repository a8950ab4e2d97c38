R9: scan chains ordered by clock leaf, from a clean checkout
============================================================

After R8 the routed block still held 54,988 cells, 10% over the estimate, and 7,852 of them were hold cells. A
trace of the R8 layout showed where they were:

.. code-block:: text

   same leaf: 4254 clean, 3 with hold cells; different leaf: 2030 clean, 5500 with hold cells
   leaf nets 612

Two thirds of the scan links, stitched by location after global placement, joined flops on different leaves of
the clock tree. With an ideal clock a scan link has about 17 ps of hold slack at the fast corner (clock to QN
27.6 ps, SI hold 2.7 ps, uncertainty 8 ps), which the skew between two leaves and the clock variation below their
common point used up. Links on one leaf needed no hold cell. The clock tree hook now orders each chain by leaf once
the tree is built: a chain keeps its flops and its ends, and visits its flops leaf by leaf, the leaves in the
order in which the stitched chain first met them. The chain record for the scan shift simulation is written again
after that.

.. code-block:: text

   Scan chain 0: 518 flops on 20 clock leaves
   Scan chain 13: 755 flops on 157 clock leaves
   [INFO RSZ-0032] Inserted 1474 hold buffers.        (5810 before)
   same leaf: 10573 clean, 23 with hold cells; different leaf: 434 clean, 764 with hold cells

A whole sign-off run on that layout (separate folder, no record) passed every check but ``record``, whose cell
area had moved from R8's. R9 is then ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 64834c4,
with an empty build folder, which rebuilt the block from synthesis to the hand-off views in one pass and renewed
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS ldc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains of 518 to 755 flops, 3462 bits checked in 955 shift cycles; ldc.v, 3 s
   SLVT SHARE PASS: 792 of 49634 cells are SLVT (1.60%), limit 28%

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - R9
   * - hold cells in the routed block, of them on scan-in pins
     - 7,852, 5,493
     - 2,425, 768
   * - placed cells, utilization
     - 54,988, 53.2%
     - 49,627, 52.2%
   * - setup slack, func SS / TT / FF (ps)
     - +51.2 / +271.8 / +318.8
     - +60.4 / +268.8 / +315.6
   * - hold slack, func SS / TT / FF (ps)
     - +25.3 / +15.3 / +8.5
     - +30.0 / +16.9 / +8.4
   * - setup and hold slack, shift SS (ps)
     - +807.6, +25.3
     - +809.6, +30.0
   * - clock latency, skew, port skew, worst clock slew (ps)
     - 229, 29, 10, 24.2
     - 228, 27, 12, 24.0
   * - wire length (um)
     - 357,246
     - 364,245
   * - power (mW), of it the SRAMs (estimate)
     - 57.8, 42.1
     - 57.7, 42.1
   * - static IR drop, worst rail (estimate)
     - 1.55% (10.8 mV)
     - 1.55% (10.8 mV)

The leaf order costs 2% of wire length. The worst hold path at the fast corner is now an SRAM input of bank 3, at
+8.4 ps. The DRC check ran the deck on 66 of the die's 330 windows, as the sign-off command does by default, and no
run here covered the others. Power, the IR drop and every path through an SRAM rest on the kit's typical-only
macro views and are estimates.
