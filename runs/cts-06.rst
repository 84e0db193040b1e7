cts-06: why the clk tree's buffers stood in columns
===================================================

Release 1.0's clk tree drove the bands through long leaf nets from two
columns of buffers along the store column's west and east edges
(``runs/mhd_clock_1.0.png``, signoff-06). cts-06 reran that tree on the placed
database of signoff-05 and wrote every tree buffer's position straight after
``clock_tree_synthesis``, after the first legalization and at the end of the
stage.

The columns come from the tree builder itself, not from the legalizer or
from a shortage of sites. Of the 694 leaf buffers, 127 stood at x = 450 to
500 um and 132 at x = 1250 to 1300 um as the builder placed them, before any
legalization. Legalization then moved buffers by 10.9 um at the median and by
150 um at most. The 259 leaves in the two columns lay 159 um from the
centroid of their registers at the median, and the other 435 lay 8 um from
it. The bands were not full: placed cells cover 61% of each band's area
between the stores, pin keep-outs included.

The builder moves any buffer that it wants on a blockage to the nearest edge
of that blockage, and before that it merges every hard blockage and macro
that touch into one polygon and keeps only the polygon's bounding box. The
partial blockage of 40% that the floorplan lays along the store column's west
edge, from the south to the north core edge, touches all three stores. The
builder does not tell a partial blockage from a hard one, so the strip and
the three stores became one rectangle over the whole store column, bands
included. Every branch point and leaf that the builder wanted in a band was
then pushed to the column's west or east edge, or to its north or south end:

.. code-block:: text

   [INFO CTS-0201] 3 blockages from hard placement blockages and placed macros will be used.
   leaf buffers after clock_tree_synthesis, by x (um): 450-500: 127, 1250-1300: 132, rest: 435
   legalization moves: median 10.9 um, 386 over 20 um, 46 over 100 um, at most 149.7 um

With the partial blockage lifted while the tree is built, and restored
afterwards, the builder sees the five macros as five blockages and places
the leaves among their registers. Figures at the end of the tree stage, with
placement parasitics and the tree stage as in release 1.0 otherwise:

.. code-block:: text

   [INFO CTS-0201] 5 blockages from hard placement blockages and placed macros will be used.

.. list-table::
   :header-rows: 1

   * - Figure (tree stage, slow)
     - blockage kept
     - blockage lifted
   * - clk register arrival spread
     - 0.931 ns
     - 0.451 ns
   * - leaf net half perimeter, longest; nets over 250 um
     - 548 um; 105
     - 303 um; 3
   * - hold buffers inserted at the tree
     - 2,227
     - 1,530
   * - worst setup, worst hold
     - -0.017 ns, +0.086 ns
     - +0.679 ns, +0.127 ns

Two further causes showed once the leaves stood in the bands. The clock
gates' positions are the tree builder's own: it moves each gate to a point of
its top-level tree, and it put bin 2's gate on store 2's north edge, in bin
1's band, 340 um from its enable logic and across the store from its
registers. And no clock can cross a store northward: Metal2 over a store is
the macro's, Metal4 is kept clear, Metal5 runs east to west and clocks were
limited to Metal5, so a branch that crosses a store detours round its end.
Holding the gates where placement put them during the tree (a trial of this
run) made it worse: the branches' median arrivals came out 2.31 to 2.62 ns at
the tree stage, the mean register at 2.48 ns against 2.04 ns, and at global
route the arrivals spread over 2.2 ns.

Not checked in this run: routing and extraction, which the runs of the
release 1.1 flow cover.
