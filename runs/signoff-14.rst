signoff-14: antenna diodes at the SRAMs, and the block's own antenna check
===========================================================================

signoff-13's ``mhd4`` broke the kit's cumulative antenna rule in its GDS on
two nets into bin 0's metric store, ``A_ADDR[4]`` (262 on Metal4) and
``A_ADDR[6]`` (252 on Metal3), against the technology LEF's limit of 200,
measured with the metal and gates inside the SRAM, while sign-off's antenna
check and the router's passed. The SRAMs' LEF abstracts give each pin only
the metal beside it: an input's net reaches the SRAM's gates through its
inner wires, and an output's driver joins its pin only on a higher metal.
This run adds diodes at every SRAM pin before global routing, a margin to
the ECO's antenna stage, the block's own antenna check of the GDS, and lays
out and signs off the three blocks again from their clock-tree databases.

The changes
-----------

- ``flow/scripts/macro_diodes.tcl`` (23f413b), called by the routing stage
  before global routing: an ``sg13g2_antennanp`` beside each SRAM input pin
  and beside each cell input that an SRAM output drives; only the diodes
  are legalized.
- ``flow/scripts/antenna_check.sh`` and ``antenna_report.py``
  (``make antenna-check``, run by ``make signoff`` on each block): the
  kit's antenna deck on the filled GDS, in a run-time copy in which a diode
  or driver protects a gate only from the metal that joins it and every
  gate is held to 200. ``tests/antenna`` (``make test``) shows it failing
  a gate under a Metal2 plate, and the same gate with a diode joined only on
  Metal3, which the kit's deck passes, and passing the gate with the diode
  on Metal1. ``antenna_cells.tcl`` names the cell under each marker.
- ECO (95437e4): an SRAM output over its capacitance limit gets a
  ``sg13g2_buf_4`` beside its pin, with a diode at the buffer's input.
- Patch stage (6cd21c5): ``mhd4``'s Metal2 patch is dropped; the new route
  ends the wire into bin 3's metric-store ``A_BIST_BM[2]`` straight up on
  Metal2 at x = 678.445 um, without the jog that it closed.
- Antenna stage (08ed636): a diode beside each gate that
  ``check_antennas -verbose`` reads over or within 10 of a cumulative limit.
- ECO (e445a19): the extraction balancing of the four-bin blocks (late
  leaves sized up, nets with a register over 0.10 ns before the median
  delayed) runs on ``mhd`` too.
- ``antenna_check.sh`` (675f963): absolute paths for KLayout, which reads a
  relative report path from the layout's folder.

How it was run
--------------

The machine's build folder was empty at the start, so each block was built
from synthesis at eight threads, three blocks side by side. Synthesis to
the clock tree ran on 5c4b7fc's scripts, which these commits do not
change. The routing stage ran with 23f413b's ``route.tcl`` and
``macro_diodes.tcl``, unchanged since. The ECO databases then came as
follows; every script that ran is the content of 675f963 or gives the
same result on that database:

- ``mhd``: the ECO of e445a19 (its antenna stage, patch stage and reports
  of 675f963's content) on the routed database.
- ``mhd4``: the ECO of 08ed636 on the routed database. e445a19 only
  drops the condition around a step that already ran on the four-bin
  blocks, so its stamps were moved to the new key.
- ``mhd4_160``: its first ECO pass ran on 23f413b's ``eco.tcl``, before the
  SRAM-output buffer step of 95437e4, and was stopped at its end; its log
  shows no capacitance violation after its electrical repair, so that step
  would have buffered nothing. The grade's further passes, the antenna and
  patch stages and the reports then ran by hand with the Makefile's
  commands on 675f963's content, and the stamps were moved to the key.

Each block's views were then written again naming 675f963 and committed
before its ``make record``.

The routing stage
-----------------

.. list-table::
   :header-rows: 1

   * - Block
     - Diodes at SRAM inputs, at gates driven by SRAMs
     - Farthest from its pin
     - Global route: overflow, worst setup after its repairs
   * - ``mhd``
     - 1,026, 224
     - 62.6 um
     - none, -0.10 ns
   * - ``mhd4``
     - 1,308, 288
     - 52.0 um
     - none, -0.03 ns
   * - ``mhd4_160``
     - 1,308, 288
     - 54.0 um
     - none, -0.73 ns (as in signoff-11)

Each block's detailed route ended with no router marker and no antenna pin
over the limit after the stage's repair rounds (``mhd``: 42 nets over after
the first detailed route, ``mhd4_160``: 47). ``mhd4``'s first route log was
overwritten by a second run of the stage that was started by mistake and
stopped before it wrote a database; its diode count and slack above were
read from the first log while it ran, and its overflow from a later
run's log, whose global route is the same. The route into bin 3's metric-store ``A_BIST_BM[2]`` no
longer has the point that ``mhd4``'s patch was drawn for.

