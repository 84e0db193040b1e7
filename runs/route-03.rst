route-03: BIST pins under the west column, and repair after the tree and the global route
=========================================================================================

route-01 and route-02 stalled at 400 to 470 router markers, 255 of 266 of
them over the south store: ``bist_dout`` and BIST port wires crossed it on
Metal4 and Metal5 between the store's supply pins and the macro grid,
because the BIST pins sat on the south edge under the strip column while the
placer put the BIST port registers north of the store. Blocking Metal4 over
the stores (route-02) changed nothing.

Three changes went in together:

- the BIST pins moved to the south edge under the west column, from 110 um
  east of the core edge to 10 um short of the strips, which pulls the BIST
  port registers into the west column;
- the clock-tree stage splits clock nets over a fanout of 8 (the tree builder
  left ``clkbuf_0_pclk`` driving 32 loads), repairs slew and capacitance with
  20% margin, and repairs hold with a 0.15 ns margin instead of 0.08 ns,
  since the extracted route of route-01 missed hold by 0.10 ns;
- the routing stage repairs slew, capacitance and hold on the global routes
  before detailed routing.

.. code-block:: text

   cts: 4 buffers split clock nets over a fanout of 8
   [INFO RSZ-0038] Inserted 12 buffers in 13 nets.
   [INFO RSZ-0032] Inserted 2169 hold buffers.
   [INFO DRT-0199]   Number of violations = 9922.
   [INFO DRT-0199]   Number of violations = 2018.
   [INFO DRT-0199]   Number of violations = 1763.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.
   route: 41593 standard cells without fill

Detailed routing converged to zero markers in five iterations. Three rounds
of antenna repair followed, each routed again to zero markers.

.. list-table::
   :header-rows: 1

   * - Figure (extracted, slow corner unless stated)
     - route-01 iteration 5
     - route-03
   * - router markers
     - 266
     - 0
   * - func setup, clk (ns)
     - 0.04
     - -0.51 (5 endpoints, TNS -0.94)
   * - func hold, slow / fast (ns)
     - -0.10 / -0.09
     - 0.05 / 0.03
   * - shift hold, slow / fast (ns)
     - not run
     - -0.05 / -0.02 (pclk)
   * - clk arrival at slow, spread (ns)
     - 0.97 (after the tree)
     - 0.58
   * - hold buffers
     - 1,453
     - 2,169

The larger hold margin cost setup: five endpoints of the forward-store write
path in bins 1 and 2 and one clock-gate enable miss by up to 0.51 ns, which
the ECO stage takes on. Shift hold misses by 0.05 ns on pclk registers,
because the flow's constraints time shift paths only at the functional
settings, where the clocks are asynchronous.
