eco-01: shorter hold delay cells on the metric store paths
==========================================================

The routed database (route stage, NUM_BINS = 3) missed setup in ``clk`` at
five endpoints after slow-corner extraction, everything else being met:

.. code-block:: text

   g_bin[2].u_bin/u_metric_store/word9[30]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.77    9.28   -0.51 (VIOLATED)
   g_bin[1].u_bin/u_metric_store/half_best_high[5]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.96    9.11   -0.15 (VIOLATED)
   g_bin[2].u_bin/u_metric_store/word9[31]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.77    8.91   -0.14 (VIOLATED)
   g_bin[1].u_bin/u_metric_store/half_best_high[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.96    9.07   -0.12 (VIOLATED)
   g_bin[2].u_bin/u_clock_gate/u_gate/GATE (sg13g2_slgcp_1)    6.97    7.00   -0.03 (VIOLATED)

Cause
-----

The four metric store paths carry hold delay cells that the hold repair of
the clock tree and route stages put in. The worst path, from
``half_best_low[6]`` to ``word9[30]``, has three ``sg13g2_dlygate4sd3_1``
cells worth 2.0 ns of its 7.3 ns, two of them right before the register:

.. code-block:: text

     1    0.01    0.07    0.65    8.44 v g_bin[2].u_bin/u_metric_store/hold13888/X (sg13g2_dlygate4sd3_1)
     1    0.00    0.10    0.17    8.61 v g_bin[2].u_bin/u_metric_store/_1240_/X (sg13g2_xor2_1)
     1    0.01    0.07    0.67    9.28 v g_bin[2].u_bin/u_metric_store/hold13889/X (sg13g2_dlygate4sd3_1)

These cells were sized for hold with a 0.1 ns margin on global-route
parasitics, and extraction shows hold through them with 0.3 to 0.8 ns to
spare. The clock gate path is different: ``g_bin[2].u_bin/_160_``, an
``sg13g2_nand2_1``, drives 0.22 pF to the gate with a 2.0 ns slew.

Fix
---

``make eco`` runs ``flow/scripts/eco.tcl`` on the routed database with the
extracted SPEF at both corners and the flow constraints. It swaps each delay
cell on a failing path for a shorter one and keeps the swap only if the worst
hold through the cell stays at or above 0.05 ns at slow and at fast. Ten
cells went from ``sg13g2_dlygate4sd3_1`` to ``sg13g2_dlygate4sd1_1``:

.. code-block:: text

   eco: g_bin\[2\].u_bin/u_metric_store/hold13889 sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd1_1, hold through it 0.282 ns
   eco: g_bin\[1\].u_bin/u_metric_store/hold13751 sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd1_1, hold through it 0.842 ns
   eco: round 2, 1 failing endpoints
   worst slack max -0.03

The others are ``hold13420``, ``hold13888`` and ``hold13603`` in bin 2, and
``hold13407``, ``hold13578``, ``hold13579``, ``hold13753`` and ``hold13754``
in bin 1. No cell was added or removed. The shorter cell is 0.48 um narrower
(3.84 um against 4.32 um), so each fits where it stood and legalization moved
nothing (0.0 um). The wires of the 20 nets on
their pins were destroyed and routed again through the incremental global
route and one detailed route:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 203.
   [INFO DRT-0199]   Number of violations = 198.
   [INFO DRT-0199]   Number of violations = 198.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   eco: 0 router violations

Results
-------

Slack in ns from the flow's own timing, slow-corner extraction read at both
corners. The ECO column of the five endpoints is timed in the ECO session on
the route stage's extraction (the swaps keep every pin, so each net keeps its
parasitics). The worst slacks after the ECO are from its own extraction.

.. list-table::
   :header-rows: 1

   * - Endpoint (setup, func, slow)
     - Route
     - ECO
   * - ``g_bin[2]`` ``word9[30]``
     - -0.51
     - met
   * - ``g_bin[1]`` ``half_best_high[5]``
     - -0.15
     - met
   * - ``g_bin[2]`` ``word9[31]``
     - -0.14
     - met
   * - ``g_bin[1]`` ``half_best_high[0]``
     - -0.12
     - met
   * - ``g_bin[2]`` clock gate ``GATE``
     - -0.03
     - -0.03

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, route
     - Setup, ECO
     - Hold, route
     - Hold, ECO
   * - func slow
     - -0.51
     - -0.03
     - 0.05
     - 0.05
   * - func fast
     - not reported
     - 2.75
     - 0.03
     - 0.02
   * - shift slow
     - 13.73
     - 13.73
     - -0.05 (``pclk``)
     - -0.04 (``pclk``)
   * - shift fast
     - not reported
     - 17.32
     - -0.02 (``pclk``)
     - -0.02 (``pclk``)

Open
----

The clock gate enable of bin 2 still misses by 0.03 ns. It has no delay
cell to shorten, and sizing ``g_bin[2].u_bin/_160_`` up is the next change.
``repair_timing`` could not be used on this database. Before
``global_route -start_incremental`` its first resize crashed in the global
router's callbacks (signal 11 in ``grt::GlobalRouter::addDirtyNet``), and after
it the resizer stopped on the global routes
(``[ERROR RSZ-0074] Failed to build tree from global routes for pin
'g_bin\[1\].u_bin/u_metric_store/_1570_/Y' ... found route to 2 pins,
expected 7``), also with freshly built global routes. Placement estimates
read before the SPEF stopped it with ``EST-0104`` (inconsistent parasitics
state).

The shift-mode hold misses on ``pclk`` came with the route stage and are
outside the flow constraints that the ECO checks hold against. The fast-corner
hold in func mode reads 0.024 ns against 0.03 ns before, on the new
extraction, which is below the 0.05 ns margin that the swaps were held to. Sign-off on the route stage's
database read func setup at -0.79 ns against the flow's -0.51 ns, so the
0.5 ns gained here may not close setup at sign-off. The GDS of the ECO
database (``make gds``), the views and the sign-off run on it were not run
here.
