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
  chain of ``sg13g2_buf_16``, one for each level passed over. The routing
  stage stopped with ``[ERROR EST-0104] inconsistent parasitics state`` at
  the next timing query inside the incremental global route, since the
  leaves were moved by database edits that the router's parasitics did not
  follow.
- E: as C, with the leaves whose parent lies across a store re-hung at the
  tree stage instead, by the same rule and at most four levels up. It took
  the four leaves of the 22 registers, below bin 3's level-1 net north of
  store 3 through three buffers. This is the flow of commit 2aa2fb3.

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
     - E
   * - clk register arrival spread (ns)
     - 0.449
     - 0.490 (before the ECO)
     - 0.363
     - 0.350 (before the ECO)
   * - 1st to 99th percentile (ns)
     - 1.739 to 1.977
     - 1.754 to 1.995
     - 1.747 to 1.974
     - 1.731 to 1.961
   * - the 22 registers north of store 3 (ns)
     - 2.16
     - 2.20 to 2.22
     - 2.07 to 2.08
     - within the 99th percentile
   * - longest clk leaf net, routed (um)
     - 358
     - 182
     - 187
     - 201
   * - hold delay cells
     - 1,214
     - 1,052 (before the ECO)
     - 1,144
     - 1,136 (before the ECO)
   * - setup, hold at slow after the ECO (ns, sign-off)
     - +0.787, +0.024 (flow)
     - not run
     - +0.703, +0.054
     - +0.694, +0.050
   * - ``power_mw``, ``clock_power_mw`` (mW, sign-off)
     - not run
     - not run
     - 104.15, 24.66
     - 104.52, 25.06

In A the global routes put bin 1 early by 0.1 ns on Metal2 and Metal3
parasitics, and the step that delays early registers took 110 of them, which
the extraction then read as on time or late. With clocks on Metal4 and up
(C) that step took 28.

Sign-off ran on C's and E's ECO databases as trial configurations, without
the GDS (``signoff run --only`` with the timing, electrical, power and drop
checks, and for C also structure, crossings, placement, macros, grid,
routing and antennas). On C it failed twice. The static drop stopped on a
feed point at y = 1175 um, above the ends of the block's straps, because the
feed-point script crossed the whole die with the chip's assumed straps; it
now keeps only the points on the straps, and ``mhd``'s feed points are
unchanged by that. And one SRAM pin, bin 3's ``A_BIST_EN``, had 1.107 ns of
slew against its Liberty limit of 1 ns, which the ECO left because it only
buffered pins whose limit lies under the flow's 1.0 ns target; it now
buffers every SRAM input over its limit (``mhd``'s ECO has none). On E the
timing, electrical, power, clock and drop checks passed, with the drop at
0.17% (2.1 mV), and the clock power goal failed at 25.06 mW against 25 mW.

E's remaining spread comes from the wide-leaf split: the halves that it hung
one level below their old driver in bin 0 arrive at up to 2.05 ns, and a
few leaves of bin 1 with ``sg13g2_buf_2`` drivers arrive at 1.70 ns, where
the global routes had read them later than the floor of the early-register
step. The split and the re-hung leaves add about 120 clock buffers, which
is also what takes the clock power over its goal. Both misses stand in
``signoff/pending``. Not tried: sizing the split halves' new parents for
the extra level, and delaying early registers on the extraction in the ECO.
