.. ===========================================================================
.. runs.rst : table of deciding runs
.. ===========================================================================

=====================
Osuna-PBC: run table
=====================

Every run that decided something is listed below with its record. Slack
is at the slow corner for setup and the fast corner for hold, with ideal
clocks and placement parasitics until the clock tree is built. Overflow
and DRC counts need global and detailed routing, which no run has reached.

.. table:: Runs

   ================ ===================== ========= ========== ======== ======== ===== ============= =====================
   Run              Stage reached         WNS (ps)  TNS (ps)   Hold     Overflow DRC   Area (um2)    Record
   ================ ===================== ========= ========== ======== ======== ===== ============= =====================
   bank place 01    detailed placement    -42.1     -20,958    -0.4     n/a      n/a   5,033 (synth) bank_place_01.rst
   bank place 02    detailed placement    -0.9      -4.2       -0.4     n/a      n/a   5,425         bank_place_02.rst
   top place 01     detailed placement    -75.8     -167.7     -9.3     n/a      n/a   13,900 (std)  compactor_place_01.rst
   top place 02     detailed placement    -3.3      -8.7       -9.3     n/a      n/a   13,900 (std)  compactor_place_02.rst
   ================ ===================== ========= ========== ======== ======== ===== ============= =====================
