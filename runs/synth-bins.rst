Cell counts by NUM_BINS
=======================

Synthesis of the same RTL with ``NUM_BINS`` set through the flow's parameter
override (``make synth NUM_BINS=N``), mapped at the slow corner with
``ABC_AREA = 1``. Counts are standard cells, macros left out.

.. list-table::
   :header-rows: 1

   * - NUM_BINS
     - Synthesized
     - ABC buffers
     - Without ABC buffers
     - Registers
     - Placed
   * - 3
     - 36,098
     - 1,517
     - 34,581
     - 5,560
     - 37,860 (place-03)
   * - 4
     - 47,261
     - 1,970
     - 45,291
     - 7,118
     - 55,293 (place-02), 49,581 with shared tie cells
   * - 5
     - 58,494
     - 2,446
     - 56,048
     - 8,715
     - not placed

At four bins the placed count is 10,000 above the synthesized one without
buffers. Most of that is one ``sg13g2_tiehi`` on the reset pin of each
register that has no reset in the RTL (6,567 cells), and the rest is port
and repair buffering. With tie cells shared among eight pins (place-03), the
same flow placed 49,581 cells at four bins and 37,860 at three. Every count
here is above the planned 32,500 placed cells, and the nearest is
``NUM_BINS = 3``, with which the design is built.
