.. ===========================================================================
.. compactor_route_02.rst : detailed routing of the first top tree
.. ===========================================================================

=============================================
Compactor top level: detailed route of run 02
=============================================

1. Setting
==========

The globally routed top of run top route 02 (tree 01, no timing repair,
0 overflow) went on to detailed routing with 10 threads, so that the top
reaches GDS and the full sign-off in its first pass however dirty its
timing. The router's progress was as follows.

.. table:: Detailed routing of the top, 10 threads

   =========== ============ ================ ============
   Iteration   Violations   Elapsed (h:mm)   Memory (GB)
   =========== ============ ================ ============
   0           41,797       1:14             27.6
   1           6,246        1:56             28.0
   2           4,857        1:21             27.1
   3           running
   =========== ============ ================ ============

The bank, with a sixth of the top's wire, took 2 h 25 min to route clean
from 11,979 violations after its first iteration, so the top needs
about five hours more than its global route. The router's warnings name
the largest nets:

::

    [WARNING DRT-0120] Large net fill_inject_data\[0\] has 1353 pins which may impact routing performance.
    [WARNING DRT-0120] Large net load_data\[40\] has 689 pins which may impact routing performance.

2. Tie cells
============

Both nets are driven by a single TIELOx1 each. The top is synthesized
with its units kept as modules, so constant outputs of one unit reach
the glue logic of the top as tied inputs that synthesis cannot fold: 680
cells of the top have every input tied, 656 of them AND2 gates with both
inputs on the fill unit's tie net. The flow's own floorplan stage splits
tie nets with ``repair_tie_fanout``, which the project's floorplan
script leaves out, so each of these nets runs the length of the spine.
The bank has one tie net of 20 loads and no cell with every input tied.

Two changes follow for the next pass: ``repair_tie_fanout`` in the
floorplan scripts of both levels, and a sweep of the constant cells
after synthesis, which also counts against the top's cell limit.

3. Not checked
==============

Detailed routing had not ended when this record was written, so the
router's final violation count, the top's GDS, its sign-off run and the
flat timing are still to come from this run.
