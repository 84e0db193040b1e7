compare-01: the released blocks rebuilt from release 1.3's sources
===================================================================

``mhd`` and ``mhd4`` were built to their views by ``make DESIGN=mhd views``
and ``make DESIGN=mhd4 views``, side by side at eight threads each, from a
clean clone of commit 33b613b with an empty HOME. That commit holds the
speed grade's Makefile, session and ECO passes. Every file was compared
with the build of bdb224c, which is the run of record of release 1.2.1
(signoff-10). The clone's stamps carry the same stage keys for both
blocks as before the grade was added.

.. code-block:: text

   same    mhd orfs/results/ihp-sg13g2/mhd/base/1_2_yosys.v
   same    mhd orfs/results/ihp-sg13g2/mhd/base/1_synth.odb
   same    mhd 3_place.odb
   same    mhd 4_cts.odb
   DIFFER  mhd 5_1_global_route.odb 68460644 68460644
   same    mhd 6_final.odb
   same    mhd 7_eco.odb
   same    mhd 7_eco.def
   same    mhd 7_eco_fill.def
   same    mhd 7_eco.v
   gds mhd: same: 6409601 records, equal apart from the dates of 261 BGNLIB/BGNSTR records
   same    mhd4 orfs/results/ihp-sg13g2/mhd4/base/1_2_yosys.v
   same    mhd4 orfs/results/ihp-sg13g2/mhd4/base/1_synth.odb
   same    mhd4 3_place.odb
   same    mhd4 4_cts.odb
   DIFFER  mhd4 5_1_global_route.odb 89019786 89019802
   DIFFER  mhd4 6_final.odb 111053158 111053166
   DIFFER  mhd4 7_eco.odb 113784497 113784505
   same    mhd4 7_eco.def
   same    mhd4 7_eco_fill.def
   same    mhd4 7_eco.v
   gds mhd4: same: 8216275 records, equal apart from the dates of 258 BGNLIB/BGNSTR records

The GDS lines come from ``tests/release/gds_compare.py``. The differing
databases are the ones that release 1.2.1 already found not
byte-reproducible:

- ``mhd``'s global-route database, at the same size;
- ``mhd4``'s routed databases, 8 bytes longer here (16 bytes for the
  global-route database).

Every DEF, netlist and GDS written from them is the same.

The six views that the clone's ``make views`` wrote are byte-equal to the
committed ones (``cmp``). Their header names 9cf9a9d, the sources' last
commit, and ``git diff`` of the views against release 1.2.1's shows only
that header line, six lines in all.

``signoff run signoff/NAME.toml`` ran on that clone's build, with the locked
limits beside it, for each released block:

.. code-block:: text

   SIGNOFF PASS mhd: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS mhd4: 32 passed; not applicable: frozen, levels

``record`` (16 of 16 items) and ``rebuilt`` (3 of 3) passed in both, against
release 1.2.1's rows of ``runs/signoff.csv`` and the re-committed views.
This is a full sign-off of the released blocks, but not the release run,
which is one ``make signoff`` of all three blocks from a clean checkout and
``--release`` on each.
