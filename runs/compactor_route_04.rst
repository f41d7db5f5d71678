.. ===========================================================================
.. compactor_route_04.rst : the top on the RTL of commit 8f6292f, to global route
.. ===========================================================================

=====================================================================
Compactor top level: route 04 (RTL of commit 8f6292f, bank route 06)
=====================================================================

Run top route 04 lays out the top on the RTL of commit 8f6292f, with the
views of the bank of run bank route 06. It runs the committed flow from
the bank views to the global route, stage by stage through make, in a
build folder of its own under /var/cache (linked as build/), 14 threads a
stage. Its placement and tree are runs top place 08 and top tree 18 of
the run table. This record covers the stages up to global routing, a
detailed route that was stopped in its tenth iteration, and the detailed
route in two stages that replaced it (section 8).

1. The run
==========

.. table:: Invocations

   ===================== ============ =============================================
   Started (UTC)         Commit       What it did
   ===================== ============ =============================================
   2026-12-26 22:27      62785ee      the bank's slow view and abstract; cut by the
                                      end of the working session while it wrote
                                      the fast view
   2026-12-26 23:04      62785ee      the fast and typical views, then synthesis to
                                      the global route; stopped in the detailed
                                      route (section 4)
   2026-12-27 03:05      8601043      the global route again with the top's own
                                      hook, resistance-aware (section 5); the
                                      stages before it were not redone, since none
                                      of their inputs changed; stopped at the
                                      start of the detailed route
   2026-12-27 03:28      5a1a5e1      the global route again, with repair on its
                                      parasitics (section 5); cut at about 04:10
                                      in its setup repair, when the machine was
                                      shut down and its build folder lost
   2026-12-27 04:10      5a1a5e1      everything again on a new machine, in an
                                      empty build folder: the bank's flow
                                      (make bank-final), its views, and the top
                                      to the global route (section 6)
   2026-12-27 10:16      a5bc019      the detailed route on the kept build folder
                                      (section 7)
   2026-12-27 17:10      c8d6950      the first stage of the detailed route in two
                                      stages, with the flow files of c8d6950
                                      before they were committed; killed for
                                      memory at 17:45 (section 8)
   2026-12-27 17:37      c8d6950      ``make compactor-final``: the first stage
                                      again, to its end (section 8)
   2026-12-27 21:20      c8d6950      ``make compactor-final`` again: the second
                                      stage and what follows it (section 8)
   ===================== ============ =============================================

The fast view of the first invocation had been written without its hold
table (``bank_fast_hold.txt`` empty, its min-arc step cut), so it was
removed by hand and written again before synthesis.

.. table:: Stages of the second invocation (UTC)

   ================================ ============ ==================
   Stage                            Ended        Took
   ================================ ============ ==================
   bank views, fast and typical     23:06        2 min
   synthesis                        23:09        2 min 51 s
   floorplan, scan, taps, grid      23:13        4 min
   global placement                 23:26        12.5 min
   scan stitch                      23:27        1.5 min
   repair, detailed placement       23:34        7 min
   clock tree and repair            02:01        2 h 26 min
   global route                     02:16        15 min
   ================================ ============ ==================

2. Synthesis to detailed placement
==================================

Synthesis gives 80,743 cells (80,754 on the RTL of commit 5d12de3). The
floorplan is that of the earlier runs: a die of 261.576 by 430.380 um,
the spine 55.320 um wide, channels of 1.620 um, and the instances take
85.7% of the core with the banks counted. The scan replacement swaps
19,692 flops and puts 272 clock gates on scan_en; the stitch makes 19
core chains of 1,028 to 1,029 flops and one lite chain of 143. After
detailed placement the flow reads +0.07 ps of setup at SS and -4.06 ps
of hold, on placement parasitics with ideal clocks.

3. Clock tree
=============

The tree stage (flow/scripts/cts_pre.tcl and cts_post.tcl, unchanged
since tree 17) cloned the 271 clock gates into 420 copies for groups of
at most 32 registers, and read a mean arrival of 602.8 ps at the 19,696
registers of clk, with a target of 347.1 ps for the eight bank clock
pins. Its repair, on placement parasitics, took 8,415 s:

.. table:: Tree stage after repair (the stage's own lines)

   =================================== ============== ============== ==============
   After repair                        tree 17        release run    this run
   =================================== ============== ============== ==============
   buffers for setup                   508            732            538
   cells resized                       2,183          1,527          2,138
   endpoints with hold misses found    7,224          7,835          6,480
   hold buffers                        11,244         12,020         10,929
   worst setup slack (SS)              -49.08 ps      -45.31 ps      -10.01 ps
   worst hold slack                    +9.40 ps       +9.01 ps       +8.25 ps
   setup TNS                           -480.49 ps     -206.14 ps     -42.01 ps
   =================================== ============== ============== ==============

4. Global route at the stock layer assignment
=============================================

The flow's global route (pin access 298 s, routing 493 s, no repair on
its parasitics) ended with no overflow and 1,309,585 um of wire. Timed on
its own route, the top read far worse than after the tree:

