R10: scan enable timed, hand-off views for the top, release 1.0
===============================================================

Sign-off held ``scan_en`` at 0 in ``func`` and at 1 in ``shift``, and the layout run dropped its setup with a false
path, so nothing timed the enable's buffer tree. The layout run now times the enable to the shift-mode requirement
(2 ns of input delay, 10 ns from the port) and ``make signoff-scripts`` reports its worst setup slack at the slow
corner on the final layout, with the shift constraints and ``scan_en`` free. On the R9 layout, rebuilt on this
machine from commit b58b867 (the same 49,627 cells and 792 SLVT cells as R9), the report gave +6594.1 ps.

.. code-block:: text

   SCAN ENABLE PASS: worst setup slack +6205.3 ps at u_patch_file.request_column[6]$_DFF_P_/SE,
     11941 of 11941 enable pins timed (11834 scan flops, 107 clock gates)
   SCAN ENABLE FAIL: worst setup slack -1694.7 ps at u_patch_file.request_column[6]$_DFF_P_/SE, ...
     (self-test: a copy of the shift constraints with the bound cut to 2.1 ns)

The enable reaches its pins through a chain of about twenty buffers with fanouts of 33 to 66, 1.7 ns long, which the
repair tools built for slew and capacitance; it leaves more than 6 ns.

The same commit series added the ``victim_in_flight`` case to the ``conflicts`` run, the standalone hand-off SDCs,
their read check, the comparison of the timing views with flat timing, timing views written with ``scan_en`` held,
and the die-area goal of the frozen outline in the locked limits. R10 is ``make signoff SIGNOFF_ARGS=--record`` in a
fresh clone of commit 5694d78 with an empty build folder: 49 minutes on 8 threads from synthesis to the hand-off
views, sign-off, the project scripts and the view comparison. The layout equals the trial layout built from the
working tree before the run, byte for byte in DEF.

.. code-block:: text

   SIGNOFF PASS ldc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains of 518 to 755 flops, 3462 bits checked in 955 shift cycles; ldc.v, 3 s
   RESET X PASS: control outputs known in 400 core and 100 ring cycles after the release; rtl, 0 s
   RESET X PASS: control outputs known in 400 core and 100 ring cycles after the release; ldc.v, 1 s
   SLVT SHARE PASS: 531 of 49532 standard cells are SLVT (1.07%), limit 28%; 7 macros, 4886 taps and 80314 fill ...
   M7 RESERVATION PASS: no shape on or within spacing of 1127 reserved tracks, 19784 M7 shapes in ... and 1127 in ...
   PIN ORDER PASS: 281 pins on the sides of the pin order, in order on N, S, E and W; ldc_final.def, 45 s
   SCAN ENABLE PASS: worst setup slack +6205.3 ps at u_patch_file.request_column[6]$_DFF_P_/SE, ...
   HANDOFF SDC PASS: 4 files (ldc_func_ss.sdc, ldc_func_ff.sdc, ldc_shift_ss.sdc, ldc_shift_ff.sdc) read against
     the hand-off netlist, 8 clocks, 1116 port delays, 26 exceptions

Every self-test of the project scripts (``make -f scripts/signoff.mk selftests``) then failed its broken copy on
the R10 layout, as it must: ten of ten, among them the scan enable report above and the hand-off SDC read on a
copy with ``raw_valid`` renamed.

