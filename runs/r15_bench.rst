R15: bench of release 1.3.1
===========================

Release 1.3.1 keeps the RTL and layout of 1.3 and strengthens its bench against the bench review of release 1.3,
so that the 1.2 GHz restructuring of the logic that the bench sees least cannot pass every run while it is wrong.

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

Gains and back-pressure (B3, B5)
--------------------------------

What the 1.3 vectors held
^^^^^^^^^^^^^^^^^^^^^^^^^

We decoded the armed stripes of every case of commit 251f72c with the model's own readers and ran the model on
them. Red and blue gains never reached the upper digit of the sharpening unit's multiplier, and only one stripe
scaled a pixel above 8,191:

.. list-table::
   :header-rows: 1

   * - Channel
     - Largest gain
     - Bits never set
     - Pixels scaled above 8,191
   * - red
     - 0x1C0
     - 1, 3, 9, 10, 11
     - 0
   * - green
     - 0xFFF
     - none
     - 173, all in stripe 5 of ``configs``
   * - blue
     - 0x200
     - 0, 2, 10, 11
     - 0

Every stripe of the small case used the reset output range, so the back-pressure and core reset runs, the only
runs that lower ``rgb_ready``, had no margin pairs. The cases that do have margin pairs (``workload``,
``configs``, ``widths``, ``range_error``) keep ``rgb_ready`` high, where the credits never run out. The small
case's mesh moved sources by less than a pixel between colours, and the cycle model gave 28 and 78 cycles of fill
stalls against 1,088 pairs per stripe.

Changes
^^^^^^^

* The armed stripes of ``configs`` carry odd gains that set every bit of each channel, with one gain of each
  channel at 0x800 or above. Gains change no lookup timing, so the case's other aims stand as they were.
* The small case cuts its output ranges. Stripe 1 (64 x 96, output columns 8 to 55) has a margin pair at both
  ends of every row, stripe 2 (64 x 64, output columns 0 to 39) at the right end only. Red and blue sit 8 pixels
  to either side of green and 4 rows above and below it, so the two sites of a pair often miss twice in one bank.
  The cycle model gives 1,380 cycles of fill stalls against 2,548 pairs in stripe 1, and 615 against 1,386.
* The core reset run holds ``rgb_ready`` high half the time instead of 80%. With the denser stalls the FIFO
  stayed nearly empty at 80%, and the reset landed with one beat in the FIFO and ``rgb_valid`` low. At 50% it
  lands with 16 to 23 beats in the FIFO, 0 to 4 credits left and ``rgb_valid`` high on seeds 1 to 6, as in 1.3.

Gain bits of the armed stripes of ``configs``, with the stripe that sets each bit:

.. list-table::
   :header-rows: 1

   * - Channel
     - Stripe 1
     - Stripe 2
     - Stripe 5
     - 11
     - 10
     - 9
     - 8
     - 7
     - 6
     - 5
     - 4
     - 3
     - 2
     - 1
     - 0
   * - red
     - 0x0D7
     - 0x32B
     - 0xC05
     - 5
     - 5
     - 2
     - 2
     - 1
     - 1
     - 2
     - 1
     - 2
     - 1, 5
     - 1, 2
     - all
   * - green
     - 0xA01
     - 0x4F5
     - 0x30B
     - 1
     - 2
     - 1, 5
     - 5
     - 2
     - 2
     - 2
     - 2
     - 5
     - 2
     - 5
     - all
   * - blue
     - 0x17B
     - 0x885
     - 0x6A5
     - 2
     - 5
     - 5
     - 1
     - 2, 5
     - 1
     - 1, 5
     - 1
     - 1
     - 2, 5
     - 1
     - all

In the model, each bit stuck at 0 changes at least 10 output beats of the stripe that shows it most, and each
channel scales pixels above 8,191 (red 129, green 525, blue 482).

Intent checks
^^^^^^^^^^^^^

``check_intent`` holds both conditions. For ``configs``: every armed gain odd, all twelve bits set in each
channel, pixels above 8,191 in each channel, and each bit stuck at 0 changing at least 8 beats of some stripe.
For ``small``: margin pairs at both ends in one stripe and at one end in another, at least 200 margin pairs in
output rows, and fill stall cycles at least a third of each stripe's pairs in the cycle model. Each was seen to fail
on a weakened copy of the generator:

