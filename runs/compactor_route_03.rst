.. ===========================================================================
.. compactor_route_03.rst : global and detailed route of tree 17
.. ===========================================================================

=============================================================
Compactor top level: route 03 (tree 17, placement of run 06)
=============================================================

Run top route 03 takes tree 17 (runs/compactor_place_06.rst, section 4)
to global and detailed routing, in the build folder of run top place 06,
with 14 threads for both stages. Global routing runs the flow of commit
1c8fb7c.

1. Overflow of tree 17 at the stock layer adjustments
=====================================================

The first global route of tree 17 (12 threads, the platform's adjustment
of 0.25 on every layer, repair on global-route parasitics) entered the
router's extra iterations and had not left them after 14 of 30, about 20
minutes in. A global route of the same database without extra
iterations (``-congestion_iterations 0``, 4 threads, 19 s of routing)
showed where:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              690919        251484           36.40%             2 /  0 / 18
   M3             1028822        688900           66.96%             0 /  7 / 6547
   M4              770640        191281           24.82%             2 /  0 / 79
   M5              760290        465282           61.20%             0 /  4 / 4060
   M6              478978         37209            7.77%             2 /  0 / 52
   M7              417340        216563           51.89%             0 /  4 / 460
   Total          4146989       1850719           44.63%             6 / 15 / 11216

11,067 of the 11,216 overflowing cells are vertical, and counted in
bins of 20 by 40 um they lie in the spine (x = 80 to 160 um), the most at
x = 140 to 160 um and y = 160 to 320 um. The same route of the databases
before them gives the share of each step:

.. table:: Overflow before the extra iterations, stock adjustments

   ============================================ ========== ============
   Database of run top place 06                 Overflow   Wire (um)
   ============================================ ========== ============
   3_place (placement, 0 after iterations)      5,445      1,136,017
   4_0_tree (tree and scan restitch)            10,482     1,240,042
   4_cts (after repair, 11,244 hold buffers)    11,216     1,261,763
   ============================================ ========== ============

The tree and the restitched chains bring the added demand (104 mm of
wire, 39 mm of it chain links); the hold buffers add 734 cells. The nets
in the hot bins are the spine's own lane, delivery and request wires,
with the clock nets of the lane buffers' gated branches among them: the
spine runs every lane, drain and control wire north and south beside
the crossbar, as the specification's floorplan section plans, and its
vertical layers are the limit (M3 67% and M5 61% used over the whole
die).

2. Layer adjustments
====================

M5 and M7 carry no cell pins, so the detailed router needs less of their
room than of M2 to M4, where it finds pin access. With the adjustment
on M5 lowered to 0.15 and on M7 to 0.10, and the stock 0.25 kept on M2
to M4 and M6, the same route without extra iterations overflowed in
5,263 cells (3 threads), as the placement alone did, and with 30 extra
iterations allowed (8 threads) it ended after four with none:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M3             1028822        656137           63.78%             0 /  0 /  0
   M5              846342        464698           54.91%             0 /  0 /  0
   M7              531513        233844           44.00%             0 /  0 /  0
   Total          4347214       1854886           42.67%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1263848 um
   [INFO GRT-0303] Global routing runtime = 00:02:01

A second setting (0.35, 0.30, 0.20, 0.15, 0.15 and 0.10 on M2 to M7)
overflowed in 6,495 cells before the iterations and was not taken
further. The flow now sets the adjustments before global routing
(``GRT_LAYER_ADJUSTMENTS`` in the top's configuration, applied by
flow/scripts/grt_pre.tcl and by the ECO's incremental route).

3. Scan outputs of the north banks
==================================

Tree 17's worst setup path after repair was ``scan_out[3]``, from
``bank_0``'s last chain to the south edge: the bank's output arrives
471 ps (early tap) plus 538 ps (its clock-to-output arc) after the edge,
and the top's func-mode budget of 400 ps outside the port leaves about
160 ps for 400 um (-116.9 ps before repair, -49.1 ps after it; a buffer
at the bank pin gained 2 ps). The budgets are the locked port limits and
the bank's own, so the chain order changes instead: before global
routing, each bank chain whose bank lies more than 150 um from the south
edge (``bank_0``, ``bank_1``, ``bank_4`` and ``bank_5``, 16 chains) ends
on the last flop of one of the top's own core chains, which end near the
scan ports, and that own chain ends one flop earlier
(flow/scripts/scan_tails.tcl). No cell is added or moved. The flop takes
the bank's output in a full cycle and drives the port from 9.6 to
35.3 um away:

.. code-block:: text

   Scan tail: scan_out[3] ends on sequencer/drain_size_base\[25\]$_DFFE_PP_ of scan_out[38] (26.8 um from its port buffer); scan_out[38] ends one flop earlier
   Scan tails: 16 bank chains end on a flop of the top

4. Global route
===============

The flow's global route (pin access 4 min 24 s, 30 extra iterations
allowed, no repair on its parasitics since ``SKIP_INCREMENTAL_REPAIR``
is now 1, antenna check) took 9 min 13 s at 14 threads and 5.2 GB:

