R18: releases 1.5 and 2.1, the patch file at 12 entries
========================================================

Release 1.5 (the slot layout, both grades) and release 2.1 (the compact derivative, 1.0 GHz) take the RTL with
``PATCH_ENTRIES`` at the planned 12, where releases 1.4 and 2.0 had 16, and lay both products out again from
synthesis with the flow, settings and floorplans of 1.4 and 2.0. The flow's ECO hold round leaves the build.

Why the count changed
---------------------

The requirements plan 12 entries and accept 8 to 16 after trial synthesis; their sustained figure assumes 12, and
logic added to reach a size is out of their scope. Releases 1.0 to 2.0 had 16, chosen after the first synthesis as
the count nearest the estimate of 50,000 placed cells among those whose modelled figure reached 1.85 pixels a cycle.
The count does not move the figure: the cycle model gives 1.872 at every count from 8 to 16 on the workload, and the
RTL takes the same cycles at 8, 12 and 16 entries on every case measured below. So 16 entries were four entries of
logic, about 3,600 cells, that served only the size; the top is back at the planned 12.

The bench at 12 entries
-----------------------

``make bench`` (Verilator) on the 12-entry RTL passed all twelve runs. The workload run gave
``FIGURE sustained_pixels_per_cycle 1.937`` and ``FIGURE cycles 76328``, as at 16 entries; sign-off's goals on both
(``bench_sustained_pixels_per_cycle`` at least 1.8, ``bench_cycles``) passed in all three configurations of R18. No
locked file of the bench or its vectors changed: ``make vectors`` passes, since the model's vectors do not depend on
the count. The re-victim cover count of the ``conflicts`` run, which must not be zero, rose from 53 to 470 (404 of
them in the ``lookup`` case, which reaches the order at 12 entries and did not at 16); the cycle model's victim search
now runs at the top's 12 entries (``model/README.rst``, section Victim search).

Throughput by band of the frame
-------------------------------

``scripts/stripe_rate.py`` (``make stripe-rate``) runs the workload's pair of stripes (columns 1024 and 1248, its
gains, sharpening, output ranges and mesh) over other bands of the 3,072-row frame, on a copy of the bench whose
case arrays hold the whole height. Run in R18's clone at cfd1a6f, at 12 entries and with ``--entries 8`` and
``--entries 16`` on a copy of the RTL:

.. code-block:: text

   PATCH_ENTRIES 12
   band       image rows rgb beats    cycles  pixels a cycle  verdict
   top          0 to  255     57344     64333           1.783  pass, under 1.8
   bottom    2816 to 3071     57344     63192           1.815  pass
   whole        0 to 3071    688128    721869           1.907  pass

The runs at 8 and 16 entries print the same three lines. Every output beat was checked against the model in each
run. The top band is under the requirements' 1.8, which bind the workload (the centre band, 1.937); the whole-height
figure, 1.907, is the one to plan with, since the image arrives in whole stripes. On a copy of the RTL whose
``rgb_data`` register flips bit 0 the script failed all three bands (``FAIL, see ...``, exit 1).

Sign-off
--------

R18 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=3`` in a fresh clone of commit cfd1a6f (at ``/work/r18``,
whose ``build`` is a link to an empty folder) with an empty home folder. It rebuilt release 1.3 at 5d05d2c for 1.5's
frozen check (``make start-1.3``, which gave ``r13_digests.txt``), built release 1.5's layout and the derivative's from
synthesis to GDS on 8 threads each, and ran the three sign-off configurations side by side, each on 3 threads:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS ldc_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  lock         3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS ldc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  lock         3 of 3 items passed
   PASS  frozen       2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS ldc_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The derivative's goals: ``bench_sustained_pixels_per_cycle`` 1.937 (at least 1.8), ``hold_slack_ns`` 0.009468 (at
least 0.006), ``std_cell_energy_nj`` 1,022.1 (at most 1,050.8), ``bench_cycles`` 76,328 (exactly), ``die_area_um2``
24,776 (at most 24,945, and between 24,775 and 24,777), ``period_ns`` 1. Release 1.5 at 1.2 GHz: sustained 1.937,
``pixels_per_ns`` 2.3253 (at least 2.16), ``hold_slack_ns`` 0.009005, ``std_cell_energy_nj`` 1,021.2 (at most
1,155.9), ``bench_cycles`` 76,328 (at most 77,091), ``die_area_um2`` 31,182, ``period_ns`` 0.833. Mutants 26 of 30
and 19 of 20 in control in all three, with the five survivors of earlier draws. Coverage 100% of lines and branches.
The three runs took 40, 41 and 37 minutes; R18 took 62 minutes from the clone to the last script. ``--record``
wrote the rows of all three configurations to ``runs/signoff.csv``.

