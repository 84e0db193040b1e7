signoff-07: make signoff of release 1.1, the clk tree inside the bands
======================================================================

``make signoff`` ran on a fresh clone of commit 89a069e with an empty
``build/`` folder, as one command, in 59 minutes at eight threads. The commit
builds the clk tree as the specification's Clock tree section describes: the
partial blockage is lifted while the tree is built (cts-06), each SRAM's clock
pins get an ``sg13g2_buf_8`` beside their gate, registers on tree nets and
wide leaves get drivers of their own, every leaf driver is sized for its load
and arrival, and early registers are delayed (cts-07). The RTL, the outline,
the pins, the constraints' budgets and the bench are those of release 1.0.

.. code-block:: text

   cts: 19 clk registers' nets split from tree nets
   cts: 30 wide clk leaves split
   cts: 517 of 736 clk leaf drivers resized toward the median late arrival of 2.079653 ns
   cts: 86 buffers delay early clk registers
   cts: 552 hold buffers
   route: 5 clock leaves mended
   eco: 0 router violations
   SIGNOFF FAIL mhd (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, record
   scan-sim: PASS (8 chains of 695 registers)
   xcheck: PASS
   clock report: PASS: clk register arrival spread at slow (ns) 0.250, target at most 0.250
   clock report: PASS: longest clk leaf net (um) 228, target at most 250
   clock report: PASS: hold delay cells 916, target at most 1200
   clock report: 3 of 3 targets met

``rebuilt`` failed because the committed views were release 1.0's; the views
of this run were committed next (commit 744eb9d), and ``signoff run
signoff/mhd.toml --release`` ran on the same build:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 407 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mhd: 32 passed; not applicable: frozen, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (signoff-06)
     - release 1.1 (signoff-07)
     - target of release 1.1
   * - clk register arrival spread at slow (sign-off's clock skew)
     - 0.538 ns
     - 0.2499 ns
     - at most 0.25 ns
   * - longest clk leaf net, routed
     - 851 um
     - 228 um
     - at most 250 um
   * - hold delay cells in the final netlist
     - 2,459
     - 916
     - at most 1,200
   * - clock power, typical, workload
     - 28.0 mW
     - 18.9 mW
     - at most 20 mW
   * - power, typical, workload
     - 90.0 mW
     - 79.7 mW
     - at most 82 mW
   * - worst setup, func slow / typical / fast
     - +0.103 / +1.93 / +2.48 ns
     - +0.754 / +2.43 / +2.92 ns
     - no worse
   * - worst hold, slow / typical / fast, both modes
     - +0.012 / +0.037 / +0.030 ns
     - +0.026 / +0.021 / +0.022 ns
     - no worse than +0.012 ns
   * - setup, shift slow
     - +14.21 ns
     - +14.66 ns
     -
   * - clock slew at typical, mean insertion at slow, port skew
     - 92 ps, 2.08 ns, 0.28 ns
     - 113 ps, 1.71 ns, 0.16 ns
     -
   * - placed cells, standard-cell area, utilization
     - 42,487, 741,367 um2, 68.8%
     - 41,044, 701,922 um2, 66.3%
     -
   * - static drop
     - 0.17%
     - 0.09%
     -

The hold delay cells are those of the clock report (every ``sg13g2_dlygate``
cell but the pclk delay at the port); release 1.0's figure is the report on
its build. The tree stage inserted 552 hold buffers (2,228 in release 1.0),
the global routes 77 and the ECO 35. Every worst hold slack is above release
1.0's worst (+0.012 ns), but at typical and fast it is lower than release
1.0's at the same corner. The spread meets its target with 0.1 ps in hand.

The GDS stage's density report of this build:

.. code-block:: text

   layer         die  lowest  highest  window rule  chip rule
   Activ       32.3%   32.0%    33.8%       25-65%     35-55%
   GatPoly     17.4%   16.8%    18.0%         none    min 15%
   Metal1      40.7%   39.9%    40.8%       25-75%     35-60%
   Metal2      28.6%   26.5%    28.7%       25-75%     35-60%
   Metal3      30.3%   28.0%    30.6%       25-75%     35-60%
   Metal4      41.8%   39.4%    41.8%       25-75%     35-60%
   Metal5      45.2%   36.5%    47.5%       25-75%     35-60%
   TopMetal1   35.1%   33.5%    36.0%         none     25-70%
   TopMetal2    0.0%    0.0%     0.0%         none     25-70%

The pictures of this build are committed: the routed clock trees
(``runs/mhd_clock.png``, against release 1.0's ``runs/mhd_clock_1.0.png``),
the routed layout (``runs/mhd_route.png``) and the placement by unit
(``runs/mhd_units.png``).

Not checked here: the chip's global density rules, which are judged at the
chip.
