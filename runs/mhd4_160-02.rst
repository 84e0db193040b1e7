mhd4_160-02: tree buffers moved beside their loads across a store (not kept)
============================================================================

Aim: the clk register spread of mhd4_160-01, 0.477 ns against the target
of 0.30 ns. Its late registers sat below tree nets that cross a store: the
first two levels of bin 2's gated tree stood north of store 2 while bin 2's
gate and registers lie south of it, and seven level-5 buffers of bin 3
stood in bin 2's band, across store 3 from their leaves.

Change: a grade-only step in the tree stage, after the tree was built and
legalized and before the released clock steps (leaf isolation, splits,
re-hanging, balancing to the median). Each tree buffer whose loads are all
clock buffers, and whose loads' centroid lies across a macro from it, moved
beside the nearest such macro on its loads' side, keeping its x; repeated
up the tree. It moved 14 buffers: bin 2's ``clkbuf_0`` and both level-1
buffers to y = 453 um, south of store 2, and seven level-5 and three level-4
buffers of bin 3 and one ``clk_regs`` buffer to y = 163 um, south of
store 3. Placement was that of mhd4_160-01; the route and ECO steps were
the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - mhd4_160-01
     - mhd4_160-02
   * - spread at slow, tree stage (placement parasitics)
     - 0.389 ns
     - 0.357 ns
   * - spread at slow, routed, before the ECO
     - 0.571 ns
     - 0.615 ns
   * - spread at slow after the ECO passes (clock report)
     - 0.477 ns
     - 0.466 ns
   * - setup at slow after the ECO passes
     - +0.125 ns
     - +0.119 ns
   * - hold at slow and fast after the ECO passes
     - +0.046, +0.031 ns
     - +0.203, +0.055 ns
   * - hold delay cells
     - 1,135
     - 1,211
   * - electrical limits after the ECO passes
     - met
     - ``clksram_2`` drives 10 loads against the fanout limit of 8, after
       three passes

Bin 2's late bulk went: on the routed database 40 of its registers arrived
over 2.05 ns, against 779. But the bin then arrived early as a whole, and
the ECO's balancing delayed about 1,500 registers to the median, which
left the arrivals in two groups near 1.90 and 2.02 ns. The latest
registers were untouched by the move: bin 3's leaves two levels below a
wide-leaf split at the die's south edge (2.309 ns) and BIST registers below
the tree stage's early-register buffers (2.27 ns). The spread fell by
0.011 ns only, and a fanout miss on store 2's clock buffer, which no ECO
pass mends, appeared. The step was taken out again, and the grade keeps
mhd4_160-01's layout.

What a third attempt has to reach is the few latest registers (about 30
over 2.15 ns), not a whole branch, and the early group that a whole-branch
move creates; see the README's open items.
