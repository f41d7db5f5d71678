.. ===========================================================================
.. compactor_eco_03.rst : timing and grid ECOs on the routed top of route 03
.. ===========================================================================

=========================================================
Compactor top level: ECOs on route 03 (timing and grid)
=========================================================

The ECOs of this record start from the routed and extracted database of
run top route 03 (runs/compactor_route_03.rst, section 6), with 14
threads, and use the bank views of run bank route 05. Their scripts are
flow/scripts/eco.tcl (timing) and flow/compactor/pdn_eco.tcl (grid),
run by the top's ECO rule in flow/compactor.mk.

1. Legalization of the repair's cells
=====================================

On run top route 03, 93 of the repair's buffers found no legal site with
every routed cell locked (DPL-0033). The legalizer's default search
reaches 500 sites and 100 rows (27 um); the ECO now searches up to 40 um
across and 20 um up and down (ECO_MAX_DISPLACEMENT). In the first trial
(section 3) every one of 2,329 new or changed cells found a site:

.. code-block:: text

   ECO: 2329 new or changed cells to legalize
   ECO: 0 cells without a legal site with every routed cell locked
   total displacement        705.8 u
   max displacement            8.9 u

A fallback that freed the unchanged logic cells around a cell without a
site was written and run once on the routed bank, with the search cut to
1 um to force misses: it left more cells without a site than before
(4,147, then 5,432 after freeing 10,250 cells within 2 um, and DPL-0036),
so it was taken out. A cell that finds no site stops the ECO.

2. Far clock sinks
==================

Sign-off of run top route 03 found nine registers over the clock-slew
limit at TT (60 ps). An own query of the clock pins' slew at SS and TT
on the routed database showed two causes: ``crossbar_spine/
deliver_valid[20]`` sits 93 um from its leaf buffer (139.8 ps at TT,
143.9 ps at SS), and the leaf of a ``prefix`` clock gate's group spreads
over 72 um (eight registers at 60 to 70 ps at TT). SS read 3 to 6% above
TT on these pins. Other leaves carry clock-gate clock pins 90 to 110 um
from their driver (``crossbar_spine/lane[15].buffer/_2487_``, 85.0 ps at
SS), which the clock-slew check does not count.

The ECO gives each clock net with a register pin over 55 ps at SS the
loads beyond 20 um of its driver, in groups within 15 um, a
BUFx12f_ASAP7_75t_L of their own halfway between driver and group
(ECO_CLOCK_SLEW, ECO_CLOCK_REACH, ECO_CLOCK_GROUP). It added 13 buffers:

.. code-block:: text

   ECO: clock buffer clknet_leaf_84_clk_regs_far0 for 1 registers 93.1 um from clkbuf_leaf_84_clk_regs
   ECO: clock buffer clknet_leaf_56_clk_far0 for 1 registers 107.5 um from clkbuf_leaf_56_clk
   ECO: clock buffer clknet_1_0__leaf_prefix\/_05604__group5_far0 for 2 registers 51.7 um from clkbuf_1_0__f_prefix\/_05604__group5
   ECO: clock buffer clknet_1_0__leaf_prefix\/_05604__group5_far1 for 5 registers 25.3 um from clkbuf_1_0__f_prefix\/_05604__group5
   ECO: 13 clock buffers for far registers

3. First trial: the ECO's route did not converge
================================================

After the 689 swaps of run top route 03 (setup -7.3 ps, hold -15.1 ps on
the extraction), repair worked from global-route estimates:

.. code-block:: text

   [INFO RSZ-0034] Found 538 slew violations.
   [INFO RSZ-0038] Inserted 496 buffers in 450 nets.
   [INFO RSZ-0094] Found 490 endpoints with setup violations.
       final |       0 |    1474 |        3 |      5 |    65 |    +0.0% |   27.716 |   -13879.2 |        0.0 |     15 | master/_21289__group7/ENA
   [INFO RSZ-0051] Resized 1474 instances: 133 up, 0 up match, 0 down, 1341 VT
   [INFO RSZ-0046] Found 375 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 271 hold buffers.
   worst slack max 4.27
   worst slack min 5.02

