R7: the second review's RTL and the hold delay cells
====================================================

R7 is a whole sign-off run (``signoff run``, separate folder, no record) on the layout of commit 89d7850. That
commit carries the RTL changes of the second review (output range, refused shadow writes, the four-phase
``HOLD`` request, the fill-row assertion) and frees the platform's hold buffer cells HB1xp67 to HB4xp67, which
its bar on every xp cell had kept from hold repair. The flow ran from synthesis to the ECO in about five minutes
on 8 threads.

.. code-block:: text

   FAIL  crossings    6 of 8 items passed, 194 s
         fail unlisted/func: 1 crossings with no [[crossing]] entry: u_config_sync.hold_request (ring_clk)
         to u_config_sync.u_sync_hold.stage1 (clk).
   FAIL  record       14 of 17 items passed, 0 s
         fail bench_cycles: 76328, recorded as 83496 (within 1.67e+03)
         fail excepted_endpoints: 932, recorded as 872 (within 0.02)
         fail setup_slack_ns: 0.051231, recorded as 0.079073 (within 0.02)
   SIGNOFF FAIL ldc (not signed off): 27 passed; failed: crossings, record

The crossing is the new request register of the ``HOLD`` handshake, which replaced the old level register
under a new name; the sign-off configuration's synchronizer entry now names it (commit 6992dad), and
``--only crossings`` then passed, 8 of 8. The record check compares with ``runs/signoff.csv`` of R6, and the
changed design moved three of its figures, as expected. Every other check passed.

Hold repair after the clock tree placed 5,810 cells with the delay cells against 7,393 buffers without them,
on the same netlist (two runs to the clock tree, side by side). Later repairs after global routing and in the ECO
added about 2,000 more, and the RTL changes added about 750 cells in synthesis, so the routed block ends close
to where R6 was.

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - R7
   * - cells after synthesis
     - 43,724
     - 44,473
   * - hold cells in the routed block (named ``hold*``)
     - 8,389 buffers
     - 7,852, all of them delay cells
   * - placed cells, utilization
     - 55,001, 53.4%
     - 54,988, 53.2%
   * - setup slack, func SS (ps)
     - +79.1
     - +51.2
   * - hold slack, func SS / FF (ps)
     - +23.4 / +8.4
     - +25.3 / +8.5
   * - static IR drop, worst rail (estimate)
     - 1.57%
     - 1.55%
   * - power (mW), of it the SRAMs (estimate)
     - 58.4, 42.4
     - 57.8, 42.1
   * - sustained pixels a cycle (bench)
     - 1.973, stripes side by side
     - 1.937, overlapping stripes with output ranges

The worst setup path of R7 runs from the sharpening gain register into the product, in the sharpening unit,
which the RTL changes did not touch.
