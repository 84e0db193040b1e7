ci-01: first run of the CI flow checks
======================================

``make ci-flow`` runs the flow to global placement and then holds the
database to its constraints in each mode. Its first run on the RTL of
place-02 failed:

.. code-block:: text

   FAIL: supply pin g_bin\[2\].u_bin/place15034/VDD is unconnected
   FAIL: supply VDD: PSM-0069
   check_global_place: 7044 failures in mode func

The port buffers and the buffers of timing-driven placement are created
after ``global_connect`` ran in the power-grid stage, so their supply pins
had no net. place-01 and place-02 carry the same fault in their repair
buffers. Global and detailed placement now run ``global_connect`` after
they add cells, and the check counts open supply pins instead of listing
each one.

Two faults of the check itself showed up in the same runs. Cells that are not
yet on their rows read as unconnected to the rails, so the grid is judged
with ``check_power_grid -floorplanning`` at this stage. ``check_setup``
lists its endpoints only with ``-verbose``, and without it the check had
passed with 7,118 unconstrained endpoints, so the check now also compares
the count in the warning with the endpoints listed.

After the fixes:

.. code-block:: text

   PASS: mode func has no unconstrained endpoint
   NOTE: 7118 scan data pins are open until the chains are stitched
   checked 6 macros
   check_global_place: mode func passed
   check_global_place: mode shift passed

The 7,118 open scan data pins are reported as a note and not as a failure
until the chains are stitched. Any other unconstrained endpoint fails.