With a hold margin of 5 ps in place of the flow's 10 ps, hold repair
added 271 buffers (1,014 at 10 ps on run top route 03). The ECO counted
every resized cell as changed, so the 1,341 flavor changes sent their
nets to the router too: 5,481 nets lost their wires. The router stopped
once on a pin of an untouched net (DRT-1231 on
``master/store[14][112]$_DFFE_PP_/SI``), was run again with that net's
wire removed, and then kept 1,027 violations from its 15th to its 23rd
iteration, mostly M2 and M3 shorts and spacing against wires that it had
not been given:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     13      0     26      0      2      0     17      0
   EOL                  0     34      0     16      0      4      0      2      0      1      0      0
   Metal Spacing        1     37      0    207      0      6      0      1      0      8      0      0
   Short                0    152      6     74      0      9      0      7      0     18      0      1
   eolKeepOut           0    291      0     63      0     13      0     12      0      3      0      0

The trial was stopped. Two changes followed. A change of flavor alone
keeps the cell's footprint and pin shapes (the kit's flavors differ only
in their implant layers), so such a cell now counts as unchanged: it is
neither legalized nor routed again (ECO_KEEP_SWAPPED_WIRES). And the
route runs in rounds of six iterations (ECO_DRT_ROUNDS = 3,
ECO_DRT_ITERATIONS = 6): if violations remain, every net that the
router's report names in one loses its wire and the next round routes
them together; the last round runs to the router's own end.

4. Second trial
===============

The second trial ran the same repair, to the same estimate (setup
+4.27 ps, hold +5.02 ps), now with 1,045 new or changed cells to
legalize, all placed, and 2,197 nets routed again (5,481 in the first
trial). The first round's route read about as many violations at its
start as before, and the router stopped twice more on a scan input of
the AXI4 master's store that the ECO had not touched:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31218.
   [INFO DRT-0199]   Number of violations = 2313.
   [ERROR DRT-1231] Pin master/store\[14\]\[112\]$_DFFE_PP_/SI does not have access point
   ECO: net34723 routed again for master/store\[14\]\[112\]$_DFFE_PP_/SI
   [INFO DRT-0199]   Number of violations = 32668.
   [INFO DRT-0199]   Number of violations = 3775.
   [ERROR DRT-1231] Pin master/store\[8\]\[124\]$_DFFE_PP_/SI does not have access point
   ECO: net31133 routed again for master/store\[8\]\[124\]$_DFFE_PP_/SI
   [INFO DRT-0199]   Number of violations = 33870.

Each attempt takes about 4 minutes of pin access and 10 minutes for
each of its first two iterations, at 38.6 GB of peak memory. The third
attempt was stopped in its second iteration so that the sign-off of the
grid ECO could run in the session; neither the rounds nor the result of
the repair have been seen. On the ECO's legalized database, the cells within 1.5 um across
and 0.6 um up and down of both registers are all unchanged, or changed
in flavor alone (four in the first trial's case, which that trial still
routed again); no new cell stands beside them, and the nets on their
scan inputs (net34723, net31133) were not among those the ECO routed
again. What blocks the access has not been found. The top's configuration sets ECO_REPAIR = 0 again,
so that its final database is the 689 swaps of run top route 03 with
the grid ECO of section 6; the repair, the far clock sinks and the
route in rounds wait for the next attempt, which should free the wires on
every pin that the router has refused once before its first route,
since each refusal costs an attempt of about 22 minutes.

5. Third trial: routed, timed in part
=====================================

The third trial freed the wires of the two nets on the refused scan
inputs before its first route (ECO_FREE_NETS = net34723 net31133) and
otherwise repeated the second. Its first round of six iterations ended
with no violation, 51 minutes after the start and 27 minutes of routing
on 14 threads:

.. code-block:: text

   ECO: 1045 new or changed cells legalized
   ECO: 2199 nets to route again
   [INFO DRT-0199]   Number of violations = 31218.
   [INFO DRT-0199]   Number of violations = 2323.
   [INFO DRT-0199]   Number of violations = 1199.
   [INFO DRT-0199]   Number of violations = 39.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: detailed route round 1 ended with 0 violations

