.. ===========================================================================
.. bank_rc_01.rst : global-route estimate against extraction on the bank
.. ===========================================================================

=============================================
Bank partition: parasitic correlation run 01
=============================================

1. Run
======

The bank was built by the flow from RTL to detailed routing at commit
19d95b3 (run bank route 03). Detailed routing took 1 h 39 min on 5
threads and ended with no violation (12,680 after the first pass). Its
global-routed database (``5_1_grt.odb``) and its routed database
(``5_2_route.odb``) were copied and compared. Both hold 35,010 instances
and 33,373 nets, every logic instance on the same master and every net on
the same pins.

The routed database was extracted as sign-off extracts it: OpenRCX with
the platform's ``rcx_patterns.rules`` and the cut resistances that
sign-off sets (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and
V7). The extraction found 33,371 nets, 348,962 segments and 537,539
coupling capacitances, the same counts as the flow's own final
extraction. Every view below was timed in one session with the slow
corner alone, in func mode, with propagated clocks, and with the
parasitics loaded before the SDC as well as after it, since the SDC picks
its reference register from the clock arrivals. The scripts are
``scripts/rc_correlate.tcl`` and ``scripts/rc_fit.py``.

2. Cause
========

Run bank route 01 read +10.3 ps of setup at global route and -57.4 ps at
sign-off, with 30 pins over the slew limit. Run bank route 03 shows no
such gap. The estimate with the platform's layer RC reads +9.5 ps, the
extraction +10.0 ps, and sign-off of the same run gave +10.0 ps on the
same endpoint (``offsets/offset[32][11]``) with no slew violation (worst
286 ps against 320 ps). The sign-off run's five worst setup paths agree
with this run's extracted figures to 0.1 ps.

The cause of the gap in run bank route 01 could not be traced, because
its databases were overwritten by run bank route 03. That run had 5,878
hold buffers at 62.1% utilization, against 2,545 since the scan chains
follow the clock-gate branches (commit c6b64ae), and its detailed routing
began with 11,979 violations. Whether the denser layout alone explains
68 ps is not known.

3. Fit
======

The estimate is linear in the layer values, so it was split by layer:
each layer in turn was given unit R and C and the others almost none.
The split reproduces the platform estimate to 6e-5 fF in total
capacitance and to 1e-5 kohm in resistance from driver to load. The
extracted capacitance of 32,389 signal nets and the extracted resistance
from driver to each of 80,060 load pins were then fitted by least
squares on the split. These effective values fold in detour, pin access
and the extra vias of the routed wires. The values per um of the routed
wires themselves were fitted from each net's routed length by layer. Both
are listed below against the platform's ``setRC.tcl``, in kohm and fF per
um.

.. table:: Layer values

   ===== ========= ========= ========= ========= ========= ========= ========= =========
   Layer C         C         C         R         R         R         Global    Routed
         platform  fitted    routed    platform  fitted    routed    length    length
   ===== ========= ========= ========= ========= ========= ========= ========= =========
   M2    0.1845    0.1439    0.1965    0.0462    0.0539    0.0301    88,489    48,438
   M3    0.1540    0.1832    0.1707    0.0363    0.0419    0.0313    117,628   91,207
   M4    0.1894    0.1933    0.1904    0.0203    0.0198    0.0177    37,258    49,081
   M5    0.1716    0.1355    0.1368    0.0193    0.0184    0.0187    32,111    32,416
   M6    0.1761    0.1559    0.1584    0.0119    0.0104    0.0108    4,141     4,359
   ===== ========= ========= ========= ========= ========= ========= ========= =========

The routed wires are shorter than their global routes (0.858 of the
global length on the 3,076 nets over 20 um). M2 keeps 55% of its global
length, while M4 gains a third. The routed wires carry 363,238 vias
against 204,144 in the global routes; the fit of the routed resistance
gives 17.6 ohm a via, which matches the cut values. The extraction's
metal resistance is 65% of the platform's on M2 and 86% on M3, but the
fitted values are higher than the platform's, because the estimate sees
neither the extra vias nor the pin access on M1 and M2.

