route-04: the first route with sign-off's parasitic scales, stopped
===================================================================

route-04 is the first build of the frozen outline with the flow changes of
this round: the capacitance scales of sign-off (1.12 at slow, 0.88 at fast)
in every estimate and extraction, the flow's 1.0 ns data-slew target, clock
leaves mended to 0.22 ns at slow, and repair against 30% of Liberty's
capacitance at placement and after the clock tree. The clock tree stage
(cts-05) ended with these figures from placement parasitics:

.. code-block:: text

   cts: 2 clock leaves mended, worst clock-pin slew at slow 0.157343
   [INFO RSZ-0032] Inserted 2229 hold buffers.
   worst slack max -0.02
   worst slack min 0.13
   report: clk at slow, 5428 registers, arrival 2.074 to 3.006 ns, spread 0.931 ns, mean 2.486 ns

Global routing needed all 100 of its extra iterations to clear the overflow of
one row of gcells under the middle store (capacity 3, usage 99), and the
detours that remained read badly on the global-route parasitics: 284 slew
faults against the 1.0 ns target, BIST read-multiplexer nets up to 4.4 ns,
bin 2's clock-gate enable at 2.95 ns, and setup at -3.40 ns. The repair on the
global routes brought setup to -0.44 ns:

.. code-block:: text

   [INFO RSZ-0034] Found 123 slew violations.
   [INFO RSZ-0038] Inserted 43 buffers in 106 nets.
   [INFO RSZ-0032] Inserted 123 hold buffers.
   worst slack max -0.44
   worst slack min -0.06

The first attempt stopped before that repair: the clock-leaf repair inserted a
buffer before the detailed placer had been set up in the session, and
``insert_buffer`` crashed in ``dpl::Opendp::pointOffMacro``. The routing
stage now runs ``detailed_placement`` first.

Detailed routing then stalled:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9574.
   [INFO DRT-0199]   Number of violations = 2106.
   [INFO DRT-0199]   Number of violations = 145.
   [INFO DRT-0199]   Number of violations = 110.     (iterations 5 to 9)
   [INFO DRT-0199]   Number of violations = 86.
   ...                                               (4 to 36 over iterations 12 to 43)

A separate detailed route of the same global routes to iteration 4 wrote the
markers out. All 112 lay over and under the east half of the south store
(x 950 to 1100 um, y 185 to 350 um), 56 of them on TopMetal1, the rest on
Metal5, TopVia1 and Metal4 at the same places. Most are spacing faults
between wires on neighbouring TopMetal1 tracks, 0.64 um apart where the layer
needs 1.64 um: the floorplan lays TopMetal1 tracks 2.28 um apart, as the
kit's LEF gives the pitch. The nets are BIST read-multiplexer nets of
``u_bist`` whose cells the placer put in the bands of bins 1 and 2 on either
side of the store, a BIST data buffer in bin 2's band that drives registers
in bins 0 and 1, and one clock leaf of bin 1.

The run was stopped at iteration 43. The routing stage now lays the
TopMetal1 tracks 3.28 um apart before global routing (route-05). The BIST
multiplexer cells that straddle the store are left to the placer; a fence for
``u_bist`` in the west column was judged and not built in this round.
