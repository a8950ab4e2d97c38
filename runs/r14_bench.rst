R14: bench of release 1.3.1
===========================

Stripe geometry and mesh fields (B1, B2, B4)
--------------------------------------------

We decoded the 44 armed stripes of the 1.3 vectors (``tests/cases`` at 251f72c) and their meshes with
``model/ldc_model.py``'s readers, and took the mesh unit's values over each stripe with the functions that
``model/gen_cases.py`` now uses for its intent checks. Each finding held:

* B1. Every X0 is a multiple of 4, so no walk starts on an odd column, and no ``CELL`` 3 walk starts on a mesh
  column (workload stripe 1 has X0 = 1024, but its output range moves the walk's first column to 1038). The odd
  site never opened the next mesh cell, and the start pass never took a weight of 256. Coverage showed the same
  arms unreached (``ldc_mesh_stepper.sv`` lines 149 and 151, ``ldc_mesh_interp.sv`` line 378).
* B2. The tallest stripe has 256 rows and the most beats in one stripe are 8,192 (workload). The heights set
  ``HEIGHT`` bits 3 to 6 and 8 only.
* B4. The review's 14.5 px at ``CELL`` 2 and 42 px at ``CELL`` 3 are the largest fields of the meshes. What the
  walks at ``CELL`` 3 actually read was at most 3.4 px, so the widths fell short by 3 to 6 bits (table below).

What changed, in existing cases only (commit 1a69d30):

* ``narrow`` (run ``widths``): four 36 x 8 stripes with X0 = 161, 383, 613 and 1005, whose walks start on an odd
  column at ``CELL`` 0 to 3 and cross a mesh column (at ``CELL`` 1 on the first pair); a ``CELL`` 3 stripe at
  X0 = 0, the first stripe of a frame at the reset ``CELL``; and a 16 x 40 stripe at ``CELL`` 3 whose sources lie
  40 rows down on its first row, so its first row window is capped at 15 block rows (``ldc_mesh_interp.sv`` line
  532, which coverage had also missed).
* ``widths`` (run ``widths``): 256 x 8 stripes at ``CELL`` 3 (X0 = 2560) and ``CELL`` 2 (X0 = 1536), each
  starting on a mesh column whose x fields are +127.996 px beside a column of -128 px, in mesh rows that the
  ``CELL`` 0 stripes never read.
* ``tallmesh`` (run ``tallmesh``): a 172 x 3072 stripe at ``CELL`` 3, Y0 = 0, with a 16-pixel output range, and a
  16 x 646 stripe at ``CELL`` 1. Both walks start on odd columns and cross a mesh column.

3,072 rows is the tallest legal stripe. ``HEIGHT`` may reach 4094, but ``Y0 + HEIGHT <= 12 * 2^(5 + CELL)``
allows 384, 768, 1,536 and 3,072 rows at ``CELL`` 0 to 3, so only ``CELL`` 3 with Y0 = 0 reaches 3,072. The stripe
is 172 pixels wide rather than 16: its 66,048 beats reach bit 16 of the input's 17-bit beat count
(``arrivals``, and the ``total_beats`` product), which a 16-wide stripe of 6,144 beats leaves where the workload
already had it. Its output range of eight pairs keeps it as short as the 16-wide stripe (123,456 against 122,616
cycles for the run, measured on both). The raw beat store of the bench grew from 32,768 to 131,072 beats for it
(commit b61149e). ``HEIGHT`` 0x286 of the second stripe sets bits 1, 2, 7 and 9, so every ``HEIGHT`` bit is now
set by some stripe of the bench.

.. list-table:: Widths in bits that the mesh unit's values need (``gen_cases.py``)
   :header-rows: 1

   * - Value (RTL register)
     - 1.3, ``CELL`` 2
     - 1.3.1, ``CELL`` 2
     - legal, ``CELL`` 2
     - 1.3, ``CELL`` 3
     - 1.3.1, ``CELL`` 3
     - legal, ``CELL`` 3
   * - V at a mesh column (``mesh_value``, 24)
     - 20
     - 23
     - 23
     - 20
     - 24
     - 24
   * - column difference (``staging_value``, 25)
     - 20
     - 24
     - 24
     - 20
     - 25
     - 25
   * - start pass, low-digit product (``product_low``, 29)
     - 24
     - 28
     - 28
     - 21
     - 29
     - 29
   * - start pass, high-digit product (``product_high``, 30)
     - 23
     - 27
     - 27
     - 24
     - 29
     - 29
   * - stepping accumulator (``accumulator``, 33)
     - 27
     - 31
     - 31
     - 27
     - 33
     - 33
   * - lattice position (``lattice``, 13)
     - 9
     - 13
     - 13
     - 7
     - 13
     - 13

The legal column is the width that fields of -32,768 and +32,767 need with every start weight that a stripe can
take. The accumulator needs its 33rd bit only for fields of +127.97 px or more (the rounding offsets push
``32767 * 2^16`` past ``2^31``), so the ``widths`` stripes use the largest field. ``product_high`` has one bit
more than any legal mesh needs, so a cut to 29 bits cannot be seen by any vector.

``gen_cases.py`` fails when a condition is lost. Each check was seen to fail once on a weakened copy of the
generator, written to a scratch folder:

.. code-block:: text

   == widths, +127.996 px cut to +127.73 px at CELL 3
   FAIL widths: CELL 3 mesh unit widths {..., 'accumulator': 32, 'lattice': 12}, legal fields need {..., 'accumulator': 33, 'lattice': 13}
   == widths, -128 px at CELL 2 raised to 0
   FAIL widths: CELL 2 mesh unit widths {..., 'difference': 23, 'low_product': 27, 'high_product': 26, ...}, legal fields need {..., 'difference': 24, 'low_product': 28, 'high_product': 27, ...}
   == narrow, CELL 0 odd start made even
   FAIL narrow: no walk at CELL 0 from an odd column onto a mesh column
   == narrow, CELL 1 start off the last pixel
   FAIL narrow: no walk that starts on the last pixel of a mesh cell
   == narrow, both CELL 3 stripes 4 px off the mesh column
   FAIL narrow: no CELL 3 walk that starts on a mesh column
   == narrow, 20 rows instead of 40
   FAIL narrow: no first row whose low block row lies beyond the window's 15
   == tallmesh, tall stripe 168 wide
   FAIL tallmesh: no stripe of 3072 rows with 65,536 beats or more and eight output pairs
   == tallmesh, HEIGHT 0x286 as 0x086
   FAIL tallmesh: HEIGHT bits 0xcb6 leave some of 1, 2, 7, 9, 10 and 11 clear

Probes
^^^^^^

Each bug of ``tb/probes.tsv`` below was planted by ``scripts/bench_probes.py`` in a scratch copy of the RTL and
run on its named run, once with the new vectors and once with the 1.3 vectors (``--cases``, ``--expect pass``),
four build threads each and two builds at a time.

.. list-table::
   :header-rows: 1

   * - Probe
     - Bug
     - Run
     - New vectors
     - 1.3 vectors
   * - ``last_pixel_stuck_0``
     - ``site_last_pixel`` read as 0 by both step selects
     - ``widths``
     - fail
     - pass
   * - ``weight_256_as_0``
     - start-pass weight of 256 taken as a high digit of 0
     - ``widths``
     - fail
     - pass
   * - ``input_row_bit8_stuck_0``
     - bit 8 of the input's block-row counter stuck at 0
     - ``tallmesh``
     - fail
     - pass
   * - ``window_compare_8_bits``
     - the input's row window compare on 8 bits
     - ``tallmesh``
     - fail
     - fail
   * - ``row_gate_compare_8_bits``
     - the row start compare of rows written against ``Hb`` on 8 bits
     - ``tallmesh``
     - fail (hang)
     - pass
   * - ``accumulator_32_bits``
     - stepping accumulator cut to 32 bits
     - ``widths``
     - fail
     - pass
   * - ``interpolated_23_bits``
     - interpolated value V cut to 23 bits
     - ``widths``
     - fail
     - pass
   * - ``difference_24_bits``
     - column difference cut to 24 bits
     - ``widths``
     - fail
     - pass
   * - ``high_product_28_bits``
     - start pass's high-digit product cut to 28 bits
     - ``widths``
     - fail
     - pass

The first error of each failing run:

.. code-block:: text

   last_pixel_stuck_0       ERROR at 66101.350 ns (core cycle 66101): rgb beat 1167 (stripe 9, row 0, columns 30 and 31): seen ... R 829 G 5a5 B 682 | R 8c1 G 63a B 6f1, expected ... R 820 G 5a5 B 682 | R 8ba G 643 B 6e7
   weight_256_as_0          ERROR at 42846.350 ns (core cycle 42846): rgb beat 4320 (stripe 5, row 0, columns 0 and 1): seen sos 1 eol 0 R 82f G 63e B 65a | ..., expected sos 1 eol 0 R 585 G 63e B 65a | ...
   input_row_bit8_stuck_0   ERROR at 47331.350 ns (core cycle 47331): rgb beat 6784 (stripe 3, row 464, columns 0 and 1): seen ... R 9aa G 8e4 B cf0 | R 98b G 8c9 B d00, expected ...
   window_compare_8_bits    ERROR at 25549.400 ns (core cycle 25549): BUSY after the last output beat of stripe 2: STATUS still reads 00000120 after 200 polls
   row_gate_compare_8_bits  ERROR at 41792.350 ns: watchdog, no transfer on any port for 5000 core cycles while waiting for the output of stripe 3 (24576 beats)
   accumulator_32_bits      ERROR at 42846.350 ns (core cycle 42846): rgb beat 4320 (stripe 5, row 0, columns 0 and 1): seen sos 1 eol 0 R 82f G 660 B 65a | R 759 G 6bd B 681, expected sos 1 eol 0 R 585 G 63e B 65a | ...
   interpolated_23_bits     ERROR at 42844.350 ns (core cycle 42844): rgb beat 4320 (stripe 5, row 0, columns 0 and 1): seen sos 1 eol 0 R 585 G 5ea B 5fc | R 5f4 G 65b B 60f, expected sos 1 eol 0 R 585 G 63e B 65a | ...
   difference_24_bits       ERROR at 42844.350 ns (core cycle 42844): rgb beat 4320 (stripe 5, row 0, columns 0 and 1): seen sos 1 eol 0 R 82f G 8bd B 898 | R 82f G 8bd B 847, expected ...
   high_product_28_bits     ERROR at 42844.350 ns (core cycle 42844): rgb beat 4320 (stripe 5, row 0, columns 0 and 1): seen sos 1 eol 0 R 82f G 8bd B 898 | R 82f G 8bd B 847, expected ...

Stripe 9 of the ``widths`` run is the first odd start of ``narrow`` (``CELL`` 0), stripe 5 the ``CELL`` 3 stripe of
``widths`` and stripe 3 of ``tallmesh`` the 3,072-row stripe. The 8-bit window compare in the input is not a blind
spot of 1.3: at the padding rows the window's low bound is lifted to all ones, which wraps in 8 bits, and
``tallmesh`` stripe 2 of 1.3 already hangs on it. It stays in the table as a probe that the run must fail, and the
row start compare is the probe for the 8-bit case.

Bench and coverage
^^^^^^^^^^^^^^^^^^

``make vectors`` passes, and ``make bench`` passes all twelve runs in 16.08 s against 11.46 s before. The
simulator (``make -C tb simulator``) passes them too, in 16.09 s with the same cycle counts. Two runs changed, and
the workload keeps its 76,328 cycles and 1.937 pixels a cycle:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles, 1.3
     - Cycles, 1.3.1
     - Seconds, 1.3
     - Seconds, 1.3.1
   * - ``widths``
     - 63,040
     - 70,044
     - 1.20
     - 1.77
   * - ``tallmesh``
     - 21,028
     - 144,980
     - 0.54
     - 4.21

Sign-off's coverage, ``signoff run signoff/ldc.toml --only design,bench,coverage -j 4`` on the working tree of
commit 984d4ef, passed with 100% of lines (1,455 of 1,455) and 100% of branches (454 of 454), against 450 of 454
before. The four arms that 1.3 missed are the ones above (``ldc_mesh_stepper.sv`` 149 and 151,
``ldc_mesh_interp.sv`` 378 and 532), and nothing stays uncovered. The check leaves out 10 points in constant
functions or in code that constants switch off, as before.

.. code-block:: text

   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 113 s
           note: 10 points in constant functions, or in code that constants switch off, are not counted

Not run here: gate-level simulation of the new vectors, and mutants. Each probe is one bug, so a retiming that
goes wrong in another way is caught only where the vectors' values reach it. The widths are reached at one start
weight each (256 and 255 at ``CELL`` 3, 128 and 127 at ``CELL`` 2) and on the x fields, while the y fields of
those stripes stay small.
