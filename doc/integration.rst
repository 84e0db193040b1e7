Integrating Limoges-MHD
=======================

``mhd`` (built with ``NUM_BINS = 3``) is delivered as a hard macro of
1556.16 x 1035.72 um. ``make views`` writes its views from the final
database into ``build/views``, and the LEF abstract and both Liberty models
are also committed under ``views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - layout
     - ``mhd.gds``
     - Metal1 to TopMetal1 with metal fill (datatype 22); nothing on TopVia2
       or TopMetal2
   * - abstract
     - ``mhd.lef``
     - outline, every signal pin on its layer and edge, the TopMetal1 supply
       straps as ``VDD`` (POWER) and ``VSS`` (GROUND) pins, obstructions on
       Metal1 to TopMetal1 elsewhere
   * - netlist
     - ``mhd.v``, ``mhd_pg.v``
     - without and with supply ports, fill cells left out
   * - timing models
     - ``mhd_slow.lib`` (1.08 V, 125 C), ``mhd_fast.lib`` (1.32 V, -40 C)
     - every port's arcs against ``clk`` or ``pclk``, pin capacitances,
       ``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pins
   * - parasitics
     - ``mhd_slow.spef``, ``mhd_fast.spef``
     - the routed block, capacitance scaled by 1.12 and 0.88
   * - constraints
     - ``mhd_func.sdc``, ``mhd_shift.sdc``
     - one file for each mode, as the block was signed off

This page tells you what the chip must provide around the block. The
specification, the interface specification and the model under ``model/``
are part of the hand-off.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
     - Notes
   * - ``clk``
     - 137.5 MHz (7.2727 ns)
     - asynchronous to ``pclk``
     - core clock, south edge; 25 MHz in scan shift
   * - ``pclk``
     - 50 MHz (20 ns)
     - asynchronous to ``clk``
     - APB clock, north edge; 25 MHz in scan shift

``pclk`` must run in functional use, not only while the APB is accessed.
After ``rst_n`` the core starts no burst until its configuration has crossed
on ``pclk``, and the status counts cross on it too.

The block balances its own trees. The models give the clock pins' insertion
delay as the range of their sinks' arrivals, and the mean register arrival
stands in each model's header. Your clock tree should treat each clock pin
as a sink with that latency. The figures below exclude the driver at the
pin; the block's own constraints assume an ``sg13g2_buf_4`` there, which adds
about 0.27 ns at slow and 0.08 ns at fast.

.. list-table::
   :header-rows: 1

   * - Insertion delay (ns, views of signoff-14)
     - slow
     - fast
   * - ``clk``, earliest to latest sink
     - 0.784 to 1.580
     - 0.372 to 0.752
   * - ``clk``, mean of its 5,429 registers
     - 1.434
     - 0.664
   * - ``pclk``, earliest to latest sink
     - 1.775 to 1.793
     - 0.750 to 0.765
   * - ``pclk``, mean of its 133 registers
     - 1.783
     - 0.758

In scan shift the tester drives both clock pins in phase. With the
``sg13g2_buf_4`` at each pin, sign-off reads the registers' mean arrival at
slow as 1.675 ns on ``clk`` and 1.824 ns on ``pclk``, and mode shift meets
hold with 0.032 ns at worst (run signoff-14). A skew between the two pins at
the chip comes on top of that.

Resets
------

``rst_n`` and ``presetn`` may be asserted at any time without a clock and must
be released while their clock runs; the block synchronizes the release. Each
may be used alone, with the effects given in the specification's Clocks,
resets and crossings section. In scan test (``test_mode`` = 1) the reset pins
drive the registers directly, so the tester controls them.

Pins and budgets
----------------

Signal pins are on Metal2 at the north and south edges and on Metal3 at the
east and west edges, at least two tracks apart.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer, pins
     - Ports
     - Budget (mode func)
   * - west
     - Metal3, 19
     - ``s_axis_*`` from the channelizer
     - 2.9 ns in, 2.9 ns out
   * - east
     - Metal3, 27
     - ``llr_*`` to the turbo decoder
     - 3.6 ns in, 3.6 ns out, 50 fF
   * - north
     - Metal2, 83
     - ``apb_*``, ``pclk``, ``presetn``
     - 8 ns each way on ``pclk``
   * - south
     - Metal2, 228
     - ``bist_*`` under the west column; ``scan_*``, ``scan_en``,
       ``test_mode``, ``clk`` and ``rst_n`` in the first 100 um
     - ``bist_*`` 3.3 ns each way; scan ports 10 ns in mode shift

