correlate-01: the flow's timing against sign-off's on one database
==================================================================

eco-01 read the stop path at -0.03 ns, and sign-off read the same path on the
same database at -0.52 ns (signoff-02). ``flow/scripts/correlate.tcl`` times
the 20 worst setup endpoints at slow and the 20 worst hold endpoints at fast
of mode func on the ECO database of route-05 (eco-03), once as the flow used
to (the nominal extraction read at both corners, the flow's constraints with
the scan controls released) and once as it does now (one SPEF per corner with
sign-off's capacitance scales, the functional constraints).
``flow/scripts/correlate.py`` sets both beside the sign-off run signoff-03 on
that database (its reports name register endpoints by instance).

Two causes account for the whole difference:

- Sign-off scales the extracted capacitance by 1.12 at slow and by 0.88 at
  fast. Its own parasitics carry the unit lines ``*C_UNIT 1.12 PF`` and
  ``*C_UNIT 0.88 PF``, and its corner check notes that the kit's extraction
  rules are nominal only. This alone made the flow read the stop path into
  bin 2's clock gate 0.35 ns better.
- The flow's constraints release ``scan_en``, ``test_mode`` and ``scan_in``,
  so that repair also sees shift paths at the functional periods. Timed that
  way, the scan-enable paths into the bins (``valid_pipe``, the read-data
  registers) read up to 0.93 ns worse than in mode func, and they hid the
  functional endpoints behind them.

Derates, clock-gating checks and slew propagation played no part: both
sessions read the same derates from the functional file, and with the same
parasitics and constraints every endpoint agrees to the picosecond.

.. list-table::
   :header-rows: 1

   * - Endpoint (mode func)
     - Sign-off
     - Flow before
     - Flow now
   * - setup, bin 2 clock-gate enable
     - 0.517
     - 0.869
     - 0.517
   * - setup, ``g_bin[2]`` ``word9[30]``
     - 0.533
     - 0.725
     - 0.533
   * - setup, ``g_bin[1]`` ``valid_pipe[2]``
     - 2.516
     - 1.750
     - 2.516
   * - setup, ``u_regs`` ``penalty[0]`` (pclk)
     - 6.890
     - 7.024
     - 6.890
   * - hold at fast, ``u_bist`` ``din[43]``
     - 0.032
     - 0.050
     - 0.032
   * - hold at fast, ``u_regs`` ``bin_spacing[11]``
     - 0.128
     - 0.136
     - 0.128
   * - largest difference over the 20 setup endpoints
     -
     - 0.930
     - 0.000
   * - largest difference over the 20 hold endpoints
     -
     - 0.018
     - 0.000

Eight of the sign-off setup endpoints (the clock gate of bin 1, reset
synchronizers, a status register) are not among the flow's before-list, since
the released scan paths filled it. The full table is written by

.. code-block:: text

   MHD_STAGE=7_eco MHD_PARASITICS=nominal MHD_SDC=mhd_flow.sdc MHD_OUT=before.csv openroad -exit flow/scripts/correlate.tcl
   MHD_STAGE=7_eco MHD_PARASITICS=scaled MHD_SDC=mhd_func.sdc MHD_OUT=after.csv openroad -exit flow/scripts/correlate.tcl
   flow/scripts/correlate.py SIGNOFF_OUT before.csv after.csv

Only mode func was compared endpoint by endpoint. Mode shift is reported by
the ECO stage in a session of its own and was compared by its worst slacks
only.
