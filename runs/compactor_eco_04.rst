.. ===========================================================================
.. compactor_eco_04.rst : timing ECOs with estimated new nets, and M5 to
.. the spine's east edge, on the routed top of route 03
.. ===========================================================================

=====================================================================
Compactor top level: ECO 04 on route 03 (two timing ECOs, grid ECO)
=====================================================================

Run top ECO 04 starts, as run top ECO 03 did, from the routed and
extracted database of run top route 03, with the bank views of run bank
route 05. Its stages are those of the top's ECO rule in
flow/compactor.mk: a timing ECO with repair (flow/scripts/eco.tcl), the
grid ECO (flow/compactor/pdn_eco.tcl) with the routing of the nets that
it frees (flow/scripts/route_open.tcl), the flow's report, a second
timing ECO on that report's extraction, and the report and GDS. The
ECOs and the route ran with 14 threads, the reports and GDS with 8.

1. Parasitics of the nets that repair makes
===========================================

The third repair trial of run top ECO 03 met setup at +4.3 ps on its
estimate, and sign-off's extraction read -51.3 ps, where a repair
buffer (``wire38705``, BUFx2) drives 36.1 fF at 341 ps of slew. The ECO
reads the extraction and then repairs; the nets that repair makes or
changes have no extracted parasitics, and the ECO set no estimate
source. A test on the routed bank of run bank route 05 (an own script,
OpenROAD, not committed) inserted a buffer ahead of one load of a routed
net with 4.71 fF of wire:

.. code-block:: text

   no estimate source      new net: Wire capacitance: 0.00   old net: 4.31-4.17
   placement source        new net: Wire capacitance: 0.06   old net: 3.92-3.92

With no source, every wire that repair made counted as none. With the
placement source set after the extraction is read
(``est::set_parasitics_src placement``), an untouched net keeps its
extracted 4.71 fF through repair_design and repair_timing (checked on
the same net after each), the bank's worst slack stays at +8.79 ps, and
only the changed nets are estimated, from their Steiner trees and the
layer RC of the platform's setRC.tcl. The top's configuration sets it
(ECO_PARASITICS_SOURCE = placement); the bank's signed-off ECO ran
without it and keeps that setting.

2. First timing ECO
===================

The first ECO reads the extraction of run top route 03 and repeats the
689 swaps (setup -7.3 ps, hold -15.1 ps), the 13 clock buffers for far
registers, and repair, now with the new nets estimated:

.. code-block:: text

   ECO: parasitics of changed nets estimated from placement
   [INFO RSZ-0034] Found 537 slew violations.
   [INFO RSZ-0038] Inserted 513 buffers in 404 nets.
   [INFO RSZ-0094] Found 424 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1271 instances: 92 up, 0 up match, 0 down, 1179 VT
   [INFO RSZ-0040] Inserted 94 buffers.
   [INFO RSZ-0046] Found 349 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 250 hold buffers.
   worst slack max 1.16
   worst slack min 5.02
   ECO: 1102 new or changed cells legalized
   ECO: 2307 nets to route again
   [INFO DRT-0199]   Number of violations = 28660.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: detailed route round 1 ended with 0 violations

The estimate of setup fell from +4.3 ps (run top ECO 03, third trial)
to +1.2 ps, and setup repair sized up 92 cells where it had sized 133
and inserted 94 buffers. The route took 22 minutes, in one round of
seven iterations, at 38.5 GB of peak memory; the stage took 46 minutes.
The flow's extraction of its result, read by an own OpenSTA script with
both corners (not committed), gave:

.. code-block:: text

   worst slack max -5.79
   worst slack min -19.30
   setup violators: 4 hold violators: 45

No pin was over its slew or capacitance limit. Setup misses at
``crossbar_spine/deliver_data[1006]`` (-5.8 ps) and three clock-gate
enables of the AXI4 master (under 0.5 ps); hold misses on 45 scan and
data inputs of ``prefix`` registers whose capture clock now passes one
of the ECO's far-clock buffers (``clknet_1_0__leaf_prefix/
_05604__group5_far0_buffer``, 26.9 ps of cell and 12.1 ps of wire at
FF), against a launch from the crossbar 71 ps earlier. The second timing
ECO (section 4) repairs these on the extraction.

3. M5 straps to the spine's east edge
=====================================

On run top ECO 03 sign-off's drop over 1.6% (97 pins on VDD, all of
them over 2% in one row) lay, on both nets, in a strip from x = 147.6
to 157.5 um at the spine's east edge, in the rows of a few clock leaf
buffers. The spine runs from x = 103.2 to 158.5 um. Its M5 straps
started 1 um inside its west edge, at 5.4 um pitch, with a count rounded
down, so that the last pair stood at 147.4 um and the 10 um to the east
edge had no M5 strap: their rows were fed along their M1 and M2 rails
alone (voltage along row y = 177.39 um on VDD, sign-off's
VDD.voltage.csv):

