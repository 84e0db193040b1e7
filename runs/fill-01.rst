fill-01 and fill-02: metal fill for the kit's density rules
===========================================================

The GDS of eco-03 carried no fill, and the sign-off DRC had passed because it
runs the kit's density rules only with ``decks.density`` set. The integrator
check of the GDS (``tests/views/check_gds.py``) measured Metal2 to Metal5 at
11 to 25% in the kit's 800 um windows, which lie wholly inside the block,
against a minimum of 25%.

fill-01 ran ``density_fill`` with the platform's rules (shapes of 2 x 5 um,
1.2 um apart and 1.0 um from other shapes; TopMetal2 left out) on the eco-03
database, and sign-off's DRC with the density rules on the streamed GDS:

.. code-block:: text

   fill: 64553 fill shapes
   FAIL  drc          3 of 13 items passed, 1283 s
           fail rule/M2Fil.h: 6 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
           fail rule/M3Fil.h: 5 of ...
           fail rule/M5Fil.h: 2 of ...
           fail rule/M1.j, M2.j, M3.j, M4.j, M5.j, AFil.g, TM2.c: global densities

fill-02 uses the project's own rules in ``flow/scripts/fill.tcl``: squares of
5, 3 or 2 um, 0.6 um apart and 0.5 um from other shapes, inside the kit's
filler rules (at most 5 um wide, 0.42 um from the same metal). LVS passed
with fill-01's fill, and the fill of fill-02 added no spacing or width fault:

.. code-block:: text

   fill: 182264 fill shapes
   FAIL  drc          3 of 7 items passed, 1114 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
           fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.'
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

.. list-table::
   :header-rows: 1

   * - Layer (check_gds.py)
     - No fill, block / windows
     - fill-01
     - fill-02
     - Window rule
     - Global rule
   * - Activ
     - 32.9%
     - 32.9%
     - 32.9% / 32.6 to 34.3%
     - 25 to 65%
     - 35 to 55%
   * - Metal1
     - 30.5%
     - 30.8%
     - 40.5% / 39.8 to 40.6%
     - 25 to 75%
     - 35 to 60%
   * - Metal2
     - 14.8%
     - 19.5%
     - 28.3% / 26.2 to 28.5%
     - 25 to 75%
     - 35 to 60%
   * - Metal3
     - 19.1%
     - 23.3%
     - 29.9% / 27.6 to 30.2%
     - 25 to 75%
     - 35 to 60%
   * - Metal4
     - 15.2%
     - 26.5%
     - 40.6% / 37.9 to 41.0%
     - 25 to 75%
     - 35 to 60%
   * - Metal5
     - 12.3%
     - 27.4%
     - 43.7% / 33.8 to 45.5%
     - 25 to 75%
     - 35 to 60%
   * - TopMetal1
     - 11.3%
     - 34.1%
     - 34.1% / 32.0 to 34.9%
     - none
     - 25 to 70%

Every windowed rule is met. What remains are the kit's global rules, which
hold for the whole chip: Metal2 and Metal3 stay under 35% because the
routing leaves few gaps of 3 um there, Activ needs a front-end fill that the
flow does not draw, and TopMetal2 is the chip's layer, which the block must
not use. These stand in ``signoff/pending``.

fill-03: smaller squares, not adopted
-------------------------------------

A third set of rules added squares of 1.5 and 1.2 um and brought the spacing
to 0.45 um between fill shapes and to other shapes, on the ECO database of
the trial of commit 307d324 (``build/lead`` only, not in the flow). It placed
386,296 shapes and lifted the global figures of Metal2 and Metal3 to 35.0%,
exactly the kit's minimum, and the sign-off DRC with the density rules then
failed only the two rules that no metal fill of the block can meet:

.. code-block:: text

   check_gds: Metal2      35.0%   32.9- 34.8%       25-75%       35-60%  no
   check_gds: Metal3      35.0%   31.8- 35.1%       25-75%       35-60%  no
   FAIL  drc          3 of 5 items passed, 1229 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

These rules were not put into the flow. Their margin on Metal2 and Metal3 is
nil, so a different layout can fall back under 35%. The change also came too
late for a clean ``make signoff`` before the release. The flow keeps fill-02's
rules, and Metal2 and Metal3 stay in ``signoff/pending`` with fill-03 as the
best figure.
