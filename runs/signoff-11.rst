signoff-11: the three blocks laid out again with the crossing repair
====================================================================

The crossing repair (commit 8b9f380) changes ``rtl/mhd_regs.sv``, so every
block was synthesized and laid out again, not patched by an ECO. On this
machine, ``make DESIGN=<block> views images`` ran for ``mhd``, ``mhd4`` and
``mhd4_160`` side by side at eight threads each, about 2 h 30 min to the
views. Then ``make clock-report``, ``make scan-sim``, ``make xcheck`` and
``make record DESIGN=<block>`` ran on each build; the last runs the whole
sign-off with ``--record`` and writes the block's row of
``runs/signoff.csv``. No clean-checkout ``make signoff`` and no
``--release`` run was made.

Verdicts of ``make record``:

.. code-block:: text

   SIGNOFF PASS mhd: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS mhd4_160: 31 passed; not applicable: frozen, levels, record
   SIGNOFF FAIL mhd4 (not signed off): 29 passed; failed: antenna, drc; not applicable: frozen, levels, record

``scan-sim`` and ``xcheck`` passed on each block. ``mhd4``'s two failures
are explained below: ``antenna`` failed only on the stale pending row of its
first record, and ``drc`` on one marker.

.. code-block:: text

   FAIL  antenna      1 of 2 items passed, 207 s
           fail pending/nets: nothing fails under the pending row mhd4:antenna:nets: remove the row
   FAIL  drc          3 of 4 items passed, 3438 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (678.60, 178.92) in mhd4

The row had been removed a minute after the record started, and
``signoff run signoff/mhd4.toml --only antenna`` then passed (1 of 1
items).

Figures
-------

Against the last layouts (``mhd`` and ``mhd4``: signoff-10, release 1.2.1;
``mhd4_160``: mhd4_160-01):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mhd`` before, after
     - ``mhd4`` before, after
     - ``mhd4_160`` before, after
   * - setup at slow (ns)
     - +0.754, +0.602
     - +0.663, +0.882
     - +0.125, +0.143
   * - hold, worst corner (ns)
     - +0.021, +0.031
     - +0.054, +0.050
     - +0.031, +0.042
   * - ``power_mw``
     - 79.7, 79.2
     - 101.3, 100.8
     - 119.9, 117.1
   * - ``clock_power_mw``
     - 18.9, 18.5
     - 21.8, 21.2
     - 27.5, 24.7
   * - cells as placed
     - 41,044, 41,032
     - 53,845, 53,757
     - 54,096, 53,954
   * - clk spread at slow (ns)
     - 0.2499, **0.259**
     - 0.267, 0.282
     - **0.477**, 0.274
   * - longest clk leaf (um)
     - 228, 215
     - 180, 231
     - 180, **254**
   * - hold delay cells
     - 916, 1,036
     - 1,158, 1,100
     - 1,135, 1,086
   * - mutants, all and control
     - 30/30, 18/20; 30/30, 18/20
     - 28/30, 19/20; 28/30, 19/20
     - 28/30, 19/20; 28/30, 19/20

Clock reports (``make clock-report`` on the extracted ECO database):

.. code-block:: text

   mhd:      FAIL: clk register arrival spread at slow (ns) 0.259, target at most 0.250, margin -0.009
             PASS: longest clk leaf net (um) 215, target at most 250, margin 35
             PASS: hold delay cells 1036, target at most 1200, margin 164
   mhd4:     PASS: clk register arrival spread at slow (ns) 0.282, target at most 0.300, margin 0.018
             PASS: longest clk leaf net (um) 231, target at most 250, margin 19
             PASS: hold delay cells 1100, target at most 1600, margin 500
   mhd4_160: PASS: clk register arrival spread at slow (ns) 0.274, target at most 0.300, margin 0.026
             FAIL: longest clk leaf net (um) 254, target at most 250, margin -4
             PASS: hold delay cells 1086, target at most 1600, margin 514

The grade's ECO was clean after its first pass, so ``grade_eco.sh`` ran no
further pass.

Antenna stage
-------------

``mhd4``'s first ``make record`` failed one check:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 258 s
           fail nets: 1 nets break an antenna rule: bist_port_bm[3] on Metal2 at place17698/A (ratio 692.83, at most 200.00)

The ECO's three ``repair_antennas`` rounds had each added a diode and routed
the net again, and the router kept the long Metal2 segment in front of the
buffer's input. The new stage ``flow/scripts/antenna.tcl`` (commit 383d9b8),
at the end of the ECO, placed a diode beside that buffer; the route then
put the net's other buffer, ``u_sample_buffer/place17696``, at 200.06
against 200, and a second round placed a diode beside it:

.. code-block:: text

   antenna: round 0, 1 pins over the limit: {{bist_port_bm[3]} place17698/A}
   antenna: antenna_eco_0 beside place17698/A on bist_port_bm[3]
   antenna: round 1, 1 pins over the limit: {{bist_port_bm[3]} u_sample_buffer/place17696/A}
   antenna: antenna_eco_1 beside u_sample_buffer/place17696/A on bist_port_bm[3]
   antenna: 0 pins over the limit after the diodes
   antenna: 0 router violations

Each round's detailed routing took about eight minutes. The stage was run
by hand on ``mhd4``'s ECO database with the Makefile's command and thread
count, and its stamp set to the new key, rather than running the ECO again
from the routed database; on ``mhd`` and ``mhd4_160`` it found no pin over
the limit and kept the database, and only their GDS and views were written
again, the views differing in the header line alone. After the stage,
``mhd4``'s ECO reports read setup +0.882 ns at slow and hold +0.050 ns at
fast in mode func.

What is open
------------

``mhd``'s spread misses release 1.1's target by 9 ps. The latest clk
registers are the sample buffers' capture registers and five sequencer
registers behind an isolation buffer. The capture registers sit behind the
sample buffers' clock gates, on the branch that also clocks the SRAMs, and
the tree builder put seven ``sg13g2_buf_16`` delay buffers ahead of those
gates to balance the SRAM clock pins, so they arrive at 1.77 to 1.79 ns
against a mean of 1.63 ns. Release 1.1's layout met the target with 0.1 ps
in hand. No attempt was made on this layout.

``mhd4_160``'s longest leaf, bin 0's gated-clock leaf ``clknet_leaf_168``,
drives one register beside its buffer and a balancing load (``clkload86``,
``sg13g2_inv_4``) that the tree builder added 242 um east of it. No attempt
was made. The grade's spread, missed on mhd4_160-01 (0.477 ns), is met.

``mhd4``'s DRC marker lies at (678.60, 178.92) um, in the south BIST
port's area, far from the two diodes at (595.2, 861.8) and (471.8, 733.3)
um. The router reported no violation, and the marker has not been read;
whether the ECO or the antenna stage's routing left it is not known. No
DRC was run on ``mhd4``'s layout before the antenna stage.

The three misses stand in ``signoff/pending``. One process of the first, stopped
attempt to write ``mhd4_160``'s GDS again ran ``eco.tcl`` to its end after
the stop and rewrote ``7_eco``; its netlist and extraction equal the
recorded ones byte for byte (apart from the extraction's date), so the
build is unchanged.