The project's scripts then ran on both layouts and their hand-off views, and so did the comparison of the timing
views with flat timing.

Release 1.5's layout:

.. code-block:: text

   SCAN SHIFT PASS: 16 chains of 519 to 721 flops, 3420 bits checked in 921 shift cycles; ldc.v
   RESET X PASS: control outputs known in 400 core and 100 ring cycles after the release; rtl
   RESET X PASS: control outputs known in 400 core and 100 ring cycles after the release; ldc.v
   SLVT SHARE PASS: 2839 of 47572 standard cells are SLVT (5.97%), limit 28%
   M7 RESERVATION PASS: no shape on or within spacing of 1127 reserved tracks
   PIN ORDER PASS: 281 pins on the sides and layers of the pin order, in order on N, S, E and W; ldc_final.def
   SCAN ENABLE PASS: worst setup slack +6738.5 ps at u_patch_file.read_column[19]$_DFF_P_/SE, 11455 of 11455 enable pins timed
   HANDOFF SDC PASS: 8 files read against the hand-off netlist
   HANDOFF GRADE PASS: ldc_1200_func_ss.sdc at 833 ps, 2 clocks, 4 bounds and 558 port delays equal to sign-off's
   HANDOFF GRADE PASS: ldc_1000_func_ss.sdc at 1000 ps, 2 clocks, 4 bounds and 558 port delays equal to sign-off's
   EDGE PASS: every shape of the GDS (42 layers) and of the abstract (12 layers) lies inside the outline
   SPARE CELLS PASS: 109 groups, 981 spares of 8 types (2.06% of 47572 placed cells), 0 used, farthest cell 30.54 um
   FLOORPLAN CHECK PASSED

The derivative's layout:

.. code-block:: text

   SCAN SHIFT PASS: 16 chains of 519 to 721 flops, 3420 bits checked in 921 shift cycles; ldc.v
   RESET X PASS: control outputs known in 400 core and 100 ring cycles after the release; rtl
   RESET X PASS: control outputs known in 400 core and 100 ring cycles after the release; ldc.v
   SLVT SHARE PASS: 875 of 46455 standard cells are SLVT (1.88%), limit 28%
   M7 RESERVATION PASS: no shape on or within spacing of 1004 reserved tracks
   PIN ORDER PASS: 281 pins on the sides and layers of the pin order, in order on N, S, E and W; ldc_final.def
   SCAN ENABLE PASS: worst setup slack +7013.3 ps at u_ring_node.mesh_data[29]$_DFFE_PP_/SE, 11455 of 11455 enable pins timed
   HANDOFF SDC PASS: 4 files read against the hand-off netlist, 8 clocks, 1116 port delays, 26 exceptions
   HANDOFF GRADE PASS: ldc_1000_func_ss.sdc at 1000 ps, 2 clocks, 4 bounds and 558 port delays equal to sign-off's
   EDGE PASS: every shape of the GDS (42 layers) and of the abstract (12 layers) lies inside the outline
   SPARE CELLS PASS: 119 groups, 1071 spares of 8 types (2.31% of 46455 placed cells), 0 used, farthest cell 17.15 um
   FLOORPLAN CHECK PASSED

The hand-off grade check passed on all eight of 1.5's files and on the derivative's four (the lines not shown are
like the ones above). The comparison of the timing views with flat timing agreed within 0.5 ps on every arc of both
layouts but the input arcs of ``ring_in_data[0]``, whose views lie on the pessimistic side: setup by 5.4 ps (SS) and
2.7 ps (FF) on 1.5 and 5.9 and 2.8 ps on 2.1, and hold on 1.5 by 10.8 ps (SS) and 6.4 ps (FF).

R18's build of release 1.5 gave ``r18_digests.txt`` and that of 2.1 ``r18_compact_digests.txt``. A second build from
an empty build folder in the working tree, on the same flow inputs (before the commit that took the hold round out
of the build, which found nothing to do there), gave the same four digests.

