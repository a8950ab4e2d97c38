R3 and R4: sign-off of slack, electrical rules and crossings
============================================================

R3 is the layout of R2 with the ``scan_en`` fix, through the ECO stage. We ran
``signoff run signoff/ldc.toml --only slack,electrical,clocks`` and ``--only crossings`` on its final DEF
and GDS. Setup passed in both modes at every corner. Three faults remained.

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_demosaic.u_row_store_gate.u_icg/GCLK 0.6372 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst u_demosaic.u_row_store_gate.u_icg/GCLK 101.3 fF (at most 92.16)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_in_valid
   fail hold/shift/SS: -0.080461 ns (at least 0), u_config_sync.held_mesh_data[95]$_DFFE_PP_/QN to
        u_config_sync.mesh_write_data[95]$_DFFE_PP_/D; 206 of 24074 endpoints miss, by 5.638 ns in all

Causes and fixes:

* The row-store clock gate drives the two register files and nothing else. The tree hook took their
  clock pins off before the tree like those of the other SRAMs, found no register leaf for them and put
  them back on the gate's bare output, which then drove 101 fF. Now only SRAM pins on a net that also
  clocks registers are taken off, so the tree builder buffers the gate's own branch.
* Timing repair had removed the buffer behind ``ring_in_valid``. The ECO stage now gives every port
  but the clocks a buffer of its own where its net reaches other cells.
* In shift mode the SDC timed the ring-to-core crossings as synchronous paths, and the core tree comes
  about 100 ps after the ring tree. No scan chain crosses the domains, and shift leaves those data pins
  unselected, so ``constraints/shift.sdc`` now bounds them as ``func.sdc`` does (``set_max_delay 1000
  -ignore_clock_latency`` and ``set_false_path -hold``).

The crossing list first named the plan's registers. ``--only crossings`` showed the real sources in
``crossings/crossings.tsv``, and the list now names each synchronizer's source and first stage, the three
held words with their targets, and the two reset synchronizers. All 8 items pass.

R4 is the full rerun from the tree with these fixes (``--only slack,electrical``):

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - R3
     - R4
   * - setup slack func SS (ps)
     - +69.0
     - +58.3
   * - hold slack func FF (ps)
     - +8.9
     - +7.9
   * - hold slack shift SS (ps)
     - -80.5
     - +17.3
   * - slew and capacitance items failing
     - 10
     - 0
   * - ports without a buffer
     - 1
     - 0

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 355 s
   PASS  slack        36 of 36 items passed, 357 s
   figures: period_ns=1 setup_slack_ns=0.058254 hold_slack_ns=0.00786

The worst setup path runs from ``u_sharpen.gain[20]`` to ``u_sharpen.p1_product_high[89]``, and the worst
hold path from ``u_input.write_data[5]`` to ``u_input.beat_data[96]`` at the fast corner. The ``clocks``
check of R3 did not finish before we stopped that run for the whole sign-off run.
