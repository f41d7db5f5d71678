.. ===========================================================================
.. compactor_cts_03.rst : top clock tree with cloned clock gates
.. ===========================================================================

===============================================
Compactor top level: clock tree runs 05 to 08
===============================================

1. Cause
========

Runs 03 and 04 left the top's setup repair stalled at -118.4 ps on
clock-gate enables. A gate is clocked its subtree ahead of its
registers, and the ICG's setup time at SS is 84.7 ps, so an enable whose
gate fans out to hundreds of registers over the spine loses both. The
synthesized netlist has 251 gates over 16,867 of the top's 19,314
registers, and the largest drive 580, 298 and 287 registers (the prefix
sum's valid stages) and 222 (the nibble packer).

2. Changes
==========

The runs are on the top of this pass: synthesis with constants swept
across the units (81,418 cells), the flow's tie-fanout repair (largest
tie fanout 1), the new grid, and scan chains that keep the 142 lite
registers on a chain of their own. All figures are at SS with placement
parasitics, and rest on bank views whose SRAM timing is typical only,
so they are estimates.

* Before the tree, every gate with more than ``CLOCK_GATE_GROUP_MAX``
  sinks is cloned, and each copy serves one group of nearby sinks,
  found by halving the sinks along the longer side of their box
  (cts_pre.tcl). The lite clock gate keeps one instance
  (``CLOCK_GATE_KEEP``), since the SDC defines ``lite_clk`` on its
  output.
* Each enable then drives every copy of its gate, so the enables are
  buffered (``repair_design``) before the tree is built.
* An early tap that misses its target by more than
  ``EARLY_TAP_TOLERANCE`` after legalization is moved once to the net
  that meets the target with the measured error added.
* The tree before repair is saved as 4_0_tree.odb for inspection.

A first try took the bank views from a placed bank without a tree. Its
clock pin then carried every register's clock pin (671.6 fF), and the
banks' early taps arrived at 777 to 815 ps against a target of 420 ps.
The top's views now come from the latest bank stage with a tree.

3. Results
==========

The table gives the worst setup slack before and after the tree's
repair.

.. table:: Top clock trees, setup at SS

   ======= =============================== ============ ============ ==============================
   Run     Change                          Before (ps)  After (ps)   Worst endpoint after repair
   ======= =============================== ============ ============ ==============================
   tree 04 early taps (previous pass)      -303.8       -118.4       sequencer gate enable
   tree 05 gates cloned, at most 32 sinks  -326.8       -102.0       lane buffer ``entry_valid``
   tree 06 at most 16 sinks                -465.9       stopped      prefix sum gate enables
   tree 07 32 sinks, enables buffered      -188.7       -73.4        ``sequencer/_2341_/ENA``
   tree 08 as 07, repair on 5% of ends     -188.7       -73.4        ``sequencer/_2341_/ENA``
   ======= =============================== ============ ============ ==============================

Run 05 cloned 251 gates into 673 and run 06 into 919. With 16 sinks the
enables, still unbuffered, spread over the die to 26 copies and read
-465.9 ps, and the mean insertion delay rose from 632 to 690 ps, so run
07 returned to 32 sinks and buffered the enables. Its repair stalled at
-73.4 ps after about 600 moves, on the two enable paths below.

::

    Startpoint: fill_keep[0] (input port clocked by clk)
    Endpoint: sequencer/_2341__group1 (rising clock gating-check end-point clocked by clk)
        400.0 1117.8 ^ input external delay
         69.7 1376.5 v fill/_0624_/Y (OR5x1_ASAP7_75t_L)
         90.4 1568.3 ^ sequencer/place21980/Y (BUFx6f_ASAP7_75t_L)
               1539.0 ^ sequencer/_2341__group1/CLK (ICGx1_ASAP7_75t_R)
        -84.7 1424.3   library setup time
       -191.5   slack (VIOLATED)

    Startpoint: lite_reset_sync/stage_1 (rising edge-triggered flip-flop clocked by lite_clk)
    Endpoint: master/_24123__group2 (rising clock gating-check end-point clocked by clk)
        152.0  912.4 ^ lite_reset_sync/stage_1/Q (DFFHQx4_ASAP7_75t_R)
         93.2 1005.6 v _3536_/Y (NOR2x1_ASAP7_75t_R)
               1501.0 ^ master/_24123__group2/CLK (ICGx1_ASAP7_75t_R)
       -178.9   slack (VIOLATED)

The first takes the fill link's inputs through the fill unit's decode to
a gate of the chunk sequencer, combinationally: the input budget counts
from the registers' mean arrival, while the gate is clocked 179 ps
earlier. The second takes both_reset, the AND of the two synchronized
resets, to the AXI4 master's gates and to three AXI4 outputs. Neither
can be met by sizing, so both are taken to the RTL: the fill link gets
a register stage at the port, and both_reset a register in the clk
domain.

The table gives the clock arrival by unit in run 07 before repair
(4_0_tree.odb, register clock pins, ps at SS).

.. table:: Clock arrival by unit, tree 07

   ===================== ======= ======= ======= ======= =======
   Group                 Pins    Mean    Min     Max     Spread
   ===================== ======= ======= ======= ======= =======
   crossbar_spine        10,529  710.9   641.9   881.9   240.0
   master                4,404   724.8   666.8   781.6   114.9
   coder                 1,663   721.1   678.0   742.1   64.1
   prefix                1,437   706.8   674.5   747.1   72.6
   drain                 647     702.6   674.1   710.4   36.3
   sequencer             333     750.4   679.3   827.1   147.8
   fill                  150     708.9   681.0   731.9   50.9
   registers (lite)      149     759.1   679.3   768.2   88.9
   clock gates (CLK)     670     610.5   528.8   668.0   139.2
   bank clock pins       8       411.9   386.7   470.4   83.7
   ===================== ======= ======= ======= ======= =======

The banks add 302.0 ps behind their pins (their slow view), so their
registers sit at 689 to 772 ps. Insertion delay is about 710 ps, and the
crossbar's spread of 240 ps is set by gated lane-buffer registers at
the spine's far rows.

Run 08 repeated run 07 with setup repair on 5% of the failing endpoints
(``TNS_END_PERCENT=5`` on the command line) to reach hold repair sooner.
Setup again stalled at -73.4 ps after 1,180 moves, with the total at
-34.6 ns. Hold repair then found 14,892 endpoints, the worst at -264.7
ps on the scan input of the lite chain's first register
(``registers/held_data[20]``, clocked 120 ps after the core's mean), and
was stopped after 5,317 buffers at -242.2 ps and -32.7 ns in all.

4. Not checked
==============

Runs 05 to 08 read bank views whose abstract has the bank's outline at
RTL freeze, while run bank route 03 came out 0.1 by 0.27 um smaller (its
floorplan then derived the core from the cell area; it now takes the
frozen core). The trunk from the clock pin and the port registers'
branches were not redesigned, run 08 was stopped in hold repair, and no
tree of this pass has been routed globally or in detail.