The grid ECO of section 6 then ran on it. Only part of sign-off fitted
in the session: ``signoff run`` with ``--only slack,electrical,clocks``
and its own ``--out``, on a copy of the configuration that names this
database (SIGNOFF PARTIAL, no sign-off; no DRC, LVS or drop was run on
it):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 387 s
           fail slew/func/SS: 46 pins over; worst crossbar_spine/_19269_/B1 0.4126 ns (at most 0.32), crossbar_spine/_19007_/B1 0.4125 ns (at most 0.32)
   OPEN  slack        25 of 30 items passed, 388 s
           fail setup/func/SS: -0.051261 ns (at least 0), crossbar_spine/lane[10].buffer/selected[6]$_DFF_P_/QN to crossbar_spine/deliver_data[1006]$_DFFE_PP_/D; 16 of 43772 endpoints miss, by 0.1381 ns in all
           fail hold/func/FF: -0.015218 ns (at least 0), prefix/single_total[13]$_DFFE_PP_/QN to prefix/load_data[863]$_DFFE_PP_/SI; 49 of 43772 endpoints miss, by 0.2653 ns in all

The ``clocks`` check had not ended 28 minutes in and was stopped at the
end of the session, so the clock slew of this database is not known.

Against run top ECO 03 the slew misses fall from 460 to 46 pins at SS
and the hold misses at FF from 89 to 49 endpoints, but setup falls from
-9.9 to -51.3 ps on a crossbar path whose nets the ECO routed again:
the repair's estimate read +4.3 ps. On the worst path the last stage,
a BUFx2 that the ECO's design repair put on the net (``wire38705``),
drives 36.1 fF and its load pin sees 341 ps of slew and 106 ps of wire
delay, so the routed wire is much heavier than the global-route
estimate that repair sized it for.
The hold misses now lie on ``prefix`` registers, whose leaf the far
clock sinks split. This database is not the top's final one; its
figures are for the next attempt, which should repair setup again on
its own extraction (the swaps need no route) before it is signed off.

6. Power grid
=============