The die-area goal (31,181 to 31,183 um2) passed at 31,181.8 um2. The ``conflicts`` run printed
``COVER victim_in_flight 55`` at its end (27 after the case's first stripe), and every other run 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - R9
     - R10
   * - scan enable, worst setup slack at SS (ps)
     - +6594.1 (rebuilt R9 layout, not timed in the layout run)
     - +6205.3
   * - setup slack, func SS / TT / FF (ps)
     - +60.4 / +268.8 / +315.6
     - +38.1 / +261.8 / +316.2
   * - hold slack, func SS / TT / FF (ps)
     - +30.0 / +16.9 / +8.4
     - +27.5 / +16.4 / +9.5
   * - setup slack, shift SS (ps)
     - +809.6
     - +805.0
   * - clock latency, skew, port skew, worst clock slew (ps)
     - 228, 27, 12, 24.0
     - 241, 32, 11, 23.2
   * - placed cells, of them hold cells, utilization
     - 49,627, 2,425, 52.2%
     - 49,532, 2,344, 52.1%
   * - SLVT cells
     - 792
     - 531
   * - wire length (um)
     - 364,245
     - 363,048
   * - power (mW), of it the SRAMs (estimate)
     - 57.7, 42.1
     - 57.7, 42.1
   * - static IR drop, worst rail (estimate)
     - 1.55% (10.8 mV)
     - 1.55% (10.8 mV)

Setup at SS lost 22 ps against R9, more than the record's 2% of the period, so R10 renewed ``runs/signoff.csv``. The
worst path is still in the sharpening unit (``u_sharpen.weight_gain[5]`` to ``u_sharpen.p2_part_high[0][22]``
through a chain of eight full adders), and the layout differs from R9's only through the timed enable, which changed the
timing-driven placement and repair. No slack was traded for the scan change on purpose, and none is negative.

Views against flat timing
-------------------------

``make view-compare`` put a few arcs of each Liberty view beside flat timing of the final netlist with its SPEF at
the same corner (ps; ``derated`` applies 0.95 and 1.05 to the view's early and late delays):

.. code-block:: text

   SS                                            view  derated     flat difference
   ring_in_data[0] to ring_clk    setup          375.3    375.3    369.9      5.4
   clk to rgb_data[0]             delay, late    365.0    383.2    382.9      0.3
   clk to raw_ready               delay, late    484.8    509.0    508.8      0.2
   ring_clk to ring_out_data[0]   delay, early   258.3    245.4    245.8     -0.4
   clk insertion                  min            195.9    186.1    186.1      0.0
   clk insertion                  max            262.7    275.8    275.9     -0.1
   FF
   ring_in_data[0] to ring_clk    setup          199.6    199.6    196.9      2.7
   clk to raw_ready               delay, late    262.0    275.1    275.0      0.1
   clk insertion                  max            162.4    170.6    170.6     -0.0

Every other arc of the two tables (``raw_data[0]`` and ``rgb_ready`` setup and hold, ``rgb_valid``,
``ring_out_valid``, ``ring_clk`` insertion) differs by 0.5 ps or less. The views write delays without the derate and
setup and hold with it, so a top that applies the 5% derate to the block agrees with flat timing within 0.4 ps on
delays; the view's setup on the wide-fanout inputs is up to 5.4 ps pessimistic, which was not traced further.

Hand-off SDCs
-------------

Resolved from the reference pins at each corner, the budgets count from these arrivals (ps, from each file's
header): ``clk`` 243.9 at SS (early 225.8, late 261.9) and 140.3 at FF, ``ring_clk`` 138.7 and 84.1. On the
rebuilt R9 layout the func SS file gave the same slack as the source constraints on every port path sampled, to
0.01 ps. A copy with ``raw_valid`` renamed failed the read check (``STA-0366 port 'renamed_raw_valid' not found``).

Release run
-----------

``signoff run signoff/ldc.toml --release`` on the same layout, in the same clone after R10:

.. code-block:: text

   SIGNOFF PASS ldc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 33 minutes on 8 threads, ran every check that the plain run does, and passed ``record`` against the
figures that R10 had just written (report.json: ``release`` true, nothing open, nothing left unrun). No row stands
in ``signoff/pending``.

Hand-off files of R10 (``make handoff``, ``build/flow/handoff/``):

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``ldc.gds``
     - 82,463,726
   * - ``ldc.lef``
     - 99,670
   * - ``ldc.v``
     - 6,952,991
   * - ``ldc.spef``
     - 64,248,964
   * - ``ldc_ss.lib``
     - 727,021
   * - ``ldc_ff.lib``
     - 711,334
   * - ``ldc_func_ss.sdc``
     - 84,609
   * - ``ldc_func_ff.sdc``
     - 84,534
   * - ``ldc_shift_ss.sdc``
     - 84,777
   * - ``ldc_shift_ff.sdc``
     - 84,702
   * - ``ldc_pin_order.txt``
     - 12,181
   * - ``ldc_m7_blockage.txt``
     - 40,624

What was not checked
--------------------

* The DRC check ran the kit's deck on 66 of the die's 330 windows, the sign-off command's default. Four more
  draws (``--only drc --seed N`` for N = 2 to 5) on the same layout checked 66 windows each and found no marker
  beyond the stock classes (45,237 to 46,485 stock markers, so each draw took other windows). Their union was not
  counted, since the command's windows are not given by place, and some windows were surely left out.
* Power, the IR drop and every path through an SRAM rest on the kit's typical-only macro views and are estimates.
* The keep-away distances in the integration notes come from the layout and the kit's rules; no top-level DRC run
  has checked them.
