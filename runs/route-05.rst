route-05 and eco-03: TopMetal1 tracks at 3.28 um, sizing and hold ECO
=====================================================================

route-05 restarts the routing stage of route-04 from the same clock-tree
database (cts-05), with the TopMetal1 tracks laid 3.28 um apart, the layer's
width plus spacing. Global routing needed 9 extra iterations instead of 100,
and detailed routing converged in four iterations, then again after each
round of antenna repair:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10124.
   [INFO DRT-0199]   Number of violations = 2044.
   [INFO DRT-0199]   Number of violations = 1833.
   [INFO DRT-0199]   Number of violations = 40.
   [INFO DRT-0199]   Number of violations = 0.
   route: 42443 standard cells without fill

On the extraction with sign-off's scales, setup missed by 0.10 ns on two
metric-store endpoints of bin 2 and hold by 0.02 ns at fast on two scan-data
pins of the merge, everything else being met. The clock leaves stayed under
0.11 ns of slew at slow.

The ECO stage (eco-02 first, eco-03 with hold repair) now times mode func on
those parasitics. It repairs capacitance and slew (41 slew faults against the
1.0 ns target, 2 capacitance faults, all resized in place), shortens hold
delay cells and upsizes drivers on failing setup paths while hold through
them keeps 0.05 ns, and puts a buffer or delay cell before each endpoint
under 0.03 ns of hold:

.. code-block:: text

   eco: g_bin\[2\].u_bin/u_metric_store/place11192 sg13g2_buf_1 to sg13g2_buf_2, endpoint g_bin[2].u_bin/u_metric_store/word9[31]$_DFF_P_/D -0.039 to 0.046 ns
   eco: 9 endpoints under 0.03 ns of hold
   eco: u_merge/eco_hold_116855 sg13g2_dlygate4sd1_1 before u_merge/sum0[0][13]$_DFFE_PN_/SCD, hold -0.018 to 0.058 ns, setup 6.041 ns
   eco: 124 nets to route again
   eco: 0 router violations

The first hold pass stopped on two faults of its own: a name pattern could
not find an SRAM bus pin (``A_BIST_DIN[50]``), and ``insert_buffer`` gave the
new cell a numbered name. It now keeps the endpoints' pins and finds the new
cell from the pin's driver.

.. list-table::
   :header-rows: 1

   * - Figure (mode func unless stated)
     - route-05
     - eco-02
     - eco-03
   * - setup at slow (ns)
     - -0.10 (TNS -0.13)
     - +0.517
     - +0.517
   * - hold at slow / fast (ns)
     - -0.02 (fast)
     - +0.032 / -0.024
     - +0.042 / +0.032
   * - mode shift, setup / hold at fast (ns)
     - 14.26 / -0.02
     - not run
     - 14.25 / +0.032
   * - worst clock-pin slew at slow (ns)
     - 0.106
     - 0.106
     - 0.106
   * - router markers
     - 0
     - 0
     - 0
   * - cells added or resized by the ECO
     -
     - 55
     - 64

clk reaches its 5,428 registers between 1.90 and 2.48 ns at slow (mean
2.08 ns), and pclk its 133 within 0.10 ns of 2.40 ns. The whole sign-off
run on eco-03 (signoff-03) passed slack, electrical and clocks, and failed
``crossings``: the stitching stage had ended the pclk part of chain 0 on
``u_apb_reset.stage1``, which then fed the lockup latch as well as its
second stage. The chain rule of the stitching stage covered only a chain's
last register; it now also moves a first stage off the end of each clock's
part. That changes the placement, so the final build repeats every stage
from stitching.
