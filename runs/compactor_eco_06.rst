.. ===========================================================================
.. compactor_eco_06.rst : timing ECO against the bank's hold constraints
.. with its derates, on the top of run top ECO 05
.. ===========================================================================

=====================================================================
Compactor top level: ECO 06 (hold into the banks, as flat timing)
=====================================================================

Run top ECO 06 takes the final database of run top ECO 05 and its
extraction through one more timing ECO (flow/scripts/eco.tcl, the
settings of the top's configuration, 14 threads), the flow's report and
GDS (8 threads). The only change is the bank's fast view: its hold
constraints at the bank's inputs are now the bank's min analysis with
its derates (flow/compactor/bank_views.tcl, scripts/view_min_arcs.py,
commit 0ef32ae; doc/integration.rst, section 9), since flat timing of
run top ECO 05 missed hold by 4.9 ps at FF on paths from the top's
``through_in`` ports into ``bank_4``'s through registers, which the top
had read about 12 ps better.

1. Timing ECO
=============

.. code-block:: text

   worst slack max 4.77
   worst slack min -1.74
   ECO: 0 cells swapped, setup 4.8 ps, hold -1.7 ps
   [INFO RSZ-0034] Found 72 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 72 nets.
   [INFO RSZ-0046] Found 169 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 168 hold buffers.
   worst slack max 4.77
   worst slack min 5.01
   ECO: 339 nets to route again
   [INFO DRT-0199]   Number of violations = 493.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: detailed route round 1 ended with 0 violations

With the new view the top read -1.7 ps of hold, where sign-off of run
top ECO 05 read +3.5 ps on the old one. The route took 15 min 27 s at
40.1 GB of peak memory; the stage took 23 minutes, the report and GDS
five.

The top's ECO rule (flow/compactor.mk) runs three timing ECOs after the
grid ECO. Built from the floorplan with the new view, the second and
third would already see these constraints; this fourth ECO was run
because the view changed after the third, and ``make compactor-final``
from a clean build has not been run with it.

2. Sign-off, stopped
====================

``signoff run signoff/compactor.toml -j 12 --record`` on that database
was stopped after 26 minutes, once its slack check had failed, so that
another timing ECO could use the machine; the checks up to routing had
reported:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 377 s
   FAIL  slack        28 of 30 items passed, 382 s
           fail hold/func/FF: -5.7e-05 ns (at least 0), through_in[274] to bank_4/through_in[2]; 4 of 43772 endpoints miss, by 0.000112 ns in all
           fail hold/shift/FF: -5.7e-05 ns (at least 0), through_in[274] to bank_4/through_in[2]; 4 of 43772 endpoints miss, by 0.000112 ns in all
   PASS  lvs, power, gatesim, rtl
   PASS  ir           2 of 2 items passed, 1085 s
   PASS  routing      6 of 6 items passed, 1467 s

Setup was +5.4 ps at SS, the worst slew 280.3 ps and the drop 1.51% and
1.53%. Four endpoints missed hold by 0.06 ps at most, on nets of this
ECO's hold buffers, which it had estimated from placement. A fifth
timing ECO on this extraction follows (run top ECO 07).

3. Another timing ECO, no change
================================

A fifth timing ECO on this database's extraction (run top ECO 07, the
same script and settings) found nothing to repair:

.. code-block:: text

   worst slack max 4.77
   worst slack min 4.67
   ECO: 0 cells swapped, setup 4.8 ps, hold 4.7 ps
   ECO: timing met, no net is routed again

The flow's session reads hold +4.7 ps at FF where sign-off reads
-0.06 ps on ``through_in[274]`` to ``bank_4/through_in[2]``. Both
count the port's input delay from the clock arrival at a reference
register that sign-off's SDC helper (``at_mean_arrival``) picks: the
register whose arrival lies nearest the mean in every loaded corner.
The flow loads the slow and the fast corner in one session, sign-off
one corner a session, so the two can take different registers, and
at FF the input delay then differs; sign-off's FF session took
``crossbar_spine/lane[8].buffer/entry_data[287]`` (334.9 ps). That is
the likely cause of the 4.7 ps; the flow's reference register was not
read out. Its own sign-off, started on the unchanged database, was
stopped after the same slack result. The next step is a hold repair of
the input ports in a session with the fast corner alone, or a hold
margin on them of at least the difference.

4. Flat timing
==============

``make flat-timing`` on this database (sign-off's extraction of the
stopped run) with run bank route 05:

.. code-block:: text

   func SS setup 7.9 ps tns 0.0 ps hold 11.5 ps
   func FF setup 181.2 ps tns 0.0 ps hold -0.2 ps
   shift SS setup 6428.8 ps tns 0.0 ps hold 11.5 ps
   shift FF setup 6655.4 ps tns 0.0 ps hold 2.0 ps

Five paths miss hold at FF in func mode, by 0.2 ps at most, all from
``through_in`` ports into ``bank_4``'s through registers
(``through_in[392]`` and ``through_in[274]`` -0.2 ps), against -4.9 ps
in run top ECO 05; shift mode's worst went from +0.6 to +2.0 ps. Flat
timing and the top's sign-off on the bank's view now agree within
0.2 ps on these paths.
