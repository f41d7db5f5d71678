.. ===========================================================================
.. bank_route_03.rst : bank routed with branch-ordered chains and sign-off
.. ===========================================================================

=============================================
Bank partition: routing run 03
=============================================

1. Changes
==========

Run bank route 01 missed setup by 57.4 ps after extraction, had 30 pins
over the slew limit, a static drop of 0.56% against the bank's 0.4%
share, and 5,878 hold buffers that raised routed utilization to 62.1%.
Run 03 takes the changes below, each from that record.

* The offset table keeps a registered one-hot copy of the pass index in
  each group of eight entries, so the digit select is one AND-OR level
  driven by a nearby register and the decode fanout is bounded
  (specification, section 2.5). At placement, before repair, the worst
  setup path went from -45.5 to -20.3 ps and the failing endpoints from
  303 to 74.
* Scan chains follow clock-gate branches (192), then location, so that
  few shift paths join registers of different branches.
* The M5 straps over the SRAM columns stand at half the pitch, and the
  top's M7 straps, which feed the bank, now stand every 2.7 um,
  symmetric about the centre line, so both columns are fed at the same
  361 VDD and 342 VSS points (signoff/bank_feed.toml).
* The flow's tie-fanout repair runs at the floorplan (largest tie fanout
  1).

The run is ``make bank-final`` with 5 threads on commit 19d95b3 (the
floorplan of that commit derived the core from the cell area, which gave
a die of 101.832 by 101.790 um; see section 4).

2. Stages
=========

The figures of each stage are listed below. Slack is at SS for setup and
FF for hold, from placement parasitics after the tree, global-route
parasitics after global routing, and the sign-off extraction at the end.

.. table:: Stage figures

   ======================= ========= ======== ========== ==================================
   Stage                   Setup     Hold     Overflow   Notes
   ======================= ========= ======== ========== ==================================
   Clock tree, repaired    +9.4 ps   +15.0 ps n/a        2,465 hold buffers (5,878 in run 01)
   Global route, repaired  +9.8 ps   n/a      0          110 hold buffers
   Detailed route          n/a       n/a      n/a        0 violations, 241,133 um
   Sign-off, extracted     +10.0 ps  +13.1 ps n/a        no slew violation
   ======================= ========= ======== ========== ==================================

Detailed routing took 1 h 39 min on 5 threads (2 h 33 min on 8 in run
01): 10,094 violations after the first pass, then 2,175, 1,631, 76, 9, 2
and none. Routed utilization is 60.1% against 62.1%. The estimate at
global route and the extraction agree within 0.5 ps on the worst
endpoint (``offsets/offset[32][11]``), where run 01 differed by 68 ps
(runs/bank_rc_01.rst).

3. Sign-off
===========

The first ``signoff run signoff/bank.toml --record`` on the routed bank
gave 25 checks passed, among them DRC, LVS, routing, equivalence, RTL, gatesim,
crossings, clocks, bench, coverage (100% and 100%) and mutants (90% and
95%). Setup, slew and drop now pass: setup +10.0 ps at SS, hold +13.1 ps
at FF, static drop 0.394% (2.76 mV) against the 0.4% share, and power
29.3 mW on the sustained workload. These rest on the SRAM's typical view
and are estimates.

Three checks failed. Two did so because their pending rows no longer
had anything to hold, and the rows were removed. The third was a port
buffer:

::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[2]

The stitch joined each chain's first flop to its scan input directly;
the other three inputs happened to get hold buffers there. The stitch
now buffers every scan input at its port (run bank route 04 has it).

The timing ECO (``flow/scripts/eco.tcl``, now the last stage of
``bank-final``) was tried on this database to insert the buffer. Its
threshold-voltage swaps on the extraction found nothing to do at +10.0
ps. It then buffered the input and routed the two nets again. The first
detailed route stopped on a pin of an untouched net that had lost its
access point next to the new buffer (DRT-1231 on
``histogram/count[14][4]/SE``); the script now destroys that net's wire
and routes again, which it did. The second route, though, reported
1,045 violations after its first pass, nearly all metal spacing on M1
(317) and M2 (681), which the routed database did not have, and still
1,001 after three more passes, so it was stopped. The cause is not
known; the ECO's route runs without the flow's stage setup, which is the
first suspect. The ECO skips routing when its swaps meet timing and no
input lacks a buffer, so on run 04 it only checks.

The verdict of run 03 after the pending row for ``scan_in[2]`` was added
is SIGNOFF OPEN: 27 checks passed, and the port buffer is the one open
item (``--record``, runs/signoff.csv).

4. Not checked
==============

The die of this run is 101.832 by 101.790 um, 0.096 by 0.270 um under
the outline at RTL freeze, because the floorplan of commit 19d95b3 sized
the core from the cell area. It is within the die-area limit, but the
top is built around the frozen outline, so the floorplan now takes the
frozen core (99.738 by 99.900 um, 53.8% filled) and run bank route 04
repeats the bank with it. The fast corner was extracted with the same
RC rules as the slow one (the kit has one set).

5. Run bank route 04
====================

Run 04 repeats the bank with the frozen core and the scan inputs
buffered by the stitch (``make bank-place`` and ``make bank-final`` with 4 and 6 threads on
the flow and RTL of commit 27b9336, the ECO stage repeated with the
script fixed in the commit that adds this section).
The die is 101.928 by 102.060 um, the cells fill 53.8% of the core at
placement, the tree took 2,190 hold buffers and global routing 58 more,
and detailed routing took 1 h 25 min (10,376 violations after the first
pass, then 2,102, 1,532, 86, 10, 9, 9 and none, 243,369 um). The ECO's
swaps found setup met (+6.0 ps on its extraction) and no unbuffered
input, so it routed nothing. Its first try stopped on a ``return`` at
the script's top level, which the flow's runner does not allow; the
script now exits there.

``signoff run signoff/bank.toml`` on it read SIGNOFF FAIL with 26 checks
passed (not recorded in runs/signoff.csv, which keeps run 03):

.. table:: Run 04 against run 03

   ============== ============================== ==============================
   Figure         Run 03                         Run 04
   ============== ============================== ==============================
   Die            101.832 by 101.790 um          101.928 by 102.060 um (frozen)
   Setup, SS      +10.0 ps                       +6.0 ps
   Hold, FF       +13.1 ps                       +9.9 ps
   Slew           none over                      15 pins over at SS, worst 339.6 ps
   Static drop    0.394%                         0.422% VSS, 0.405% VDD
   Port buffers   scan_in[2] without             all buffered
   ============== ============================== ==============================

::

    fail slew/func/SS: 15 pins over; worst scatter/_10671_/B 0.3396 ns (at most 0.32)
    fail drop/VSS: 0.42157 % (at most 0.4), 2.95 mV at clkbuf_leaf_4_clk_regs (46.494, 99.36)

The slew misses sit on one net of the scatter queue, and the drop peaks
at two clock leaf buffers by the north edge, 0.6 um under the top row of
straps' reach. Neither is repaired by threshold-voltage swaps; the
first needs a buffer, which brings back the ECO's incremental route that
did not converge on run 03. Run 03 therefore stays the bank's sign-off
of record, and run 04 is the base for the next pass.
