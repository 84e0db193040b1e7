cts-02: balanced pclk
=====================

cts-02 delayed pclk with ``sg13g2_dlygate4sd3_1`` cells at its port until its
mean arrival came within 0.3 ns of clk's. At that step size pclk stayed
0.25 ns early, and two paths into the synchronizers still failed hold in mode
shift at the fast corner:

.. code-block:: text

   cts: mean arrival at slow 2.30 ns on clk, 2.05 ns on pclk
   Startpoint: u_regs/config_request$_DFFE_PN0P_ (clocked by pclk)
   Endpoint: u_regs/u_config_request_sync/stage1$_DFF_PN0_ (clocked by clk)
          -0.04   slack (VIOLATED)

cts-03 adds ``sg13g2_buf_8`` cells after the delay cells until the two means
lie within 0.05 ns, which brought pclk to 2.34 ns against 2.30 ns and met
hold in both modes. Figures after repair (placement parasitics, 5% OCV, the
specification's uncertainties):

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-01
     - cts-02
     - cts-03
   * - clk arrival at slow, min to max (ns)
     - 2.51 to 3.74
     - 1.98 to 2.95
     - 1.98 to 2.95
   * - pclk mean arrival at slow (ns)
     - 0.62
     - 2.05
     - 2.34
   * - func setup, slow (ns)
     - 0.04
     - 0.51
     - 0.51
   * - func hold, slow and fast (ns)
     - 0.12, -0.03
     - 0.07, 0.03
     - 0.07, 0.03
   * - shift hold, slow and fast (ns)
     - -1.64, -0.85
     - 0.07, -0.04
     - 0.06, 0.03
   * - hold buffers
     - 1,440
     - 1,453
     - 1,453
   * - stop register to gate enables, slow (ns)
     - 0.27
     - 0.73
     - 0.73

The metric stores' clock pins see 1.55 to 1.69 ns at slow, 0.7 to 0.8 ns
ahead of the mean register. That is less than the 1.0 ns that the
specification plans, and 371 of the hold buffers feed SRAM inputs, most of
them BIST and address pins. The sample buffers' SRAMs get no lead at all
(2.42 ns), because the tree builder delays their gates to balance the
16-register branches behind them with the rest. Both are open.
