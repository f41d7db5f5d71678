.. ===========================================================================
.. bank_route_05.rst : bank routed to SIGNOFF PASS
.. ===========================================================================

=============================================
Bank partition: routing run 05
=============================================

1. Changes
==========

Run bank route 04 (frozen outline, buffered scan inputs) routed clean
but failed sign-off on two classes. Run 05 takes one change for each.

* **Drop.** Run 04 read 0.422% on VSS and 0.405% on VDD at the clock
  leaf buffers and through-stage registers of the row at y = 99.36 um,
  by the north edge, against the bank's 0.4% share. That row is 0.6 um
  from an M6 strap, and its neighbours at the core's edge read 1.1 mV,
  so the drop lay in the M1 and M2 rails between the M5 straps, which
  stood 5.4 um apart over the logic. The M5 straps now stand every
  2.7 um over the whole core, as they already did over the SRAM
  columns. The M6 straps, and with them the feed points that the top
  gives (signoff/bank_feed.toml), are unchanged.
* **Slew.** Run 04 had 15 pins over the 320 ps limit at SS, all on one
  select net of the scatter queue (``scatter/net5005``: a BUFx6f
  driving 40 loads over 27 by 29 um, routed in 121 um, 52 fF and
  340 ps after extraction), and 352 pins over 240 ps. Repair now keeps
  20% of the slew limit in hand, at placement and after global route
  (``SLEW_MARGIN``). A fanout limit of 24 was tried first and dropped:
  it added 725 buffers and 1,091 failing setup endpoints at placement.

The run is ``make bank-final`` with 6 threads on commit cc14203, with
the timing ECO of commit 66e9944 (section 3).

2. Stages
=========

The figures of each stage are listed below. Slack is at SS for setup and
FF for hold, from placement parasitics after the tree, global-route
parasitics after global routing, and the sign-off extraction at the end.

.. table:: Stage figures

   ======================= ========= ======== ========== ==================================
   Stage                   Setup     Hold     Overflow   Notes
   ======================= ========= ======== ========== ==================================
   Placement, repaired     +0.6 ps   n/a      n/a        slew margin 20%
   Clock tree, repaired    +9.6 ps   +15.0 ps n/a        2,535 hold buffers (2,190 in run 04)
   Global route, repaired  +11.6 ps  n/a      0          129 hold buffers, M5 at 29.4%
   Detailed route          n/a       n/a      n/a        0 violations
   Extracted, before ECO   -3.7 ps   +5.2 ps  n/a        3 endpoints, ``offsets/offset[5][9]``
   ECO, swaps only         +8.8 ps   +5.2 ps  n/a        15 cells, no net routed again
   Sign-off, extracted     +8.3 ps   +10.8 ps n/a        no slew violation
   ======================= ========= ======== ========== ==================================

Detailed routing took 1 h 42 min on 6 threads (1 h 25 min in run 04):
14,600 violations after the first pass, then 2,738, 2,479, 83, 11, 5, 5
and none. The denser M5 straps cost about 20% of router time.

3. Timing ECO
=============

The ECO stage (flow/scripts/eco.tcl) was exercised for the first time on
a routed database that needed it, and three faults came out of it.

* On a copy of run 04's database with one scan input's buffers taken
  out by hand, the incremental detailed route ended its first pass with
  1,049 violations and its second with 991, the same picture as the
  stopped ECO of run 03. All were M1 and M2 spacing violations between
  the rails and 389 clock nets that carry the tree's non-default rule
  (double spacing), at their gate pins. The ECO now takes the rules off
  before it repairs, since sign-off holds these nets to the LEF's
  spacing. That copy was not routed again after the change.
* ``repair_timing -sequence vt_swap`` stopped the session with signal 11
  in the router's callback (``grt::GlobalRouter::addDirtyNet`` from
  ``dbInst::swapMaster``). With the incremental router started first
  the swaps ran, but the 9 nets at the two swapped cells came out open
  (sign-off's routing and LVS checks), and routing them again ended
  with 41 shorts in the offset table. A plain session swaps a cell
  without either fault, so the ECO now makes its own swaps: it takes
  each cell of the worst path one flavor faster (R to L to SL, never a
  dont-use cell) until setup meets ``ECO_SWAP_MARGIN``. The flavors'
  pin shapes are the same (AO22x1, pin A1, in L, R and SL), so the
  routed wires stand.
* A detailed route that ends with violations now fails the stage.

On run 05 the ECO swapped 15 cells and routed nothing again.

4. Sign-off
===========

``signoff run signoff/bank.toml --record`` on the ECO's database gave
**SIGNOFF PASS bank: 28 passed** (frozen, antenna, rebuilt, levels,
faults and record not applicable). Its figures are below.

.. table:: Sign-off figures against run 04

   ============================ ============================ ============================
   Figure                       Run 04                       Run 05
   ============================ ============================ ============================
   Setup, SS, func              +6.0 ps                      +8.3 ps
   Hold, FF, func               +9.9 ps                      +10.8 ps
   Slew, SS                     15 pins over, 339.6 ps       none over, 289.5 ps
   Static drop, VSS             0.422%, clock leaf buffer    0.376%, SRAM 0
   Static drop, VDD             0.405%, clock leaf buffer    0.318%, SRAM 1
   Power, TT, workload          29.1 mW                      29.3 mW
   Wire length                  243,370 um                   246,150 um
   Bank mutants, all / control  90% / 95%                    96.7% / 100%
   Coverage, lines / branches   100% / 100%                  100% / 100%
   ============================ ============================ ============================

The worst setup path runs from the port ``control_opcode[2]`` to
``control/control_busy``, and the worst hold path from ``scan_in[2]``
into the scatter queue's chain. The drop rests on the SRAM's typical
view and on the feed points that the top's grid gives, so it is an
estimate, as is the power.

5. Not checked
==============

The bank views that the top reads were written from the routed database
before the ECO, whose 15 swapped cells make its paths slightly faster.
The scan shift script and the layout target checks were not run on this
database when it was signed off. They were run on it later, with the
flow of commit 736e961:

.. code-block:: text

   $ make scan-shift-bank
   PASS  scan shift of bank: 4 chains, 4233 flops (21.2 s)

   $ openroad -python -exit scripts/check_targets.py bank build/bank/final.odb --routed
   SLVT share of cells    at most 35%        1.1% of 33149 (SL 381, L 14654, R 18114)               PASS
   partition utilization  54%, no tolerance  59.4% (4514 um2 cells, 1404 um2 SRAMs, 9964 um2 core)  REPORT
   signal wire layers     M2 to M6           M2 M3 M4 M5 M6 (33465 nets wired)                      PASS
   signal pin layers      M2 to M6           M4 M5 M6                                               PASS
   supply strap layers    at most M6         M1 M2 M3 M5 M6                                         PASS
   4 passed, 1 reported

6. Rebuilt from a clean checkout
================================

``make signoff BANK_CORES=14 COMPACTOR_CORES=14`` on a fresh clone of
commit 8262a48 with an empty build folder rebuilt the bank from
synthesis to GDS in 58 minutes (14 threads a stage) and ran its
sign-off in 7.5 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 78 s
   PASS  ir           2 of 2 items passed, 452 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal this run's to the last digit (setup 8.286 ps, hold
10.804 ps, drop 0.3764%, 4,514.35 um2 of cells, 246,151 um of wire),
with 14 threads where this run routed with 6. The same make then went
on to the top, which was in placement when this section was written and
cannot reach its route before the session ends.
