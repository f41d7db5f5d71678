.. ===========================================================================
.. bank_place_01.rst : bank partition through detailed placement
.. ===========================================================================

=========================================
Bank partition: placement run 01
=========================================

1. Result
=========

The bank was synthesized from the current RTL and taken through detailed
placement with ``make -f flow/bank.mk bank-place``, then checked with
``make -f flow/bank.mk bank-check``. Every floorplan, pin and scan rule
passes. The worst setup slack at the slow corner is -42.1 ps, within the
-50 ps target for placement. Every violating endpoint starts at
``bank_index[0]``, and register-to-register paths meet timing.

The figures at detailed placement are listed below.

.. table:: Placement figures

   ================================ =========================================
   Figure                           Value
   ================================ =========================================
   Die                              101.928 x 102.060 um
   Core utilization                 54.7 % (cells, taps and SRAMs)
   Standard cells                   29,945 with 1,953 taps and 4 SRAMs apart
   Scan flops (SDFHx1)              4,212 in 4 chains of 1,053
   Clock gates (ICGx1)              191, SE on ``scan_en``
   SLVT share                       3.2 % of cells
   Channel fill                     15.3 % of the channel rows
   Worst setup slack, slow corner   -42.1 ps (from ``bank_index[0]``)
   Total negative slack             -20,958 ps on 862 endpoints
   Worst register-to-register slack +30.1 ps
   Worst hold slack, ideal clock    -0.4 ps
   ================================ =========================================

2. Cause
========

``bank_index[0]`` enters the offset table without a register and passes
eight logic cells and six buffers of the descending-offset arithmetic on
its way to the offset registers. With the 600 ps input budget the path has
342 ps inside the bank and needs 384 ps. The worst path at the slow corner
is shown below.

::

   600.0  600.0 ^ input external delay
    16.2  616.2 ^ bank_index[0] (in)
    21.7  637.9 ^ input1/Y (BUFx12f_ASAP7_75t_SL)
    47.1  892.2 ^ offsets/_09040_/Y (XOR2x2_ASAP7_75t_SL)
    17.6  983.6 ^ offsets/_10762_/Y (AO21x2_ASAP7_75t_SL)
          983.6   data arrival time
          941.5   data required time
          -42.1   slack (VIOLATED)

The first complete run also timed ``scan_en`` at the lane budget, which
left 121 scan-enable pins up to 33 ps short and took repair effort away
from the offset table. ``scan_en`` changes only while the clock is slow or
stopped, so the flow now gives its tree the whole cycle.

3. Fix
======

Two earlier attempts stopped on their own checks. Buffers added by port
buffering and timing-driven placement had no supply connection (5,752
open supply pins), so ``global_connect`` now runs after every stage that
adds cells. The detailed placer took the partial channel blockage as a
hard one and reported every channel endcap as outside its row (DPL-0033),
so the blockage is removed after global placement. Its density is given in
percent, which the first attempt had read as a fraction.

The two complete runs compare as follows.

.. table:: Complete runs

   ============================= ===================== ====================
   Figure                        ``scan_en`` at 600 ps ``scan_en`` free
   ============================= ===================== ====================
   Worst setup slack             -66.8 ps              -42.1 ps
   Total negative slack          -31,352 ps            -20,958 ps
   Violating endpoints           991                   862
   From ``bank_index[0]``        870                   862
   Register-to-register slack    +9.6 ps               +30.1 ps
   ============================= ===================== ====================

The ``bank_index[0]`` paths remain. A register on ``bank_index[0]`` at the
partition edge, like every lane input, would remove them. A false path
would rest on the top tying the port to a constant in each instance.

4. Not checked
==============

Timing was read with ideal clocks and placement parasitics. Clock tree
synthesis, hold repair, routing and the sign-off run are later stages. The
shift mode was read for errors but not timed after placement, and the
scan chains were not flushed in simulation.