Flow
----

Both layouts met timing at global route (setup +13.5 ps at 833 ps on 1.5, +40.7 ps at 1000 ps on 2.1). Global
routing's own passes ended with 5 tracks of overflow on 1.5 and 6 on 2.1; after repair 2 gcell edges of 2.1 stayed 2
tracks over the adjusted capacity, with free tracks. Detailed routing ended with 0 violations on both, as did the
ECO's route. Counted in the flow's logs:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5, built at 833 ps
     - 2.1, built at 1000 ps
   * - cells after synthesis (synthesis's count)
     - 41,454
     - 40,626
   * - hold cells placed by repair (tree, global route, ECO), left after the trim
     - 3,847, 1,687
     - 3,117, 1,717
   * - cells swapped by the SLVT rule
     - 366
     - 14
   * - the ECO's last figures, worst of both corners on its extraction: setup, hold
     - +20.3 ps, +10.3 ps
     - +50.1 ps, +9.8 ps

Timing
------

By mode and corner (sign-off's ``slack``, R18; ps):

.. list-table::
   :header-rows: 1

   * - Mode, check
     - 1.5 at 833 ps: SS, TT, FF
     - 1.5 at 1000 ps: SS, TT, FF
     - 2.1: SS, TT, FF
   * - ``func`` setup
     - +24.0, +142.9, +175.7
     - +191.0, +309.9, +342.7
     - +56.0, +284.6, +326.6
   * - ``func`` hold
     - +21.4, +14.4, +9.0
     - +21.4, +14.4, +9.0
     - +20.4, +13.9, +9.5
   * - ``shift`` setup
     - +769.6, +842.6, +882.1
     - as at 833 ps
     - +770.9, +842.8, +882.3

Clock latency 267.7 ps on 1.5 and 251.0 ps on 2.1, skew 17.9 and 29.6 ps, port skew 9.8 and 13.4 ps, the worst
clock slew 27.0 and 23.7 ps. 15 timing exceptions on 932 endpoints, of 47,114 timed endpoints.

Worst setup path at SS in each path class of the timing study (``make signoff-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.5 at 833 ps
     - 1.5 at 1000 ps
     - 2.1
   * - clock crossing bound
     - +602.6
     - +769.6
     - +770.9
   * - port path, functional
     - +81.2
     - +248.2
     - +175.4
   * - port path, scan
     - +67.6
     - +234.6
     - +255.6
   * - SRAM read
     - +354.2
     - +521.2
     - +543.5
   * - SRAM write
     - +274.8
     - +441.8
     - +386.5
   * - clock-gate enable
     - +44.9
     - +211.9
     - +87.5
   * - lookup loop
     - +55.5
     - +222.5
     - +87.6
   * - patch-file sample read
     - +110.8
     - +277.8
     - +184.8
   * - patch file, other
     - +215.1
     - +382.1
     - +381.6
   * - sharpening multiplier
     - +26.2 (9 within 5%)
     - +193.2
     - +56.0
   * - sharpening, other
     - +41.8
     - +208.8
     - +112.8
   * - resampler products
     - +46.3
     - +213.3
     - +64.5
   * - mesh interpolation and stepping
     - +52.4
     - +219.4
     - +69.6
   * - other
     - +24.0 (9 within 5%)
     - +191.0
     - +71.0

At 833 ps the worst path is in the demosaic's chroma estimate (``u_demosaic.u_chroma.a_outer_h[0]`` to
``b_gradient_h[13]``), then the sharpening multipliers; no class fails.

Power and area
--------------

.. list-table::
   :header-rows: 1

   * - Figure (mW unless named)
     - 1.5 at 1.0 GHz
     - 1.5 at 1.2 GHz
     - 2.1 at 1.0 GHz
   * - placed cells, cell area (um2)
     - 47,572, 8,096.3
     - the same
     - 46,455, 8,022.0
   * - routed utilization, wire length (um)
     - 51.0%, 332,169
     - the same
     - 63.8%, 314,792
   * - standard-cell energy of the workload (nJ)
     - 1,015.7
     - 1,021.2
     - 1,022.1
   * - standard-cell power: clock network, sequential, combinational
     - 13.31: 3.03, 6.89, 3.39
     - 15.37: 3.53, 7.96, 3.88
     - 13.39: 3.11, 6.94, 3.35
   * - SLVT cells, their leakage
     - 2,839, 0.023
     - 2,839, 0.023
     - 875, 0.008
   * - hold cells, their power
     - 1,687, 0.105
     - 1,687, 0.120
     - 1,717, 0.125
   * - SRAMs (estimate), total
     - 42.03, 55.34
     - 49.80, 65.17
     - 42.02, 55.41
   * - static IR drop, worst rail (estimate)
     - 1.54% (10.8 mV)
     - 1.79% (12.5 mV)
     - 1.59% (11.2 mV)

The class figures come from ``make power-report`` on each configuration's sign-off output in R18's clone. Against
R17's layouts on the 16-entry RTL, the standard-cell energy at 1.0 GHz fell 5.4% on the slot layout (1,073.9 nJ) and
2.4% on the derivative (1,047.4 nJ), and the placed cells by 3,628 and 3,416.

Release runs
------------

The ``--release`` runs of the three configurations started in the same clone once R18's sign-off runs had written
their rows to ``runs/signoff.csv``, each in a folder of its own (``build/signoff/release/NAME``) on 3 jobs, side by
side:

.. code-block:: text

   PASS  record       20 of 20 items passed
   SIGNOFF PASS ldc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  record       19 of 19 items passed
   SIGNOFF PASS ldc: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  record       19 of 19 items passed
   SIGNOFF PASS ldc_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each reports release true and nothing unrun; they took 44, 44 and 41 minutes.

Hold surplus
------------

``make hold-surplus`` on sign-off's FF extraction of each layout (an upper bound, see the report's own notes): on
1.5, 347 of 1,687 hold cells could go with FF hold still at 6 ps (9.00 ps before, 6.04 after; PASS); on 2.1, 312 of
1,717, but the script's own check after those removals reads 5.99 ps, 0.01 ps under its 6 ps, and the report says
FAIL. The hold cells stay as the flow left them.

DRC draws
---------

Sign-off's DRC check runs the kit's deck on 66 of the slot layout's 330 windows and on 52 of the derivative's 260 a
run. R18's own draws passed (the two grades of 1.5 draw the same 66 windows). Seeded draws ran on the same layouts
(``signoff run signoff/NAME.toml --only drc --seed N``, each in its own folder on one thread, from the working
tree's build, whose digests are R18's), beside R18, its release runs and CI; seeds 27 to 33 on each layout. Every
draw passed, with 34,778 to 44,259 markers a draw in the 12 to 14 rules that stock blocks break too. Counted with
``make drc-windows``:

.. list-table::
   :header-rows: 1

   * - Draws
     - 1.5, seen together (of 330)
     - 2.1, seen together (of 260)
   * - sign-off's own draw (R18)
     - 66
     - 52
   * - seeds 27, 28, 29
     - 111, 134, 153
     - 88, 110, 128
   * - seeds 30, 31
     - 166, 175
     - 139, 151
   * - seeds 32, 33
     - 180, 185
     - 158, 162

On 1.5, 185 of the 330 windows have been seen and 145 not: 79 mostly over the SRAMs and 66 over standard-cell rows,
most in the northern corners (grid rows 11 to 14) and along the south edge east of the large SRAMs (rows 0 and 1);
on 2.1, 162 of the 260 have been seen and 98 not: 61 mostly over the SRAMs and 37 over rows, most along the south
edge east of the banks (rows 0 and 1), in the north-east corner (rows 11 and 12) and at the mesh SRAM's channel
(columns 14 to 16). The deck reads the SRAMs as black boxes with their LEF pins, so the windows over them hold
little but the macros' pins and the straps.

CI
--

``.ci/run`` on a clean clone of c89585b (``/work/ci``) with an empty home folder passed in 309 s beside four seeded
DRC draws: the bench group 223 s, release 1.5's flow 302 s and the derivative's 291 s side by side, then the
vectors 2 s (``ci: 4 passed, 0 failed``). A clean clone of the same commit with an empty build folder then rebuilt
both layouts to GDS: ``make digests RELEASE_DIGESTS=runs/r18_digests.txt`` and its ``LAYOUT=compact`` twin each
printed ``the rebuild gives the release's digests``.
