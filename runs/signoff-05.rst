signoff-05: make signoff from a clean checkout, the run of record
=================================================================

``make signoff`` ran on a fresh clone of commit c1501ba with an empty
``build/`` folder, as one command, in 62 minutes at eight threads. The ECO
stage mended the clock leaf of bin 1 and buffered the SRAM BIST pin that
signoff-04 had left over their limits:

.. code-block:: text

   eco: 1 clock leaves mended, worst clock-pin slew at slow 0.117504
   eco: buffered u_sample_buffer/g_memory[1].u_sram/u_macro/A_BIST_WEN, slew 0.73 ns over its 0.60 ns limit
   eco: 0 router violations
   views: 3 of 3 checks passed
   SIGNOFF FAIL mhd (not signed off): 29 passed; failed: rebuilt; open: drc; not applicable: frozen, levels, record
   scan-sim: PASS
   xcheck: PASS

``rebuilt`` failed because the committed views were those of a trial build;
the views of this run were committed next (commit 2d6a623). The DRC items
open are the kit's global density rules, which stand in ``signoff/pending``
(runs fill-01 to fill-03). The scan shift ran through the eight chains of the
ECO netlist, and the four-state simulation found no unknown control output
after reset.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-04
     - signoff-05
   * - setup, func slow / typical / fast (ns)
     - +0.105 / +1.93 / +2.48
     - +0.103 / +1.93 / +2.48
   * - hold at slow / fast, both modes (ns)
     - +0.014 / +0.030
     - +0.012 / +0.030
   * - setup, shift slow (ns)
     - +14.22
     - +14.21
   * - worst clock-pin slew at typical (ps)
     - 273
     - 92
   * - slew, capacitance, fanout
     - 1 SRAM pin over
     - met
   * - clock skew, latency, port skew (ns)
     - 0.54, 2.41, 0.28
     - 0.54, 2.41, 0.28
   * - placed cells, standard-cell area, utilization
     - 42,485, 741,329 um2
     - 42,487, 741,367 um2, 68.8%
   * - power, static drop
     - 90.0 mW, 0.17%
     - 90.0 mW, 0.17% (2.0 mV)
   * - coverage, mutants
     - 100% lines, 99.7% branches; 96.7% and 90%
     - the same
   * - DRC, LVS, antennas, routing
     - clean but for the global density rules
     - clean but for the global density rules

The worst setup endpoint is still the stop path into bin 2's clock-gate
enable, and the worst hold endpoints sit at SRAM BIST inputs. Two weaknesses
remain that no check fails. The clk tree is built of long leaf nets that run
from buffer columns along the store column's edges across the bands (72 nets
over 400 um, the longest 1,330 um, on the clock-tree database of cts-05),
which spreads the register arrivals over 0.53 ns at slow. Hold at the worst
endpoints keeps only 0.012 ns at slow.

With the views committed, ``signoff run signoff/mhd.toml --release`` on the
same build passed 31 checks, ``rebuilt`` and ``record`` among them, and failed
only ``drc`` on the four pending density rules, since a release allows
nothing open:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   FAIL  drc          3 of 7 items passed, 493 s
   SIGNOFF FAIL mhd (not signed off): 31 passed; failed: drc; not applicable: frozen, levels
