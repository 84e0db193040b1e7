cts-01: first clock tree
========================

The first tree was built with repeaters every 100 um and, as the tool chose,
``sg13g2_buf_16`` for every level. The bins' gated branches came out eleven
buffers deep below a gate that sat 0.6 ns from the root:

.. code-block:: text

   [INFO CTS-0010]  Clock net "g_bin\[1\].u_bin/gated_clk" has 1515 sinks.
   [INFO CTS-0012]     Minimum number of buffers in the clock path: 10.
   [INFO CTS-0013]     Maximum number of buffers in the clock path: 11.
   [INFO CTS-0036]  inserted 25 delay buffers
   report: clk at slow, 5428 registers, arrival 2.507 to 3.739 ns, spread 1.232 ns, mean 3.100 ns
   report: pclk at slow, 133 registers, arrival 0.615 to 0.627 ns, spread 0.012 ns, mean 0.621 ns

The ungated branch was then padded with delay buffers to meet the gated ones,
so every core register saw about 3.1 ns of insertion delay at the slow
corner. Two faults followed from it. The spread of 1.2 ns cost 1,440 hold
buffers, some of them on the ACS loop, and pclk reached its registers 2.5 ns
before clk. Scan shift times the two clocks in phase, and every path from the
register file into the core failed hold in mode shift:

.. code-block:: text

   Startpoint: u_regs/config_request$_DFFE_PN0P_ (clocked by pclk)
   Endpoint: u_regs/u_config_request_sync/stage1$_DFF_PN0_ (clocked by clk)
          -1.64   slack (VIOLATED)

The kit's scan registers have no ``when`` condition on the D pin's checks, so
case analysis on ``scan_en`` does not remove these paths.

Trials on the same placement (tree only, no repair) compared the repeater
distance and buffer list:

.. list-table::
   :header-rows: 1

   * - Repeaters, buffers
     - clk mean at slow (ns)
     - spread (ns)
     - setup before repair (ns)
   * - 100 um, buf_16 (cts-01)
     - 3.10
     - 1.23
     - 0.30
   * - 100 um, buf_4 and buf_8
     - 2.99
     - 1.09
     - 0.09
   * - 200 um, buf_16
     - 2.64
     - 1.20
     - 0.38
   * - 300 um, buf_8 and buf_16
     - 2.30
     - 0.87
     - 0.47

The clock-tree stage now uses repeaters every 300 um with ``sg13g2_buf_8``
and ``sg13g2_buf_16``, hangs each SRAM on the first buffer below its gate
(the gate alone gave the macro pins a 0.86 ns slew), and delays pclk at its
port to the mean arrival of clk (cts-02).