Budgets count from the mean register arrival of the port's clock. In mode
shift both clocks run at 25 MHz in phase, and every scan port has 10 ns.

Inputs are assumed driven by ``sg13g2_buf_4``, and outputs see 20 fF unless
stated. The decoder sits across the die: ``llr_stop`` is registered at the
east edge and every LLR output comes from a register there, so the chip's
wire delay comes out of the 3.6 ns budget only.

Power
-----

The block's supply pins are its TopMetal1 straps, VDD and VSS, 3.2 um wide
and 75.6 um apart for each net (20 VDD and 21 VSS straps), running north to
south over the whole core. TopMetal2 belongs to the chip: your TopMetal2 grid
must cross the straps and drop TopVia2 onto them. The block's static drop
was analysed with the supply fed only where horizontal TopMetal2 straps,
10 um wide, VDD and VSS alternating every 50 um, cross those straps, starting
25 um (VDD) and 75 um (VSS) above the die's south edge. With that grid the
block's own drop is 0.09% (1.06 mV) at 79.2 mW (run signoff-14), which leaves
2.9% of the specification's 3% per rail to the chip grid. A sparser grid raises the
block's share.

Layout density
--------------

The kit's density rules are met in each 800 um window of the block, but its
global minimums hold for a whole chip and are judged there, after the chip's
fill and its TopMetal2 grid. The block's GDS carries metal fill on Metal1 to
TopMetal1 (datatype 22), because the chip's fill cannot reach under the
block's obstructions. Your fill around the block, and your TopMetal2 over it,
must bring Activ, Metal2 and Metal3 up to their global 35% and TopMetal2 up
to its 25% over the chip. TopMetal2 over the whole block is free for the chip.

The GDS stage measures each layer over the die and in the kit's 800 um
windows, placed half a window apart inside the block, and writes
``reports/density.rpt``. The figures below are for your planning. No
project script judges them.

.. list-table:: Layer density of the filled GDS (run signoff-14)
   :header-rows: 1

   * - Layer
     - Die
     - Lowest window
     - Window rule
     - Chip rule
   * - Activ
     - 32.4%
     - 32.0%
     - 25 to 65%
     - 35 to 55%
   * - GatPoly
     - 17.3%
     - 16.7%
     - none
     - at least 15%
   * - Metal1
     - 40.6%
     - 39.8%
     - 25 to 75%
     - 35 to 60%
   * - Metal2
     - 28.7%
     - 26.6%
     - 25 to 75%
     - 35 to 60%
   * - Metal3
     - 30.4%
     - 27.9%
     - 25 to 75%
     - 35 to 60%
   * - Metal4
     - 41.6%
     - 39.2%
     - 25 to 75%
     - 35 to 60%
   * - Metal5
     - 45.9%
     - 37.1%
     - 25 to 75%
     - 35 to 60%
   * - TopMetal1
     - 35.2%
     - 33.1%
     - none
     - 25 to 70%
   * - TopMetal2
     - 0.0%
     - 0.0%
     - none
     - 25 to 70%

What the chip must guarantee
----------------------------

- The decoder absorbs up to two LLR records counted from the first cycle in
  which it drives ``llr_stop`` high.
- The BIST controller keeps ``bist_men`` low in the cycle before it changes
  ``bist_en``, the cycle of the change and the cycle after, and runs BIST
  with the detector idle.
- ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0 in functional use.
- Configuration writes reach the detector within 20 ``pclk`` cycles; write
  the settings before the burst that must use them.

Scan and BIST
-------------

Full scan uses eight chains of 695 registers, from ``scan_in[7:0]`` to
``scan_out[7:0]``, shifted with ``scan_en`` = 1 and ``test_mode`` = 1 at
25 MHz on both clocks. Chain 0 starts with the 132 ``pclk`` registers and
passes to ``clk`` through one lockup latch, ``scan_lockup_0``, which is
transparent while ``pclk`` is low. Every clock gate opens while ``scan_en``
is 1, and ``test_mode`` connects the reset pins straight to the registers.
Hold ``scan_in`` at 0 in functional use: the functional constraints carry no
path from it. The five SRAMs share one BIST port (interface, BIST port);
``bist_en`` bit 0 and 1 select the sample buffers and bit 2+b the
forward-metric store of bin b.

