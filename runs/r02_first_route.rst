R2: first run to GDS
====================

The first run past placement built the clock tree, routed and merged the GDS in about two minutes after
placement. The SRAM clock pins leave the clock net before the tree and join the nearest register leaf
after it. The tree held its 25 ps bound (``clk`` latency 286 to 308 ps, ``ring_clk`` 137 to 140 ps).

Setup after the tree failed on the ring flops' scan enables:

.. code-block:: text

   final | 31 | 5 | 14 | 0 | 0 | -0.2% | -22.838 | -6293.9 | 472 | u_ring_node.frame_pending$_DFFE_PP_/SE
   The worst path runs from scan_en to u_ring_node.frame_status[1]$_DFFE_PP_/SE, with slack -24.068.

The layout run leaves ``scan_en`` free so that shift paths get hold repair. Its input delay counts on
``clk``, and the crossing bound of one core period then leaves about 200 ps for the enable's 14-level
buffer tree to reach the ring domain. Sign-off holds ``scan_en`` constant in both modes, so this path is
never timed there. Repair spent its effort on it, and 472 endpoints stayed failing until global routing.

Fix: in the layout run only, ``constraints/func.sdc`` drops the setup of paths from ``scan_en``
(``set_false_path -setup -from scan_en`` under ``SCAN_EN_FREE``). Hold on those paths and the buffer
tree stay.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - R3 (with the fix)
   * - setup WNS after the tree (ps)
     - -22.8
     - +62.1
   * - setup WNS at the finish (ps)
     - +15.2
     - +62.2
   * - hold buffers at the tree
     - 9,779
     - 9,638

Detailed routing ended with no violation, and global routing with no overflow (3 tracks before its last
pass). The hold buffers come from the 50 ps hold of every SRAM input and from the scan shift paths.
