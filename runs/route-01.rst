route-01: detailed routing stalls over the south store
======================================================

The first routing run took the cts-03 database through global routing,
antenna repair, fill and detailed routing. Global routing passed without
overflow, with the layer reductions of the specification (Routing):

.. code-block:: text

   Metal2          108250         61823           57.11%             0 /  0 /  0
   Metal3          197337        106648           54.04%             0 /  0 /  0
   Metal4          266347         54666           20.52%             0 /  0 /  0
   Metal5          376134         80115           21.30%             0 /  0 /  0
   TopMetal1          58251          6147           10.55%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3003854 um
   [INFO GRT-0015] Inserted 120 diodes.
   [INFO DPL-0001] Placed 124515 filler instances.

Timing on the global routes read -0.45 ns of setup (TNS -0.75 ns) and
-0.18 ns of hold, against +0.51 ns and +0.03 ns after the tree. No repair
was run at this stage.

Detailed routing fell from 10,009 violations to 508 in four iterations and
then stalled, about four minutes an iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 508.
   [INFO DRT-0199]   Number of violations = 459.
   [INFO DRT-0199]   Number of violations = 454.
   ...
   [INFO DRT-0199]   Number of violations = 416.
   [INFO DRT-0199]   Number of violations = 414.

The run was stopped at the fourteenth iteration. A second detailed route of
the same global routes, stopped after iteration 5 with 266 violations, gave
the markers. 255 of them lie over the south metric store
(``g_bin[2]``, x 510 to 1295 um, y 229 to 348 um): shorts and spacing faults
on Metal4 and Metal5 against the macro's own Metal4 supply pins and the
Metal5 straps of its grid. The nets are mostly ``bist_dout`` and bin 1
nets, whose drivers sit in the band north of the store while their loads or
ports lie south of it:

.. code-block:: text

   violation type: Short          153 on Metal4
   violation type: Metal Spacing   33 on Metal4, 33 on Metal5
   srcs: inst:g_bin\[2\].u_bin/u_metric_store/u_sram/u_macro net:bist_dout[27]
   bbox = (778.8600, 268.2350) - (778.9400, 315.5650) on Layer Metal4

The store's LEF leaves gaps between its upright Metal4 supply pins, and the
detailed router threads wires through them. The routing stage now puts a
Metal4 obstruction over every SRAM before global routing, so that wires
cross the strips on Metal5 and TopMetal1 only (route-02).

Not done in this run: timing after extraction, the GDS and the sign-off
checks, since the route never finished.