What the views leave out
------------------------

- The LEF gives antenna figures at every signal pin, from the routed block
  and the kit's cell and SRAM LEFs. Each input carries ``ANTENNAMODEL
  OXIDE1`` and ``ANTENNAGATEAREA``, the gate area of the cell and SRAM inputs
  on its net. Each output carries ``ANTENNADIFFAREA``, the diffusion area of
  its driver and of any ``sg13g2_antennanp`` diode on the net, and inputs
  with a diode inside carry it as well. Every pin gives
  ``ANTENNAPARTIALMETALAREA`` for each metal layer and
  ``ANTENNAPARTIALCUTAREA`` for each via layer of its whole net inside the
  block. The metal area is the sum of the routed segments (end extensions
  included), the via pads and the pin shapes, with overlaps counted twice,
  so the figures are slightly high. A net that reaches several ports counts
  in full at each of them. The 22 inputs that the design ignores
  (``apb_addr[1:0]``, ``apb_wdata[31:16]`` and the four pad bits of
  ``s_axis_tdata``) carry only their pin metal. The LEF gives no
  ``ANTENNAMAXAREACAR``, ``ANTENNAMAXCUTCAR``, side areas or OXIDE2 models.
- The SRAMs' inner wires and gates are inside the block and are not in the
  LEF's figures. Every SRAM input and every gate that an SRAM output drives
  has a diode beside it, and the block's own antenna check passes the
  block's GDS with each diode counted only from the metal that joins it
  (``make antenna-check``, run signoff-14). A diode that your chip adds for
  a net into one of the block's inputs protects the gates inside only from
  the metal that joins it to them, so place it beside the block's pin.
- The timing models carry no on-chip variation, take no slew at the clock
  pins into account and are written for mode func only. Time shift mode with
  the netlist, the SPEF and ``mhd_shift.sdc``.
- With ideal clocks at the top, time one corner a session, since a session
  with both models loaded takes the slow clock tree delay at fast.
- The GDS carries metal fill for the kit's windowed density rules, but no
  Activ or GatPoly fill. The fill keeps 0.5 um from other shapes on Metal1
  to Metal5 and 4.9 um on TopMetal1, and none from the outline.

The four-bin block
------------------

``mhd4`` is the same detector with four bins and six SRAMs, hardened as a
block of its own of 1759.68 x 1175.58 um. Choose it when the receiver needs
the wider frequency range of four bins, and ``mhd`` when three bins cover
it: ``mhd4`` costs 28% more area and 27% more power (100.7 mW against
79.2 mW at typical on the workload, run signoff-14). Both
blocks take the same clocks, budgets and chip guarantees, and both sustain
512 cycles per 256-symbol burst. Each block is signed off on its own
(README, Releases); a chip instantiates one of them.

.. list-table::
   :header-rows: 1

   * - Item
     - ``mhd``
     - ``mhd4``
   * - outline
     - 1556.16 x 1035.72 um
     - 1759.68 x 1175.58 um
   * - ``bist_en``
     - 5 bits: sample buffers on bits 0 and 1, bin b's store on bit 2+b
     - 6 bits, the same rule
   * - signal pins
     - 357
     - 358: the same edges, layers and segments, and ``bist_en[5]`` on the
       south edge
   * - scan chains
     - 8 of 695 registers
     - 8 of 889 or 890 registers, one lockup latch
   * - supply straps
     - 20 VDD and 21 VSS
     - 23 of each, same width and pitch
   * - views
     - ``views/mhd.lef``, ``views/mhd_slow.lib``, ``views/mhd_fast.lib``;
       all of them in ``build/views``
     - ``views/mhd4.lef``, ``views/mhd4_slow.lib``, ``views/mhd4_fast.lib``;
       all of them in ``build/mhd4/views`` after ``make DESIGN=mhd4 views``

``mhd4``'s views are written by the same scripts as ``mhd``'s, each corner's
Liberty in a session of its own, so the sections above hold for it with the
names changed (``mhd4_top.v``, ``mhd4_func.sdc``, ``mhd4_shift.sdc``). Of its
LEF's 358 signal pins, 205 carry ``ANTENNAGATEAREA`` and 138
``ANTENNADIFFAREA`` equal to their nets' areas in the database, and all 358
carry ``ANTENNAPARTIALMETALAREA`` on their pin layer (views checks of
signoff-14). The same 22 inputs are unread.

