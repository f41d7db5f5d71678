.. ===========================================================================
.. bank_eco_02.rst : timing ECO on the routed bank with wide margins
.. ===========================================================================

=============================================
Bank partition: timing ECO run 02
=============================================

1. Cause
========

The bank's sign-off read -57.4 ps of setup at SS after extraction, with
838 endpoints failing, where the global-route estimate had read
+10.3 ps. The first ECO (run bank route 01, section 4) read the
extraction correctly, but once the incremental router had started, its
repair timed the design from global-route estimates and found only 8
endpoints to repair.

2. Fix
======

The ECO keeps the incremental router, and widens the repair's margins
to cover the difference: setup is repaired to +80 ps on the estimates
(``ECO_SETUP_MARGIN``), and slew with a margin of 30%
(``ECO_SLEW_MARGIN``). Both are set in the bank's flow configuration.
The repair reported the following:

::

    worst slack max -57.43
    [INFO RSZ-0034] Found 29 slew violations.
    [INFO RSZ-0038] Inserted 37 buffers in 29 nets.
    [INFO RSZ-0094] Found 1011 endpoints with setup violations.
    [INFO RSZ-0051] Resized 704 instances: 164 up, 0 up match, 0 down, 540 VT
    [INFO RSZ-0049] Cloned 17 instances.
    [INFO RSZ-0032] Inserted 99 hold buffers.
    ECO: 3873 nets to route again

On the estimates, the worst setup path came up from -57.4 to +50.9 ps in
the first 85 moves of the repair and stayed there (a scatter-queue entry
register), short of the +80 ps asked for. If the difference between
estimate and extraction stays at 68 ps, that leaves about -17 ps after
extraction.

3. Routing
==========

Destroying the wires of 3,873 nets, a tenth of the bank's, made the
ECO's detailed routing nearly a full one. Its first iteration took
63 minutes on 3 threads and ended with 8,937 violations, and the run was
stopped in its second iteration to leave the machine to the top's
sign-off. An ECO of this size needs the full router's thread count, or
a repair that moves fewer cells: the 540 threshold-voltage swaps keep
their footprint and need no new wires.

4. Not checked
==============

The patched bank was not routed to the end, so it has no extraction, no
GDS and no sign-off run, and the bank's views for the top still come
from run bank route 01.
