signoff-08: make signoff of both blocks from a clean checkout of 2aa2fb3
=======================================================================

``make signoff`` ran from a clean checkout of commit 2aa2fb3, with both
blocks side by side at eight threads each, in about 75 minutes. Its views
were committed afterwards, with ``mhd4``'s feed-point and pending changes of
5d38368. ``signoff run --release`` was not run on this build.

``mhd``:

.. code-block:: text

   SIGNOFF FAIL mhd (not signed off): 31 passed; failed: rebuilt; not applicable: frozen, levels
   PASS  record       16 of 16 items passed

``rebuilt`` failed only on the header line of the three views, which names
the last flow commit (2aa2fb3 against 89a069e). The synthesized netlist and
the ECO database's DEF are byte-identical to release 1.1's (signoff-07),
``record`` passed against release 1.1's figures without re-recording, and
the clock report, the scan-shift and the four-state simulations passed.

``mhd4``:

.. code-block:: text

   SIGNOFF FAIL mhd4 (not signed off): 29 passed; failed: rebuilt, goals; not applicable: frozen, levels, record
   fail clock_power_mw: 25.057 (at most 25)

``rebuilt`` failed because no ``mhd4`` view was committed before the run.
DRC and LVS passed. The figures equal trial mhd4-02 E's: setup +0.694 ns at
slow (+2.42 typical, +2.87 fast), hold +0.164, +0.097 and +0.050 ns at
slow, typical and fast, shift setup +14.11 ns, 104.5 mW, 25.06 mW of clock
power, 0.17% of drop, 53,776 placed cells and 512 cycles per burst. Sign-off's
clock skew, the register arrival spread, read 0.349 ns against the target
of 0.30 ns. Both misses are
in ``signoff/pending``. Layer densities of the filled GDS, die and lowest
800 um window: Activ 32.5/31.7%, Metal2 27.9/26.0%, Metal3 29.5/27.3%,
TopMetal1 34.3/31.3%, TopMetal2 0%.
