mhd4_160-01: first pass of the speed grade at 6.25 ns
======================================================

The grade ``mhd4_160`` was built with ``make DESIGN=mhd4_160`` from commit
39882df's flow, the released scripts run through the grade's session with
the core clock at 6.25 ns, and then given the further ECO passes of
9cf9a9d (``flow/scripts/grade_eco.sh``), run by hand on the same database.
Scan, clock gates, 5% OCV and 220 ps of setup uncertainty were in from the
first stage.

Synthesis and placement
-----------------------

The synthesized netlist equals ``mhd4``'s once ``mhd4_160`` is replaced by
``mhd4`` (``cmp`` against the build of release 1.2.1). The floorplan check
passed (starting utilization 55.99%, die 1759.68 x 1175.58 um, 358 signal
pins on their edges, eight chains of 889 or 890 registers), as did
``signoff run --early`` on the placed database. Placement held 50,828
cells (``mhd4``: 50,747) and read -0.11 ns with ideal clocks, all of it in
the SRAM read class.

The global route had no overflow (Metal2 56.8%, Metal3 57.9%, 4.01 m of
wire) and read -0.71 ns after the route stage's repairs, outside 5% of the
period (0.31 ns); detailed routing ran in the same stage and the extraction
read -0.361 ns (TNS -1.24 ns). Pictures: ``mhd4_160_units.png`` (placement),
``mhd4_160_route.png`` and ``mhd4_160_clock.png`` (routed), under ``runs/``.

Path classes
------------

Worst setup slack of each class at slow (ns); "> 1" is a class with more
than 1.0 ns. The global-route column is a separate session that routed the
tree stage's database with the route stage's settings and timed it before
any repair on the global routes; the route stage itself, after its slew,
capacitance and hold repair, read -0.71 ns.

.. list-table::
   :header-rows: 1

   * - Class
     - placement
     - tree
     - global routes
     - routed
     - ECO pass 1
     - ECO pass 3
   * - derotator to branch metric
     - +0.132
     - +0.051
     - -0.995
     - +0.166
     - 
     - +0.166
   * - SRAM read into the capture registers
     - -0.108
     - +0.388
     - +0.245
     - +0.348
     - 
     - +0.349
   * - stop to the gates' and SRAMs' enables
     - > 1
     - +0.827
     - -2.131
     - > 1
     - 
     - > 1
   * - metric store write word
     - +0.223
     - +0.187
     - -0.286
     - -0.361
     - -0.031
     - +0.125
   * - sample buffer write address
     - > 1
     - > 1
     - > 1
     - > 1
     - 
     - > 1
   * - ACS loop
     - +0.656
     - +0.612
     - +0.196
     - +0.332
     - 
     - +0.528
   * - worst of all (TNS)
     - -0.108 (-0.61)
     - +0.051 (0.00)
     - -2.131 (-52.76)
     - -0.361 (-1.24)
     - -0.031 (-0.03)
     - +0.125 (0.00)

The worst 100 endpoints at each stage were: placement, all SRAM reads (ideal
clocks); tree, 79 derotator to branch metric, 15 store write, 2 SRAM read, 4
others; routed, 43 derotator, 36 store write, 14 SRAM read, 1 ACS, 6
others; ECO pass 3, 54 derotator, 24 store write, 22 SRAM read.

The routed miss was one path family, bin 3's ``half_best_low[1]`` through a
28-gate comparison chain into the store's write word (``word9[6]`` and its
neighbours): its launch leaf arrived 0.41 ns after the capture leaf (2.262
against 1.848 ns), and the capture pin saw 0.61 ns of slew from an
``sg13g2_xnor2_1``.

ECO passes
----------

.. list-table::
   :header-rows: 1

   * - Pass
     - setup slow
     - hold slow
     - hold fast
     - edits
   * - 1, released ECO
     - -0.031
     - -0.109
     - -0.030
     - 111 late leaf drivers sized up, 135 buffers for early registers, 27
       hold cells; a ninth load left on one new buffer
   * - 2
     - +0.124
     - -0.055
     - -0.068
     - 19 leaf drivers, 2 buffers, 11 hold cells
   * - 3
     - +0.125
     - +0.046
     - +0.031
     - 1 leaf driver, 15 hold cells

Pass 1's slow hold miss was bin 3's store inputs (``A_DIN``, 0.86 ns of
hold time) behind a leaf driver that the pass had sized up; pass 2's were
register pairs of bin 3 whose leaves it had sized up after its hold repair.

Clock report and sign-off on this layout
----------------------------------------

.. code-block:: text

   clock tree of mhd4_160 at 7_eco, parasitics: extracted
   clk registers: 6986, arrival at slow 1.829 to 2.306 ns, mean 1.938 ns
   FAIL: clk register arrival spread at slow (ns) 0.477, target at most 0.300, margin -0.177
   PASS: longest clk leaf net (um) 180, target at most 250, margin 70
   PASS: hold delay cells 1135, target at most 1600, margin 465

The spread misses its target. 779 registers of bin 2 and 50 of bin 3
arrive over 2.05 ns, against a median near 1.92 ns. Their leaves are
already ``sg13g2_buf_16``, so the ECO's leaf sizing cannot bring them
nearer. The cause lies above the leaves:

- The tree builder put the first two levels of bin 2's gated tree
  (``clkbuf_0``, ``clkbuf_1_0_0``, ``clkbuf_1_1_0``) north of store 2, in
  bin 1's band, while bin 2's gate and registers lie south of it. Bin 2's
  clock crosses the store twice, and two level-2 nets read 0.30 and
  0.26 ns a stage.
- Seven level-5 buffers of bin 3 stand in bin 2's band and drive leaves
  across store 3. Each stage reads up to 0.36 ns.

The views checks passed (4 of 4, the pin check included: 360 pins and 404
shapes equal to ``views/mhd4.lef``'s). ``views/mhd4_160`` was not committed
from this layout.

``signoff run signoff/mhd4_160.toml`` on this layout (before the grade had a
row in ``runs/signoff.csv`` or committed views) passed 30 checks and failed
only ``record``, for want of the row; ``rebuilt`` was N/A. Its figures:
setup +0.125 ns and hold +0.046 ns at slow, +0.031 ns at fast, both modes;
``power_mw`` 119.86 (goal at most 122), ``clock_power_mw`` 27.46 (at most
29); static drop 0.112% (VDD) and 0.100% (VSS); clock skew 0.477 ns;
port-register skew 0.210 ns (at most 0.5); clock slew at typical 116.5 ps;
DRC, LVS, antennas and routing clean; bench 512 cycles a burst.

With the views committed (33b613b) and ``[[rebuilt]]`` entries in the
configuration, ``make record DESIGN=mhd4_160`` on the same build wrote the
grade's row of ``runs/signoff.csv`` and ended in ``SIGNOFF PASS mhd4_160:
31 passed; not applicable: frozen, levels, record``. Its figures equal the
run above.
