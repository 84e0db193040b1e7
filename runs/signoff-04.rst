signoff-04: the first make signoff from a clean checkout
========================================================

``make signoff`` ran on a fresh clone of commit 565a8d8 with an empty
``build/`` folder, as one command, in 59.5 minutes at eight threads: every
stage from synthesis to the filled GDS, the views with their integrator
checks, the pictures, the whole sign-off run with ``--record``, the
gate-level scan shift and the four-state simulation. The stitching stage
moved a first stage off the end of the pclk part of chain 0, and the crossings
check passed.

.. code-block:: text

   stitch: the pclk registers ended on a first stage, moved one place up
   eco: 33 endpoints under 0.03 ns of hold
   eco: 0 router violations
   views: 3 of 3 checks passed
   SIGNOFF FAIL mhd (not signed off): 27 passed; failed: drc, clocks, electrical, rebuilt; not applicable: frozen, levels, record
   scan-sim: PASS
   xcheck: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-04
   * - setup, func slow / typical / fast (ns)
     - +0.105 / +1.93 / +2.48
   * - hold, slow and fast, both modes (ns)
     - +0.014
   * - setup, shift slow (ns)
     - +14.22
   * - clock slew at typical
     - 273 ps on 8 clock pins of one leaf in bin 1 (limit 150)
   * - slew
     - ``A_BIST_WEN`` of the lower sample buffer, 0.73 ns against its own
       0.60 ns limit
   * - clk register arrival at slow
     - 1.90 to 2.43 ns, mean 2.08 ns
   * - placed cells, standard-cell area, power, static drop
     - 42,485, 741,329 um2, 90.0 mW, 0.17%
   * - DRC
     - clean but for the kit's global density rules (as fill-02)

The clock leaf is the one that route-05 mended on its global routes. This
time the global routes read it at 0.19 ns at slow, under the 0.22 ns target,
and the extraction at 0.33 ns. ``repair_design`` on the extraction left the
SRAM pin over its limit. The ECO stage now mends clock leaves and buffers
loads over their own Liberty limits on the extracted parasitics (commit
307d324); on a copy of this run's routed database that gave a worst clock-pin
slew of 0.118 ns at slow, and sign-off's slack, clocks and electrical checks
passed on it (setup +0.103 ns, hold +0.012 ns).

The committed views were written from a trial build, so ``rebuilt`` failed.
The scan shift ran on the routed netlist, before the ECO; it now runs on the
ECO netlist, whose hold cells sit on scan-data pins (commit c1501ba).
