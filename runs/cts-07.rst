cts-07: shaping the clk leaves, judged at the tree, at global route and on the extraction
=========================================================================================

With the partial blockage lifted (cts-06), the leaves stood among their
registers, but the tree builder's leaves were all ``sg13g2_buf_16``, some
registers hung on long tree nets, and hold was repaired with 0.15 ns at the
tree. Each trial below started from the placed database of signoff-05.

At the tree stage, with placement parasitics at slow, sizing each leaf driver
toward the median arrival took the spread from 0.451 to 0.429 ns. Delaying
the registers still 0.1 ns early and repairing hold at the tree with 0.05 ns
instead of 0.15 ns took it to 0.317 ns and the tree's hold buffers from 1,530
to 697. The placement parasitics turned out a poor judge of the clock: on the
global routes of one trial the spread read 0.488 ns where the tree stage had
read 0.319 ns, because a clock net that crosses a store northward detours round
its end, and bin 2's branch came out 0.3 ns late.

Four trials were therefore routed and run through the ECO, and sign-off's
timing, power, clock and electrical checks ran on each
(``signoff run --only slack,power,clocks,electrical``), with the clock report
(``flow/scripts/clock_report.tcl``) on the extraction:

- A: the blockage lifted, each SRAM's clock pins on an ``sg13g2_buf_16``
  beside their gate, leaf sizing within 0.18 ns of slew, early registers
  delayed, hold at the tree with 0.05 ns.
- B: as A, with each SRAM on an ``sg13g2_buf_8``, registers on tree nets
  given leaves of their own, leaf slew 0.15 ns, clock-pin target 0.19 ns,
  and three more steps: the gates' branches balanced at their roots by
  median arrival, late leaves moved to nearer tree nets, and clocks routed up
  to TopMetal1.
- C: as B without the three more steps.
- D: C's routed database with the ECO resizing the leaves that the
  extraction put more than 0.06 ns from the median.

.. list-table::
   :header-rows: 1

   * - Figure (slow, extracted)
     - release 1.0
     - A
     - B
     - C
     - D
   * - clk register arrival spread (ns)
     - 0.538
     - 0.249
     - 0.402
     - 0.253
     - 0.302
   * - longest clk leaf net, routed (um)
     - 851
     - 497
     - 321
     - 315
     - 315
   * - hold delay cells
     - 2,459
     - 915
     - 986
     - 988
     - 987
   * - clock power, power at typical on the workload (mW)
     - 28.0, 90.0
     - 18.2, 78.9
     - 18.3, 79.0
     - 18.6, 79.4
     - 18.7, 79.5
   * - worst setup, worst hold (ns)
     - +0.103, +0.012
     - +0.714, +0.036
     - +0.800, +0.017
     - +0.747, +0.030
     - +0.753, -0.010
   * - clock slew at typical (ps), mean insertion (ns)
     - 92, 2.41
     - 115, 1.90
     - 100, 1.92
     - 110, 1.92
     - 101, 1.92

The three steps of B balanced the branches on placement parasitics, and on
the extraction the bins' medians came out 1.71 to 1.84 ns, 0.13 ns apart, so
the flow drops them. D's resizing rerouted 153 nets, the parents of the
resized leaves among them, which moved the arrivals that it had balanced and
broke hold by 0.010 ns, so the ECO does not resize leaves either. Release
1.0's figures are the clock report and sign-off on the build of signoff-05,
whose design equals signoff-06's. There the clock report failed on all three
of its targets, as it should on that tree:

.. code-block:: text

   clock report: FAIL: clk register arrival spread at slow (ns) 0.538, target at most 0.250
   clock report: FAIL: longest clk leaf net (um) 851, target at most 250
   clock report: FAIL: hold delay cells 2459, target at most 1200
   clock report: 3 of 3 targets missed

In C the five leaves over 250 um were leaves of the tree builder whose eight
registers spanned 216 to 303 um (half perimeter), beyond the builder's
100 um cluster diameter. The flow of release 1.1 is C with such leaves split
at the tree: a leaf whose registers span more than 150 um gets a second
driver on the same parent, and its registers are halved along the wider side.
That split is judged in the run of record only.

Not run on the trials: DRC, LVS, antennas, equivalence and the other
sign-off checks, which the run of record covers.
