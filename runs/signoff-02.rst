signoff-02: whole sign-off run on the ECO database
==================================================

``signoff run signoff/mhd.toml -j 12 --record`` on the eco-01 database and
GDS, with the shift constraints' new hold exception between clk and pclk. It
wrote ``runs/signoff.csv``. A second run of the timing checks alone
(``--only slack,constrained,sdc,exceptions,clocks``) followed once
``scan_in[0]`` counted from pclk in shift, since the whole run had found that
port's hold cut by the exception.

.. code-block:: text

   signoff 1.6d: mhd (block, ihp-sg13g2); logs in /var/cache/mhd-build/signoff/full
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 17 s
   PASS  bench        16 of 16 items passed, 21 s
   PASS  placement    3 of 3 items passed, 22 s
   PASS  antenna      1 of 1 items passed, 37 s
   PASS  crossings    6 of 6 items passed, 45 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 47 s
   PASS  parasitics   3 of 3 items passed, 71 s
   PASS  corners      12 of 12 items passed, 73 s
   OPEN  electrical   11 of 19 items passed, 73 s
           fail slew/func/slow_1p08V_125C: 17 pins over; worst u_bist/_0843_/A2 2.861 ns (at most 2.507), u_bist/_0841_/Y 2.856 ns (at most 2.507) [open: 17 BIST broadcast nets over 300 fF after extraction (worst place12073/X 432.5 fF) and 18 pins over their slew limit at slow (worst 2.86 ns of 2.51
           fail capacitance/func/slow_1p08V_125C: 17 pins over; worst place12073/X 432.5 fF (at most 300), place12077/X 385.9 fF (at most 300) [open: 17 BIST broadcast nets over 300 fF after extraction (worst place12073/X 432.5 fF) and 18 pins over their slew limit at slow (worst 2.86 ns of 2.51); n
           fail capacitance/func/typ_1p20V_25C: 6 pins over; worst place12073/X 387.1 fF (at most 300), place12077/X 345.5 fF (at most 300) [open: 17 BIST broadcast nets over 300 fF after extraction (worst place12073/X 432.5 fF) and 18 pins over their slew limit at slow (worst 2.86 ns of 2.51); no r
           fail capacitance/func/fast_1p32V_m40C: 2 pins over; worst place12073/X 341.7 fF (at most 300), place12077/X 305.1 fF (at most 300) [open: 17 BIST broadcast nets over 300 fF after extraction (worst place12073/X 432.5 fF) and 18 pins over their slew limit at slow (worst 2.86 ns of 2.51); no
           fail slew/shift/slow_1p08V_125C: 17 pins over; worst u_bist/_0843_/A2 2.861 ns (at most 2.507), u_bist/_0841_/Y 2.856 ns (at most 2.507) [open: 17 BIST broadcast nets over 300 fF after extraction (worst place12073/X 432.5 fF) and 18 pins over their slew limit at slow (worst 2.86 ns of 2.5
           fail capacitance/shift/slow_1p08V_125C: 17 pins over; worst place12073/X 432.5 fF (at most 300), place12077/X 385.9 fF (at most 300) [open: 17 BIST broadcast nets over 300 fF after extraction (worst place12073/X 432.5 fF) and 18 pins over their slew limit at slow (worst 2.86 ns of 2.51); 
           fail capacitance/shift/typ_1p20V_25C: 6 pins over; worst place12073/X 387.1 fF (at most 300), place12077/X 345.5 fF (at most 300) [open: 17 BIST broadcast nets over 300 fF after extraction (worst place12073/X 432.5 fF) and 18 pins over their slew limit at slow (worst 2.86 ns of 2.51); no 
           fail capacitance/shift/fast_1p32V_m40C: 2 pins over; worst place12073/X 341.7 fF (at most 300), place12077/X 305.1 fF (at most 300) [open: 17 BIST broadcast nets over 300 fF after extraction (worst place12073/X 432.5 fF) and 18 pins over their slew limit at slow (worst 2.86 ns of 2.51); n
   FAIL  slack        38 of 40 items passed, 74 s
           fail setup/func/slow_1p08V_125C: -0.5213 ns (at least 0), u_output/stop$_DFF_PN0_/Q to g_bin[2].u_bin/u_clock_gate/u_gate/GATE; 3 of 11892 endpoints miss, by 0.6074 ns in all [open: -0.79 ns on 7 of 11,892 endpoints (2.40 ns in all), the forward-store write path of bins 1 and 2 (best-metr
   PASS  macros       11 of 11 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 101 s
   FAIL  constrained  18 of 19 items passed, 131 s
           fail port_hold: 1 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): scan_in[0]
   OPEN  clocks       14 of 16 items passed, 131 s
           fail slew/func/typ_1p20V_25C: 335.08 ps (at most 150), g_bin[1].u_bin/u_llr/cost1_12[0][13]$_DFF_P_/CLK; 2 of 5561 pins over [open: 335 ps at typical (limit 150) on 2 clock pins of bin 1's LLR registers, one long leaf]
           fail slew/shift/typ_1p20V_25C: 335.08 ps (at most 150), g_bin[1].u_bin/u_llr/cost1_12[0][13]$_DFF_P_/CLK; 2 of 5561 pins over [open: 335 ps at typical (limit 150) on 2 clock pins of bin 1's LLR registers, one long leaf]
   PASS  exceptions   3 of 3 items passed, 132 s
   PASS  sdc          21 of 21 items passed, 132 s
   PASS  gatesim      24 of 24 items passed, 139 s
   PASS  power        4 of 4 items passed, 174 s
   PASS  routing      6 of 6 items passed, 186 s
   PASS  mutants      2 of 2 items passed, 204 s
   PASS  rtl          6 of 6 items passed, 211 s
   PASS  ir           2 of 2 items passed, 260 s
   PASS  lvs          11 of 11 items passed, 311 s
   PASS  drc          3 of 3 items passed, 978 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       2 of 2 items passed, 37 s
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mhd (not signed off): 26 passed; failed: slack, constrained, record; open: clocks, electrical; not applicable: frozen, rebuilt, levels

The timing-only run then gave:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 97 s
   PASS  exceptions   3 of 3 items passed, 97 s
   PASS  sdc          21 of 21 items passed, 97 s
   FAIL  slack        38 of 40 items passed, 46 s
           fail setup/func/slow_1p08V_125C: -0.5213 ns (at least 0), u_output/stop$_DFF_PN0_/Q to g_bin[2].u_bin/u_clock_gate/u_gate/GATE; 3 of 11892 endpoints miss, by 0.6074 ns in all

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-01 (route-03)
     - signoff-02 (eco-01)
   * - setup, func slow (ns)
     - -0.795 (7 endpoints)
     - -0.521 (3 endpoints)
   * - setup, func typical / fast (ns)
     - 2.329 / 2.756
     - 2.330 / 2.756
   * - hold, func slow / fast (ns)
     - 0.084 / 0.013
     - 0.084 / 0.010
   * - hold, shift slow / fast (ns)
     - -0.024 / -0.032
     - 0.084 / 0.010
   * - setup, shift slow (ns)
     - 13.38
     - 13.38
   * - clock skew, latency, port skew (ns)
     - 0.53, 2.37, 0.215
     - 0.53, 2.37, 0.217
   * - power, static drop
     - 89.5 mW, 0.17%
     - 89.5 mW, 0.17%
   * - DRC, LVS, router markers, antennas
     - clean
     - clean

The remaining setup miss is the stop tree. The enable of a bin's clock gate
is timed against the gate's own clock, which sits at the root of the bin's
branch and arrives about 1.5 ns before the clock of the stop register at the
east port. The plan's budget (about 2.7 ns needed of 5.7 available) counted
the full period. The electrical misses are BIST broadcast nets that were
buffered on placement estimates and are long once routed, and the clock slew
miss is one long leaf in bin 1.
