mhd4-03: leaf sizing for clock power, and balancing on the extraction
=====================================================================

Trial mhd4-02 E (the flow of commit 2aa2fb3) missed two of ``mhd4``'s
targets: clock power at 25.06 mW against 25 mW, and the clk register arrival
spread at 0.350 ns against 0.30 ns. Sign-off's per-instance power of that
build (signoff-08) put 16.7 of the 25.1 mW in 665 ``sg13g2_buf_16`` clock
buffers, at 16.2 uW of internal power each against 8.0 uW for
``sg13g2_buf_8``. 337 of them drove leaves: the leaf sizing kept a driver
unless another size came over 5 ps nearer the median leaf, so the tree
builder's ``sg13g2_buf_16`` stayed on most leaves. The latest registers
were leaves that the wide-leaf split had hung two and three levels deep in
bin 0 (2.05 ns), and the earliest a few ``sg13g2_buf_2`` leaves of bin 1
(1.70 ns, median 1.84 ns).

Each V trial ran the tree, routing and ECO stages from signoff-08's placed
database. Each E trial ran only the ECO, on V2's routed database. Each was
then judged by the clock report and by sign-off's timing, electrical, power,
clock, drop and goal checks (``signoff run --only``, without the GDS, so
the bench and die goals had no figure there).

- V1: leaf sizing takes the smallest driver within 0.02 ns of the best
  one's distance from the median. Wide leaves are split under full parents in
  the first round only. The ECO delays registers over 0.12 ns before the
  median leaf.
- V2: as V1, with the split under full parents in every round, as in E.
- V3: as V1 with a tolerance of 0.04 ns.
- V4 (ECO on V2): the ECO resizes the drivers of leaves over 0.12 ns after
  the median register, and buffers the registers over 0.10 ns before it.
- E2: V4's resizing only. E3: the ECO of commit 2aa2fb3, for comparison.
- E4: as V4, with every register of a net that has an early one below the
  new buffer. E5: as E4, resizing only leaves over 0.15 ns late. This is
  the flow of the commit that follows this record.

.. list-table::
   :header-rows: 1

   * - Trial
     - spread (ns)
     - longest leaf (um)
     - hold cells
     - power, clock power (mW)
     - setup, hold at worst (ns)
   * - mhd4-02 E
     - 0.350
     - 201
     - 1,136
     - 104.52, 25.06
     - +0.694, +0.050
   * - V1
     - 0.303
     - **361**
     - 1,186
     - 100.76, 21.31
     - +0.903, +0.066
   * - V2
     - 0.306
     - 180
     - 1,158
     - 101.02, 21.56
     - +0.663, +0.053
   * - V3
     - 0.295
     - **360**
     - 1,093
     - 100.24, 20.86
     - +0.747, +0.054
   * - V4
     - 0.320
     - 180
     - 1,158
     - 101.49, 22.04
     - +0.663, +0.054
   * - E2
     - 0.302
     - 180
     - 1,158
     - 101.31, 21.85
     - +0.663, +0.053
   * - E3
     - 0.310
     - 180
     - 1,158
     - 100.98, 21.53
     - +0.663, +0.053
   * - E4
     - 0.267
     - 180
     - 1,158
     - 101.49, 22.04
     - +0.663, +0.054
   * - E5
     - 0.267
     - 180
     - 1,158
     - 101.27, 21.83
     - +0.663, +0.054

Leaf sizing with a tolerance took the ``sg13g2_buf_16`` leaves from 337 to
40 (V2, at the tree stage) and clock power by 3.5 mW. Splitting under full
parents in the first round only (V1, V3) removed the deepest leaves but left
a leaf of 361 um against the 250 um target, so the split stays in every
round. In V2, the latest registers were seven BIST registers behind an
``sg13g2_buf_2`` that the tree stage had added as an early-register delay on
placement parasitics (2.02 ns), and the earliest were bin 1's leaves
(1.72 ns). In V4 the resizing brought the late end from 2.024 to 2.016 ns,
but buffering only the early registers of a net let the registers left on
that net arrive earlier still (1.696 ns). Buffering whole nets (E4, E5)
brought the earliest register to 1.749 ns. E5 resizes 13 late leaves where
E4 resizes 32, for the same spread and 0.21 mW less clock power.

The clock report's arrivals, which sign-off's clock skew equals, lie about
0.09 ns under the ECO's own timing (1.843 against 1.935 ns for the median
register of V2), so the ECO's limits count from its own median.