.. list-table::
   :header-rows: 1

   * - Weakened case
     - Generator output
   * - red gain 0x32B as 0x12B
     - ``FAIL configs: red gains set bits dff and scale 112 pixels above 8,191`` and ``red gain bits [9] stuck at
       0 change fewer than 8 beats of any stripe``
   * - blue gain 0x885 as 0x884
     - ``FAIL configs: an armed gain is even``
   * - blue gain 0x6A5 as 0x625
     - ``FAIL configs: blue gain bits [7] stuck at 0 change fewer than 8 beats of any stripe``
   * - small case with the reset output range
     - ``FAIL small: margin pairs at the left and right ends of the rows, per stripe: [(False, False), (False,
       False)]`` and ``only 0 margin pairs in output rows``
   * - small case with the 1.3 mesh
     - ``FAIL small: stripe 1 has 384 fill stalls in 2548 pairs`` and ``stripe 2 has 251 fill stalls in 1386 pairs``
   * - small case 32 rows high
     - ``FAIL small: only 96 margin pairs in output rows``

Back-pressure against margin pairs
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A scratch copy of the bench with a monitor on the patch file's lookup counted what the runs meet. It stays out of
the repository, because margin pairs and credits are not seen at the ports and the netlist runs have no such
names. A margin pair counts from output row 2 on.

.. list-table::
   :header-rows: 1

   * - Run, vectors
     - Margin pairs
     - At zero credits
     - Output pairs after a margin pair, held at zero credits
     - Fill stall cycles
     - Of them with ``rgb_ready`` low
   * - ``backpressure``, 1.3
     - 0
     - 0
     - 0
     - 99
     - 9
   * - ``backpressure``, 1.3.1
     - 256
     - 18
     - 9
     - 1,759
     - 433
   * - ``core_reset``, 1.3
     - 0
     - 0
     - 0
     - 71
     - 14
   * - ``core_reset``, 1.3.1
     - 109
     - 15
     - 5
     - 854
     - 425

The output FIFO was never full in any of these runs. It has 32 entries for 32 credits, and the output register
holds one of the credited beats, so it fills only when a pair passes without a credit. On seeds 1 to 8 of the
back-pressure run the margin pairs met at zero credits ranged from 18 to 43, and the held output pairs from 7 to
14. The ring reset and framing runs keep ``rgb_ready`` high and meet 256 margin pairs and about 1,760 fill stall
cycles each. The ring reset now falls with 384 of stripe 1's 768 beats taken and 443 of its 2,304 output beats
sent, and the core reset with 412 beats taken and 516 sent.

Probes
^^^^^^

Rows of ``tb/probes.tsv``, run with ``scripts/bench_probes.py --only NAME`` on the new vectors and with
``--cases`` on the vectors of 251f72c and ``--expect pass``:

.. list-table::
   :header-rows: 1

   * - Probe
     - Bug
     - Run
     - New vectors
     - 1.3 vectors
   * - ``gain_red_bit9_stuck``
     - red gain bit 9 stuck at 0
     - ``configs``
     - fail: ``rgb beat 128 (stripe 2, row 0, columns 4 and 5)``, R 3d2 seen, fff expected
     - pass
   * - ``gain_red_digit_3bit``
     - red gain's upper digit cut to three bits in the high product
     - ``configs``
     - fail: the same first beat
     - pass
   * - ``gain_blue_bit0_stuck``
     - blue gain bit 0 stuck at 0
     - ``configs``
     - fail: ``rgb beat 0 (stripe 1, row 0, columns 8 and 9)``, B c4f seen
     - pass
   * - ``credit_after_margin``
     - the credit hold lets the first output pair after a margin pair pass at zero credits
     - ``backpressure,seed=3``
     - fail: ``Assertion failed in ldc_tb.dut.u_patch_file.credits_bounded``
     - pass
   * - ``credit_after_margin_reset``
     - the same
     - ``core_reset,seed=2``
     - fail: the same assertion
     - pass

The credit probe first trips the RTL's own assertion on the credit count. Built once by hand with that assertion
and the FIFO's overwrite check removed, as a netlist run would have it, the back-pressure run failed at the
scoreboard instead:

.. code-block:: text

   ERROR at 20462.350 ns (core cycle 20462): rgb beat 1844 (stripe 1, row 76, columns 48 and 49): seen sos 0 eol 0
   R b7f G 5b4 B 248 | R 9b3 G 419 B 25c, expected sos 0 eol 0 R c00 G a1f B b7b | R b42 G 720 B be4

Coverage and time
^^^^^^^^^^^^^^^^^

