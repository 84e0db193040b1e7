place-01: first placement of the RTL
====================================

First run of the whole flow on the RTL with ``NUM_BINS = 4``: synthesis,
floorplan, scan replacement, power grid, global placement, repair and
detailed placement. Clocks are ideal, the flow constraints leave
``scan_en`` and ``test_mode`` free, and the modes were then timed with their
own SDC files.

Synthesis gave 47,959 standard cells, 2,003 of them ABC buffers, so 45,956
without them, with 7,194 registers and 6 clock gates. The floorplan then
added a tie cell to every register without a reset:

.. code-block:: text

   [INFO RSZ-0042] Inserted 6571 tie sg13g2_tiehi instances.
   [INFO RSZ-0026] Removed 2003 buffers.
   floorplan: cells 760401 um2, macros 428976 um2, core 1783.68 x 1190.70 um, utilization 56.00%

The core was sized on the area after the tie cells (760,401 um2), which is
not the synthesized netlist that the specification names. Timing in mode
func was met at placement with ideal clocks, and the mode reports showed
two faults in the setup:

.. code-block:: text

   Warning: There are 10 input ports missing set_input_delay.
   Warning: There are 14380 unconstrained endpoints.
     u_sequencer/sample_parity$_DFFE_PN_/SCD
     u_sequencer/sample_parity$_DFFE_PN_/SCE

The ten ports were ``rst_n``, ``presetn`` and the eight ``scan_in`` bits.
The endpoints were the scan data and scan enable pins that ``scan_replace``
leaves open.

Fixes for place-02:

- The floorplan measures the standard-cell area before the tie cells and
  without ABC buffers (699,444 um2 on the RTL of place-02).
- ``rst_n`` and ``presetn`` get an input delay of 0 against their clock's
  mean arrival in both modes. The bound stays the set_max_delay above it.
- The scan stage connects every ``SCE`` pin to ``scan_en``. The ``SCD``
  pins stay open until the chains are stitched.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-01
     - place-02
   * - core (um)
     - 1783.68 x 1190.70
     - 1736.64 x 1160.46
   * - standard cells placed
     - 55,187
     - 55,293
   * - design area, utilization
     - 1,309,521 um2, 62%
     - 1,304,736 um2, 65%
   * - unconstrained endpoints, func
     - 14,380
     - 7,118 (SCD only)
   * - inputs without delay, func
     - 10
     - 8 (``scan_in``)

A global route for congestion was attempted at the end of this run and
stopped without a report, so no overflow figure was kept. It was taken out
of the placement stage.