.. code-block:: text

   M2              690919        266817           38.62%             0 /  0 /  0
   M3             1028822        646826           62.87%             0 /  0 /  0
   M4              770640        189149           24.54%             0 /  0 /  0
   M5              846342        463638           54.78%             0 /  0 /  0
   M6              478978         49391           10.31%             0 /  0 /  0
   M7              531513        246266           46.33%             0 /  0 /  0
   Total          4347214       1862087           42.83%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1269411 um
   [INFO ANT-0002] Found 0 net violations.

Timed on its own global route (the flow's SDC read again on the tree,
both corners loaded, one thread):

.. code-block:: text

   worst slack max -46.2
   worst slack min -22.6
   tns max -2251.7
   setup violating endpoints 149
   hold violating endpoints 346

The scan outputs now meet setup with room (``scan_out[3]`` +458.2 ps).
The worst setup path runs inside the AXI4 master, from a burst-state
register through a BUFx24 with 93 loads to ``axi_wdata[40]``, with its
launch clock at 619.9 ps and its capture clock at 498.6 ps, so that
121 ps of the miss is the tree's skew between the master's groups. The
hold misses are at FF, on scan inputs of delivery registers and on data
inputs of lane buffer 12 (at most -22.6 ps). 294 pins exceed the
320 ps slew limit in this session, 225 of them the test enables of the
AXI4 master's clock gates, which the flow's SDC leaves switching and
sign-off holds constant in both modes. These misses are left to the
routed database's ECO, on extracted parasitics.

The project's scan shift simulation (scripts/scan_shift.py, one job)
passes on the netlist written from this global route, with the bank's
final netlist:

.. code-block:: text

   Chains traced: 52 of 52 ports, 53554 of 53554 scan flops on a chain (13.2 s)
       0    1059       1     1059/1  PASS
       3    1060       0     1060/0  PASS
      38    1027       1     1027/1  PASS
   PASS  scan shift of compactor: 52 chains, 53554 flops (276.9 s)

5. Detailed route
=================

The flow's detailed route (14 threads, up to 64 iterations) ended with
no violation after 28 iterations and 4 h 35 min in all (16,457 s in the
router), at 35.1 GB of peak memory:

.. table:: Detailed routing of the top, 14 threads

   ============================ ============ ================ ============
   Iteration                    Violations   Elapsed (h:mm)   Memory (GB)
   ============================ ============ ================ ============
   0                            50,837       0:42             29.4
   1                            10,546       1:05             30.6
   2                            8,263        0:53             30.2
   3                            733          0:37             30.0
   4                            182          0:17             29.9
   5 and 6                      75           0:18             29.8
   7 to 11 (guide tiles)        6            0:33             29.8
   12 to 27                     3            0:05             29.8
   28 (stubborn tiles)          0            0:00             29.8
   ============================ ============ ================ ============

.. code-block:: text

   Total wire length = 1069044 um.
   Total number of vias = 1244638.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The last violations of iterations 5 to 27 lay at x = 131 to 147 um and
y = 72 to 74 um, in the AXI4 master, between signal nets and the
double-spaced root nets of its gated clock groups
(``clknet_0_master/_12788__group2`` and its neighbours), on M3.
Against run top route 02 (10 threads, 41,797 violations after the first
iteration, 5 h 51 min, 1,038,264 um), the first iteration left more
violations and the route took less time on four more threads.

6. Extraction and ECO
=====================

The flow's finishing stages (fill, final report with extraction) took
7 min. The ECO stage (flow/scripts/eco.tcl, 14 threads) read the
extraction at both corners and swapped cells to faster flavors on the
worst paths:

.. code-block:: text

   worst slack max -84.85
   worst slack min -15.06
   tns max -5701.69
   worst slack max -14.23
   tns max -424.95
   ECO: 499 cells swapped, setup -14.2 ps, hold -15.1 ps

The loop stopped at its limit of 500 swaps. Repair then went on from
global-route estimates after the incremental router started, where the
worst setup slack read +10.4 ps at its first iteration, 24.6 ps better
than the extraction after the swaps. With the bank's setup margin of
80 ps it worked on 1,073 endpoints and gained about 0.05 ps an
iteration (+35.9 ps after 630 iterations, 17 minutes), so it was
stopped. The top's ECO now swaps up to 2,000 cells and repairs to a
40 ps margin over the worst fifth of the failing endpoints.

The second ECO stopped its swaps when the worst path had no faster
flavor left:

.. code-block:: text

   worst slack max -7.26
   tns max -132.34
   ECO: 689 cells swapped, setup -7.3 ps, hold -15.1 ps

