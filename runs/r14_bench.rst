R14: bench of release 1.3.1
===========================

Release 1.3.1 keeps the RTL and layout of 1.3 and strengthens its bench against the bench review of release 1.3,
so that the 1.2 GHz restructuring of the logic that the bench sees least cannot pass every run while it is wrong.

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