The agreement of each estimate with extraction by net is listed below,
as the ratio of estimate to extraction.

.. table:: Agreement by net

   ================================== ============== ============== ===========
   Quantity                           Platform, sum  Fitted, sum    Median
                                                                    (platform)
   ================================== ============== ============== ===========
   Capacitance, all signal nets       1.112          1.051          1.487
   Capacitance, nets over 20 um       1.052          1.002          1.011
   Resistance, driver to each load    0.910          1.015          0.974
   Capacitance, clock nets            1.187          1.116          1.452
   ================================== ============== ============== ===========

Short nets read high in every estimate, since the estimate joins each pin
to the centre of its routing cell. On the widest nets (the select nets,
82 to 104 loads) the estimate reads the resistance to the farthest load
30 to 40% low with either set of values, for example 1.51 kohm
(platform) and 1.70 kohm (fitted) against 2.21 kohm extracted on
``scatter/net5858``.

4. Timing
=========

The three views are compared below on the same databases. Each reads
TNS 0 and no slew violation at SS.

.. table:: Setup at SS, func mode

   ======================================= ========== ======= ================ ==============
   View                                    WNS (ps)   TNS     Worst 100, mean  Worst 100, max
                                                              difference (ps)  difference (ps)
   ======================================= ========== ======= ================ ==============
   (a) Estimate, platform RC               +9.52      0       -2.1             13.7
   (b) Estimate, ``layer_rc.tcl``          +6.16      0       -2.7             19.0
   (c) Extraction                          +9.96      0       n/a              n/a
   Sign-off of run bank route 03           +10.0      0       n/a              n/a
   ======================================= ========== ======= ================ ==============

The flow's own figure at global route was +9.8 ps, with the SDC read
before the estimate. The ten worst endpoints of the extraction are listed
below with the slack of each estimate, in ps.

.. table:: Ten worst endpoints

   ====================================== ========== ========== ==========
   Endpoint                               (c)        (a)        (b)
   ====================================== ========== ========== ==========
   offsets/offset[32][11]                 +9.96      +11.71     +8.61
   offsets/_13784_/ENA                    +10.09     +13.19     +8.90
   offsets/offset[20][11]                 +10.44     +16.78     +11.85
   scatter/entry[3][11]                   +11.46     +11.04     +6.16
   scatter/entry[10][11]                  +11.89     +11.14     +6.90
   offsets/_13783_/ENA                    +12.03     +15.26     +9.54
   scatter/entry[9][11]                   +12.67     +10.52     +6.72
   offsets/offset[19][11]                 +12.75     +18.63     +14.55
   offsets/offset[17][11]                 +13.09     +17.69     +13.51
   scatter/entry[12][11]                  +13.85     +14.58     +9.40
   ====================================== ========== ========== ==========

Both estimates lie within 7 ps of extraction on each of the ten. The
fitted values bring the capacitance and resistance sums to extraction,
but they do not bring the worst paths closer: they move the estimate
about 3 ps towards pessimism.

5. Use
======

``flow/scripts/layer_rc.tcl`` holds the fitted values. The flow's own
stages read it when ``LAYER_PARASITICS_FILE`` names it in the bank's
configuration. ``SET_RC_TCL`` would not serve, because the platform
assigns it after the design configuration, and only the project's own
stages and the ECO read it. On this run the file is not needed, and the
ECO margins in the bank's configuration (80 ps of setup and 30% of slew),
set for the 68 ps of run bank route 01, find no support in it.

6. Not checked
==============

A flow run that repairs with the fitted values was not made, so the
hook was read from the flow's scripts and not seen in a run. The fast
corner, hold and shift mode were not compared. The placement estimate
was compared at the worst endpoint only (+9.6 ps with the platform's
wire values). The fit comes from this one run, and run bank route 01
could not be examined.