.. code-block:: text

   [INFO FLW-0009] Clock clk slack -337.515

flow/scripts/report_paths.tcl on that database (SS alone, one thread)
read -337.52 ps with a TNS of -52,671.27 ps, every one of the 300 worst
endpoints missing, in the allocator, the lane buffers' valid flags and
the prefix sums. Two wires make most of the worst path, from lane
buffer 11's queue register to the allocator's ``recent_grants[28]``:

.. code-block:: text

   lane[11].buffer/entry_queue[18]/QN  (SDFHx1)   34.0 fF  440.4 ps slew  216.8 ps
   allocator/place18823/Y              (BUFx24)   45.9 fF
   allocator/_11882_/Y                 (XOR2x2)    0.7 fF              285.7 ps
   slack                                                              -337.5 ps

The BUFx24 ``place18823`` lies at y = 233.6 um and drives four gates at
y = 347 to 348 um, a net of 116.2 um half-perimeter. Its global route
is 249 guides, 112 of them on M2 and 90 on M3, 33 on M4, 8 on M5 and 1
on M6 (a one-off OpenROAD session on the same database). In the platform's
RC table, which the top's stages read, M2 and M3 have 46 and 36 ohm/um
against 20 and 19 on M4 and M5 and 12 to 13 on M6 and M7, so the allocator's and lane
buffers' spine wires, assigned to layers for room alone, grew far slower
than the placement estimate, which uses one mean value. Detailed routing
had started at 02:16 and was stopped at 02:20: a route of this database
would have carried the miss into the ECOs.

5. Resistance-aware global route
================================

The router can assign the nets on the critical paths to layers by
their resistance (``global_route -resistance_aware``, which the flow's
global_route.tcl adds when ``ENABLE_RESISTANCE_AWARE`` is 1). Two
trials ran on copies of the same tree database, as flow variants of
their own at 7 threads each, with the stage's script unchanged:

.. table:: Trials on the tree of this run

   ========================= ============== ============== ================= =========== ==========
   Trial                     Setup (SS)     TNS            Hold (FF)         Overflow    Wire (um)
   ========================= ============== ============== ================= =========== ==========
   stock (the flow's stage)  -337.52 ps     -52,671.27 ps  n/a               0           1,309,585
   exp_a: resistance-aware   -19.00 ps      -342.51 ps     -4.33 ps          0           1,298,396
   exp_ab: and repair        +7.13 ps       0              -4.33 ps          0           1,298,396
   ========================= ============== ============== ================= =========== ==========

exp_a took 27 min (pin access 641 s and routing 815 s at 7 threads). Its
53 setup misses lie in the lane buffers' valid flags (lane buffers 2, 5,
7, 9 and 13, to -19.0 ps), the AXI4 master's write data (to -14.8 ps), the
prefix sums and the allocator's last grants; its 22 hold misses at FF
reach -4.33 ps (TNS -38.39 ps). Both figures come from
flow/scripts/report_paths.tcl and a copy of it with min paths, one
corner and one thread each.

A second trial, exp_ab, added the flow's repair on global-route
parasitics (``SKIP_INCREMENTAL_REPAIR`` = 0) to the resistance-aware
route. Its repair_design inserted 91 buffers and resized 19 cells in
156 s; its repair_timing then inserted 37 buffers for setup, resized 107
cells (89 of them to another threshold voltage) and inserted 615 hold
buffers for 617 hold endpoints in 1,764 s. The stage took 62 minutes at
7 threads and read:

.. code-block:: text

   [INFO FLW-0009] Clock clk slack 7.134

Its 18 hold misses at FF, one corner loaded, are the lite read outputs
(``lite_rdata``, ``lite_rresp``, ``lite_rvalid`` and ``lite_bvalid``,
to -4.33 ps), whose
port budgets the flow's SDC counts with the lite registers on clk; the
last timing ECO round repairs hold in the SDC's func mode, as sign-off
times it (flow/compactor.mk). The wire length is that of the route
before the incremental routes of the repair.

The flow's own stage on 14 threads with the resistance-aware route alone
(started at 03:05) read -19.000 ps with the same wire length as exp_a,
1,298,396 um. On tree 17 the repair on global-route parasitics had been
left out, since its only misses were scan outputs that the chain order
mends; on this tree the misses are paths that repair can mend, so the
top's global route now repairs on its own parasitics as well.

