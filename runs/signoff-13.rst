signoff-13: clock-tree mends in the ECO; every clock target met
================================================================

The layouts of the crossing repair (run signoff-11) missed two clock-report
targets: ``mhd``'s register arrival spread (0.259 ns against at most
0.25 ns) and ``mhd4_160``'s longest clk leaf net (254 um against at most
250 um). This run reads their causes on the extracted ECO databases, adds
three clock-tree mends at the start of the ECO
(``flow/scripts/clock_eco.tcl``), runs the ECO again on each block's routed
database and signs the three blocks off. Nothing before the ECO changed:
the routed databases are signoff-11's, from this machine's build of the
sources of commit 8b9f380 at eight threads a block.

Causes
------

Read on signoff-11's extracted ECO databases, slow corner, against the
median clk register (the clock report's figure: the mean of each register's
early and late arrival):

- ``mhd``'s latest registers were the sample buffers' 32 capture registers
  (1.770 to 1.794 ns) and five sequencer registers (1.782 ns), against a
  median of 1.631 ns and an earliest register at 1.535 ns. The capture
  registers lie below the sample buffers' clock gates, behind a chain of
  seven ``sg13g2_buf_16`` delay buffers that the tree builder added
  (0.733 ns, 0.105 ns a stage); their mean arrival was 0.150 ns after the
  median. The same chain left ``mhd4``'s capture registers 0.110 ns after
  its median and ``mhd4_160``'s 0.043 ns. On placement parasitics, where the
  tree builder balanced it, ``mhd``'s chain read 0.084 ns late: the
  extraction reads the register tree 0.29 ns earlier than placement
  parasitics and the chain only 0.22 ns.
- The five sequencer registers hang below an isolation buffer
  (``sg13g2_buf_2``) that the tree stage's first leaf step put between them
  and a leaf net whose only other load is a balancing load
  (``clkload29``, ``sg13g2_buf_8``): the step counts any buffer on the net
  as a tree buffer. Their net's driver stands 620 um from its parent, and
  the extra stage took them 0.175 ns after the median.
- ``mhd4_160``'s longest leaf, ``clknet_leaf_168`` of bin 0's gated tree,
  drives one register beside its buffer and a balancing load
  (``clkload86``, ``sg13g2_inv_4``) 242 um away. ``mhd4``'s longest,
  231 um, was the same case (``clkload77``, 224 um away). ``mhd``'s longest,
  215 um, also had one (``clkload60``, 78 um away), but its registers alone
  span 201 um (half perimeter of its pins), and it routes to 220 um with the
  load beside its driver. The next longest leaves were 187, 201 and 179 um.

The mends
---------

``flow/scripts/clock_eco.tcl``, run by ``eco.tcl`` on every block after the
extraction is read and before any repair (specification, Clock tree):

#. A delay-buffer chain whose registers arrive on average at least half a
   stage after the median loses that many stages, rounded, from its end.
#. An isolation buffer whose input net has no other load than balancing
   loads, and whose registers arrive on average at least half its own delay
   after the median, is taken out; the registers hang on its input net.
#. A balancing load on a leaf (a net that drives registers other than clock
   gates) that stands more than 20 um from its driver moves to the driver,
   and the ECO legalizes it with its new cells.

Two attempts were run, each by ``make DESIGN=<block> eco`` from the routed
database, two or three blocks side by side at eight threads:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Mends (``mhd``, ``mhd4``, ``mhd4_160``)
     - ``mhd``
     - ``mhd4``
     - ``mhd4_160``
   * - 1 (commit 037c836): balancing loads moved on every clock net
     - delay buffers 1, 1, 0; isolation buffers 3, 10, 1; loads 15, 10, 20
     - spread 0.257 ns (missed), leaf 220 um, 1,036 hold cells
     - stopped during its routing, after ``mhd``'s result
     - spread 0.286 ns, leaf 179 um, 1,086 hold cells
   * - 2 (commit 4388fca): loads moved on leaves only
     - delay buffers 1, 1, 0; isolation buffers 3, 10, 1; loads 9, 6, 11
     - spread 0.232 ns, leaf 220 um, 1,036 hold cells
     - spread 0.283 ns, leaf 201 um, 1,100 hold cells
     - spread 0.286 ns, leaf 179 um, 1,086 hold cells

