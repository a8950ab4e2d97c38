R1: placement with 16 patch entries
===================================

The RTL registers the raw port's pins and sets ``PATCH_ENTRIES`` to 16. We reran ``make flow-ci`` with
8 threads to see where the new netlist leaves placement.

Synthesis gave 43,724 cells, 11,668 of them registers, and 14,470 um2 with the macros. The die follows
from that (``reports/.../die_size.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 12 entries (earlier)
     - 16 entries (R1)
   * - synthesized cell area (um2)
     - 6,505.9
     - 7,039.8
   * - with the scan swap (um2)
     - 7,312.5
     - 7,890.4
   * - die (um)
     - 211.41 x 140.94
     - 216.27 x 144.18
   * - setup WNS at placement (ps)
     - +4.6
     - +33.0
   * - hold WNS before hold repair (ps)
     - -11.7
     - -11.7

Every check of the CI flow passed: the constraint and floorplan checks, the three equivalence jobs
(all EQUIVALENT) and the early sign-off run (lock, placement, exceptions, constrained and sdc). The whole
target took 8 min 40 s. The raw port's registers took ``raw_sos`` to ``raw_ready`` off the worst path,
which is now the sharpening multiply at +33 ps. The routability estimate found the placement routes clean.
