signoff-09: make signoff of both blocks from a clean checkout of 9999c4d, and release 1.2
=========================================================================================

``make signoff`` ran from a clean checkout of commit 9999c4d with an empty
HOME and both blocks side by side at eight threads each, in 78 minutes
(4,671 s). It exits with status 2 because ``rebuilt`` failed on both
blocks: no view of this commit was committed before the run. Its views,
``mhd4``'s recorded figures (``runs/signoff.csv``) and its pictures were
then committed in c94beee, the checkout was brought to c94beee without
building again, and ``signoff run signoff/NAME.toml --release`` ran on each
configuration with an output folder of its own.

``mhd``, make signoff:

.. code-block:: text

   SIGNOFF FAIL mhd (not signed off): 31 passed; failed: rebuilt; not applicable: frozen, levels
   fail views/mhd.lef: differs from build/views/mhd.lef
   PASS  record       16 of 16 items passed
   clock report: 3 of 3 targets met

``rebuilt`` failed only on the LEF's header line, which names the commit
(9999c4d against 2aa2fb3). The synthesized netlist, the placed, clock-tree
and routed databases and the ECO DEF are byte-identical to release 1.1's
(signoff-07, ``cmp``), so every figure is release 1.1's.

``mhd4``, make signoff:

.. code-block:: text

   SIGNOFF FAIL mhd4 (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, record
   scan-sim: PASS
   xcheck: PASS
   clock report: PASS: clk register arrival spread at slow (ns) 0.267, target at most 0.300, margin 0.033
   clock report: PASS: longest clk leaf net (um) 180, target at most 250, margin 70
   clock report: PASS: hold delay cells 1158, target at most 1600, margin 442

Release, after the views were committed:

.. code-block:: text

   SIGNOFF PASS mhd: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS mhd4: 32 passed; not applicable: frozen, levels

``mhd4``'s figures equal trial mhd4-03 E5's: setup +0.663 ns at slow
(+2.465 typical, +2.860 fast), hold +0.241, +0.137 and +0.054 ns at slow,
typical and fast in both modes, shift setup +14.22 ns, 101.27 mW and
21.83 mW of clock power at typical on the workload, 0.164% (1.96 mV) of
drop, clock slew 109 ps, mean clk register arrival 1.846 ns at slow, 53,845
placed cells from 47,261 synthesized, 66.1% utilization, 512 cycles per
burst, 100% of lines and 99.7% of branches, mutants 26 of 30 and 19 of 20.
The global routes had no overflow. Layer densities of the filled GDS, die
and lowest 800 um window: Activ 32.4/31.7%, Metal2 27.9/25.9%, Metal3
29.7/27.4%, TopMetal1 34.1/30.5%, TopMetal2 0%.
