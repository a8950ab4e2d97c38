Runs
====

Each row is one run of the layout flow on the full design (16 patch entries up to R17, about 43,700 cells from
synthesis up to R6 and 44,500 from R7; 12 entries from R18, about 41,000). Slacks are the worst of the slow and fast corners. Figures up to the finish are the flow's
own, on its extraction; rows marked *sign-off* are those of ``signoff run`` on the final DEF and GDS.
Every SRAM figure rests on the kit's typical-only macro views and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Global route overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R1
     - 5f6cf28
     - detailed placement, CI checks, equivalence, early sign-off
     - +33.0
     - 0
     - -11.7 (before hold repair)
     - routes clean (estimate)
     - not routed
     - 7,890 at the floorplan
     - ``r01_placement.rst``
   * - R2
     - 067815b, without the scan_en exception
     - GDS
     - -22.8 after the tree, +15.2 at the finish
     - -6,294 after the tree, 0 at the finish
     - +8.1
     - 0 (3 tracks before the last pass)
     - 0
     - 17,067 with macros, 55%
     - ``r02_first_route.rst``
   * - R3
     - 067815b
     - GDS, ECO, sign-off of slack, electrical and crossings
     - +62.2 flow, +69.0 sign-off
     - 0
     - +9.0 flow, -80.5 sign-off (shift mode)
     - 0
     - 0
     - 16,972 with macros, 54%
     - ``r03_signoff_slack.rst``
   * - R4
     - 7000d57
     - GDS, ECO, whole sign-off (fails gatesim and clocks)
     - +58.3 sign-off
     - 0
     - +7.9 sign-off (FF)
     - 0
     - 0
     - 16,755 with macros, 53.7%
     - ``r03_signoff_slack.rst``, ``r04_whole_signoff.rst``
   * - R5
     - 0c470f3
     - GDS, ECO, whole sign-off (fails gatesim only)
     - +79.1 sign-off
     - 0
     - +8.4 sign-off (FF)
     - 0
     - 0
     - 16,662 with macros, 53.4%
     - ``r04_whole_signoff.rst``
   * - R6
     - f9ea424
     - whole sign-off on the layout of R5 rebuilt from the ECO, with the bench that judges nothing before reset
     - +79.1 sign-off
     - 0
     - +8.4 sign-off (FF)
     - 0
     - 0
     - 16,662 with macros, 53.4%
     - ``r06_signoff_pass.rst``
   * - R7
     - 89d7850
     - GDS, ECO, whole sign-off on the second review's RTL with hold delay cells (fails crossings and record)
     - +51.2 sign-off
     - 0
     - +8.5 sign-off (FF)
     - 0
     - 0
     - 16,449 with macros, 53.2%
     - ``r07_second_review.rst``
   * - R8
     - f0254d0
     - ``make signoff`` from a clean checkout in one pass: GDS, ECO, hand-off, whole sign-off, project scripts
     - +51.2 sign-off
     - 0
     - +8.5 sign-off (FF)
     - 0
     - 0
     - 16,449 with macros, 53.2%
     - ``r08_clean_signoff.rst``
   * - R9
     - 64834c4
     - ``make signoff`` from a clean checkout with the scan chains ordered by clock leaf
     - +60.4 sign-off
     - 0
     - +8.4 sign-off (FF)
     - 0
     - 0
     - 16,143 with macros, 52.2%
     - ``r09_scan_leaf_order.rst``
   * - R10
     - 5694d78
     - ``make signoff`` from a clean checkout with the scan enable timed, then the release run
     - +38.1 sign-off
     - 0
     - +9.5 sign-off (FF)
     - 0
     - 0
     - 16,104 with macros, 52.1%
     - ``r10_release.rst``
   * - R11
     - 2783de0
     - ``make signoff`` from a clean checkout with the core inside the die and spare cells, then the release run
     - +43.1 sign-off
     - 0
     - +9.6 sign-off (FF)
     - 0
     - 0
     - 16,261 with macros, 52.9%
     - ``r11_release.rst``, ``r11_digests.txt``
   * - R12
     - cc7f831
     - ``make signoff`` from a clean checkout: the 1.1 layout rebuilt, the metal ECO of release 1.2 on its spares,
       sign-off with ``[frozen]``, then the release run
     - +43.1 sign-off
     - 0
     - +9.6 sign-off (FF)
     - 0
     - 0 (0 router violations after the ECO)
     - 16,261 with macros, 52.9% (no cell added)
     - ``r12_release.rst``, ``r12_digests.txt``
   * - R13
     - 5d05d2c
     - ``make signoff`` from a clean checkout: release 1.2 rebuilt at cc7f831 for the frozen check, the all-layer
       layout of release 1.3 with its power changes, sign-off, then the release run
     - +72.6 sign-off
     - 0
     - +8.7 sign-off (FF)
     - 0
     - 0
     - 16,259 with macros, 52.8%
     - ``r13_release.rst``, ``r13_digests.txt``, ``r12_power.rst``
   * - R14
     - 329fb9a (flows), 73eaff1 (class reports)
     - timing study at 833 ps, runs A and B through the ECO stage on the flow's extraction, no sign-off
     - +23.1 A, +53.2 B (flow, SS)
     - 0
     - +9.8 A, +10.0 B (flow, FF)
     - none short of tracks (1 and 52 edges over the adjusted capacity)
     - 0 router violations
     - 16,562 A, 16,573 B with macros after detailed routing (R13: 16,400 there), 53%
     - ``r14_speed_study.rst``
   * - R15
     - 3c073b8
     - ``make signoff`` from a clean checkout: release 1.3.1, 1.3's layout with the bench of 1.3.1, sign-off, then
       the release run; eight more DRC draws on the same layout
     - +72.6 sign-off
     - 0
     - +8.7 sign-off (FF)
     - 0
     - 0
     - 16,259 with macros, 52.8% (the DEF and GDS of R13)
     - ``r15_release.rst``, ``r15_bench.rst``
   * - R16
     - 867dcb4
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout: release 1.3 rebuilt at 5d05d2c for the frozen
       check, the layout of release 1.4 at 833 ps, sign-off at 833 ps and at 1000 ps side by side, then a release
       run of each; a second clean build and a third on a replacement machine; thirteen seeded DRC draws on the
       same layout
     - +34.4 sign-off at 833 ps, +201.4 at 1000 ps
     - 0
     - +6.5 sign-off (FF)
     - 0
     - 0
     - 16,340 with macros, 53.1%
     - ``r16_release.rst``, ``r16_digests.txt``
   * - F1 to F3b
     - 5a39e1e and before
     - floorplan trials of the compact derivative in build folders of their own, to global route or through the
       ECO with sign-off's timing and power checks (block specification, section Compact derivative)
     - +36.5 to +81.4 at global route; +47.2 and +57.3 sign-off where run
     - 0
     - from -17.6 (F3, before the hold round) to +9.4 sign-off (FF)
     - 1 to 14 tracks at the end of global route
     - 0 to 357 router violations
     - 8,651 (F2c) and 8,605 (F3) without macros
     - block specification, section Compact derivative
   * - R17
     - 7a97684
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout: release 1.3 rebuilt for 1.4's frozen check, the
       layouts of release 1.4 (R16's digests) and of the compact derivative, release 2.0, three sign-off runs side by
       side, every project script on both layouts; release runs; ten seeded DRC draws on the derivative and the
       clips of R16's fourteen draws on 1.4 drawn again for the window count
     - 2.0: +57.3 sign-off at 1000 ps; 1.4 as R16
     - 0
     - 2.0: +8.9 sign-off (FF); 1.4 as R16
     - 3 tracks (2.0), closed by detailed routing
     - 0
     - 2.0: 16,189 with macros, 66.2%
     - ``r17_release.rst``, ``r17_digests.txt``
   * - R18
     - cfd1a6f
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout: release 1.3 rebuilt for 1.5's frozen check, the
       layouts of release 1.5 and of the compact derivative, release 2.1, on the RTL with 12 patch entries, three
       sign-off runs side by side, every project script on both layouts; release runs; ``make stripe-rate`` at 8, 12
       and 16 entries; seeded DRC draws on both layouts
     - 1.5: +24.0 sign-off at 833 ps, +191.0 at 1000 ps; 2.1: +56.0 sign-off
     - 0
     - 1.5: +9.0, 2.1: +9.5 sign-off (FF)
     - 5 tracks (1.5), 6 (2.1), closed by detailed routing
     - 0
     - 1.5: 15,680.5 with macros, 51.0%; 2.1: 15,606.2, 63.8%
     - ``r18_release.rst``, ``r18_digests.txt``, ``r18_compact_digests.txt``
   * - R19
     - 66d3bf8
     - ``make signoff`` from a clean checkout, after the configurations gained the recovery test's two faults:
       release 1.3 rebuilt, both layouts built again from synthesis with R18's digests, three sign-off runs side by
       side (31 passed each, ``faults`` among them), every project script on both layouts
     - as R18
     - 0
     - as R18
     - as R18
     - 0
     - as R18
     - ``r19_signoff.rst``

.. figure:: r18_floorplan.png

   Placement of R18's release 1.5 by unit, with the spare cell groups outlined and the north-west corner enlarged
   (``make floorplan-picture``).

.. figure:: r18_layout.png

   Routed layout of R18's release 1.5, layers M2 to M7 (``make picture``).

.. figure:: r18_compact_floorplan.png

   Placement of R18's compact derivative, release 2.1, by unit, with the spare cell groups outlined and the
   north-west corner enlarged (``make floorplan-picture LAYOUT=compact``).

.. figure:: r18_compact_layout.png

   Routed layout of R18's compact derivative, layers M2 to M7 (``make picture LAYOUT=compact``).

.. figure:: r17_floorplan.png

   Placement of R17's compact derivative by unit, with the spare cell groups outlined and the north-west corner
   enlarged (``make floorplan-picture LAYOUT=compact``).

.. figure:: r17_layout.png

   Routed layout of R17's compact derivative, layers M2 to M7 (``make picture LAYOUT=compact``).

.. figure:: r16_floorplan.png

   Placement of R16 by unit, with the spare cell groups outlined and the north-west corner enlarged
   (``make floorplan-picture``).

.. figure:: r16_layout.png

   Routed layout of R16, layers M2 to M7 (``make picture``).

.. figure:: r13_floorplan.png

   Placement of R13 by unit, with the spare cell groups outlined and the north-west corner enlarged
   (``make floorplan-picture``).

.. figure:: r13_layout.png

   Routed layout of R13, layers M2 to M7 (``make picture``).

.. figure:: r12_floorplan.png

   Placement of R12 by unit, with the spare cell groups outlined and the 28 groups whose spares release 1.2 uses
   outlined in blue (``make pictures-1.2`` at cc7f831).

.. figure:: r12_layout.png

   Routed layout of R12, layers M2 to M7 (``make pictures-1.2`` at cc7f831).

.. figure:: r11_floorplan.png

   Placement of R11 by unit, with the spare cell groups outlined and the north-west corner enlarged
   (``make floorplan-picture``).

.. figure:: r11_layout.png

   Routed layout of R11, layers M2 to M7 (``make picture``).

.. figure:: r10_floorplan.png

   Placement of R10 by unit, without power grid or routing (``make floorplan-picture``).

.. figure:: r10_layout.png

   Routed layout of R10, layers M2 to M7 (``make picture``). The seven SRAMs stand along the south edge.

.. figure:: r09_layout.png

   Routed layout of R9, layers M2 to M7 (``make picture``).
