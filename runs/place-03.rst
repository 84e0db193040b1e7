place-03: three bins, shared tie cells
======================================

place-02 placed 55,293 cells at four bins, against the 32,500 that the plan
sets for the block. 6,567 of them were ``sg13g2_tiehi`` cells, one on the
``RESET_B`` pin of every register that has no reset in the RTL, because every
flip-flop of the kit has a reset pin. Two changes followed.

The floorplan stage now shares each tie cell among up to eight pins, grouped
in instance-name order so that the bits of one register share a cell.
``repair_tie_fanout -max_fanout 8`` alone still gave one cell a pin here, so
the stage regroups the pins itself.

.. code-block:: text

   [INFO RSZ-0042] Inserted 5033 tie sg13g2_tiehi instances.
   floorplan: 5033 pins on 630 shared sg13g2_tiehi cells
   floorplan: cells 540428 um2, macros 335796 um2, core 1533.12 x 1020.60 um, utilization 56.00%
   floorplan: 3 stores at x = 510.72, band 221.42 um
   Design area 980790 um^2 63% utilization.
   place: 37860 standard cells

``NUM_BINS`` is set to 3, which comes nearest the planned placed count (see
synth-bins). The outline shrinks with it to a 1533.12 x 1020.60 um core.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-02 (4 bins)
     - place-03 (3 bins)
   * - placed standard cells
     - 55,293
     - 37,860
   * - registers (all scan)
     - 7,118
     - 5,560
   * - func setup slack, slow (ns)
     - 0.96
     - 0.90
   * - func hold slack, worst corner (ns)
     - -0.77
     - -0.76
   * - shift setup slack, slow (ns)
     - 16.06
     - 15.98

Clocks are ideal and hold is not repaired at this stage. The hold misses are
at the SRAM inputs and wait for the early SRAM clock of the clock-tree stage.
Routing congestion was not measured beyond the placer's overflow of 0.194 at
its last iteration.
