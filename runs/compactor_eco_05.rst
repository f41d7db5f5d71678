.. ===========================================================================
.. compactor_eco_05.rst : spine M5 straps to the east edge routed on the
.. top of route 03, and the timing ECO against the banks' min arcs
.. ===========================================================================

====================================================================
Compactor top level: ECO 05 on route 03 (grid ECO routed, min arcs)
====================================================================

Run top ECO 05 starts from the database of run top ECO 04's first
timing ECO with the M8 and M9 grid ECO (the first two stages of that
run, made by flow/scripts/eco.tcl and flow/compactor/pdn_eco.tcl with
the commits of that run), and takes the stages of the top's ECO rule in
flow/compactor.mk from there, with SPINE_M5_EAST_EDGE = 1: the grid ECO
adds the spine's M5 straps to its east edge, flow/scripts/route_open.tcl
routes the nets that they free, the flow's report extracts the result,
a timing ECO works on that extraction, and the report and GDS follow.
The bank views are those of run bank route 05, with the fast view's
clock-to-output tables set to the min analysis (section 1). The grid
ECO, the routing and the timing ECO ran with 14 threads, the reports and
GDS with 8.

1. The bank's fast view
=======================

Flat timing of run top ECO 04 missed hold by 6.5 ps at FF on paths from
the banks' request outputs into the crossbar's lane buffers, where the
top's sign-off, reading the bank's timing view, passed the same path at
+1.9 ps. On that path the view gave 189.8 ps from ``bank_2/clk`` to
``bank_2/request_data[29]`` (its table, 199.8 ps at the pin's 0.88 fF,
times the top's early derate of 0.95), and flat timing 179.0 ps through
the bank's own cells and wires. OpenSTA on the routed bank alone (own
script, not committed; the bank's netlist, the fast libraries, the
view's SDC without its driving cell, 1.44 fF on every output) gave for
all 433 outputs:

.. code-block:: text

   ratio 0.894 gap 21.3 drain_return_data[31] min 179.5 max 212.06 view 200.8/201.7
   ratio 0.895 gap 21.0 request_data[21] min 177.8 max 210.21 view 198.8/199.8
   ...
   ratio 1.046 gap -11.5 scan_out[3] min 261.7 max 305.36 view 250.2/251.3
   median ratio 0.908 median gap 21.9

where ``min`` and ``max`` are the min and max analyses with the bank's
derates, and ``view`` the fast view's rise and fall tables at 1.44 fF.
The view matches the max analysis without derates (212.06 / 1.05 =
202.0 against 201.7): ``write_timing_model`` writes one table from its
max analysis, about 21 ps over the min analysis at FF, so the top's
hold on every path from a bank output read about 11 ps better than the
banks' cells give. The same result came with the SDC's output load at
0 and with the clock uncertainty at 0, so neither enters the table.

``bank_views.tcl`` now sets, for the fast corner only, each derate of
the bank's SDC back to 1, runs the min analysis to every output at
each of the table's seven loads and both edges, and
``scripts/view_min_arcs.py`` replaces the 866 clock-to-output tables of
the view with it. For ``request_data[29]`` the table now starts at
187.9 ps rising and 188.8 ps falling (1.44 fF), which the top's 0.95
makes 179.4 ps against flat timing's 179.0 ps. The script stops on an
unreadable line, a missing load or edge, a pin that the view lacks, an
empty table and a view rewritten already (tests/view_min_arcs_bad.sh,
10 cases, part of ``make test``).

2. Grid ECO and the routing of the freed nets
=============================================

The grid ECO, with the straps on:

.. code-block:: text

   PDN ECO: 42609 new supply shapes on M1 to M7, in 1 x spans
   PDN ECO: new shapes from x 152.724 to 157.316 um
   PDN ECO: 2569 signal nets meet a new supply shape
   ROUTE: 2569 signal nets without wires

The first routing session repeated run top ECO 04's first round
exactly (14 threads): 20,514 violations after the first iteration, 3 at
the end of the round, all between ``net26239`` and the M3 pad of a new
VSS stack at (152.824, 11.340) um. In run top ECO 04, removing the
stack in the same session left the violation where it was for another
21-minute round, so the router keeps the supply shapes that it read
first. ``route_in_rounds`` now returns once a supply shape is removed;
``route_open.tcl`` writes the database with the named nets unrouted and
the file ROUTE_AGAIN, and the make rule runs the stage again, up to
three sessions. In this run the first session removed only the via
that touched the violation's box (the rule of commit 9d33dd7), and left
the pad that the violation named; the whole-stack rule of run top ECO
04 was put back, and the second session applied it to the first
session's report before routing (ROUTE_DROP_REPORT):

.. code-block:: text

   ECO: detailed route round 1 ended with 3 violations
   ECO: supply via VIA34_1_2_58_52 of VSS at 152.824, 11.340 removed for a violation on M3
   ROUTE: database written with nets left for the next session
   (second session)
   ECO: supply via VIA45_1_2_58_58 of VSS at 152.824, 11.340 removed for a violation on M3
   ECO: supply pad on M3 of VSS at 152.824, 11.340 removed for a violation on M3
   ECO: supply via VIA23_1_3_36_36 of VSS at 152.824, 11.340 removed for a violation on M3
   ROUTE: 1 signal nets without wires
   [INFO DRT-0199]   Number of violations = 50.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: detailed route round 1 ended with 0 violations

The VSS rail at y = 11.34 um keeps its stacks at the other VSS straps,
the nearest 5.4 um away, and the strap keeps its stacks on the other
rails. The first session took 31 minutes (routing 26 min 56 s, 36.0 GB
peak), the second 24 (routing 18 min 12 s, 36.0 GB peak).

3. Second timing ECO
====================

The flow's report extracted the routed result, and the second timing
ECO (flow/scripts/eco.tcl, ECO_FREE_NETS empty) read that extraction
with the bank's new fast view:

.. code-block:: text

   worst slack max -12.99
   worst slack min -25.83
   ECO: 43 cells swapped, setup 6.3 ps, hold -25.8 ps
   [INFO RSZ-0034] Found 118 slew violations.
   [INFO RSZ-0038] Inserted 45 buffers in 109 nets.
   [INFO RSZ-0046] Found 679 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 313 hold buffers.
   worst slack max 6.31
   worst slack min 5.01
   ECO: 699 nets to route again
   [INFO DRT-0199]   Number of violations = 4174.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: detailed route round 1 ended with 0 violations

Setup had lost 13 ps to the rerouted nets near the east edge, and hold
26 ps, most of it the banks' outputs now read at their min arcs (679
endpoints against 123 in run top ECO 04's second ECO). The route took
20 minutes in five iterations at 40.3 GB of peak memory; the stage took
30 minutes.

4. Sign-off of the second ECO
=============================

``signoff run signoff/compactor.toml -j 10 --record`` on that database
(46 minutes):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 476 s
           fail slew/func/SS: 2 pins over; worst prefix/_07772_/A 0.3746 ns (at most 0.32), hold39644/A 0.3411 ns (at most 0.32)
   FAIL  slack        28 of 30 items passed, 486 s
           fail hold/func/FF: -0.000947 ns (at least 0), prefix/prefix_3[173]$_DFFE_PP_/QN to prefix/load_data[879]$_DFFE_PP_/D; 2 of 43772 endpoints miss, by 0.001678 ns in all
   FAIL  ir           2 of 3 items passed, 1217 s
           fail pending/drop/*: nothing fails under the pending row compactor:ir:drop/*: remove the row
   PASS  routing      6 of 6 items passed, 1719 s
   figures: ... setup_slack_ns=0.002344 hold_slack_ns=-0.000947 ... power_mw=258.37
   SIGNOFF FAIL compactor (not signed off): 25 passed; failed: ir, slack, electrical; open: goals

The drop passes: 1.51% on VDD and 1.53% on VSS against 1.6% (an
estimate, since the SRAM has a typical view), against 2.96% and 2.07%
in run top ECO 04; ir fails only on its pending row, which is removed.
DRC, LVS and routing pass. Two hold endpoints miss by 0.9 ps at FF and
two pins exceed the slew limit at SS, all on nets that the second ECO
made or changed, which it had estimated from placement.

5. Third timing ECO
===================

A third timing ECO on the second's extraction (the same script and
settings) read the misses within a few tenths of sign-off's (hold
-0.73 ps against -0.95 ps):

.. code-block:: text

   worst slack max 1.50
   worst slack min -0.73
   ECO: 1 cells swapped, setup 5.0 ps, hold -0.7 ps
   [INFO RSZ-0034] Found 84 slew violations.
   [INFO RSZ-0038] Inserted 16 buffers in 83 nets.
   [INFO RSZ-0046] Found 80 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 50 hold buffers.
   worst slack max 5.04
   worst slack min 5.02
   ECO: 125 nets to route again
   [INFO DRT-0199]   Number of violations = 1148.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: detailed route round 1 ended with 0 violations

The route took 16 min 41 s in four iterations at 40.2 GB of peak
memory; the stage took 25 minutes. The make rule of the top's ECO now
runs this third ECO after the second (flow/compactor.mk), so that
``make compactor-final`` gives this database.

6. Sign-off
===========

``signoff run signoff/compactor.toml -j 10 --record`` on the third
ECO's database, with the flow of commit 5841ee1 and the drop's pending
row removed (41 minutes):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 455 s
   PASS  slack        30 of 30 items passed, 461 s
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed, 1320 s
   PASS  routing      6 of 6 items passed, 1617 s
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_binorder_chunk_cycles: 3376 (at most 2800) [open: ...]
   figures: ... wire_length_um=1.0791e+06 power_mw=258.37 period_ns=1 setup_slack_ns=0.006171 hold_slack_ns=0.003491 ...
   SIGNOFF OPEN compactor (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passes, among them lock, size, placement, design,
structure, crossings, grid, equiv, bench, coverage, macros, parasitics,
corners, power, gatesim, rtl, exceptions, constrained, sdc, mutants and
levels. From its reports: setup +6.2 ps at SS (func), hold +3.5 ps at
FF (both modes), worst slew 279.9 ps on
``crossbar_spine/deliver_data[1093]$_DFFE_PP_/D`` against 320 ps, clock
slew 48.5 ps, port skew 46.9 ps, and a static drop of 1.51% on VDD and
1.53% on VSS against 1.6% (an estimate, since the SRAM has a typical
view and is taken as 3 mW).

.. table:: Top, before and after (sign-off of each final database)

   =================== ======================= =======================
   Figure              run top ECO 04          run top ECO 05
   =================== ======================= =======================
   verdict             OPEN, 27 passed,        OPEN, 28 passed,
                       open ir, goals          open goals
   setup, SS           +3.2 ps                 +6.2 ps
   hold, FF            +1.9 ps (max-arc view)  +3.5 ps (min-arc view)
   worst slew          279.3 ps                279.9 ps
   drop, VDD / VSS     2.96% / 2.07%           1.51% / 1.53%
   wire                1,075,110 um            1,079,050 um
   power, TT           258.3 mW                258.4 mW (estimate)
   =================== ======================= =======================

7. Flat timing
==============

``make flat-timing`` (own script, OpenSTA, both levels' sign-off
netlists and extractions, one corner and mode a session) on runs top
ECO 05 and bank route 05:

.. code-block:: text

   func SS setup 7.9 ps tns 0.0 ps hold 11.5 ps
   func FF setup 180.3 ps tns 0.0 ps hold -4.9 ps
   shift SS setup 6428.6 ps tns 0.0 ps hold 11.5 ps
   shift FF setup 6655.4 ps tns 0.0 ps hold 0.6 ps

The paths from the banks' outputs into the crossbar, -6.5 ps in run top
ECO 04, now pass: none of the 20 worst hold paths at FF ends in a lane
buffer. The 20 worst at FF in func mode now run from the top's
``through_in`` ports into ``bank_4``'s through registers (-4.9 ps on
``through_in[382]`` to ``bank_4/through/through_out[110]``, down to
-1.7 ps), and the worst in shift mode from the crossbar into
``bank_4``'s delivery registers (+0.6 ps). On the input side the view's
hold constraint is the bank's min analysis without its derates
(78.6 ps for ``through_in[110]`` falling, equal to the bank alone
without derates), while flat timing puts the bank's 5% on the clock
inside the bank (161 ps) and on its data path (89 ps); the top applies
no derate to a constraint, so the top read these paths about 12 ps
better than flat timing did. With the bank's derates the requirement
is 91.1 ps.

8. Scan shift, layout targets and views
=======================================

On the final database: ``make scan-shift-top`` passes (52 chains,
53,554 flops, 111.8 s); ``scripts/check_targets.py`` passes its six
targets (SLVT 4.6% of 101,765 cells, channels 1.62 um, signal wires on
M2 to M7, pins on M5, straps up to M9, 156 M8 and 96 M9 mesh straps);
``make views`` wrote both levels' views, and its GDS check found 8
banks with their layout and 4 empty SRAM cells in each.

Drawing the routed picture with the first form of its make rule, whose
prerequisite was the top's final GDS, started the top's flow from its
views (the flow scripts were newer than that GDS): before it was
stopped, it had written the fast bank view with the new hold
constraints (section 7; the slow view and the abstract came out
identical to those the run used), synthesized the top again into
build/compactor/synth.v, and rebuilt the top's base stages from
synthesis to the clock tree's first step, in place of those of run top
route 03. The ECO databases were not touched. The rule now only checks
that the GDS exists, and the picture was drawn from run top ECO 05's
final GDS.
