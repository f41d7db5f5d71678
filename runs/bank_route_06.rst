.. ===========================================================================
.. bank_route_06.rst : bank routed on the last-pass spread RTL
.. ===========================================================================

=============================================
Bank partition: routing run 06
=============================================

1. Changes
==========

Run 06 is the bank's flow on the RTL of commit 8f6292f, whose scatter
queue spreads the destination bank of the last pass's requests
(specification, section 2.4). The flow is that of run bank route 05 up to
the routed database. The run is ``make bank-final BANK_CORES=14`` from a
checkout of commit 9b1e0f9 (RTL of 8f6292f) with a build folder of its
own, then ``signoff run signoff/bank.toml``. Its first sign-off failed on
slew (section 3), and the timing ECO was run again with the design repair
of commit 47aa6b0 (section 4).

2. Stages
=========

The figures of each stage are listed below. Slack is at SS for setup and
FF for hold, from placement parasitics after the tree, global-route
parasitics after global routing, and the sign-off extraction at the end.

.. table:: Stage figures

   ======================= ========= ======== ========== ==================================
   Stage                   Setup     Hold     Overflow   Notes
   ======================= ========= ======== ========== ==================================
   Synthesis               n/a       n/a      n/a        30,558 cells, 5,095 um2
   Floorplan               n/a       n/a      n/a        54.5% of the frozen core
   Placement, repaired     +0.6 ps   n/a      n/a
   Clock tree, repaired    +9.7 ps   +14.9 ps n/a        1,539 hold buffers
   Global route, repaired  +8.5 ps   n/a      0
   Detailed route          n/a       n/a      n/a        0 violations, 246,453 um
   Extracted, before ECO   -0.9 ps   +12.7 ps n/a
   ECO, swaps only         +9.6 ps   +12.6 ps n/a        26 cells, no net routed again
   First sign-off          +9.6 ps   +12.6 ps n/a        6 pins over the slew limit at FF
   ECO with design repair  +10.4 ps  +9.8 ps  n/a        31 cells, 126 nets routed again
   Sign-off, extracted     +10.6 ps  +12.6 ps n/a        worst slew 223.9 ps
   ======================= ========= ======== ========== ==================================

Detailed routing took 48 min on 14 threads: 15,012 violations after the
first pass, then 2,937, 2,429, 76, 5, 5 and none.

3. First sign-off
=================

``signoff run signoff/bank.toml`` (12 min 49 s) read **SIGNOFF FAIL bank
(not signed off): 27 passed; failed: electrical, record**:

::

    FAIL  electrical   11 of 13 items passed, 125 s
            fail slew/func/FF: 6 pins over; worst histogram/place5642/A 0.3224 ns (at most 0.32), histogram/_07958_/B 0.3218 ns (at most 0.32)
    FAIL  record       21 of 23 items passed, 0 s
            fail bench_binorder_chunk_cycles: 3240, recorded as 3376 (within 67.5)
            fail synth_cells: 30554, recorded as 29841 (within 597)

The record check compares the figures with runs/signoff.csv, written by
the sign-off of run bank route 05 on the previous RTL, and fails until a
run with ``--record`` writes the new figures. Every other check passed:
setup +9.6 ps at SS and hold +12.6 ps at FF in both modes, static drop
0.376% against the bank's 0.4%, power 29.5 mW at TT (estimate), clock
slew 34.8 ps, DRC, LVS, routing, equivalence, rtl, gatesim, bench
(8 of 8), coverage (100% of lines and branches) and mutants (96.7%, and
100% in control, one survivor: the scatter queue's pending flag without
request lane 0, already listed).

The six slew misses lie on one net of the histogram, whose driver
``place5642`` was placed by the flow's repair. The ECO repaired no
design rule: its configuration asks for design repair only with setup
repair, and its script stopped as soon as timing was met, before design
repair, even where ``ECO_DESIGN_REPAIR`` asks for it.

4. ECO with design repair and sign-off
======================================

Commit 47aa6b0 lets the ECO go on to design repair where
``ECO_DESIGN_REPAIR`` is 1, and sets it for the bank. The ECO was run
again on the same routed database (the ECO, report and GDS steps of
``make bank-final``):

::

    ECO: 26 cells swapped, setup 9.6 ps, hold 12.6 ps
    ECO: 31 new or changed cells to legalize
    ECO: 126 nets to route again
    ECO: detailed route round 1 ended with 0 violations

``signoff run signoff/bank.toml --record`` (11 min 28 s) then read
**SIGNOFF PASS bank: 28 passed**. Setup is +10.6 ps at SS and hold
+12.6 ps at FF in both modes, no pin is over the slew limit (worst
223.9 ps at SS), the static drop is 0.376% against the bank's 0.4%, and
power is 29.5 mW at TT (estimate), with 33,731 cells placed and
4,586 um2 of cells. The record now holds these figures
(runs/signoff.csv).

5. Repeat from the committed files
==================================

On 2026-12-27 the build folder was lost with its machine, and the bank
was built again from an empty folder on a new machine, with
``make bank-final BANK_CORES=14`` from a checkout of commit 5a1a5e1,
whose bank RTL, constraints and flow are those of this run. It took
73 minutes (04:10 to 05:23 UTC). The stage figures repeat those of
section 2: +9.65 ps of setup and +14.94 ps of hold after the tree, and
+8.49 ps after the global route. ``signoff run signoff/bank.toml -j 4``
(signoff 1.6d, 26 min, without ``--record``) read **SIGNOFF PASS bank:
29 passed; not applicable: frozen, antenna, rebuilt, levels, faults**,
with the figures of runs/signoff.csv: 30,554 cells, setup +10.58 ps,
hold +12.64 ps, 246,250 um of wire and 29.5 mW (estimate).

6. Not done
===========

The top's layout on this bank has reached its global route only (run
top route 04), so flat timing and the scan shift simulation on this RTL
have not run.