.. list-table::
   :header-rows: 1

   * - ``mhd4`` insertion delay (ns, views of signoff-14)
     - slow
     - fast
   * - ``clk``, earliest to latest sink (SRAM clock pins included)
     - 0.859 to 1.794
     - 0.402 to 0.833
   * - ``clk``, mean of its registers
     - 1.615
     - 0.743
   * - ``pclk``, earliest to latest sink
     - 1.992 to 2.020
     - 0.838 to 0.859
   * - ``pclk``, mean of its registers
     - 2.005
     - 0.849

With the ``sg13g2_buf_4`` at each clock pin, sign-off reads ``mhd4``'s mean
register arrival at slow as 1.863 ns on ``clk`` and 2.044 ns on ``pclk``
(signoff-14). The ``pclk`` registers arrive 0.18 ns after the ``clk``
registers, against 0.15 ns in ``mhd``.

.. list-table:: Layer density of ``mhd4``'s filled GDS (run signoff-14)
   :header-rows: 1

   * - Layer
     - Die
     - Lowest window
     - Window rule
     - Chip rule
   * - Activ
     - 32.5%
     - 31.7%
     - 25 to 65%
     - 35 to 55%
   * - GatPoly
     - 17.4%
     - 16.6%
     - none
     - at least 15%
   * - Metal1
     - 40.6%
     - 40.1%
     - 25 to 75%
     - 35 to 60%
   * - Metal2
     - 27.8%
     - 26.1%
     - 25 to 75%
     - 35 to 60%
   * - Metal3
     - 29.7%
     - 27.3%
     - 25 to 75%
     - 35 to 60%
   * - Metal4
     - 42.2%
     - 36.9%
     - 25 to 75%
     - 35 to 60%
   * - Metal5
     - 45.7%
     - 37.6%
     - 25 to 75%
     - 35 to 60%
   * - TopMetal1
     - 33.7%
     - 30.6%
     - none
     - 25 to 70%
   * - TopMetal2
     - 0.0%
     - 0.0%
     - none
     - 25 to 70%

As for ``mhd``, Activ, Metal2 and Metal3 lie under the chip's global 35%
and TopMetal2 is empty: the chip's fill and grid must bring them up.
Metal2's lowest window, 26.1%, is 1.1 points over the window rule.

The speed grade ``mhd4_160``
----------------------------

``mhd4_160`` is ``mhd4`` closed at 160 MHz (6.25 ns) and sold at
80 Msymbol/s, one 256-symbol burst every 512 cycles (specification, Speed
grade ``mhd4_160``). It takes ``mhd4``'s place in the chip unchanged: the
same die of 1759.68 x 1175.58 um, and the same 358 signal pins with the
same layers, rectangles and order, which the grade's views checks compare
with ``views/mhd4.lef`` (``tests/mhd4_160/compare_pins.py``). The supply
straps and feed points are ``mhd4``'s too. A chip instantiates one of
``mhd``, ``mhd4`` and ``mhd4_160``.

Choose ``mhd4_160`` when the return link's symbol rate exceeds 65 Msymbol/s
and ``clk`` runs above 137.5 MHz, up to 160 MHz; choose ``mhd4`` otherwise,
since the grade costs power: 116.8 mW at typical on the workload at
6.25 ns, against ``mhd4``'s 100.7 mW at 7.27 ns, with 55,440 cells placed
against 55,329 (run signoff-14). The chip's side of every budget is unchanged: the port
budgets are the same absolute figures from the mean register arrival
(2.9, 3.6, 8 and 3.3 ns), because the chip's wires behind them do not get
faster, and ``pclk``, scan shift, resets, BIST and the guarantees above are
``mhd4``'s. At 160 MHz those budgets are a larger share of the period, so
the chip's paths to the grade must meet them at 6.25 ns.

The grade's views are ``views/mhd4_160.lef``, ``views/mhd4_160_slow.lib``
and ``views/mhd4_160_fast.lib``, and all of them in ``build/mhd4_160/views``
after ``make DESIGN=mhd4_160 views``. The Liberty views are written at
6.25 ns from the grade's functional constraints, each corner in a session
of its own, with the sections above holding for them with the names changed
(``mhd4_160_top.v``, ``mhd4_160_func.sdc``, ``mhd4_160_shift.sdc``). A
chip timed with ``mhd4``'s Liberty at 160 MHz would read ``mhd4``'s
clock-to-output and insertion delays, not the grade's: use the grade's own.