Sign-off of run top route 03 read 4.05% on VDD and 3.54% on VSS against
the top's 1.6%, worst at the banks' pins in the east column. An own
drop estimate (OpenROAD's PSM on the routed database, banks at 29.34 mW
each, cells at the default activity, each bump a 1.6 um square on its
M9 strap, the extraction rules' sheet and via resistances) read 4.07%
on that database, within 0.02 points of sign-off. Spreading from each
bump's point along the M8 and M9 straps, one strap of 1.6 um for each
net every 21.6 um, accounts for most of it: with M8 and M9 straps every
5.4 um for each net (1.6 um wide, VDD and VSS 2.7 um apart, four times
the metal), the same estimate read 2.19%, worst in the spine at
(157.1, 177.4). Solving the two estimates for a part that scales with
the M8 and M9 metal and a part that does not gives about 2.5 and 1.6
points, so M8 and M9 alone cannot bring the top under 1.6%; the rest
lies in M7 and below, which the routed top cannot change. M8's maximum
width of 2 um and the deck's 1 um between wide wires bound the straps.

M8 and M9 carry no signal (the top routes on M2 to M7), so the grid is
built again on the routed database (flow/compactor/pdn_eco.tcl, sharing
flow/compactor/pdn_grid.tcl with the floorplan's grid stage). Compared
shape for shape with the routed database, M1 to M7 and their vias come
out unchanged; only M8, M9, their pins and the V7 and V8 vias differ:

.. code-block:: text

   ('VDD', 'M8') 20 78            ('VSS', 'M8') 20 78
   ('VDD', 'M9') 12 48            ('VSS', 'M9') 12 48
   ('VDD', 'via7_8_544_1600_21_7_78_78') 960 3744
   ('VDD', 'via8_9_1600_1600_14_14_114_114') 240 3744

Left to itself, pdngen put a last VDD M8 strap across the core's north
edge and lengthened every VDD M7 strap by 1.06 um into tracks that
routed signals may use; the M8 strap groups now end at least 1 um inside
the core, and with that M7 is unchanged. The bump points
(signoff/compactor_bumps.toml) were generated again for the new straps.

7. Sign-off
===========

The grid ECO ran on the ECO database of run top route 03 (the 689 swaps),
then the flow's final report and GDS (8 threads, 8 minutes in all).
``signoff run signoff/compactor.toml -j 8 --record`` on that database,
in full (3,288 s; DRC alone took 3,271 s on 8 cores) ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3271 s
   PASS  lvs          7 of 7 items passed, 675 s
   PASS  routing      6 of 6 items passed, 1848 s
   OPEN  slack        25 of 30 items passed, 436 s
           fail setup/func/SS: -0.009883 ns (at least 0), master/_21290_/QN to master/axi_wdata[36]$_SDFFCE_PP0P_/D; 41 of 43772 endpoints miss, by 0.1502 ns in all
           fail hold/func/FF: -0.014925 ns (at least 0), crossbar_spine/lane[1].buffer/entry_queue[44]$_DFFE_PP_/QN to crossbar_spine/allocator/last_accept[61]$_SDFFE_PN0P_/SI; 89 of 43772 endpoints miss, by 0.3185 ns in all
   OPEN  electrical   7 of 13 items passed, 427 s
           fail slew/func/SS: 460 pins over; worst master/_21256_/SE 0.59 ns (at most 0.32), master/_21252_/SE 0.5899 ns (at most 0.32)
   OPEN  clocks       14 of 16 items passed, 1803 s
           fail slew/func/TT: 139.83 ps (at most 60), crossbar_spine/deliver_valid[20]$_SDFF_PN0_/CLK; 9 of 19694 pins over
   OPEN  ir           0 of 2 items passed, 1227 s
           fail drop/VSS: 2.041 % (at most 1.6), 14.3 mV at clkbuf_leaf_78_clk_regs (156.33, 399.6)
           fail drop/VDD: 2.9449 % (at most 1.6), 20.6 mV at clkbuf_leaf_54_clk (154.332, 177.39)
   SIGNOFF OPEN compactor (not signed off): 24 passed; open: ir, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

Every failing item stands on a row of signoff/pending. A first run of
the same sign-off, started while the ECO's route ran, was ended by the
kernel for lack of memory after its power check and is not counted.

.. table:: Top before and after the grid ECO (sign-off, extracted)

   ================== ======================= =======================
   Item               run top route 03        run top ECO 03
   ================== ======================= =======================
   setup, SS          -7.3 ps, 39 endpoints   -9.9 ps, 41 endpoints
   hold, FF           -15.1 ps, 90 endpoints  -14.9 ps, 89 endpoints
   slew, SS           454 pins                460 pins
   clock slew, TT     9 pins, 139.8 ps        9 pins, 139.8 ps
   drop, VDD          4.05%                   2.94%
   drop, VSS          3.54%                   2.04%
   power, TT          258.1 mW (estimate)     258.2 mW (estimate)
   verdict            FAIL, 22 passed         OPEN, 24 passed
   ================== ======================= =======================

The denser M8 straps lie over the M7 routes, so the extraction gives
those wires more capacitance: setup lost 2.6 ps and six more pins pass
the slew limit at SS. The drop's worst points moved from the banks'
pins in the east column to clock leaf buffers in the spine, where the
own estimate had put it too; the estimate read 2.19% there, since its
cells ran at a default activity below that of the clock buffers, which
switch every cycle.

8. Flat timing
==============

``make flat-timing`` (scripts/flat_timing.tcl, OpenSTA, each level's
netlist and extraction from its own sign-off run) on runs top ECO 03
and bank route 05:

.. code-block:: text

   func SS setup -9.9 ps tns -158.0 ps hold 2.9 ps
   func FF setup 188.3 ps tns 0.0 ps hold -16.4 ps
   shift SS setup 6404.7 ps tns 0.0 ps hold 9.2 ps
   shift FF setup 6647.9 ps tns 0.0 ps hold -16.4 ps

On run top route 03 the shift mode read -273.4 ps of hold at SS and
-204.8 ps at FF, on paths from lite_clk registers, with 134.6 ps of
clock network delay for lite_clk against 525.8 ps for clk. The cause
was the script: the shift SDC holds scan_en at 1 at the port, and
OpenSTA passes no clock edge through a clock gate whose test enable is
held at 1. The lite clock, generated at its gate's output, then kept
only the tree behind its gate, and the registers behind every other
clock gate, in the top and in the banks, had no clock at all. In shift
mode the script now sets the constant on the scan enables of the
53,554 scan registers, where it selects the scan input as the port's
constant does, and leaves the 2,220 clock gates' test enables free. On
the sign-off folders of run top route 03 the shift hold at SS then read
+9.2 ps. Flat timing now misses where the top's own sign-off misses,
1.5 ps worse in hold at FF.

The scan shift simulation (``make scan-shift-top``) passes on the final
netlist of run top ECO 03 with the bank's of run bank route 05 (52
chains, 53,554 flops, 120.6 s), and ``make check-targets`` passes on
both final databases (top SLVT share 3.4%, channels 1.62 um, 156 M8 and
96 M9 straps).