``signoff run signoff/ldc.toml --only design,bench,coverage -j 4`` passed on commit 0ba0e68 with 100% of lines
(1,455 of 1,455) and 99.119% of branches (450 of 454), as before. The four branches left are the weight-256 arm
of the mesh start pass (``ldc_mesh_interp.sv`` line 378), the lower cap of the block-row bound (line 532) and the
two ``site_last_pixel`` arms of the stepper (``ldc_mesh_stepper.sv`` lines 149 and 151). None of them is reached
by gains or back-pressure.

``make bench`` passes all twelve runs in 12.78 s (12.85 s before):

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles, 1.3
     - Cycles, 1.3.1
   * - ``backpressure,seed=3``
     - 20,325
     - 25,101
   * - ``configs``
     - 19,824
     - 19,824
   * - ``core_reset,seed=2``
     - 19,593
     - 21,765
   * - ``ring_reset,seed=4``
     - 19,821
     - 23,285
   * - ``framing``
     - 19,833
     - 23,282

Not done here: gate-level runs of the new vectors, and a bench counter of margin pairs or credits that would last,
for the reason given above.

The merged bench
----------------

The sections above give each part's figures on its own branch. The merged bench (commit 3c073b8) holds all of
them with the answers to the seeded draws' survivors (block specification, section Verification): stripes at odd
``X0`` and ``Y0`` and a stripe of 2,200 rows in ``window``, short stripes whose tags alias the stripe before in
``lookup``, a stall of every stripe's last beat in ``backpressure``, and a commit right behind another in
``meshwrite``. Whole-bench figures of the merged tree come from run R15 and the runs below.

Sign-off's coverage in R15 reached every line and every branch (1,455 of 1,455 and 454 of 454), and nothing is left
in its list of what was not reached. ``make bench`` at 3c073b8 passed the twelve runs in 22.7 s on the loaded
machine (cycles of 1.3 from R13's bench logs):

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles, 1.3
     - Cycles, 1.3.1
   * - ``workload``
     - 76,328
     - 76,328
   * - ``backpressure``
     - 20,325
     - 25,101
   * - ``widths`` with ``range_error``
     - 63,040
     - 70,044
   * - ``configs``
     - 19,824
     - 19,824
   * - ``tallmesh``
     - 21,028
     - 144,980
   * - ``window``
     - 31,476
     - 95,792
   * - ``conflicts``
     - 81,289
     - 83,849
   * - ``meshwrite``
     - 35,904
     - 35,920
   * - ``core_reset``
     - 19,593
     - 21,765
   * - ``ring_reset``
     - 19,821
     - 23,285
   * - ``framing``
     - 19,833
     - 23,282
   * - ``reset_handover``
     - 20,980
     - 20,980

Probes on the merged bench
^^^^^^^^^^^^^^^^^^^^^^^^^^

``make bench-probes`` at 3c073b8 (two builds at a time): every one of the 17 planted bugs fails its run.

.. code-block:: text

   probe                        finding  run                                    verdict
   last_pixel_stuck_0           B1       test=widths,range_error                fail
   weight_256_as_0              B1       test=widths,range_error                fail
   input_row_bit8_stuck_0       B2       test=tallmesh                          fail
   window_compare_8_bits        B2       test=tallmesh                          fail
   row_gate_compare_8_bits      B2       test=tallmesh                          fail (watchdog)
   accumulator_32_bits          B4       test=widths,range_error                fail
   interpolated_23_bits         B4       test=widths,range_error                fail
   difference_24_bits           B4       test=widths,range_error                fail
   high_product_28_bits         B4       test=widths,range_error                fail
   gain_red_bit9_stuck          B3       test=configs                           fail
   gain_red_digit_3bit          B3       test=configs                           fail
   gain_blue_bit0_stuck         B3       test=configs                           fail
   credit_after_margin          B5       test=backpressure,seed=3               fail (credits_bounded assertion)
   credit_after_margin_reset    B5       test=core_reset,seed=2                 fail (credits_bounded assertion)
   no_stripe_clear              L3       test=conflicts,seed=5,victim_in_flight fail
   hold_last_beat               R2       test=backpressure,seed=3               fail
   mesh_full_never              R3       test=meshwrite                         fail
   bench probes: 17 of 17 as expected (fail)

The same probes with the 1.3 vectors in place of the new ones (``make bench-probes PROBE_ARGS="--cases DIR
--expect pass"``, DIR holding ``tests/cases`` of 251f72c, with the 1.3.1 bench) gave 14 of 17 passing runs, so
the 1.3 vectors miss those 14 bugs. The script exits with 1 on the other three, which fail there too:

* ``window_compare_8_bits``: the input's window compare wraps at the padding rows, where the lower bound is all
  ones, and 1.3's ``tallmesh`` stripe 2 already hangs on it (section Stripe geometry above). The row-start
  compare, ``row_gate_compare_8_bits``, is the one that shows the blind spot;
* ``hold_last_beat`` and ``mesh_full_never``: these are caught by the bench's new stimulus (the last-beat stall in
  ``backpressure`` and the back-to-back commit in ``meshwrite``), not by vectors, so they fail with any vectors.
  On the bench of 1.3 the first passed all twelve runs, and the second is close to seed 7's mutant 90
  (``mesh_full`` cleared every ring cycle), which survived that bench's draw.

Seeded mutant draws
^^^^^^^^^^^^^^^^^^^

``signoff run signoff/ldc.toml --only mutants --seed N``, each with its own output folder, on the release 1.3
bench (commit 251f72c, "before") and on the merged bench ("after"), with the RTL of 1.3 in both. Caught of 30
over all modules (bar 26) and of 20 in control logic (bar 14); in brackets the mutants that sign-off proved
equivalent and drew again. Seed "none" is sign-off's own draw (before: the CI run of 251f72c; after: the same draw
on the merged bench, which R15 repeats).

