.. ===========================================================================
.. compactor_eco_08.rst : hold repair of the input ports as sign-off times
.. them, on the top of run top ECO 06
.. ===========================================================================

=====================================================================
Compactor top level: ECO 08 and 09 (port budgets as sign-off's)
=====================================================================

Runs top ECO 08 and 09 take the database of run top ECO 07 (the
database of run top ECO 06, unchanged) through two more timing ECOs
(flow/scripts/eco.tcl, the top's configuration, 14 threads), each
followed by the flow's report and GDS (8 threads). On run top ECO 06
the top's sign-off missed hold by 0.06 ps at FF on four endpoints, from
``through_in[274]`` and ``through_in[392]`` into ``bank_4``, while the
flow's session read them at +4.7 ps and repaired nothing (run top
ECO 07, runs/compactor_eco_06.rst). Run top ECO 09's database is the
top's final database, signed off in full below.

1. Run top ECO 08: fast corner alone, flow mode
===============================================

The first guess at the cause was the corners: the SDC's port budgets
count from the register whose clock arrival lies nearest the mean over
the corners loaded (sign-off's helper ``at_mean_arrival``), and
sign-off times one corner a session. The ECO therefore read the
extraction for each corner loaded, and ran with ``CORNERS = fast``
(hold only, no design repair):

.. code-block:: text

   worst slack max 165.76
   worst slack min -1.66
   ECO: 0 cells swapped, setup 165.8 ps, hold -1.7 ps
   [INFO RSZ-0046] Found 26 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 27 hold buffers.
   worst slack min 5.02
   ECO: 53 nets to route again
   ECO: detailed route round 1 ended with 0 violations

Its sign-off, stopped after the slack check and the DRC windows had
begun, read the same four endpoints at -0.06 ps as before:

.. code-block:: text

   FAIL  slack        28 of 30 items passed, 422 s
           fail hold/func/FF: -5.7e-05 ns (at least 0), through_in[274] to bank_4/through_in[2]; 4 of 43772 endpoints miss, by 0.000112 ns in all
           fail hold/shift/FF: -5.7e-05 ns (at least 0), through_in[274] to bank_4/through_in[2]; 4 of 43772 endpoints miss, by 0.000112 ns in all

2. The cause: the register read before the parasitics
=====================================================

A path report in the flow's environment on run top ECO 08's database,
fast corner alone, SDC in its func mode, with the flow's extraction and
with sign-off's (``report_checks -path_delay min -to
bank_4/through_in[2]``) read +11.7 ps either way, where sign-off read
-0.06 ps. The port's budget counted from
``crossbar_spine/lane[11].buffer/entry_data[100]`` at 346.7 ps, against
``crossbar_spine/lane[8].buffer/entry_data[287]`` at 334.9 ps in
sign-off. The helper measures the clock arrivals while the SDC is read,
and the ECO read its SDC before the extraction and the layer RC, so the
arrivals had no wire and another register came nearest the mean. The
ECO now reads the extraction first. The flow mode of the SDC keeps the
lite registers on clk, which also changes the mean, so ECO_SDC_MODE
gives a one-corner session the SDC's sign-off mode.

3. Run top ECO 09: fast corner alone, func mode, extraction first
=================================================================

.. code-block:: text

   ECO: SDC in mode func, corner fast
   worst slack max 180.22
   worst slack min -0.06
   ECO: 0 cells swapped, setup 180.2 ps, hold -0.1 ps
   [INFO RSZ-0046] Found 176 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 176 hold buffers.
   worst slack min 5.02
   ECO: 176 new or changed cells legalized
   ECO: 352 nets to route again
   [INFO DRT-0199]   Number of violations = 145.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: detailed route round 1 ended with 0 violations

The session now read sign-off's -0.06 ps. Against the right register
the input ports' budgets came 11.8 ps earlier, so 176 endpoints lay
under the 5 ps margin. Traced through the buffers in the final
netlist, the 176 new buffers drive ``through_in`` pins of ``bank_4``
(125) and ``bank_0`` (51), the banks next to the ports. No legalized
buffer moved more than 5.4 um. The stage took 21 minutes, the report and GDS six.

The top's ECO rule (flow/compactor.mk) now ends with this fourth ECO:
fast corner alone, SDC in func mode, hold only.

4. Sign-off
===========

``signoff run signoff/compactor.toml -j 12 --record`` on that database
(flow of commit 0b90841), in full, 2,136 s:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 379 s
   PASS  slack        30 of 30 items passed, 388 s
   PASS  lvs          7 of 7 items passed, 637 s
   PASS  ir           2 of 2 items passed, 1153 s
   PASS  routing      6 of 6 items passed, 1545 s
   PASS  clocks       16 of 16 items passed, 1955 s
   PASS  drc          3 of 3 items passed, 2136 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_binorder_chunk_cycles: 3376 (at most 2800) [open: ...]
   SIGNOFF OPEN compactor (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: Top sign-off, run top ECO 05 against run top ECO 09

   ============================== ================= =================
   Figure                         top ECO 05        top ECO 09
   ============================== ================= =================
   Setup, func, SS                +6.2 ps           +5.9 ps
   Hold, func and shift, FF       +3.5 ps           +4.9 ps
   Worst slew (limit 320 ps)      279.9 ps          280.3 ps
   Clock slew (limit 60 ps)       48.5 ps           48.5 ps
   Port skew, clk, SS (50 ps)     46.9 ps           46.9 ps
   Static drop VDD / VSS (1.6%)   1.51% / 1.53%     1.51% / 1.53%
   Power, sustained workload, TT  258.4 mW          258.4 mW
   Placed cells                   101,765           102,138
   ============================== ================= =================

Setup's worst path runs from ``axi_wready`` to a clock gate of the AXI4
master's store, hold's from ``through_in[149]`` into ``bank_0``. The
drop and power rest on the SRAM's typical view and are estimates.

5. Flat timing, scan shift, layout targets and views
====================================================

``make flat-timing`` on this database and run bank route 05 (sign-off's
netlists and extractions of both levels, 16 minutes):

.. code-block:: text

   func SS setup 7.9 ps tns 0.0 ps hold 11.5 ps
   func FF setup 181.2 ps tns 0.0 ps hold 4.8 ps
   shift SS setup 6428.8 ps tns 0.0 ps hold 11.5 ps
   shift FF setup 6655.2 ps tns 0.0 ps hold 5.0 ps

Flat timing passes in both modes, from -0.2 ps of hold at FF on run top
ECO 06 and -4.9 ps on run top ECO 05.

``make scan-shift-top`` on the final netlists of both levels:

.. code-block:: text

   PASS  scan shift of compactor: 52 chains, 53554 flops (109.6 s)

``scripts/check_targets.py compactor build/compactor/final.odb
--routed``:

.. code-block:: text

   SLVT share of cells     at most 35%      4.5% of 102138 (SL 4647, L 45257, R 52234)   PASS
   channels between banks  at most 10 um    1.620 um widest (bank_7 to bank_6) ...        PASS
   signal wire layers      M2 to M7         M2 M3 M4 M5 M6 M7 (103207 nets wired)         PASS
   power mesh layers       M8 and M9 ...    156 on M8, 96 on M9                           PASS
   6 passed

``make views`` wrote the hand-off views of both levels from this
database and run bank route 05 into build/views/, and its merge check
of the top's GDS read:

.. code-block:: text

   check_gds_merge.py: 8 banks of 391986 shapes and 503642 cells each, 4 SRAM cells in each (empty)

The routed picture (runs/compactor_route.png) is drawn from this
database's GDS.
