.. ===========================================================================
.. compactor_route_02.rst : detailed routing of the first top tree
.. ===========================================================================

=============================================
Compactor top level: detailed route of run 02
=============================================

1. Setting
==========

The globally routed top of run top route 02 (tree 01, no timing repair,
0 overflow) went on to detailed routing with 10 threads, so that the top
reaches GDS and the full sign-off in its first pass however dirty its
timing. The router's progress was as follows.

.. table:: Detailed routing of the top, 10 threads

   =========== ============ ================ ============
   Iteration   Violations   Elapsed (h:mm)   Memory (GB)
   =========== ============ ================ ============
   0           41,797       1:14             27.6
   1           6,246        1:56             28.0
   2           4,857        1:21             27.1
   3           149          0:50             26.5
   4           10           0:06             26.4
   5 to 7      0            0:12             26.4
   =========== ============ ================ ============

The router ended with no violation and no antenna violation after
5 h 51 min in all, with 1,038,264 um of wire (1,239,466 um at global
route). The bank, with a fifth of the top's wire, had taken 2 h 25 min.
Fill, extraction, the final report and the GDS took 10 minutes more.
The router's warnings name the largest nets:

::

    [WARNING DRT-0120] Large net fill_inject_data\[0\] has 1353 pins which may impact routing performance.
    [WARNING DRT-0120] Large net load_data\[40\] has 689 pins which may impact routing performance.

2. Tie cells
============

Both nets are driven by a single TIELOx1 each. The top is synthesized
with its units kept as modules, so constant outputs of one unit reach
the glue logic of the top as tied inputs that synthesis cannot fold: 680
cells of the top have every input tied, 656 of them AND2 gates with both
inputs on the fill unit's tie net. The flow's own floorplan stage splits
tie nets with ``repair_tie_fanout``, which the project's floorplan
script leaves out, so each of these nets runs the length of the spine.
The bank has one tie net of 20 loads and no cell with every input tied.

Two changes follow for the next pass: ``repair_tie_fanout`` in the
floorplan scripts of both levels, and a sweep of the constant cells
after synthesis, which also counts against the top's cell limit.

3. Sign-off
===========

``signoff run signoff/compactor.toml --record`` ran in full on the GDS
in 57 minutes and read SIGNOFF FAIL, with 20 checks passed (DRC, LVS,
routing, equivalence, gatesim, mutants, coverage, power, crossings). The failures are those of an unrepaired
tree and of the two findings above:

::

    fail setup/func/SS: -0.32611 ns (at least 0), bank_1/request_valid[0] to crossbar_spine/lane[2].buffer/_2549_/ENA; 1055 of 42578 endpoints miss
    fail hold/func/FF: -0.14782 ns (at least 0), scan_in[34] to registers/lite_rdata[24]$_SDFFCE_PN0P_/SI; 8076 of 42578 endpoints miss
    fail slew/func/SS: 4669 pins over; worst _3024_/B 13.92 ns (at most 0.32)
    fail drop/VSS: 80.406 % (at most 1.6), 563 mV at master/_15197_ (260.01, 1.62)
    fail outputs: 2 of 775 outputs differ from the RTL: axi_awlen[6], axi_awlen[7]

The worst slew is on the tie net of 1,352 loads. The drop lies in the
edge-band rows along the north and south edges (22,635 supply nodes
below 98% of VDD, nearly all within 10 um of those edges), which the
mesh reaches only through long M1 rails. The difference from the RTL on
``axi_awlen[7:6]`` and 878 packer registers appears only in the random
cycles, since the proof of equivalence passed with ``scan_en`` held low;
it has not been traced yet.

4. Not checked
==============

The flow's final report skips its timing figures (``SKIP_REPORT_METRICS``),
so the top's slack after extraction comes from its sign-off run. The
SRAM has a typical view only, so the top's timing and drop through the
banks are estimates.
