.. ===========================================================================
.. compactor_place_01.rst : first placement of the compactor top level
.. ===========================================================================

=============================================
Compactor top level: placement run 01
=============================================

1. Run
======

The top level was taken from synthesis through detailed placement with
``make compactor-place``, on the RTL with 20 scan chains of its own and on
bank views written from the bank's detailed placement (ideal clocks, no
tree). Timing is at the slow corner with 5% derates, 30 ps of setup
uncertainty and the scan chains stitched, in the flow mode of the
functional constraints (``scan_en`` free).

The netlist is summarized below by module, as cells after synthesis.

.. table:: Cells by module

   ======================= ====== ======= =======
   Module                  Copies Cells   Flops
   ======================= ====== ======= =======
   ``lane_buffer``         16     24,736  8,336
   ``axi_write_master``    1      14,370  4,404
   ``crossbar`` (own)      1      11,965  1,601
   ``prefix_sum``          1      7,945   1,437
   ``crossbar_allocator``  1      6,921   592
   ``compactor`` (own)     1      2,976   2
   ``delta_coder`` (own)   1      2,860   609
   ``size_list``           1      2,507   556
   ``drain_unit``          1      2,456   647
   ``nibble_packer``       1      2,247   498
   ``fill_distributor``    1      1,997   150
   ``chunk_sequencer``     1      1,509   333
   ``lite_registers``      1      777     149
   Total                          83,271  19,318
   ======================= ====== ======= =======

The planned size is 36,000 cells, with 54,000 as the limit, so the top
is 2.3 times its plan. The crossbar with its lane buffers and allocator
holds 43,622 cells and the AXI4 master 14,370.

2. Floorplan
============

The floorplan follows the specification's section 8, with the sizes
below.

.. table:: Floorplan

   ================================= =====================
   Item                              Value
   ================================= =====================
   Die                               261.576 x 430.380 um
   Bank                              101.928 x 102.060 um
   Spine                             55.320 um
   Channel between stacked banks     1.620 um
   North and south bands             7.560 um
   Left column origin (x)            1.296 um
   Right column origin (x), MY       158.544 um
   Bank rows (y)                     8.640, 112.320, 216.000, 319.680 um
   ================================= =====================

Bank origins are multiples of 0.432 um in x and 8.64 um in y, so that
every bank pin lies on the top's M4, M5 and M6 tracks and on the row
grid. The stacking pitch of 103.68 um is the first such multiple above
the bank height. The through-bus pins stand on the bank pins' x
(checked on all 1,088 pins). The M5 straps of the top grid are kept to
the spine, because the M5 tracks above and below the columns carry the
through bus. No region or fence was used, and the spine units were left
to timing-driven placement.

3. Cause and fix
================

The first stitch stopped because 19,301 flops did not fit 12 chains of
1,200. The package now has 20 chains of the top's own, and the chains
hold 965 or 966 flops.

The first repair started at -442 ps over 12,063 endpoints:

::

       0* | ... | -441.621 |  -210188.4 | -1635618.9 |  12063 | scan_out[51]

Two causes were found. In flow mode ``scan_en`` had a 400 ps budget
into 19,314 scan enables, which sign-off holds constant in func and
times at 10 ns in shift. It now gets a multicycle of ten cycles in flow
mode only. The chains had also been cut into horizontal bands, so the
northern chains ended 400 um from their south-edge ports. Each chain
now takes a vertical slice of the spine, runs north and comes back, and
ends near its port. After both changes the repair started at -304 ps
over 625 endpoints:

::

       0* | ... | -304.083 |  -211287.2 |   -61456.8 |    625 | crossbar_spine/lane\[14\].buffer/credit$_SDFF_PN0_/D

The results before and after the two changes are listed below.

.. table:: Setup at the slow corner

   ========================== ============== ==============
   Figure                     Before         After
   ========================== ============== ==============
   Violating endpoints        12,063         625, then 7
   WNS before repair          -441.6 ps      -304.1 ps
   WNS after detailed place   not reached    -75.8 ps
   TNS after detailed place   not reached    -167.7 ps
   ========================== ============== ==============

4. Worst paths
==============

The worst paths after detailed placement are listed below. All run from
a lane buffer's valid bits through the allocator to another lane's
credit register, so the delay is in the allocator's logic depth rather
than in wire.

.. table:: Worst setup paths

   ======== ====== ======= ======= ======= =================================================
   Slack    Levels Cell    Wire    Span    Path
   ======== ====== ======= ======= ======= =================================================
   -75.8 ps 25     859 ps  95 ps   398 um  ``lane[2]`` entry_valid[1] to ``lane[14]`` credit
   -75.7 ps 27     863 ps  91 ps   361 um  ``lane[2]`` entry_valid[4] to ``lane[6]`` credit
   -15.1 ps 26     761 ps  102 ps  308 um  ``lane[2]`` entry_valid[4] to ``lane[12]`` credit
   -0.3 ps  27     868 ps  10 ps   18 um   ``lane[6]`` entry_valid[3] to ``lane[0]`` entry_valid[6]
   -0.1 ps  11     373 ps  19 ps   38 um   ``axi_wready`` to ``master`` stream_reserved[3]
   ======== ====== ======= ======= ======= =================================================

Paths of 25 to 27 levels reach about 860 ps in cells alone, which leaves
nothing for the wire across the spine.

5. Open items
=============

The following were not met or not checked in this run.

* WNS is -75.8 ps against the target of -50 ps, on allocator paths.
* The top has 83,271 cells against the planned 36,000.
* Global placement could not reach its congestion target. About 68% of
  the routing tiles overflowed, with 1.17 in the top 0.5%, so the spine
  of 55 um is likely too narrow for this netlist.
* Hold is not repaired before the clock tree. Scan inputs that drive a
  flop directly miss hold by up to 9.3 ps at the fast corner.
* The hold multiplier of ``scan_en`` in flow mode was first given in
  launch cycles, which put its hold check on lite_clk endpoints 9 ns
  late. It now counts capture cycles. Setup and the repair are not
  affected, and the figures above were taken again with the corrected
  file.
* Legalization moved one or more cells by up to 98 um.
* The bank views come from a bank without a clock tree.
* The early sign-off run passed lock, placement (taps), sdc,
  constrained and exceptions, with the verdict SIGNOFF PARTIAL. It had
  no Liberty for the bank, so paths into and out of the banks were not
  judged there.