The ECO
-------

- ``mhd``'s first ECO, before 95437e4, left a sample buffer's
  ``A_DOUT[2]`` at 0.07 pF against its 0.06 pF limit (its capture register
  211 um away); the ECO now buffers it (``eco_sram_out``), with a diode.
  That layout's clock report read 0.257 ns of spread against 0.25 ns:
  latest registers at 1.819 ns (BIST and bin 2's derotator registers),
  earliest eight merge registers on ``clknet_leaf_65_clk_regs`` at
  1.562 ns. After e445a19 the ECO sized one late leaf up and delayed that
  leaf, and the spread is 0.241 ns.
- The strict antenna check on that first ``mhd`` layout, before the antenna
  stage's margin, found no SRAM net over the limit, and four gates at 200.7
  to 201.7: the hold cells on ``bist_wen`` and ``bist_en[2]`` and two BIST
  registers of bin 1, which ``check_antennas`` read at 197.1 to 199.98.
  The difference is each gate's own cell pin on Metal1 (3.9 for the hold
  cells), which the router's check leaves out.
- The antenna stage placed 10 diodes on ``mhd``, 8 on ``mhd4`` and 13 on
  ``mhd4_160``, each in one round, and left no pin within 10 of a limit.
- The extraction balancing sized up 1, 16 and 8 late leaves and added 1, 3
  and 61 delay buffers (``mhd``, ``mhd4``, ``mhd4_160``).
- ``mhd4_160``'s first grade ECO pass was clean.

Checks
------

.. code-block:: text

   SIGNOFF PASS mhd: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS mhd4: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS mhd4_160: 31 passed; not applicable: frozen, levels, record
   scan-sim: PASS and xcheck: PASS on each block
   antenna check: PASS: no gate over the limit, on each block
     (the deck ran 1,053 s on mhd, 1,368 s on mhd4, 1,814 s on mhd4_160)

   mhd:      PASS: clk register arrival spread at slow (ns) 0.241, target at most 0.250, margin 0.009
             PASS: longest clk leaf net (um) 225, target at most 250, margin 25
             PASS: hold delay cells 1007, target at most 1200, margin 193
   mhd4:     PASS: clk register arrival spread at slow (ns) 0.284, target at most 0.300, margin 0.016
             PASS: longest clk leaf net (um) 200, target at most 250, margin 50
             PASS: hold delay cells 1086, target at most 1600, margin 514
   mhd4_160: PASS: clk register arrival spread at slow (ns) 0.260, target at most 0.300, margin 0.040
             PASS: longest clk leaf net (um) 172, target at most 250, margin 78
             PASS: hold delay cells 1084, target at most 1600, margin 516

DRC passed on each block (3 of 3 items; 2,764 s on ``mhd``, 4,199 s on
``mhd4``, 4,218 s on ``mhd4_160``), ``mhd4``'s without a patch. Sign-off's
antenna check passed on each block, as it did on signoff-13's layouts; only
the block's own check reads the SRAMs' inner wires. The records rewrote
``runs/signoff.csv``. ``mhd``'s mutant 6 was proved equivalent this time
(30 of 30, control 18 of 20); the four-bin blocks' survivors are those of
signoff-13.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mhd``
     - ``mhd4``
     - ``mhd4_160``
   * - setup at slow (ns)
     - +0.666
     - +0.747
     - +0.133
   * - hold, worst corner (ns)
     - +0.032
     - +0.034
     - +0.031
   * - ``power_mw``, ``clock_power_mw``
     - 79.2, 18.5
     - 100.7, 21.1
     - 116.8, 24.4
   * - sign-off clock skew at slow (ns)
     - 0.241
     - 0.284
     - 0.260
   * - port-register clock skew at slow (ns)
     - 0.107
     - 0.188
     - 0.152
   * - cells as placed
     - 42,247
     - 55,329
     - 55,440
   * - DRC markers
     - 0
     - 0
     - 0
   * - mutants, all and control
     - 30/30, 18/20
     - 28/30, 19/20
     - 28/30, 19/20

The routed and clock pictures in ``runs/`` are this run's; the placement
pictures are unchanged.

What is open
------------

No clock-report target is missed, no gate is over the antenna limit in any
block's GDS, and ``signoff/pending`` is empty. No clean-checkout
``make signoff`` and no ``--release`` run was made for release 1.3.
