.. ===========================================================================
.. bank_place_02.rst : bank placement with bank_index registered
.. ===========================================================================

=========================================
Bank partition: placement run 02
=========================================

1. Cause and fix
================

Run 01 ended at -42.1 ps with every violating endpoint starting at
``bank_index[0]``, the one partition input that reached the offset table
without a register. The bank now registers it at the partition edge like
the lane inputs, and the receive queues take four delivery lanes of 16
entries. The run was repeated with ``make -f flow/bank.mk bank-place`` from
synthesis, with the same flow settings and 4 threads.

2. Result
=========

The figures of both runs at detailed placement, slow corner for setup and
fast corner for hold, ideal clocks and placement parasitics, are listed
below.

.. table:: Placement figures

   ================================ ==================== ====================
   Figure                           Run 01               Run 02
   ================================ ==================== ====================
   Worst setup slack                -42.1 ps             -0.9 ps
   Total negative slack             -20,958 ps           -4.2 ps
   Worst hold slack (not repaired)  -0.4 ps              -0.4 ps
   Cell area with SRAMs             5,033 um2 (synth)    5,425 um2
   Utilization                      54.7 %               54 %
   ================================ ==================== ====================

The worst path now runs from ``control/pass_index[0]`` through the digit
select and the offset update of the offset table into a scatter-queue
entry, 947.0 ps against 946.1 ps required:

::

     70.1   70.1 ^ control/pass_index[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    ...
     73.4  785.4 v offsets/_13460_/Y (XNOR2x2_ASAP7_75t_R)
    ...
     35.6  947.0 v scatter/_10668_/Y (OA21x2_ASAP7_75t_R)
                 947.0   data arrival time
                 946.1   data required time
                  -0.9   slack (VIOLATED)

The pass index selects the digit for the 64-way offset select, and it is
static through a pass, so the path has margin in the design that the
timer does not see. It is left for the tree and routing stages, where
useful skew or a registered digit select can take it.

3. Not checked
==============

Hold is not repaired before the clock tree. The shift mode was not timed
after placement.