Repair then resized 144 cells and added 496 buffers for slew and load
(repair_design), met setup on its estimate to +27.7 ps with 1,504 cells
resized (1,368 of them to a faster flavor), and added 1,014 hold buffers
for 1,204 endpoints. With every routed cell locked, the detailed placer
then found no legal site for 93 of the new buffers:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (93).
   [ERROR DPL-0033] detailed placement checks failed.

The flow reports 99,308 um2 of design area, 89% of the core with the
eight banks counted, so about 16,100 um2 of cells lie in the spine and
the edge bands. Where the 93 buffers were to go was not looked at in
this run; hold buffers gather at the sinks that need them, and with
their neighbours locked they can only use free sites nearby. Until the
ECO lets neighbouring cells move (and routes their nets again), the
top's ECO is the swaps alone (``ECO_REPAIR = 0``), which change no wire,
and the misses that remain are listed.

7. Sign-off
===========

The swaps-only ECO (689 cells, no wire changed) was finished by the
flow's final report and GDS merge (5 min), and ``signoff run
signoff/compactor.toml -j 15 --record`` ran on it in full, both modes,
in 2,093 s (runs/signoff.csv holds its figures):

.. code-block:: text

   SIGNOFF FAIL compactor (not signed off): 22 passed; failed: rtl, structure, slack, clocks; open: ir, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

Passed: lock, placement, size, design, grid, crossings, bench, equiv,
coverage, macros, parasitics, corners, gatesim (24 of 24, random starts
included), lvs, power (258.1 mW, estimate), routing, mutants,
exceptions, constrained, sdc, drc and levels. ``rtl`` and ``structure``
failed only on their pending rows, which nothing fails under any more
(rtl: 6 of 7 items; structure: 10 constant outputs and 9 unread inputs,
all listed), and ``clocks`` also on the port-skew row, which passes now;
those rows are removed. The misses:

.. code-block:: text

   fail setup/func/SS: -0.007262 ns (at least 0), master/_21290_/QN to master/axi_wdata[36]$_SDFFCE_PP0P_/D; 39 of 43772 endpoints miss, by 0.1323 ns in all
   fail hold/func/TT: -0.006019 ns (at least 0), crossbar_spine/lane[1].buffer/entry_queue[44]$_DFFE_PP_/QN to crossbar_spine/allocator/last_accept[61]$_SDFFE_PN0P_/SI; 4 of 43772 endpoints miss
   fail hold/func/FF: -0.015061 ns (at least 0), crossbar_spine/lane[1].buffer/entry_queue[44]$_DFFE_PP_/QN to crossbar_spine/allocator/last_accept[61]$_SDFFE_PN0P_/SI; 90 of 43772 endpoints miss, by 0.3244 ns in all
   fail slew/func/SS: 454 pins over; worst master/_21256_/SE 0.5901 ns (at most 0.32)
   fail slew/func/TT: 139.83 ps (at most 60), crossbar_spine/deliver_valid[20]$_SDFF_PN0_/CLK; 9 of 19694 pins over
   fail drop/VSS: 3.5397 % (at most 1.6), 24.8 mV at bank_5 (209.523, 266.193)
   fail drop/VDD: 4.0519 % (at most 1.6), 28.4 mV at bank_7 (209.523, 59.217)
   fail bench_binorder_chunk_cycles: 3376 (at most 2800)

The shift mode gives the same hold and slew misses. Against run top
route 02 (SIGNOFF FAIL, 20 passed): setup -326.1 to -7.3 ps, hold at
FF -147.8 to -15.1 ps, 4,669 to 454 pins over the slew limit, drop
80.4% to 4.05%, port skew 82.5 ps to within its 50 ps, and the rtl
difference gone. The clock-slew miss on nine pins is new and has not
been analysed. The project's scan shift simulation passes on the final
netlist (``make scan-shift-top``, 52 chains, 53,554 flops, 138.8 s).
Flat timing (``make flat-timing``, both netlists with sign-off's
parasitics, one mode and corner a session) on this pair:

.. code-block:: text

   func SS setup -7.3 ps tns -140.2 ps hold 1.6 ps
   func FF setup 187.9 ps tns 0.0 ps hold -16.5 ps
   shift SS setup 6499.8 ps tns 0.0 ps hold -273.4 ps
   shift FF setup 6722.3 ps tns 0.0 ps hold -204.8 ps

The func figures agree with the top's sign-off (hold 1.4 ps worse flat).
The shift hold misses start at lite_clk registers (``scan_out[51]`` from
``registers/size_base[30]``, and ``registers/core_request`` to
``core_request_seen``), where the flat session gives lite_clk 134.6 ps
of network delay against 525.8 ps for clk; the top's own shift sign-off
found hold misses of 15.1 ps at most. Whether the flat script's lite
clock or the top's view hides a real miss has not been looked into.