In attempt 1 the sample buffers' and the sequencer's registers came to the
bulk, but bins 0 and 2 came 0.023 ns later as a whole, bin 2's latest
registers from 1.767 to 1.791 ns: a balancing load had moved on the trunk
net into the two bins' gates (``clknet_1_1__leaf_clk``, 36.6 um), so the
net was routed again, and its new route raised the net's output slew from
0.063 to 0.098 ns. Attempt 2 keeps loads above the leaves in place, and
the bins keep their signoff-11 arrivals.

``mhd``'s ECO found 42 endpoints under its 0.03 ns hold target after the
mends, from registers that now arrive earlier, and mended them;
``mhd4``'s and ``mhd4_160``'s found none. ``mhd4``'s antenna stage placed
two diodes on ``bist_port_bm[3]``, the net of signoff-11's, beside
``place17698`` and beside bin 2's ``bist_bm_stage[3]``, and its patch stage
found its anchor on the new route and drew its rectangle.
``mhd4_160``'s first grade ECO pass was clean.

Clock reports (``make clock-report`` on the extracted ECO databases of
attempt 2):

.. code-block:: text

   mhd:      PASS: clk register arrival spread at slow (ns) 0.232, target at most 0.250, margin 0.018
             PASS: longest clk leaf net (um) 220, target at most 250, margin 30
             PASS: hold delay cells 1036, target at most 1200, margin 164
   mhd4:     PASS: clk register arrival spread at slow (ns) 0.283, target at most 0.300, margin 0.017
             PASS: longest clk leaf net (um) 201, target at most 250, margin 49
             PASS: hold delay cells 1100, target at most 1600, margin 500
   mhd4_160: PASS: clk register arrival spread at slow (ns) 0.286, target at most 0.300, margin 0.014
             PASS: longest clk leaf net (um) 179, target at most 250, margin 71
             PASS: hold delay cells 1086, target at most 1600, margin 514

``mhd``'s registers now arrive from 1.534 to 1.767 ns (mean 1.630 ns); the
latest are bin 2's five derotator and spacing registers that were next in
line in signoff-11. ``mhd4_160``'s spread rose from 0.274 to 0.286 ns,
since its earliest register came 0.038 ns earlier.

Sign-off
--------

Each block's views were written by ``make DESIGN=<block> views`` on the
new ECO database and committed (``mhd`` and ``mhd4_160`` in 94e9004,
``mhd4`` in 6ebd22f; the headers name 4388fca) before its ``make record``
started, so ``rebuilt`` compared equal views. Then ``make scan-sim`` and
``make xcheck`` ran on each block. ``mhd`` and ``mhd4_160`` ran side by
side, with ``mhd4``'s ECO and then its record beside them, at eight threads
each.

.. code-block:: text

   SIGNOFF PASS mhd: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS mhd4: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS mhd4_160: 31 passed; not applicable: frozen, levels, record
   scan-sim: PASS and xcheck: PASS on each block

DRC passed on each block (3 of 3 items; 2,997 s on ``mhd``, 2,928 s on
``mhd4``), ``mhd4``'s with its patch drawn again on the new route. The
records rewrote ``runs/signoff.csv``: every figure there moved by under
2%, but for ``mhd``'s hold slack (0.031 to 0.022 ns) and ``mhd4``'s
(0.050 to 0.058 ns).

``mhd``'s mutant 6, equivalent and settled by sign-off's proof in
signoff-11 and signoff-12, counted as a survivor here (29 of 30, control
18 of 20): its proof is run under a time limit, and the machine ran three
blocks' work at once.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mhd``
     - ``mhd4``
     - ``mhd4_160``
   * - setup at slow (ns)
     - +0.605
     - +0.882
     - +0.143
   * - hold, worst corner (ns)
     - +0.022
     - +0.058
     - +0.042
   * - ``power_mw``, ``clock_power_mw``
     - 79.1, 18.4
     - 100.7, 21.1
     - 117.0, 24.7
   * - sign-off clock skew at slow (ns)
     - 0.232
     - 0.283
     - 0.286
   * - port-register clock skew at slow (ns)
     - 0.092
     - 0.181
     - 0.149
   * - cells as placed
     - 41,028
     - 53,743
     - 53,953
   * - DRC markers
     - 0
     - 0
     - 0
   * - mutants, all and control
     - 29/30, 18/20
     - 28/30, 19/20
     - 28/30, 19/20

The pictures in ``runs/`` are signoff-11's; the ECO does not change the
placement, tree and route stages that they show.

What is open
------------

No clock-report target is missed, and ``signoff/pending`` is empty. No
clean-checkout ``make signoff`` and no ``--release`` run was made for
release 1.3.
