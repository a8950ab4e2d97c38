R12: OUTPUT_RANGE_ERROR in metal on the spares of 1.1, release 1.2
===================================================================

Software asked for ``STATUS`` bit 5, ``OUTPUT_RANGE_ERROR``, after release 1.1 (interface specification,
sections Registers, Output range and Where requests meet). The base layers of 1.1 are taken as fixed, so the bit
is made in metal on the 1.1 spares (block specification, section Change record). The RTL, tests and flow of 1.1
stay in the repository; the change to RTL, model, vectors and bench is ``eco/output_range_error.patch``.

R12 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit cc7f831 with an empty build folder: 50
minutes on 8 threads. It rebuilt 1.1, checked its digests, made the metal ECO, then ran sign-off with
``signoff/ldc_eco.toml``, the project scripts, the view comparison and the ECO reports.

.. code-block:: text

   e3be0bd4dcc362503bc989d127f21d95706eb54672346a2a3b3f03f3aa39dc87  ldc_final.def
   2104ad2870bc9896ad92538d947ab67534b7f55662121b54a49b255fd495cf5c  ldc_final.gds
   the rebuild gives the release's digests
   SIGNOFF PASS ldc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains of 519 to 755 flops, 3461 bits checked in 955 shift cycles; ldc.v, 1 s
   RESET X PASS: control outputs known in 400 core and 100 ring cycles after the release; rtl, 0 s
   RESET X PASS: control outputs known in 400 core and 100 ring cycles after the release; ldc.v, 1 s
   SLVT SHARE PASS: 1198 of 50856 standard cells are SLVT (2.36%), limit 28%; ...
   M7 RESERVATION PASS: no shape on or within spacing of 1127 reserved tracks, 19136 M7 shapes in ... and 1127 in ...
   PIN ORDER PASS: 281 pins on the sides of the pin order, in order on N, S, E and W; ldc_final.def, 36 s
   SCAN ENABLE PASS: worst setup slack +6399.5 ps at u_ring_node.ring_out_data[21]$_DFFE_PP_/SE, 11942 of 11942
     enable pins timed (11835 scan flops with 1 used spare flops, 107 clock gates; 112 unused spare flops left out)
   HANDOFF SDC PASS: 4 files (...) read against the hand-off netlist, 8 clocks, 1116 port delays, 26 exceptions
   EDGE PASS: every shape of the GDS (42 layers) and of the abstract (12 layers) lies inside the outline
   SPARE CELLS PASS: 113 groups, 1017 spares of 8 types (2.00% of 50856 placed cells), 96 used, farthest cell
     34.72 um from its nearest unused OAI21x1_ASAP7_75t_L spare (_059381_), limit 35 um
   PASS every scan flop is in a chain (0 are not; 1 used spare flops, 1 of them on chains; 112 unused spare flops
     stay out)
   FLOORPLAN CHECK PASSED

``frozen`` ran and passed, 12 of 12 items, against the 1.1 final DEF: ports, pins, pin order, outline,
placement, base layers, the clock tree (one change allowed, ``spare_g106_flop``, which moved from
``clkbuf_leaf_117_clk`` to ``clkbuf_leaf_13_ring_clk``) and the layers M8, M9, V7 and V8. ``equiv`` proved the
patched netlist equal to the new RTL's synthesis, ``rtl`` compared it with the new RTL (448 of 36,603 points rest on
random runs, in the demosaic's chroma estimate), and ``gatesim`` passed every run, the new
``range_error`` cases among them, on both netlists from four starts.

ECO figures
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - ``frozen``, and the ECO's own count (134,982 instances before and after)
   * - nets rerouted
     - 177: 173 whose pins changed (96 new nets, 77 that gained or lost a pin) and 4 that the router moved
       (``_014640_``, ``_017359_``, ``clknet_leaf_0__012638_``, ``net635``)
     - ``frozen``; ``make eco-reports-1.2``
   * - spares used
     - 96 of 1,017 in 28 of 113 groups: AOI21x1 25, INVx2 22, NAND2x2 18, OAI21x1 18, XOR2x2 8, NOR2x2 4,
       SDFHx1 1, BUFx4 0
     - ``eco/choose_spares.py``, spare report
   * - masks changed
     - 12: V1 to V6 and M2 to M7
     - ``make eco-reports-1.2`` (GDS against GDS)
   * - masks unchanged
     - every base layer, V0, M1, V7, M8, V8, M9 and the pin and label layers
     - the same
   * - run time
     - metal ECO session 11 s (2.3 s of it detailed routing); patch to final GDS 1 min 56 s; the whole
       ``make release-1.2`` from an empty build folder 6 min 18 s
     - file times of R12; the second clean build

The patch's 95 logic cells serve: 61 the output range compare, 26 the frame decode, 4 the register's next state
and 4 the read path of bit 5 alone. The cone that synthesis of the new RTL gives for ``u_ring_node.sticky[5]``
has 53 cells of the whole library and 45 sources; mapped onto the five logic types of a spare group, with the
read path, it takes 95.

Each type's reach after the ECO, over unused spares, with used spares counted as cells:

