place-02: placement with the corrected floorplan and constraints
================================================================

Same flow as place-01 on a slightly newer RTL (7,118 registers), with the
starting utilization taken from the synthesized netlist and the reset and
scan-enable fixes in.

.. code-block:: text

   [INFO RSZ-0026] Removed 1970 buffers.
   floorplan: cells 699444 um2, macros 428976 um2, core 1736.64 x 1160.46 um, utilization 55.99%
   floorplan: 4 stores at x = 646.08, band 171.34 um
   scan: 7118 scan registers, 0 without scan
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   [INFO GPL-1005] Routability final weighted congestion: 1.0176
   [INFO GPL-1004] Minimum Feasible Density        0.6100 (cell_area / free_area)
   Design area 1304736 um^2 65% utilization.
   place: 55293 standard cells

Timing at placement, slow corner for setup, ideal clocks, 5% derates and the
specification's uncertainties:

.. list-table::
   :header-rows: 1

   * - Mode
     - Group
     - Setup slack (ns)
     - Hold slack, fast (ns)
   * - func
     - clk
     - 0.96
     - -0.32
   * - func
     - pclk
     - 8.09
     - 0.14
   * - func
     - crossings (path delay)
     - 6.19
     -
   * - func
     - resets (asynchronous)
     - 3.08
     - 0.25
   * - shift
     - clk
     - 26.96
     - -0.32
   * - shift
     - rst_n and presetn bound
     - 16.06
     -

Mode func meets the stage target of -0.36 ns with 0.96 ns to spare, and mode
shift is met. The worst paths in ``clk`` are the SRAM read captures of the
metric stores (``u_metric_store/read_data[*]``, 5.75 ns of 6.71 ns in bins 0
and 1). The ACS loop, the stop tree and the merge are not among the worst
40 endpoints. The read path will gain about 1 ns once the SRAM clock pins
run ahead of their branch after the clock tree. The worst asynchronous paths
are ``u_core_reset/stage2`` to the store's read registers (3.64 ns).

Hold is not repaired at placement. Its misses (-0.32 ns at fast, -0.77 ns at
slow) are at the SRAM inputs, whose hold the early SRAM clock is meant to
cover, and are judged after the clock tree.

Still open: 7,118 scan data pins are unconnected until the chains are
stitched, and ``scan_in`` has no input delay in mode func by design. The
overflow figure is the placer's routability estimate, not a global route.