The top's global route runs with its own hook,
flow/compactor/grt_pre.tcl, which sources the shared
flow/scripts/grt_pre.tcl (layer adjustments, SDC after the tree, scan
tails) and then sets ``ENABLE_RESISTANCE_AWARE`` to 1 and
``SKIP_INCREMENTAL_REPAIR`` to 0, which the flow's global_route.tcl reads
after the hook. The top's rule passes it as ``PRE_GLOBAL_ROUTE_TCL``
(flow/compactor.mk, commits 8601043 and 5a1a5e1); the shared hook and
every stage of the bank are unchanged. Commit 5a1a5e1 also changed a
comment of the top's configuration, which is an input of every stage of
the top; since no setting changed, its content stamp in the build folder
was rewritten by hand with the new checksum and the old date, so that the
stages before the global route were not redone. The flow's stage with the
repair was started at 03:28 and cut in its setup repair (-4.5 ps at
03:56, from its log) when the machine was shut down; its result was not
read, and its build folder was lost with the machine.

6. Rebuild from the committed files
===================================

On the new machine the build folder was empty, so the fourth invocation
runs the committed flow of commit 5a1a5e1 from the start, 14 threads a
stage: ``make bank-final BANK_CORES=14``, then ``make compactor-views``
and the top's global-route database with ``COMPACTOR_CORES=14``. No
stamp is written by hand in this build.

The bank's flow repeated run bank route 06 (its record, section 5) and
ended at 05:23. The top's stages then gave the figures of the earlier
invocations: 80,743 cells after synthesis, +0.07 ps and -4.06 ps after
detailed placement, and after the tree's repair 538 setup buffers,
2,138 cells resized, 6,480 hold endpoints and 10,929 hold buffers, with
-10.01 ps of setup and +8.25 ps of hold. The tree stage ended at 07:55.

The global route with the top's hook (resistance-aware, repair on its
own parasitics) took 40.5 minutes at 14 threads: routing 707 s, design
repair 109 s (91 buffers, 19 cells resized), timing repair 1,149 s
(37 setup buffers, 107 cells resized, 89 of them to another threshold
voltage, 615 hold buffers for 617 endpoints). Its final congestion
report has no overflow on any layer, at 1,298,396 um of wire before the
incremental routes, and the stage read:

.. code-block:: text

   [INFO FLW-0009] Clock clk slack 7.134

flow/scripts/report_paths.tcl on its database, SS alone and one thread,
read +7.13 ps with a TNS of 0 and no failing endpoint; a copy of it with
min paths, FF alone, read -4.33 ps with a TNS of -31.46 ps on 18
endpoints, all lite outputs (15 bits of ``lite_rdata``, ``lite_rresp``,
``lite_rvalid`` and ``lite_bvalid``), whose port budgets the last timing
ECO round repairs in func mode. These are the figures of trial exp_ab.

scripts/scan_shift.py ran on a netlist of the tree's database (the
physical-only cells left out) with the bank's final netlist, as ``make
scan-shift-top`` runs it on the final netlists: **PASS**, 52 chains and
53,556 scan flops, 1,456 shift cycles, in 150 s. The netlist came from
a one-off OpenROAD session; this check stands for the tree's hold
buffers in the chains only, and the final netlist's check has not run.

runs/compactor_place.png is the placement of this run (top place 08),
drawn by ``make runs/compactor_place.png``.

7. Detailed route
=================

The fifth invocation, at 10:16 on 2026-12-27 (commit a5bc019, whose flow
files are those of 5a1a5e1), found the build folder of section 6 kept.
``make compactor-final COMPACTOR_CORES=14`` redid no stage before the
detailed route, since no input had changed its content, and started the
flow's detailed route on the global-route database of section 6
(14 threads, up to 64 iterations). Pin access took 4 min 32 s.

.. table:: Detailed routing of the top, 14 threads

   ============ ============ ================ =================
   Iteration    Violations   Elapsed (h:mm)   Peak memory (GB)
   ============ ============ ================ =================
   0            55,089       0:54             37.2
   1            13,053       1:28             38.7
   2            10,795       1:20             38.7
   3            1,372        0:50             38.7
   4            572          0:18             38.7
   5            322          0:15             38.7
   6            229          0:11             38.7
   7            176          0:11             38.7
   8            150          0:10             38.7
   9            132          0:10             38.7
   ============ ============ ================ =================

The route was in its tenth iteration, 6 h in, when it was stopped at
the end of the working session; the flow writes the routed
database only once the router ends, so this detailed route left no
database, and the next one starts again from the global route. At about
10 minutes an iteration and 12 to 23% fewer violations each, it was not
near its end.