.. code-block:: text

   master               unused  um     farthest cell
   AOI21x1_ASAP7_75t_L  88      34.70  u_patch_file.bank_carry\[4\]$_DFF_P_
   BUFx4_ASAP7_75t_L    113     30.11  load_slew2838
   INVx2_ASAP7_75t_L    204     32.64  _073297_
   NAND2x2_ASAP7_75t_L  95      32.75  _052005_
   NOR2x2_ASAP7_75t_L   109     30.56  hold3351
   OAI21x1_ASAP7_75t_L  95      34.72  _059381_
   SDFHx1_ASAP7_75t_L   112     30.13  hold3537
   XOR2x2_ASAP7_75t_L   105     30.35  hold3518

The AOI21 and OAI21 types now reach to within 0.3 um of the 35 um limit near the ring node: the next change of
that size in the control logic will have to use spares from farther away or miss the plan's reach.

``runs/r12_spares_used.tsv`` lists each used spare with its group, place and function in the patch.

Scan records
------------

The final DEF carries no SCANCHAINS section, as in 1.1. The chain record beside the final database
(``scan_chains.tsv`` and ``scan_chains.txt``) is traced again in the patched netlist at the end of the ECO: chain
0 has 519 flops and 523 inversions, with ``spare_g106_flop`` at place 323. The scan shift simulation of the
project reads that record and the hand-off netlist, and passed (``16 chains of 519 to 755 flops``). It takes the
length and parity from the record: on a copy of the 1.1 hand-off netlist with a spare flop spliced into chain 0,
it passed with a record one flop longer and failed with the 1.1 record (``228 of the bits leaving the chains are
wrong``).

Clock leaf of the new flop
--------------------------

``spare_g106_flop`` sits between ``u_config_sync.held_shadow[102]`` and ``[108]`` of chain 0, which share the
leaf ``clknet_leaf_13_ring_clk``. From the ECO's own extraction (``make eco-reports-1.2``), every register on that
leaf, in both modes at SS and FF:

.. code-block:: text

   LEAF TIMING clknet_leaf_13_ring_clk func SS: 29 registers, worst setup 810.0 ps, worst hold 39.2 ps
   LEAF TIMING clknet_leaf_13_ring_clk func FF: 29 registers, worst setup 901.2 ps, worst hold 14.2 ps
   LEAF TIMING clknet_leaf_13_ring_clk shift SS: 29 registers, worst setup 810.0 ps, worst hold 39.2 ps
   LEAF TIMING clknet_leaf_13_ring_clk shift FF: 29 registers, worst setup 901.2 ps, worst hold 14.2 ps

The same report on the 1.1 layout gave 28 registers with 810.8 and 901.9 ps of setup and 39.4 and 14.5 ps of
hold. The leaf's arrival at SS rose by about 0.9 ps (148.8 to 149.7 ps at ``ring_out_data[11]``), and the new flop
arrives at 149.5 ps, among its neighbours (148.9 to 149.9 ps). The two new scan links hold by 17.2 ps into the
flop and 32.8 ps into ``held_shadow[108]`` in shift at FF (1.1: 17.7 ps on the old link). Sign-off times every
path at every corner on its own extraction, and its worst hold is 9.6 ps, elsewhere.

Release 1.1 against 1.2
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (R11)
     - 1.2 (R12)
   * - setup slack, func SS / TT / FF (ps)
     - +43.1 / +231.0 / +292.4
     - +43.1 / +228.1 / +290.8
   * - hold slack, func SS / TT / FF (ps)
     - +29.6 / +16.7 / +9.6
     - +29.6 / +16.5 / +9.6
   * - setup slack, shift SS (ps)
     - +814.3
     - +813.2
   * - clock latency, skew, port skew, worst clock slew (ps)
     - 248, 24, 13, 23.4
     - 248.8, 24.1, 12.9, 23.4
   * - placed cells, of them spares used
     - 50,856, none
     - 50,856, 96
   * - scan flops (scan enable report), timed endpoints
     - 11,834, 49,090
     - 11,835, 49,094
   * - synthesized cells (files.synth)
     - 44,473
     - 44,600 (the new RTL)
   * - wire length (um)
     - 363,740
     - 367,303
   * - power (mW), of it the clock tree (estimate)
     - 58.0, 3.73
     - 58.0, 3.73
   * - static IR drop, worst rail (estimate)
     - 1.56%
     - 1.56% (10.9 mV)
   * - scan enable, worst setup slack at SS (ps)
     - +6403.2
     - +6399.5
   * - chain 0: flops, inversions
     - 518, 522 (even)
     - 519, 523 (odd)
   * - DRC in 66 of 330 windows
     - no marker beyond the stock classes (45,370 stock markers)
     - no marker beyond the stock classes (45,444 stock markers)

The ECO's wires add 3,563 um (1%). The spare flop left the core tree, so the core clock's figures did not move
beyond rounding.

Fails on the old design
-----------------------

The new ``range_error`` cases were run once on the old design and failed, as they must:

* On the 1.1 RTL (the copy with the 1.1 ring node), ``+test=widths +range_error`` gave ``BENCH FAIL: 10 errors
  in widths``, the first ``STATUS after arming 24 + 9 pairs of 32: register 0x01 reads 00000000, expected
  00000020``.
