.. ===========================================================================
.. compactor_place_02.rst : top placement with lane credits retimed
.. ===========================================================================

=============================================
Compactor top level: placement run 02
=============================================

1. Cause and fix
================

Run 01 ended at -75.8 ps on three paths from a lane buffer's entry state
through the allocator to a lane's credit register. The placer had put the
credit registers at the spine's edge beside the bank pins that they
drive, up to 398 um from the allocator. The credit is now taken from the
lane buffer's selection register, so it leaves one cycle after its
entry. The bank's eight credits still cover the longer loop, and the
bench measures 2,849 cycles a chunk against 2,830 before. The run was
repeated from synthesis with ``make compactor-place`` and 4 threads, with
the same floorplan and settings.

2. Result
=========

The figures at detailed placement, slow corner for setup and fast corner
for hold, ideal clocks and placement parasitics, are listed below.

.. table:: Placement figures

   ================================ ============ ============
   Figure                           Run 01       Run 02
   ================================ ============ ============
   Worst setup slack                -75.8 ps     -3.3 ps
   Total negative slack             -167.7 ps    -8.7 ps
   Worst hold slack, not repaired   -9.3 ps      -9.3 ps
   Final routing congestion         1.17         1.12
   ================================ ============ ============

The worst path now runs between two lane buffers through the allocator,
938.3 ps against 935.0 ps required:

::

     0.0 ^ crossbar_spine/lane[2].buffer/entry_valid[0]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
   938.3 ^ crossbar_spine/lane[10].buffer/entry_valid[5]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)

3. Not checked
==============

Global placement again stopped at its minimum routing congestion (1.12),
without reaching its target, so the spine is expected to overflow at
global routing. Hold is not repaired before the clock tree.
