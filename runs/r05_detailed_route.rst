..
   -----------------------------------------------------------------------------
   r05_detailed_route.rst    first detailed routing of the full design
   -----------------------------------------------------------------------------

=====================================
Run 6: first detailed routing
=====================================

Run 6 detailed-routed the globally routed database of an earlier clock-tree
run of the same scripts (run 5 repeated these stages with a later tree
setting), with 8 threads, in the scratch folder of the back-end scripts. The
router's violation count after each iteration fell as follows.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20109.
   [INFO DRT-0199]   Number of violations = 2824.
   ...
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 363810 um.
   Total number of vias = 602129.
   Elapsed (wall clock) time (h:mm:ss or m:ss): 2:56:42
   Maximum resident set size (kbytes): 22758164

The routing is clean by the router's own checker, with no antenna violation.
Signal wires use M2 to M7, with 273 um on M7, which still has to be checked
against the two reserved channels. The run took almost three hours and 22 GB,
most of it in the first two iterations, so the next pass should start from a
placement with less local density in the centre.

Not run on this database: fill, GDS, parasitic extraction, timing after
routing, and the sign-off checks. The database is not rebuilt by ``make`` yet,
so no figure of this run stands in the README table as signed off.