.. code-block:: text

   x = 151.2 um   0.6844 V
   x = 152.2 um   0.6812 V   clkbuf_4_5__f_clk_regs
   x = 154.3 um   0.6794 V   clkbuf_leaf_54_clk

pdn_grid.tcl can now round the count up and add one pair 1.2 um inside
the east edge, so that pairs stand at about 152.8 and 157.0 um
(SPINE_M5_EAST_EDGE = 1). The grid ECO built that grid on the first
timing ECO's database; where the new M5 straps, their vias down to the
M2 rails and up to M6, and the lengthened M6 straps meet a signal wire
or via within the layer's spacing, that net lost its wire:

.. code-block:: text

   PDN ECO: 42609 new supply shapes on M1 to M7, in 1 x spans
   PDN ECO: new shapes from x 152.724 to 157.316 um
   PDN ECO: 2569 signal nets meet a new supply shape

A first attempt routed these nets in the grid ECO's own session and
reached 44.6 GB of 47 GB in the router's first iteration, since the
tables of 5.5 million supply shapes stay in the session's memory; it was
stopped, and the routing is now a stage of its own
(flow/scripts/route_open.tcl), which checks that every open net has a
guide. That check was seen to fail on a copy of the routed bank with one
net's wire and guides removed (``ROUTE: 1 nets without wires have no
guide: _000_``).

The routing stage took about 48 minutes for its first round of six
iterations (20,514 violations after the first, then 1,750, 1,179, 243,
48, 3 and 3), and the three left stayed through the next round: an M3
spacing and end-of-line violation between net26239 (a scan enable of the
AXI4 master's store) and the M3 pad of a new VSS stack at (152.82, 11.34)
um. A rule that removed that supply stack (its V2, V3 and V4 vias and
its M3 pad) after a round was added and run: the router's next round
reported the same three violations at the same box, with the stack no
longer in the database. The router seems to keep its first reading of
the supply shapes between calls in one session, so that the removal
would take effect only in a new session; this was not tested further.
Each round costs 15 to 50 minutes, so the grid with the new straps was
not finished in the session. The rule was taken out, the setting is 0
for the routed top, and the grid ECO on the current grid frees no net
(run on the first timing ECO's database: ``0 new supply shapes on M1 to
M7``). The drop is left to the next route from the floorplan, where the
straps stand before any signal.

Sign-off's drop check alone (``signoff run ... --only ir`` on a copy of
the configuration naming the grid ECO's database, with the 2,569 nets
still open) read:

.. code-block:: text

   VDD.log  Worstcase IR drop: 1.05e-02 V   Percentage drop  : 1.51 %
   VSS.log  Worstcase IR drop: 1.07e-02 V   Percentage drop  : 1.53 %

against 2.94% and 2.04% on run top ECO 03, with the worst points now at
the banks' pins in the east column (``bank_7`` at 209.5, 59.2 um on VDD).
Both are under the top's share of 1.6%. This is an estimate: the SRAMs
have a typical view only, and with those nets open their wires added no
switching power. It was not a sign-off of the final database.

4. Second timing ECO
====================

The second ECO reads the flow's extraction of the first ECO's database
(with its grid ECO of M8 and M9 only), with ECO_FREE_NETS empty, and
makes the same steps:

.. code-block:: text

   worst slack max -5.79
   worst slack min -19.30
   ECO: 24 cells swapped, setup 5.8 ps, hold -19.3 ps
   ECO: 0 clock buffers for far registers
   [INFO RSZ-0034] Found 92 slew violations.
   [INFO RSZ-0038] Inserted 26 buffers in 84 nets.
   [INFO RSZ-0046] Found 92 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 123 hold buffers.
   worst slack max 5.76
   worst slack min 5.01
   ECO: 157 new or changed cells legalized
   ECO: 300 nets to route again
   [INFO DRT-0199]   Number of violations = 1742.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: detailed route round 1 ended with 0 violations

The slew violations counted here include the repair's margin of 30 ps
(ECO_SLEW_MARGIN); none was over the limit itself. The route took 21
minutes at 44.5 GB of peak memory, and the stage 31 minutes. The flow's
report and GDS followed (7 minutes). This database is the top's final
one, and the ECO rule of flow/compactor.mk now makes it: first ECO,
grid ECO (which frees no net on the current grid), the routing stage
(nothing to route), report, second ECO, report and GDS.

