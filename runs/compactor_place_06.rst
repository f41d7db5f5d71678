.. ===========================================================================
.. compactor_place_06.rst : edge bands and scan order on the built tree
.. ===========================================================================

=====================================================
Compactor top level: placement runs 06 and 07, tree 17
=====================================================

1. Cause of the overflow
========================

The global routes of trees 10 and 12 overflowed in the edge bands, the
7.5 um rows between the die's north and south edges and the bank
columns (see the clock-tree record of trees 09 to 16, section 5). The
bank's abstract blocks M1 to M6, so a net in a band can run east or west
only on the band's own M2, M4 and M6 tracks.

A global route of the placed database of run top place 05 alone (no
tree, 6 threads, the platform's layer adjustments, 30 extra iterations,
16 min 36 s) already ended with 11 overflowing cells, all in the north
band at x = 45 to 56 um, on nets of the crossbar spine's lane buffers 0
and 2. The cell area in the bands, counted in 20 um bins, shows why:
the placer had spread the units along the whole length of both bands
(for example 209 to 600 cells of ``crossbar_spine`` in every bin of the
north band, and the AXI4 master's cells out to x = 240 um in the south
band), so every such cell's nets cross the band towards the spine. The
tree's buffers and about 5,000 hold buffers then raised the overflow to
388 (tree 10) and 583 (tree 12) cells.

2. Fix and runs
===============

The floorplan now puts a partial placement blockage over each band
beyond ``EDGE_BAND_REACH`` (20 um) of the spine, which caps those rows
at ``EDGE_BAND_DENSITY`` (20%) of their area. The through bus's port
buffers still fit under the columns. The detailed placer takes a
partial blockage as hard, so the top's detailed placement removes the
band blockages before it legalizes, as the bank's already does for its
channel. With about 2,000 um2 of rows taken from global placement, the
placement density goes from 0.62 to 0.65.

Both runs start from the synthesis of run top place 05 (commit c8e4fe9,
80,762 cells) with bank views written again, one corner a session, from
the bank's final database after its timing ECO (run bank route 05).

.. table:: Placement and a global route of the placed database

   ============== ======= ============ ============= ========== =========== ============
   Run            Reach   Setup (ps)   Hold (ps)     Overflow   Wire (um)   GRT time
   ============== ======= ============ ============= ========== =========== ============
   top place 05   none    -3.7         -2.2          11         1,270,047   16 min 36 s
   top place 06   20 um   -2.6         -4.0          0          1,139,867   2 min 18 s
   top place 07   40 um   -2.4         -3.0          0          1,167,191   3 min 35 s
   ============== ======= ============ ============= ========== =========== ============

Setup and hold are the detailed placement's own report (placement
parasitics, ideal clocks). In run 06 the band bins beyond the reach
hold 0 to 5 um2 of cells each (port buffers) against 40 to 90 um2
before. The layer usage of run 06's global route fell on every
horizontal layer (M2 43.6% to 35.4%, M4 31.6% to 21.8%, M6 12.5% to
7.7%). Run 06 is kept, since it routed with the least wire. Its
floorplan is that of the later runs; runs/compactor_place.png now shows
the placement of run top place 08 (runs/compactor_route_04.rst).

3. Scan chains on the built tree
================================

At placement the stitch groups flops only by the net on their clock
pin, and every ungated flop is then on the one root net, which the tree
builder later splits into leaves whose arrivals differ by up to about
300 ps. The new stage ``scan_restitch.tcl``, run in the tree stage
before repair, keeps each chain's flops and its two halves and orders
each band of the chain by leaf net, from the latest arrival to the
earliest, so that only the step from one band to the next can capture
later than it launches.

It was tried on the unrepaired tree of run 12 (``4_0_tree.odb``,
placement parasitics, both corners loaded). Hold endpoints with negative
slack, counted by ``find_timing_paths`` at each corner:

.. table:: Scan order on tree 12 before repair

   ============================= ============== ============== ==============
   Order                         SS (of them SI) FF (of them SI) Chain wire (um)
   ============================= ============== ============== ==============
   as stitched at placement      1,635 (1,343)  3,369 (2,423)  122,711
   20 um bands, slow arrival     1,057 (769)    2,551 (1,613)  109,247
   20 um bands, fast arrival     1,024 (736)    2,471 (1,532)  108,021
   20 um bands, sum of both      1,038 (750)    2,528 (1,588)  109,133
   40 um bands, sum of both      719 (430)      2,143 (1,205)  144,705
   ============================= ============== ============== ==============

The 40 um bands with the sum of both arrivals are kept: they halve the
failing scan inputs at FF for 22 mm more chain wire, about 2% of the
top's wire. A script to classify the 1,205 that remain (steps between
bands against steps inside one) crashed in OpenSTA's property lookup
and was not repaired, so where they lie is not known.

4. Tree 17
==========

On run top place 06's tree the stage moved 19,086 flops and took the
chains' links from 99,426 um to 138,259 um. The tree's database before
repair (``4_0_tree.odb``), written as a netlist, passes the project's
scan shift simulation with the bank's final netlist: 52 chains, 53,554
flops, every chain PASS.

Tree 17 is built on run top place 06 with the restitch stage, both
corners repaired after the tree. Before repair it read -161.7 ps of
setup at SS on 802 endpoints (tree 12: -229.1 ps on 736), again on
store gate enables of the AXI4 master.

Setup repair then stopped improving the worst path at -71.6 ps, on
``scan_out[3]``, the output of ``bank_0``'s last scan chain, which runs
from the north-west bank to the scan ports on the south edge. On the
tree's database before repair:

::

    471.0   bank_0/clk (early tap)
   1009.0   bank_0/scan_out[3]    538.0 ps, 49.5 fF, 303.9 ps slew
   1285.8   scan_out[3]           three repair buffers over 320 um
   1168.9   required: mean capture 598.9 ps, uncertainty 30 ps,
            output delay 400 ps
   -116.9   slack

A buffer beside the bank's pin (tried on that database for every bank
output whose nearest load lay over 20 um away, 2,609 buffers) took the
bank's arc only from 538.0 to 497.7 ps and the path to -114.6 ps, and
was not kept. The bank's own budget leaves 600 ps outside it for its
scan outputs in the func mode, of which the top's port budget takes
400 ps; the pin is reached 410 ps after the mean capture edge, so about
160 ps remain for the 400 um from the north banks to the south edge.
This is a budget between the two levels, not a fault of the tree, and
is set out for the next pass rather than eased.

The stage ended after 1 h 45 min on 8 threads (repair 6,018 s). Its own
lines, placement parasitics, after legalization:

::

    [INFO RSZ-0040] Inserted 508 buffers.
    [INFO RSZ-0051] Resized 2183 instances: 130 up, 4 up match, 0 down, 2049 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 7224 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11244 hold buffers.
    worst slack max -49.08
    worst slack min 9.40
    tns max -480.49
    Total cells:                  100471

Hold is met at both corners within the 10 ps margin for the first time
on the top, but with 11,244 hold buffers against tree 12's 5,222 (which
stopped at -65.1 ps), and repair found 7,224 failing endpoints against
tree 12's 7,908, so the new scan order did not lower the count that
repair met with its margin of 10 ps. Setup misses on 18 endpoints,
worst ``scan_out[3]`` (-49.1 ps). The cell count, 100,471, stays within
the limit of 166,000.

5. Global route of tree 17
==========================

The global route of tree 17 (12 threads, repair after it enabled) was
started once the tree stage had ended. Unlike the placed database
alone, it did not route in its first pass: it entered the router's extra
iterations to remove overflow, and was at iteration 14 of 30, with no
congestion report yet, when this record was written. The tree's buffers
and the 11,244 hold buffers are the difference from the placed database;
where the overflow lies is not known yet.
