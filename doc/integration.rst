.. ===========================================================================
.. integration.rst : notes for the chip integration of the compactor
.. ===========================================================================

=======================================
Osuna-PBC compactor: integration notes
=======================================

1. Block
========

The compactor is one hard block with one supply pair (VDD, VSS), one
core clock and two asynchronous reset pins. The GPU carries two of them,
one for each geometry pipeline. The ports, registers and output format
are given in the interface document, and this note lists what the chip
must provide around them.

2. Clocks
=========

``clk`` comes from the core clock tree at 1.0 GHz. ``clk_lite_en`` comes
from the clock controller's divider, registered on ``clk``, and is high
in every second cycle. The block makes ``lite_clk`` from it with its own
clock gate, so the AXI4-Lite interconnect must run on a clock whose
rising edges fall on the cycles in which ``clk_lite_en`` was high.
``clk_lite_en`` must keep toggling while ``rst_lite_n`` is low. In scan
shift ``scan_en`` holds the gate open, so ``lite_clk`` then equals
``clk``.

3. Resets
=========

Both reset pins are asynchronous and are synchronized inside the block.
The rules for the chip are listed below.

.. table:: Reset rules

   ================================ ===========================================================
   Case                             Rule
   ================================ ===========================================================
   Power-up                         Assert ``rst_n`` and ``rst_lite_n`` together for at least 8
                                    ``clk`` cycles, with ``clk`` and ``clk_lite_en`` running.
   Core reset alone                 At least 4 ``clk`` cycles. The block holds the core in reset
                                    until its AXI4 master has finished the bursts in flight, so the
                                    interconnect must go on answering.
   Lite reset alone                 At least 4 ``lite_clk`` cycles. Sorting goes on.
   Both together, after power-up    Abandons the AXI4 bursts in flight, so the AXI4 interconnect
                                    must be reset with the block.
   ================================ ===========================================================

4. AXI4 write master
====================

The master uses AWSIZE 4, AWBURST INCR and a single ID, which have no
ports and must be tied at the interconnect. It has no read channels,
and it may have up to four bursts without a response. Every burst starts
on a 256-byte boundary.

5. Through bus
==============

The shader cluster's L2 read-return bus crosses the block from the north
edge to the south edge in exactly four cycles, bits [271:0] through the
left column and [543:272] through the right. The block treats the bus as
544 opaque bits, so the owner's format of data, tag and valid bits needs
no agreement, but the owner must hold its valid signals low for the
first four cycles after power-up, because the stages have no reset.

6. Software
===========

A chunk copies the output bases when its first beat is accepted and
sets ``IRQ_STATUS.CHUNK_STARTED``. Software that gives each chunk its own
output region writes the next chunk's ``STREAM_BASE`` and ``SIZE_BASE``
after that interrupt. A chunk needs at most 16,384 bytes of stream and
exactly 8,192 bytes of size list.

7. Power and bumps
==================

The block has one supply pair, VDD and VSS, on M9 straps of 1.6 um at a
21.6 um pitch. It expects bumps in rows 43.2 um apart, starting 21.6 um
from its south edge, with sites 21.6 um apart along each row, starting
10.8 um from the west edge, VDD and VSS alternating and each row starting
with the other net (specification, section 8.4). The block's own static
drop is held to 1.6% at the top and 0.4% in each bank.

8. Hand-off views
=================

The views below are built by ``make`` from this repository. The bank's
views are written from its routed database, one corner a session.

.. table:: Views

   ==================== ======================================= ==========================
   View                 File                                    Target
   ==================== ======================================= ==========================
   Bank GDS and DEF     build/bank/final.gds, 6_final.def       ``bank-final``
   Bank netlist, SPEF   6_final.v, 6_final.spef                 ``bank-final``
   Bank abstract        build/compactor/views/bank.lef          ``compactor-views``
   Bank timing views    bank_slow.lib, bank_typical.lib,        ``compactor-views``
                        bank_fast.lib
   Constraints          constraints/bank.sdc,                   (source)
                        compactor_func.sdc, compactor_shift.sdc
   Top GDS and netlist  build/compactor/final.gds, 6_final.v    ``compactor-final``
   ==================== ======================================= ==========================

The top's views are not built yet, because the top is not routed.