Against run top route 03 (50,837, 10,546, 8,263 and 733 violations
after the first four iterations, which took 0:42, 1:05, 0:53 and 0:37),
each of the first four iterations took 12 to 27 minutes longer and left
more violations. This global route has 1,298,396 um of wire against
1,269,411 um there, and its layer assignment follows resistance, which
sends the long spine nets up to M5 and M7 (section 5); which of the two
slowed the router was not looked at. After iteration 6 the
229 violations were spread over every layer from M2 to M7: 79 metal
spacing, 52 end-of-line keep-out, 49 shorts, 31 cut spacing on V3 to V6,
and the rest end-of-line and rechecks; the routed wire was 1,084,094 um
with 1,366,697 vias.

8. Detailed route in two stages
===============================

Since commit c8d6950 the top's detailed route runs in two stages that
each write their database (flow/compactor.mk). The first is the flow's
own detailed route with ``-droute_end_iter`` set to
``COMPACTOR_DRT_FIRST`` (5) and without its antenna repair; it writes
``5_2_route_a.odb`` and keeps the router's last report. The router reads
the value as the last iteration to run, counted from 0, so the stage
runs six iterations. The second stage (flow/compactor/route_finish.tcl)
takes off the wires of every signal net that the report names, routes
those nets again with every other wire kept, in the rounds of the ECO's
route, repairs antennas as the flow does, and writes ``5_2_route.odb``.

Before the top, the second stage was tried on the bank's routed
database of run bank route 06, with the router's report of that route's
fifth iteration (five violations): with one bbox line of the report
mangled, it stopped with "lists 5 violations, of which 4 parse"; with
the report as written, it took off the wires of the three signal nets
named and started the router, which ran at one thread over the whole
bank. That trial was stopped 15 minutes into the router's first
iteration, to keep memory for the top's route, so its result was not
seen. Antenna repair on the bank's database, read alone, found no diode
cell (GRT-0246: the kit's LEF has no antenna cell class) and no
violation.

The first invocation of the first stage (17:10) was killed by the
kernel for memory at 17:45, when a chained ``make compactor-final``
started the same stage a second time; the chain had read an exit status
that its own log line had overwritten. The second invocation (17:37,
``make compactor-final``, 14 threads) ran the first stage to its end.
Its flow log had been renamed by the killed one, and was linked back by
hand so that the router's output stayed in it; at the end the flow's
rename of that log failed on the link ("are the same file") and stopped
make after the database was written. The recipe's two last commands
(copy of the report, rename of the database to ``5_2_route_a.odb``) were
then run by hand, and ``make compactor-final`` was started again at
21:20; it took the first stage as done.

.. table:: First stage of the top's detailed route, 14 threads (17:37 invocation)

   ============ ============ ================ ===================
   Iteration    Violations   Elapsed (h:mm)   Section 7
   ============ ============ ================ ===================
   0            55,089       0:36             55,089 in 0:54
   1            13,053       0:58             13,053 in 1:28
   2            10,795       0:53             10,795 in 1:20
   3            1,372        0:37             1,372 in 0:50
   4            572          0:16             572 in 0:18
   5            322          0:13             322 in 0:15
   ============ ============ ================ ===================

Pin access took 5 min 14 s, and the whole stage 3 h 40 min, with a peak
of 39.8 GB. The violation counts repeat those of section 7 iteration by
iteration, as a route at the same thread count should; each iteration
took less time than there, for a reason not looked at. The 322
violations left were 90 metal spacing, 88 end-of-line keep-out, 78
shorts, 35 cut spacing, 19 end-of-line spacing, 10 rechecks and 2 cut
shorts, on every layer from M2 (41) to M7 (10), most on M3 (80) and M4
(63).

The second stage read the report's 322 violations, all of which name at
least one signal net, and took off the wires of the 179 signal nets that
they name (21:20). Nine minutes into the router's first iteration, the
router stopped with DRT-1231 on the scan enable of
``master/store[30][113]``, a pin of a net that had kept its wire; the
stage took off that net's wire (``net27306``) too and started the router
again, as the ECO's route does. The router's first iteration then went
over the whole die, not only over the freed nets: it took 38 min 41 s
(8 h 24 min of processor time, against 7 h 33 min for the first stage's
first iteration), peaked at 37.4 GB, and left 9,439 violations, against
322 before the nets were freed. In the ECO's routes of run top ECO 05 the
first iteration had likewise left 4,174 to 20,514 violations, and the
round had ended at 0 to 3 within 20 to 27 minutes. Here the second
iteration was 60% through after 20 minutes, at 8,017 violations, when
this record was written (22:45); the second stage's result, and whether
it is shorter than the one-stage route's remaining iterations, are open.
If it is not, the first stage can run to the router's own end instead,
which the one-stage route's rate (about 10 minutes an iteration after
the sixth) puts at well over an hour more.

9. What is left
===============

The second stage of the detailed route, then the flow's fill and report,
the four timing ECO rounds around the grid ECO, the GDS, the top's
sign-off, flat timing, the scan shift simulation, the layout targets and
the views.