The scan shift simulation (``make scan-shift-top``) passes on its
netlist with the bank's of run bank route 05 (52 chains, 53,554 flops,
120.7 s), and ``make check-targets`` passes (SLVT share 4.6% of 101,490
cells, channels 1.62 um, 156 M8 and 96 M9 straps).

5. Sign-off
===========

``signoff run signoff/compactor.toml -j 14 --record`` on the final
database (run from 12:23 to 13:01, about 38 minutes; DRC 2,155 s):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 922 s
   PASS  power        3 of 3 items passed, 963 s
   PASS  routing      6 of 6 items passed, 1640 s
   PASS  drc          3 of 3 items passed, 2155 s
   FAIL  electrical   13 of 14 items passed, 477 s
           fail pending/slew/*: nothing fails under the pending row compactor:electrical:slew/*: remove the row
   FAIL  slack        30 of 32 items passed, 484 s
           fail pending/setup/*: nothing fails under the pending row compactor:slack:setup/*: remove the row
           fail pending/hold/*: nothing fails under the pending row compactor:slack:hold/*: remove the row
   FAIL  clocks       16 of 17 items passed, 2059 s
           fail pending/slew/*: nothing fails under the pending row compactor:clocks:slew/*: remove the row
   OPEN  ir           0 of 2 items passed, 1305 s
           fail drop/VSS: 2.0677 % (at most 1.6), 14.5 mV at clkbuf_leaf_78_clk_regs (156.33, 399.6)
           fail drop/VDD: 2.9624 % (at most 1.6), 20.7 mV at clkbuf_leaf_54_clk (154.332, 177.39)
   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_binorder_chunk_cycles: 3376 (at most 2800)
   SIGNOFF FAIL compactor (not signed off): 24 passed; failed: slack, clocks, electrical; open: ir, goals

Setup, hold, slew and clock slew now pass; the four failures are the
pending rows of those misses, which the tool asks to remove, and they
were removed. The sign-off's own reports read setup +3.2 ps at SS
(``axi_wready`` to a clock-gate enable of the AXI4 master), +115.5 ps
at TT, hold +1.9 ps at FF (``prefix/prefix_3[173]`` to
``prefix/load_data[879]``), +11.0 ps at TT and +15.3 ps at SS in both
modes; the worst slew is 279.3 ps at SS against 320 ps.

A second full run on the same database with those rows removed
(``signoff run signoff/compactor.toml -j 10 --record``, 13:02 to 13:47,
DRC 2,716 s) ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 494 s
   PASS  slack        30 of 30 items passed, 503 s
   PASS  clocks       16 of 16 items passed, 2059 s
   PASS  drc          3 of 3 items passed, 2716 s
   OPEN  ir           0 of 2 items passed, 1502 s
   OPEN  goals        4 of 5 items passed, 0 s
   SIGNOFF OPEN compactor (not signed off): 27 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record

Its figures in runs/signoff.csv equal the first run's.

.. table:: Top before and after (sign-off, extracted)

   ================== ======================= =======================
   Item               run top ECO 03          run top ECO 04
   ================== ======================= =======================
   setup, SS          -9.9 ps, 41 endpoints   +3.2 ps
   hold, FF           -14.9 ps, 89 endpoints  +1.9 ps
   slew, SS           460 pins                none (worst 279.3 ps)
   clock slew, TT     9 pins, 139.8 ps        none
   drop, VDD          2.94%                   2.96%
   drop, VSS          2.04%                   2.07%
   verdict            OPEN, 24 passed         OPEN, 27 passed
   ================== ======================= =======================

6. Flat timing
==============

``make flat-timing`` (scripts/flat_timing.tcl, OpenSTA, each level's
netlist and extraction from its sign-off folder) on runs top ECO 04 and
bank route 05, 17 minutes:

.. code-block:: text

   func SS setup 6.2 ps tns 0.0 ps hold 9.3 ps
   func FF setup 180.4 ps tns 0.0 ps hold -6.5 ps
   shift SS setup 6405.7 ps tns 0.0 ps hold 9.3 ps
   shift FF setup 6653.1 ps tns 0.0 ps hold -6.5 ps

Hold misses at FF in both modes, on paths from bank registers into the
crossbar's lane buffers (worst ``bank_2/scatter/request_data[29]`` to
``crossbar_spine/lane[4].buffer/entry_data[265]``, 20 paths reported
under 0). The top's sign-off, which reads the bank's timing view, gives
+1.9 ps at FF for its worst path: the view reads these paths about
8 ps better than flat timing, and the top's hold repair, which works
against the view, keeps no margin for that. The flat_timing row of
signoff/pending states it. A hold margin for paths from the banks'
outputs in the next ECO, or a view that matches flat timing, is the
next step; neither was run.
