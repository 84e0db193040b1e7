signoff-06: make signoff of release 1.0, block DRC and antenna figures
======================================================================

``make signoff`` ran on a fresh clone of commit 722c508 with an empty
``build/`` folder, as one command, in 57 minutes at eight threads. The commit
judges the block's DRC with the kit's deck as sign-off runs it for a block,
without the chip's global density rules, writes a density report at the GDS
stage and gives the LEF abstract antenna areas at every signal pin. The
design, the flow up to the GDS and the fill are those of signoff-05.

.. code-block:: text

   views: ANTENNAGATEAREA at 202 inputs, 2 outputs, 204 statements, 0.1092 to 2.9016 um2
   views: ANTENNADIFFAREA at 6 inputs, 133 outputs, 139 statements, 0.2992 to 4.0308 um2
   views: 3 of 3 checks passed
   SIGNOFF FAIL mhd (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, record
   scan-sim: PASS (8 chains of 695 registers)
   xcheck: PASS

``rebuilt`` failed on the LEF, which now carries the antenna areas, and on
the Liberty headers, which name the new commit. The views of this run were
committed next (commit 87e350e), and ``signoff run signoff/mhd.toml
--release`` on the same build then passed:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 406 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mhd: 32 passed; not applicable: frozen, levels

Every figure equals signoff-05's:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-05
     - signoff-06
   * - setup, func slow / typical / fast (ns)
     - +0.103 / +1.93 / +2.48
     - +0.103 / +1.93 / +2.48
   * - hold at slow / fast, both modes (ns)
     - +0.012 / +0.030
     - +0.012 / +0.030
   * - setup, shift slow (ns)
     - +14.21
     - +14.21
   * - clock slew at typical (ps), skew, latency, port skew (ns)
     - 92, 0.54, 2.41, 0.28
     - 92, 0.54, 2.41, 0.28
   * - placed cells, standard-cell area, utilization
     - 42,487, 741,367 um2, 68.8%
     - 42,487, 741,367 um2, 68.8%
   * - power, clock power, static drop
     - 90.0 mW, 28.0 mW, 0.17%
     - 90.0 mW, 28.0 mW, 0.17%
   * - DRC
     - clean but for 4 global density rules
     - clean

The GDS stage's density report (``reports/density.rpt``) of this build:

.. code-block:: text

   layer         die  lowest  highest  window rule  chip rule
   Activ       32.9%   32.6%    34.3%       25-65%     35-55%
   GatPoly     17.4%   16.9%    18.0%         none    min 15%
   Metal1      40.6%   39.8%    40.6%       25-75%     35-60%
   Metal2      28.4%   26.3%    28.6%       25-75%     35-60%
   Metal3      29.9%   27.7%    30.2%       25-75%     35-60%
   Metal4      40.9%   38.1%    41.1%       25-75%     35-60%
   Metal5      44.1%   34.7%    46.2%       25-75%     35-60%
   TopMetal1   33.8%   31.2%    34.0%         none     25-70%
   TopMetal2    0.0%    0.0%     0.0%         none     25-70%

The LEF check (``tests/views/check_lef.tcl``) compares every pin's antenna
figures with the database. On the LEF committed before this run, which had
none, it failed with 357 pins short of a metal area, 204 of a gate area and
139 of a diffusion area.

Not checked here: the chip's global density rules, which are judged at the
chip; the antenna figures against a chip router, since no chip exists.
