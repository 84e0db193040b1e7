signoff-10: make signoff of both blocks from a clean checkout of bdb224c, and release 1.2.1
===========================================================================================

``make signoff`` ran from a clean checkout of commit bdb224c, which holds its
own views, with an empty HOME and both blocks side by side at eight threads
each, in 84 minutes (5,049 s), and exited with status 0. Then
``signoff run signoff/NAME.toml --release`` ran on the same build for each
configuration, with an output folder of its own. Release 1.2.1 changes the
bench and the Makefile only; no RTL, constraint or flow script changed
since release 1.2 (``git diff cf6ceb5 bdb224c`` touches none of ``rtl``,
``constraints``, ``flow``, the cases or the design files).

make signoff:

.. code-block:: text

   signoff: mhd
   SIGNOFF PASS mhd: 31 passed; not applicable: lock, frozen, levels
   scan-sim: PASS
   xcheck: PASS
   clock report: 3 of 3 targets met
   signoff: mhd4
   SIGNOFF PASS mhd4: 31 passed; not applicable: lock, frozen, levels
   scan-sim: PASS
   xcheck: PASS
   clock report: 3 of 3 targets met

In both logs ``record`` (16 of 16 items) and ``rebuilt`` (3 of 3) were
compared and passed: the Makefile no longer re-records ``mhd4``, and
``runs/signoff.csv`` came out of the run unchanged. ``lock`` was not
applicable there because the clean checkout had no copy of the locked
limits beside it; it was given one before the ``--release`` runs.

Release:

.. code-block:: text

   SIGNOFF PASS mhd: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS mhd4: 32 passed; not applicable: frozen, levels

``lock``, ``record`` and ``rebuilt`` passed in both (527 s and 681 s).

Layout against release 1.2
--------------------------

A clean build of cf6ceb5 (release 1.2's documentation commit, the same
sources as 9999c4d) was made to ``7_eco.gds`` on the same machine at eight
threads, and each result compared with ``cmp``:

.. list-table::
   :header-rows: 1

   * - File
     - ``mhd``
     - ``mhd4``
   * - synthesized netlist (``1_2_yosys.v``, ``1_synth.odb``)
     - identical
     - identical
   * - ``3_place.odb``, ``4_cts.odb``
     - identical
     - identical
   * - ``5_1_global_route.odb``
     - differs: same size, 357 bytes, two values swapped in a repeating
       pattern
     - differs: 8 bytes longer, from one count that is one higher
   * - ``6_final.odb``, ``7_eco.odb``
     - identical
     - differ as ``5_1_global_route.odb``
   * - ``7_eco.def``, ``7_eco_fill.def``, ``7_eco.v``
     - identical
     - identical
   * - ``7_eco.gds``
     - equal apart from the dates of 261 BGNLIB and BGNSTR records
     - equal apart from the dates of 258 BGNLIB and BGNSTR records

The GDS writer stamps each library and structure with the time it was
written, so the GDS files are compared record by record with those dates
left out (``tests/release/gds_compare.py``; it reports a one-byte change in
a coordinate, and ``mhd`` against ``mhd4``, as different). All other
records are equal.

The global-route database of both blocks varies from run to run; for
``mhd`` the detailed routing that follows in the same session ends in
identical databases. ``mhd4``'s routed databases are not byte-identical to
release 1.2's build.
The difference first appears in ``5_1_global_route.odb``, written inside the
route stage, and is carried into ``6_final.odb`` and ``7_eco.odb``. Read
with OpenROAD's Python API, the two ``6_final.odb`` files have the same
decoded wires on every one of the 54,006 nets, the same global-route guides,
the same preferred access points on every instance and block pin, and the
same counts of instances, nets, special wires, block vias, obstructions,
blockages, rows, track grids, non-default rules and markers; the two route
logs are equal apart from run times and memory. The DEF, the netlist and the
GDS written from them are equal. Which table holds the extra entry was not
found, so the route stage of ``mhd4`` is listed as not byte-reproducible
from run to run at eight threads, though every result that leaves the
database is.

The views that this build wrote equal the committed ones (``rebuilt``), and
the committed views differ from release 1.2's only in the header line that
names the sources' last commit (680ac31 against 9999c4d), six lines in
all, checked with ``diff`` before they were committed.

Mutants
-------

The draws are the same in both runs, since the RTL did not change.

.. list-table::
   :header-rows: 1

   * - Block, draw
     - signoff-09 (release 1.2)
     - signoff-10 (release 1.2.1)
     - survivors in signoff-10
   * - ``mhd``, all
     - 29 of 30
     - 30 of 30
     - none
   * - ``mhd``, control
     - 18 of 20
     - 18 of 20
     - 94, 109 (argued)
   * - ``mhd4``, all
     - 26 of 30
     - 28 of 30
     - 9, 27 (argued)
   * - ``mhd4``, control
     - 19 of 20
     - 19 of 20
     - 106 (argued)

The new tests caught ``mhd``'s mutant 9 in run ``reset_core`` and
``mhd4``'s mutants 14 and 19 in runs ``reset_apb`` and ``malformed``. Line
and branch coverage are 100% for both blocks (99.7% of branches in
signoff-09). The bench's twelve runs take 1.3 s (``mhd``) and 1.4 s
(``mhd4``) together in RTL simulation, against 40 s allowed.

Every other figure equals signoff-09's: ``mhd`` setup +0.754 ns, hold
+0.021 ns, 79.66 mW and 18.90 mW of clock power; ``mhd4`` setup +0.663 ns,
hold +0.054 ns, 101.27 mW and 21.83 mW; 512 cycles a burst; clock reports
of both blocks as in signoff-09.
