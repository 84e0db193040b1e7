route-02: Metal4 blocked over the SRAMs
=======================================

route-02 is route-01 with a Metal4 obstruction over each of the five SRAMs,
placed before global routing. The global route was unchanged (no overflow,
3.0 m of wire, the same use of every layer), since the global router already
counted the macros' Metal4 as blocked. Detailed routing stalled as before:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9940.
   [INFO DRT-0199]   Number of violations = 2321.
   [INFO DRT-0199]   Number of violations = 2178.
   [INFO DRT-0199]   Number of violations = 528.
   [INFO DRT-0199]   Number of violations = 491.
   [INFO DRT-0199]   Number of violations = 485.
   [INFO DRT-0199]   Number of violations = 475.
   [INFO DRT-0199]   Number of violations = 472.

.. list-table::
   :header-rows: 1

   * - Iteration
     - route-01
     - route-02
   * - 3
     - 508
     - 528
   * - 7
     - 441
     - 472

The run was stopped after iteration 7. The obstruction did not address
what holds the router, and the markers of this database were not yet read
when the run was stopped. In route-01 the faulty nets were mostly
``bist_dout`` bits, whose pins sit on the south edge under the strip column
while their port buffers were placed just north of the south store
(``output5295`` for ``bist_dout[27]`` at y = 351.5 um, the store's top edge
being at 347.76 um), so every such wire crosses the store. Placing the BIST
port buffers and registers south of the bottom store, or the ``bist_*`` pins
elsewhere, is the next trial.