.. list-table::
   :header-rows: 1

   * - Seed
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - none
     - 26 (0)
     - 26 (0)
     - 19 (1)
     - 19 (1)
   * - 1
     - 26 (1)
     - 26 (1)
     - 18 (2)
     - 18 (2)
   * - 2
     - 27 (1)
     - 27 (1)
     - 19 (2)
     - 19 (2)
   * - 3
     - 27 (1)
     - 28 (1)
     - 20 (0)
     - 20 (0)
   * - 4
     - 29 (0)
     - 29 (0)
     - 20 (0)
     - 20 (0)
   * - 5
     - 26 (1)
     - 27 (1)
     - 18 (0)
     - 19 (0)
   * - 6
     - 28 (2)
     - 28 (2)
     - 19 (0)
     - 19 (0)
   * - 7
     - 28 (0)
     - 28 (0)
     - 17 (1)
     - 19 (1)
   * - 8
     - 28 (1)
     - 29 (1)
     - 19 (1)
     - 19 (1)
   * - seeds 1 to 8
     - 219 of 240
     - 222 of 240
     - 150 of 160
     - 153 of 160

Every draw met both bars before and after. The six survivors of the seeded draws that the merged bench catches
are seed 3's mutant 14 (the stepper's odd-site compare, caught by the odd ``X0`` stripes), seed 5's 31 (a tag
valid bit held, caught by the aliasing stripes) and 100 (bit 7 of the input's row, caught by the 2,200-row
stripe), seed 7's 90 (``mesh_full`` cleared every ring cycle, caught by the back-to-back commit) and 96
(``rgb_valid`` following the FIFO alone, caught by the last-beat stall), and seed 8's 31 (bit 10 of the row
window, caught by the 2,200-row stripe). Sign-off's own analysis left every survivor below undecided; none was
proved equivalent by it. The 25 survivors of the after-runs, by class:

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Class
     - Survivors (seed, number)
     - Reason
   * - no port effect (argued, not proved)
     - 1: 14, 19, 27, 106; 2: 3, 104; 3: 5, 7; 4: 4; 5: 101; 6: 6, 29, 98; 7: 14, 93
     - a row-store read that no stage loads, a stage or clock-gate enable held open whose extra loads nothing
       reads, a repeated mesh write of the same word, a reset term that a legal four-cycle reset covers, the
       stripe-start answer seen one cycle early with the same held set, a fetch that stops at its column count
       anyway, and a victim candidate that always has four candidates ahead of it (2: 104, equivalent)
   * - timing only, observable and not caught
     - 1: 30, 92; 2: 4, 27; 5: 10; 7: 6; 8: 33
     - the victim order, a claim never raised, a false bank conflict, the stripe-start copy one cycle late and
       the mesh fetch buffer released a slot early change only when beats move; neither specification fixes
       cycle timing beyond the workload's sustained figure, so no check that follows them catches these
   * - observable, not caught (misses)
     - 5: 24; 8: 92
     - a ring reset alone that drops a committed mesh word and the ``HOLD`` request as a joint reset would. A data
       effect needs a ring reset between a commit and the core's take of the word, a window of a few core
       cycles that no run tries
   * - not classified (miss)
     - 5: 26
     - ``a[3] | b[3]`` inverted in one inlined copy of the victim ranking's prefix adder; which copy was not
       traced, so whether it can change a victim is open

The arguments for the default draw's five survivors, and for each class above, are in the block specification
(section Mutant survivors).
