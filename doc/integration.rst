Integrating Limoges-MHD
=======================

``mhd`` (built with ``NUM_BINS = 3``) is delivered as a hard macro with its GDS, LEF abstract, Liberty
views at the slow and fast corners, netlist, SPEF and SDC. This page tells
you what the chip must provide around it.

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

The block balances its own trees. The port budgets in the SDC count from the
mean clock arrival at the port registers, so the chip's clock tree should
reach the ``clk`` and ``pclk`` pins with the latency that the Liberty views
assume (zero at the pin).

Resets
------

``rst_n`` and ``presetn`` may be asserted at any time without a clock and must
be released while their clock runs; the block synchronizes the release. Each
may be used alone, with the effects given in the specification's Clocks,
resets and crossings section. In scan test (``test_mode`` = 1) the reset pins
drive the registers directly, so the tester controls them.

Interfaces
----------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Budget (mode func)
   * - west
     - ``s_axis_*`` from the channelizer
     - 2.9 ns in, 2.9 ns out
   * - east
     - ``llr_*`` to the turbo decoder
     - 3.6 ns in, 3.6 ns out, 50 fF
   * - north
     - ``apb_*``, ``pclk``, ``presetn``
     - 8 ns each way on ``pclk``
   * - south
     - ``bist_*``
     - 3.3 ns each way
   * - south
     - ``scan_*``, ``scan_en``, ``test_mode``, ``clk``, ``rst_n``
     - scan ports 10 ns in mode shift

Inputs are assumed driven by ``sg13g2_buf_4``, and outputs see 20 fF unless
stated. The decoder sits across the die: ``llr_stop`` is registered at the
east edge and every LLR output comes from a register there, so the chip's
wire delay comes out of the 3.6 ns budget only.

Power
-----

The block's supply pins are its TopMetal1 straps, VDD and VSS, 3.2 um wide
and 75.6 um apart for each net, running north to south over the whole core.
TopMetal2 belongs to the chip. The block's static drop is analysed with the
supply fed only where an assumed chip grid crosses those straps: horizontal
TopMetal2 straps, 10 um wide, VDD and VSS alternating every 50 um, so that
each net crosses the block every 100 um, starting 25 um (VDD) and 75 um (VSS)
above the die's south edge. If your grid is sparser, the block's drop grows,
and the specification's 3% per rail is shared between the block and the chip
grid, since their drops add.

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

Full scan uses eight chains of equal length, from ``scan_in[7:0]`` to
``scan_out[7:0]``, shifted with ``scan_en`` = 1 and ``test_mode`` = 1 at
25 MHz on both clocks. Every clock gate opens while ``scan_en`` is 1. The
five SRAMs share one BIST port (interface, BIST port); ``bist_en`` bit 0 and
1 select the sample buffers and bit 2+b the forward-metric store of bin b.