* In gate simulation of the 1.1 synthesized and routed netlists (sign-off's ``gatesim`` with the new bench on a
  rebuild of 1.1 whose digests matched R11's), both failed from all four starts with the same ten errors.
* Five broken copies of the new ring node, one per rule, each failed the run.

The project checks that count spares were each seen to fail a new broken copy once more: the spare report with
the XOR2 spares of the west third used (``types with a cell beyond 35 um of their nearest unused spare: 1 of 8``),
the floorplan check with an unused spare flop spliced into chain 0 (``unused spare spare_g105_flop is in a
chain``), and the scan enable report with a used spare flop whose SE is still tied (``untimed:
spare_g105_flop/SE``); the same checks passed a copy with a used spare flop spliced in properly.

After R12 every self-test of the project scripts was run on the 1.2 layout
(``make -f scripts/signoff.mk ... selftests``, with the 1.2 chain record and RTL). Fifteen failed their broken
copies as they must. Two failed where they must pass: the sound copies of the floorplan and scan enable
self-tests, with one more used spare flop spliced into chain 0, passed both checks, but the self-tests expected
the text ``1 used spare flops`` and the 1.2 copy holds two. The patterns now accept any count of one or more, and
both self-tests then passed on the 1.2 layout; their broken copies still fail.

All-layer spin of the new RTL
-----------------------------

``make spin-1.2`` ran the whole flow on the patched RTL through global route, the start of the next all-layer
spin (not a release). At global route, on the flow's own estimate, against 1.1 at the same stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - new RTL
   * - setup WNS, TNS (ps)
     - +27.9, 0
     - +25.4, 0
   * - hold WNS (ps)
     - +10.1
     - +10.2
   * - standard cells with taps, cell area (um2)
     - 55,691, 8,816.5
     - 56,122, 8,840.0
   * - global route overflow
     - 1
     - 1

Digests and second build
------------------------

``runs/r12_digests.txt`` holds the SHA-256 of the 1.2 DEF and GDS (``make digests-1.2``):

.. code-block:: text

   34487d8ae2afb9c24833fcfba190ca22a17c2cf3e4b172e67b312bc024afe0bd  ldc_final.def
   00033815ef96487a469866b670c40903855c01dac8f5621e3f23ab8cc0190c61  ldc_final.gds

A second fresh clone of cc7f831, built with ``make release-1.2`` on 8 threads, gave the same two digests, and the
first ECO run in the working tree wrote the same DEF.

Release run
-----------

``signoff run signoff/ldc_eco.toml --release -j 8 --out build/signoff/ldc_eco_release`` on the same layout, in
the same clone after R12, in a folder of its own:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 314 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ldc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 26 minutes on 8 threads and ran every check of the plain run. ``record`` compared 17 figures with the
``ldc_eco`` rows that R12 had just written to ``runs/signoff.csv``. report.json has ``release`` true and nothing
unrun, and no row stands in ``signoff/pending``. Between R12 and the release run the clone took two later commits,
which change only the picture script and make targets; the layout and every file that sign-off reads are those
of cc7f831.

Hand-off files of R12 (``make handoff-1.2``, ``build/flow-1.2/handoff/``), rebuilt from the patched layout:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``ldc.gds``
     - 82,558,618
   * - ``ldc.lef``
     - 99,601
   * - ``ldc.v``
     - 7,065,567
   * - ``ldc.spef``
     - 65,203,807
   * - ``ldc_ss.lib``
     - 728,632
   * - ``ldc_ff.lib``
     - 721,784
   * - ``ldc_func_ss.sdc``
     - 84,608
   * - ``ldc_func_ff.sdc``
     - 84,533
   * - ``ldc_shift_ss.sdc``
     - 84,767
   * - ``ldc_shift_ff.sdc``
     - 84,699
   * - ``ldc_pin_order.txt``
     - 12,181
   * - ``ldc_m7_blockage.txt``
     - 40,624
   * - ``ldc_spares.rpt``
     - 23,901

What was not checked
--------------------

* The DRC check runs on 66 of the die's 330 windows, the command's default. Six more draws on the R12 layout
  (``--only drc --seed 2`` to ``7``) each passed with no marker beyond the stock classes (44,138 to 45,825 stock
  markers). Read from the window clips that the runs leave (each clip's V1 extent, on a grid of 22 x 15
  windows inferred from it), the seven draws cover 173 of the 330 windows, and the wires of the 173 nets that the
  ECO touched lie in 67 windows, of which R12's own draw covered 21 and the seven draws together 48. The other
  19 windows of ECO wiring were not seen by the deck; the router reported 0 violations on the whole layout.
* The leaf report uses the flow's extraction and OpenSTA, not sign-off's; sign-off's own timing of every path
  passed.
* The read path of bit 5 in ``eco/patch.sv`` is written from the new RTL, not cut out of its synthesis, since its
  cone in the new netlist is the whole read multiplexer of bit 5. The equivalence checks prove the result.
* No spare buffer or inverter pair was needed, so their use for hold or slew repair is untried.
