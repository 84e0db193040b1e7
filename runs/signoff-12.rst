signoff-12: mhd4's Metal2 marker patched; the three blocks signed off again
===========================================================================

Run signoff-11 left ``mhd4`` with one DRC marker, which this run reads,
patches and signs off. The layouts are signoff-11's: no RTL, constraint or
stage before the ECO changed, and nothing was synthesized, placed or routed
again. The flow gains one step at the end of the ECO,
``flow/scripts/patch.tcl`` (commit 1817eb5), so the views of all three
blocks were written again and name that commit.

The marker
----------

Sign-off's DRC on signoff-11's ``mhd4``:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3438 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (678.60, 178.92) in mhd4

The report's edge pair is two points, (678.62, 178.82) and
(678.575, 179.025) um, 0.2099 um apart. Both lie on one merged Metal2 shape:
the net on bin 3's metric-store SRAM pin ``A_BIST_BM[2]``
(``g_bin[3].u_bin/u_metric_store/u_sram/u_macro``, pin at 678.315 to
678.575 um in x, from the macro's edge at 178.895 um). The router brought
the wire up at x = 678.72 um, jogged left on a 0.2 um wide bar at
y = 178.92 um and ended on the pin at 678.48 um. The first point is the
inner corner of that L; the second is where the pin's right edge leaves the
bar above it. The kit's rule measures the two edges corner to corner as a
notch, and the router's rules, which see the same shapes, do not. The same
route is in the routed database before the ECO (``6_final``), so the
router's detailed routing drew it, not the ECO or the antenna stage.

The patch
---------

``flow/scripts/patch.tcl`` runs after the antenna stage and before the
ECO's reports. It holds a list of patches per block; each names a macro
instance and pin, a layer, an anchor point and a rectangle. For each, the
stage finds the net on the pin, checks that its wire still has a point on
that layer at the anchor, and appends the rectangle to the wire (a routed
path of one point and its rectangle, as the router writes its own patches).
It then writes the database, DEF, netlists and extraction again. A block
without patches keeps its database. ``mhd4``'s one patch is 678.575 to
678.820 um by 179.020 to 179.155 um, on the pin's net, anchored at the
wire's end (678.480, 179.025) um; it fills the corner between the pin and
the bar's top, so that the pin's right edge starts 0.335 um above the L's
inner corner.

What was run and read:

- The kit's Metal2 space rule (0.21 um, Euclidean) was applied with KLayout
  to signoff-11's checked GDS in a 22 by 20 um window round the marker: one
  edge pair, the marker, before the patch's rectangle was added, and none
  after.
- The stage on a copy of ``mhd4``'s ECO database wrote the rectangle into
  the net's route in the DEF (``NEW Metal2 ( 678480 179025 ) RECT ( 95 -5
  340 130 )``); the rest of the DEF was unchanged.
- With the anchor moved by 5 nm, the stage stopped with "has no Metal2
  point at (678480, 179030): the layout has moved, draw the patch again"
  and exit status 1.
- On ``mhd`` and ``mhd4_160`` the stage printed "no patch for <block>,
  7_eco kept".

The stage was run by hand on each block's ECO database with the Makefile's
command, followed on ``mhd4`` by the ECO's two report sessions, and the ECO
stamps were moved to the new key, rather than running the ECO again from
the routed database. The GDS and views stages then ran under ``make``.
``mhd4``'s ECO reports after the patch read setup +0.882 ns at slow and hold
+0.050 ns at fast in mode func, as before it. The views of all three blocks
differ from signoff-11's in the header line alone.

Sign-off
--------

Each block's build was signed off twice. First ``make record
DESIGN=<block>``, which writes the views again and runs the whole sign-off
with ``--record``: ``mhd`` and ``mhd4`` started before the new views were
committed, so their ``rebuilt`` check compared the build's views (header
1817eb5) with the committed ones (header 383d9b8) and failed on that alone.
``mhd4_160``'s record started after the views were copied. Then, with the
views committed (commit 8fbdb65), ``make signoff-block DESIGN=<block>``
for ``mhd`` and ``mhd4``: the whole sign-off compared with
``runs/signoff.csv``, ``make scan-sim``, ``make xcheck`` and ``make
clock-report``. For ``mhd4_160`` the last three ran after its record.
Two runs went side by side at eight threads each.

.. code-block:: text

   make record:
   SIGNOFF FAIL mhd (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, record
   SIGNOFF FAIL mhd4 (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, record
           fail views/mhd4.lef: differs from build/mhd4/views/mhd4.lef
   SIGNOFF PASS mhd4_160: 31 passed; not applicable: frozen, levels, record

   signoff run signoff/<block>.toml --only rebuilt, on the committed views:
   PASS  rebuilt      3 of 3 items passed        (mhd, mhd4)

   make signoff-block:
   SIGNOFF PASS mhd: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS mhd4: 32 passed; not applicable: frozen, levels

``mhd4``'s DRC passed in both runs (3 of 3 items, 3566 s and 3060 s), so
the patch closes the marker and adds none. The records left
``runs/signoff.csv`` unchanged for all three blocks, and the ``record``
check of ``make signoff-block`` compared the figures and passed (16 of 16
items). ``scan-sim`` and ``xcheck`` passed on each block.

.. code-block:: text

   clock report:
   mhd:      FAIL: clk register arrival spread at slow (ns) 0.259, target at most 0.250, margin -0.009
             PASS: longest clk leaf net (um) 215, target at most 250, margin 35
             PASS: hold delay cells 1036, target at most 1200, margin 164
   mhd4:     PASS: clk register arrival spread at slow (ns) 0.282, target at most 0.300, margin 0.018
             PASS: longest clk leaf net (um) 231, target at most 250, margin 19
             PASS: hold delay cells 1100, target at most 1600, margin 500
   mhd4_160: PASS: clk register arrival spread at slow (ns) 0.274, target at most 0.300, margin 0.026
             FAIL: longest clk leaf net (um) 254, target at most 250, margin -4
             PASS: hold delay cells 1086, target at most 1600, margin 514

Figures
-------

Every figure equals signoff-11's, but for ``mhd4``'s DRC count (1 before,
0 now):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mhd``
     - ``mhd4``
     - ``mhd4_160``
   * - setup at slow (ns)
     - +0.602
     - +0.882
     - +0.143
   * - hold, worst corner (ns)
     - +0.031
     - +0.050
     - +0.042
   * - ``power_mw``, ``clock_power_mw``
     - 79.2, 18.5
     - 100.8, 21.2
     - 117.1, 24.7
   * - cells as placed
     - 41,032
     - 53,757
     - 53,954
   * - DRC markers
     - 0
     - 0
     - 0
   * - mutants, all and control
     - 30/30, 18/20
     - 28/30, 19/20
     - 28/30, 19/20

The pictures in ``runs/`` are signoff-11's; the patch does not show at
their scale.

What is open
------------

The two clock-report misses of signoff-11 stand in ``signoff/pending``, as
described there: ``mhd``'s spread and ``mhd4_160``'s longest leaf. No
clean-checkout ``make signoff`` and no ``--release`` run was made for
release 1.3.
