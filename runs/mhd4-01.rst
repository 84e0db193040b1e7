mhd4-01: first full pass of the four-bin block on release 1.1's clock recipe
===========================================================================

The four-bin block was built from its frozen outline with the flow exactly
as release 1.1 builds ``mhd``: synthesis, floorplan, scan, power grid,
placement, the clock tree, routing and the ECO (commit ea38725's flow, before
the four-bin clock settings). Placement held 50,747 cells and met setup with
0.80 ns in hand on ideal clocks. The tree stage put in 437 hold buffers and
left +0.51 ns of setup. The global route had no overflow after 11 extra
iterations, with 3.94 m of wire and Metal2 and Metal3 at 57% and 58%. The
detailed route converged, and the ECO ended at +0.787 ns of setup and
+0.024 ns (slow) and +0.030 ns (fast) of hold in mode func.

The stop tree kept 0.86 ns at the tree stage and 0.99 ns on the extraction to
the worst clock-gate or SRAM enable.

The tree missed two of its three targets:

.. code-block:: text

   clock tree of mhd4 at 7_eco, parasitics: extracted
   clk registers: 6986, arrival at slow 1.715 to 2.167 ns, mean 1.854 ns
   FAIL: clk register arrival spread at slow (ns) 0.449, target at most 0.300, margin -0.149
   FAIL: longest clk leaf net (um) 358, target at most 250, margin -108
   PASS: hold delay cells 1214, target at most 1600, margin 386

Between the 1st and 99th percentile the arrivals spread over 0.24 ns. The
spread comes from two tails:

- 22 registers of bin 3 arrive 0.19 ns after the 99th percentile. They sit on
  store 3's north edge, in bin 2's band, next to bin 3's clock gate, which
  the tree builder placed there too. Their leaves hang on a net driven from
  bin 3's band south of the store, at (981, 166) um, which reaches the
  leaves at y = 302 um across the store. Clocks were routed on Metal2 to
  Metal5, so that net detours round the store's end. The placement estimate
  read the same registers near the median.
- The earliest registers, in bin 1, lie 0.03 ns before the 1st percentile.
  Bin 1's branch as a whole arrives about 0.1 ns before the others on the
  extraction, which the placement estimate does not show.

The longest leaf, 358 um, drives three registers spread along one row. Its
parent already drives eight loads, so the leaf split of release 1.1 left it
alone; five other leaves over 250 um had the same cause or were halves that
were still too wide.

On the placement estimate at the tree stage the spread read 0.351 ns, on the
extraction 0.449 ns, and the registers at the two ends differed.

Fixes that followed (mhd4-02), each selected for the four-bin block only, so
that ``mhd``'s flow is unchanged:

- clocks may be routed up to TopMetal1, which crosses a store directly;
- wide leaves under a full parent get a driver for each half below their
  own driver, and the split repeats on halves that are still too wide;
- on the global routes, the registers more than 0.1 ns before the median
  leaf are delayed again.
