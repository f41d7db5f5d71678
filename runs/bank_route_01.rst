.. ===========================================================================
.. bank_route_01.rst : bank clock tree, routing and first full sign-off
.. ===========================================================================

=============================================
Bank partition: routing run 01
=============================================

1. Run
======

The placed bank of run bank place 02 went through the flow's clock tree,
global and detailed routing, fill and GDS stages with the project's hooks
(``make bank-final``, 8 threads). The SRAM clock pins were held off the
tree and joined the nearest leaf buffers after it (13 to 32 um away), the
SDC was read again with the tree built, and timing was repaired at SS and
FF with 10 ps of setup and 15 ps of hold margin. ``signoff run
signoff/bank.toml`` then ran in full on the GDS, in both modes.

2. Stages
=========

The figures of each stage are listed below. Slack is at SS for setup and
FF for hold, from placement parasitics after the tree, global-route
parasitics after global routing, and the sign-off extraction at the end.

.. table:: Stage figures

   ======================= ========= ======== ========== ===================
   Stage                   Setup     Hold     Overflow   Notes
   ======================= ========= ======== ========== ===================
   Clock tree, repaired    +3.5 ps   +13.0 ps n/a        5,878 hold buffers
   Global route, repaired  +10.3 ps  +15.0 ps 0          103 hold buffers
   Detailed route          n/a       n/a      n/a        0 violations
   Sign-off, extracted     -57.4 ps  +11.2 ps n/a        838 endpoints miss
   ======================= ========= ======== ========== ===================

Detailed routing took 2 h 33 min: 11,979 violations after the first pass,
then 1,825, 1,469, 38 and none. The hold repair after the tree found
3,321 short endpoints, nearly all scan inputs between registers of
different clock-gate branches, which the location-ordered chains join.
The buffers raised the bank's cell area from 3,964 to 4,785 um2 (62.1%
utilization against 54% at placement), which is the likely cause of the
slow routing. Chains ordered by clock-gate branch would avoid most of
them.

3. Sign-off
===========

In the first run, 23 checks passed, 5 did not apply and 6 failed. DRC,
LVS, routing, equivalence, crossings, clocks, constraints, bench,
coverage and mutants passed. The failures and their causes are listed
below. With the unread inputs listed and the figures recorded, the run
was repeated with ``--record``: 24 passed and the four failures left are
in signoff/pending, so its verdict is SIGNOFF OPEN.

.. table:: Failed checks

   =========== ================================================ ===========================================
   Check       Figure                                           Cause
   =========== ================================================ ===========================================
   slack       setup -57.4 ps at SS, 838 of 8,785 endpoints     Offset update from ``pass_index``; global-route estimate was +10.3
   electrical  30 pins over 320 ps slew at SS (48 at FF)        High-fanout select nets after extraction
   ir          0.56% on VDD, 0.53% on VSS (limit 0.4%)          Drop at the SRAM supply pins, fed from M7 crossings only
   gatesim     assertion at 1 ns from every random start        RTL assertions armed by the synchronized reset, not the reset pins
   structure   5 unread inputs                                  Now listed under ``[[allow]]`` with the reason
   record      no row in runs/signoff.csv                       Written by the next run with ``--record``
   =========== ================================================ ===========================================

The worst setup path runs from ``control/pass_index[1]`` through the
digit select and the offset adders to ``offsets/offset[41][11]``, 1,268.7
ps against 1,211.3 ps required. Power on the sustained workload is
29.2 mW.

4. ECO
======

A timing ECO on the routed database (``flow/scripts/eco.tcl``) read the
flow's extraction, which gave exactly the sign-off figures (-57.43 ps,
-24,650 ps total), but its repair after ``global_route -start_incremental``
saw only 8 failing endpoints, so it timed the changed design with
global-route estimates rather than the extraction. It was stopped during
its detailed routing. The repair has to be run on the extracted
parasitics before the incremental routing starts.

5. Not checked
==============

The SRAM has a typical view only, so its timing and the drop at its pins
are estimates. Flat timing across both levels has not run, because the
top is not routed.
