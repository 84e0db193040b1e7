mhd4-02: the four-bin clock tree, judged on the global routes and the extraction
================================================================================

mhd4-01 missed the spread and leaf targets for two reasons: a leaf split
that skipped leaves under full parents, and 22 registers of bin 3 on store
3's north edge whose leaves hang on a net from bin 3's band south of the
store. Each trial below started from the placed database of mhd4-01 and
ran the tree, routing and the ECO; the clock report
(``flow/scripts/clock_report.tcl``) read the extraction.

- A: wide leaves under a full parent get a driver for each half below their
  own driver, and the split repeats up to three times; on the global routes
  the registers over 0.1 ns before the median leaf are delayed again; clocks
  may be routed on Metal2 to TopMetal1.
- C: as A, with clocks on Metal4 to TopMetal1.
- D: as C, with the late leaves re-hung on the global routes: each leaf over
  0.1 ns after the median leaf is taken up its tree to the first buffer on
  its own side of every store, and hangs below that buffer's net through a
  chain of ``sg13g2_buf_16``, one for each level passed over.

The global router took TopMetal1 for only four clock nets in A, and the
net that feeds the 22 registers still went round the east end of store 3
(1,538 um of wire against 1,444 um in mhd4-01). A global route of A's tree
with clocks on Metal4 to TopMetal1 (C) read the spread at 0.326 ns against
0.624 ns with Metal2 to TopMetal1, and the median arrival at 1.875 against
2.197 ns: Metal4 has a quarter of Metal2's resistance per micron, and on
Metal2 and Metal3 the global routes read every clock net as slower than it
routes.

.. list-table::
   :header-rows: 1

   * - Figure (slow, extracted)
     - mhd4-01
     - A
     - C
     - D
   * - clk register arrival spread (ns)
     - 0.449
     - 0.490 (6_final)
     - 0.363
     - see below
   * - 1st to 99th percentile (ns)
     - 1.739 to 1.977
     - 1.754 to 1.995
     - 1.747 to 1.974
     -
   * - the 22 registers north of store 3 (ns)
     - 2.16
     - 2.20 to 2.22
     - 2.07 to 2.08
     -
   * - longest clk leaf net, routed (um)
     - 358
     - 182
     - 187
     -
   * - hold delay cells
     - 1,214
     - 1,052 (6_final)
     - 1,144
     -

In A the global routes put bin 1 early by 0.1 ns on Metal2 and Metal3
parasitics, and the step that delays early registers took 110 of them, which
the extraction then read as on time or late. With clocks on Metal4 and up
(C) that step took 28.
