views-01: hand-off views of the ECO database
============================================

``flow/scripts/views.tcl`` wrote the hand-off views from a copy of the
finished ECO database (``7_eco.odb`` with the flow's slow and fast SPEF and
``7_eco.gds``; func setup 0.517 ns at slow, hold 0.042 ns at slow and
0.032 ns at fast in the ECO's own report). Trials before routing ran on the
placed and clock tree databases with placement estimates.

Each view is written in an OpenROAD session of its own:

.. list-table::
   :header-rows: 1

   * - Session
     - Files
     - How
   * - ``slow``, ``fast``
     - ``mhd_slow.lib``, ``mhd_fast.lib``, ``mhd_slow.spef``, ``mhd_fast.spef``
     - that corner's Liberty alone, the flow's SPEF, ``mhd_func.sdc`` without
       ``set_driving_cell``, ``write_timing_model``
   * - ``abstract``
     - ``mhd.lef``, ``mhd.v``, ``mhd_pg.v``, ``mhd.gds``
     - ``write_abstract_lef -bloat_occupied_layers``, obstructions cut around
       the pins, ``write_verilog`` without fill cells
   * - ``func``, ``shift``
     - ``mhd_func.sdc``, ``mhd_shift.sdc``
     - both corners and both SPEFs as the flow reads them, ``write_sdc``

The LEF and the two Liberty files are committed under ``views/``. Their header
names the last commit of ``rtl``, ``constraints``, ``flow``, ``eco`` and the
Makefile (``-dirty`` with changes there), so that committing the views
themselves leaves a rebuild equal. Two builds from the same tree were equal
byte for byte, and ``signoff run --only rebuilt`` on them passed (3 of 3).

Timing models
-------------

A model written in a session with both corners loaded got the slow corner's
clock-to-output at fast. On the clock tree database, ``clk`` to ``llr_valid``
read 3.00 ns in both such models against 1.65 ns in a fast model written
alone. The models also listed ``VDD`` and ``VSS`` as plain inputs with no
arcs, so they are turned into ``pg_pin`` groups with a ``voltage_map``.

Every port's arcs are against ``clk`` or ``pclk``. The 44 ports without arcs
are the two clocks, the ten ports held by case analysis in mode func
(``scan_en``, ``test_mode``, ``scan_in[7:0]``) and the 32 unused and constant
bits listed in the sign-off configuration. The clock pins' insertion delay is
given by ``min_clock_tree_path`` and ``max_clock_tree_path`` (earliest and
latest sink, SRAM clock pins included), and the mean register arrival stands
in each file's header:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - slow, 1.08 V, 125 C
     - fast, 1.32 V, -40 C
   * - ``clk`` clock tree path, min to max
     - 1.050 to 2.197
     - 0.473 to 1.004
   * - ``clk`` mean arrival, 5,428 registers
     - 1.806
     - 0.815
   * - ``pclk`` clock tree path, min to max
     - 2.338 to 2.372
     - 0.985 to 1.015
   * - ``pclk`` mean arrival, 133 registers
     - 2.356
     - 1.005
   * - ``clk`` to ``llr_data[0]``, 1 fF
     - 2.724
     - 1.261
   * - ``s_axis_tdata[0]`` setup, hold
     - -1.158, 1.278
     - -0.558, 0.598
   * - ``llr_stop`` setup, hold
     - 0.097, -0.020
     - -0.075, 0.102
   * - ``apb_wdata[0]`` setup, hold on ``pclk``
     - -0.690, 1.028
     - -0.363, 0.470
   * - ``clk`` pin capacitance (pF)
     - 0.159
     - 0.137

The flow's reports give a mean ``clk`` arrival of 2.081 ns at slow and
0.896 ns at fast on the route database, 0.27 and 0.08 ns more than the
models. The difference is the ``sg13g2_buf_4`` that the block's SDC assumes
on ``clk``, which the models leave to the chip: with it, the slow session
measures 2.078 ns on the ECO database.

Abstract and layout
-------------------

``write_abstract_lef`` gave ``VDD`` (20 straps) and ``VSS`` (21 straps) as
``USE POWER`` and ``USE GROUND`` pins on TopMetal1, so no change was needed
there. Its obstructions covered the whole die on Metal1 to TopMetal1, pins
included, and the abstract check failed on them (311 Metal2, 46 Metal3 and 41
TopMetal1 pin shapes inside an obstruction). The script now cuts each layer's
obstruction one spacing clear of that layer's pins: 314 rectangles on Metal2,
49 on Metal3, 74 on TopMetal1 and one on each other layer. The signal pins are
83 on Metal2 at the north edge, 228 on Metal2 at the south edge, 27 on Metal3
at the east edge and 19 on Metal3 at the west edge.

The GDS has no shape on TopMetal2 or TopVia2, and each supply strap of the
abstract is a TopMetal1 pin shape of the layout. It carries no fill. The kit's
density rules are global to the chip, except the windowed ones on Activ and
Metal1 to Metal5 (800 um windows at 400 um steps), and those windows lie
wholly inside a 1556.16 x 1035.72 um block:

.. list-table::
   :header-rows: 1

   * - Layer
     - Block
     - Windows
     - Window rule
     - Global rule
   * - Activ
     - 32.9%
     - 32.6 to 34.3%
     - 25 to 65%
     - 35 to 55%
   * - GatPoly
     - 17.5%
     - 16.9 to 18.0%
     - none
     - at least 15%
   * - Metal1
     - 30.5%
     - 30.8 to 33.3%
     - 25 to 75%
     - 35 to 60%
   * - Metal2
     - 14.8%
     - 14.8 to 20.1%
     - 25 to 75%
     - 35 to 60%
   * - Metal3
     - 19.1%
     - 19.1 to 25.2%
     - 25 to 75%
     - 35 to 60%
   * - Metal4
     - 15.2%
     - 14.5 to 22.9%
     - 25 to 75%
     - 35 to 60%
   * - Metal5
     - 12.3%
     - 11.3 to 19.0%
     - 25 to 75%
     - 35 to 60%
   * - TopMetal1
     - 11.3%
     - 10.5 to 14.7%
     - none
     - 25 to 70%

Metal2 to Metal5 break the windowed minimum of 25% inside the block, so
fill on those layers is needed in the block, or the chip's fill must be let
into it. The sign-off DRC passed because it leaves the density rules out
unless ``decks.density`` is set. The kit ships fill generators for KLayout,
and the platform a ``fill.json`` for ``density_fill``.

Constraints
-----------

``mhd_func.sdc`` and ``mhd_shift.sdc`` as written read cleanly onto
``mhd.v`` with each corner's SPEF in ``sta`` and give the ECO report's
figures: func setup 0.517 ns and hold 0.042 ns at slow, setup 2.516 ns and
hold 0.032 ns at fast; shift setup 14.249 and 17.687 ns, hold as in func.
``mhd.v`` and ``mhd_pg.v`` equal the flow's ``7_eco.v`` and ``7_eco_pg.v``.

Integrator checks
-----------------

``tests/views/run.sh`` runs three checks on a views folder. Each was seen to
fail on a damaged copy:

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Failing input
   * - ``check_lef.tcl``
     - the abstract in a fresh database with the kit's LEF, against the
       block's database: size, every pin's shapes, layer, direction, use and
       edge, supplies on TopMetal1, obstructions on Metal1 to TopMetal1 clear
       of the pins and covering the rest; the block placed in a small top
     - the uncut abstract; ``VDD`` moved to Metal5
   * - ``check_liberty.tcl``
     - both models in ``sta`` under ``mhd_top.v`` and ``mhd_top.sdc``: arcs
       against ``clk`` or ``pclk`` on every port but the exempt ones, input
       capacitances, clock tree paths on both clocks, ten port paths per
       corner, fast faster than slow
     - models written with both corners loaded; ``llr_stop`` without arcs; a
       truncated model
   * - ``check_gds.py``
     - no TopMetal2 or TopVia2, supply straps as TopMetal1 pins with labels;
       densities reported
     - one TopMetal2 box added

The port paths in ``check_liberty.tcl`` are timed with propagated clocks and
the top's own registers at zero latency, so an input's hold reads the
block's insertion delay (``s_axis_tdata[0]`` hold -1.300 ns at slow). With
ideal clocks and both models loaded in one session, OpenSTA took the slow
model's clock tree delay out of the fast arcs (``clk`` to ``llr_valid`` read
-0.985 ns at fast on the clock tree database), so ideal-clock timing of the top needs one corner per
session.

Open
----

- The committed views read ``34743d9-dirty``, since these scripts are not
  committed yet. Once they are, ``make views`` must run and its LEF and
  Liberty be copied to ``views/`` in a commit of their own, or the rebuilt
  check fails on the header. The database came from the sources before
  34743d9, which changes scan stitching.
- The abstract has no antenna figures. The top must protect the block's
  pins itself.
- The models hold no on-chip variation and ignore the slew at the clock pins.
- Fill for the windowed density rules is not done.
- Equality of the views at 8 threads, as ``make views`` runs, was not
  checked. Only 4 were used here.
- No model of mode shift was written.
