.. ===========================================================================
.. runs.rst : table of deciding runs
.. ===========================================================================

=====================
Osuna-PBC: run table
=====================

Every run that decided something is listed below with its record. Slack
is at the slow corner for setup and the fast corner for hold, with ideal
clocks and placement parasitics until the clock tree is built, and
extracted parasitics in sign-off. The DRC count is the router's own,
and sign-off's DRC deck found none in the bank's GDS.

.. table:: Runs

   ================ ===================== ========= ========== ======== ======== ===== ============= =====================
   Run              Stage reached         WNS (ps)  TNS (ps)   Hold     Overflow DRC   Area (um2)    Record
   ================ ===================== ========= ========== ======== ======== ===== ============= =====================
   bank place 01    detailed placement    -42.1     -20,958    -0.4     n/a      n/a   5,033 (synth) bank_place_01.rst
   bank place 02    detailed placement    -0.9      -4.2       -0.4     n/a      n/a   5,425         bank_place_02.rst
   top place 01     detailed placement    -75.8     -167.7     -9.3     n/a      n/a   13,900 (std)  compactor_place_01.rst
   top place 02     detailed placement    -3.3      -8.7       -9.3     n/a      n/a   13,900 (std)  compactor_place_02.rst
   bank route 01    GDS, full sign-off    -57.4     -24,650    +11.2    0        0     4,785         bank_route_01.rst
   top tree 01      clock tree, no repair -303.8    -42,526    -396.7   n/a      n/a   n/a           compactor_cts_01.rst
   top route 01     global route, stopped n/a       n/a        n/a      not out  n/a   n/a           compactor_cts_01.rst
   top route 02     global route          -302.3    -86,072    -434.9   0        n/a   n/a           compactor_cts_01.rst
   top tree 02      clock tree, no repair -646.2    -433,896   -485.0   n/a      n/a   n/a           compactor_cts_02.rst
   top tree 03      clock tree, no repair -303.8    -34,765    -272.9   n/a      n/a   n/a           compactor_cts_02.rst
   top tree 04      setup repair, stopped -118.4    -18,399    n/a      n/a      n/a   n/a           compactor_cts_02.rst
   top route 02     GDS, full sign-off    -326.1    -84,500    -147.8   0        0     n/a           compactor_route_02.rst
   bank ECO 02      ECO route, stopped    +50.9 est n/a        n/a      n/a      8,937 n/a           bank_eco_02.rst
   top place 03     detailed placement    -2.4      -9.4       -4.1     n/a      n/a   n/a           compactor_cts_03.rst
   top tree 05      setup repair, stopped -102.0    n/a        n/a      n/a      n/a   n/a           compactor_cts_03.rst
   top tree 06      tree, stopped         -465.9    n/a        n/a      n/a      n/a   n/a           compactor_cts_03.rst
   top tree 07      setup repair, stopped -73.4     -15,173    n/a      n/a      n/a   n/a           compactor_cts_03.rst
   top tree 08      hold repair, stopped  -73.4     -34,552    -242.2   n/a      n/a   n/a           compactor_cts_03.rst
   bank route 03    GDS, sign-off open    +10.0     0          +13.1    0        0     4,506         bank_route_03.rst
   bank route 04    GDS, sign-off fail    +6.0      0          +9.9     0        0     4,485         bank_route_03.rst
   top place 04     detailed placement    +0.1      0          n/a      n/a      n/a   n/a           compactor_cts_04.rst
   top tree 09      tree, stopped         -196.2    n/a        -253.2   n/a      n/a   n/a           compactor_cts_04.rst
   top tree 10      tree, repaired        -13.5     -134       -8.7     n/a      n/a   n/a           compactor_cts_04.rst
   top tree 11      setup repair, stopped -29.3     n/a        -176.5   n/a      n/a   n/a           compactor_cts_04.rst
   bank route 05    GDS, SIGNOFF PASS     +8.3      0          +10.8    0        0     4,514         bank_route_05.rst
   top place 05     detailed placement    +0.1      0          n/a      n/a      n/a   n/a           compactor_cts_04.rst
   top tree 12      hold repair           -9.0      -14,423    -175.2   n/a      n/a   n/a           compactor_cts_04.rst
   top tree 13      tree, no repair       -189.8    n/a        -206.3   n/a      n/a   n/a           compactor_cts_04.rst
   top tree 14      tree, no repair       -191.6    n/a        -188.1   n/a      n/a   n/a           compactor_cts_04.rst
   top tree 15      tree, no repair       -197.1    n/a        -175.2   n/a      n/a   n/a           compactor_cts_04.rst
   top tree 16      tree, no repair       -150.5    n/a        -171.7   n/a      n/a   n/a           compactor_cts_04.rst
   top place 06     detailed placement    -2.6      -6.1       -4.0     0 (GRT)  n/a   n/a           compactor_place_06.rst
   top place 07     detailed placement    -2.4      -4.4       -3.0     0 (GRT)  n/a   n/a           compactor_place_06.rst
   top tree 17      tree, repaired        -49.1     -480       +9.4     n/a      n/a   n/a           compactor_place_06.rst
   top route 03     global route          -46.2     -2,252     -22.6    0        n/a   n/a           compactor_route_03.rst
   top route 03     detailed route        -84.9     -5,702     -15.1    0        0     n/a           compactor_route_03.rst
   top route 03     sign-off (swaps)      -7.3      -132.3     -15.1    0        0     15,941 (std)  compactor_route_03.rst
   top ECO 03       repair ECO, stopped   +4.3 est  n/a        +5.0 est n/a      1,027 n/a           compactor_eco_03.rst
   top ECO 03       sign-off (grid ECO)   -9.9      -150.2     -14.9    0        0     n/a           compactor_eco_03.rst
   top ECO 03       repair ECO, routed    -51.3     -138.1     -15.2    n/a      0     n/a           compactor_eco_03.rst
   top ECO 04       first ECO, extracted  -5.8      -6.7       -19.3    n/a      0     n/a           compactor_eco_04.rst
   top ECO 04       grid ECO, M5 to edge  n/a       n/a        n/a      n/a      3     n/a           compactor_eco_04.rst
   top ECO 04       sign-off (2nd ECO)    +3.2      0          +1.9     0        0     n/a           compactor_eco_04.rst
   top ECO 05       grid ECO, routed      n/a       n/a        n/a      n/a      0     n/a           compactor_eco_05.rst
   top ECO 05       sign-off (2nd ECO)    +2.3      0          -0.9     0        0     n/a           compactor_eco_05.rst
   top ECO 05       sign-off (3rd ECO)    +6.2      0          +3.5     0        0     n/a           compactor_eco_05.rst
   top ECO 06       sign-off, stopped     +5.4      0          -0.1     0        0     n/a           compactor_eco_06.rst
   top ECO 07       timing ECO, no change +4.8 est  n/a        +4.7 est n/a      n/a   n/a           compactor_eco_06.rst
   top ECO 08       sign-off, stopped     n/a       n/a        -0.1     0        0     n/a           compactor_eco_08.rst
   top ECO 09       GDS, full sign-off    +5.9      0          +4.9     0        0     16,145 (std)  compactor_eco_08.rst
   release bank     GDS, SIGNOFF PASS     +8.3      0          +10.8    0        0     4,514         release_1_0.rst
   release tree     tree, repaired        -45.3     -206       +9.0     n/a      n/a   n/a           release_1_0.rst
   release route    global route          -111.0    -11,639    n/a      0        n/a   n/a           release_1_0.rst
   bank place 03    scan stitch, stopped  n/a       n/a        n/a      n/a      n/a   6,308         rtl_coherent_01.rst
   bank route 06    GDS, full sign-off    +9.6      0          +12.6    0        0     4,579         bank_route_06.rst
   top place 08     detailed placement    +0.1      0          -4.1     n/a      n/a   n/a           compactor_route_04.rst
   top tree 18      tree, repaired        -10.0     -42        +8.3     n/a      n/a   n/a           compactor_route_04.rst
   top route 04     global route, stock   -337.5    -52,671    n/a      0        n/a   n/a           compactor_route_04.rst
   top route 04     global route, trial   -19.0     -343       -4.3     0        n/a   n/a           compactor_route_04.rst
   top route 04     GR trial, repaired    +7.1      0          -4.3     0        n/a   n/a           compactor_route_04.rst
   bank route 06    repeat, SIGNOFF PASS  +10.6     0          +12.6    0        0     4,586         bank_route_06.rst
   top route 04     global route, repair  +7.1      0          -4.3     0        n/a   n/a           compactor_route_04.rst
   top route 04     detailed route, stop  n/a       n/a        n/a      n/a      132   n/a           compactor_route_04.rst
   top route 04     DRT first stage       n/a       n/a        n/a      n/a      322   n/a           compactor_route_04.rst
   ================ ===================== ========= ========== ======== ======== ===== ============= =====================
