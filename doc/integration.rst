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

The scatter crossbar departs from the requirements' 16x16 crossbar with
two ports per bank. It has 16 request lanes and 32 delivery ports, four
a bank in two lane planes, and grants by receive queue, so each bank
takes four 41-bit delivery lanes (168 spine-side pins instead of 84) into
two 16-entry receive queues. The reason is the chunk period of 2,800
cycles: in the cycle model on the reference scene (seeds 1 to 8) the
required crossbar with one allocator round takes 2,908 to 2,951 cycles
and the crossbar built 2,740 to 2,761 (specification, section 5.3).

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
   Lite reset alone                 At least 4 ``lite_clk`` cycles. Sorting goes on. Software
                                    clears ``CONTROL.ENABLE`` before it and writes the bases and
                                    ``IRQ_ENABLE`` again after it, because they reset to 0
                                    (interface, section 7.2).
   Both together, after power-up    Abandons the AXI4 bursts in flight. The AXI4 interconnect must
                                    drop every burst in flight while both resets are low, and must
                                    send no response for them after the resets are released.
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
left column and [543:272] through the right. Each bank holds one register
stage for every bit, on the core clock with no reset, enable or clock
gate, and the top adds none. The block treats the bus as 544 opaque bits,
so the owner's format of data, tag and valid bits needs no agreement, but
the owner must hold its valid signals low for the first four cycles after
power-up, because the stages have no reset.

Every through pin is on M5, the inputs on the north edge and the outputs
on the south edge, and each bit leaves directly below where it enters.
The position of every bit at the block edge and at each bank is given in
the through-bus pin document (through-bus pins, section 3), which
``make through-bus-pins`` generates from the routed databases of both
levels. Its present table comes from runs top route 03 and bank route
05, before the release run.

6. Software
===========

A chunk copies the output bases when its first beat is accepted and
sets ``IRQ_STATUS.CHUNK_STARTED``. Software that gives each chunk its own
output region writes the next chunk's ``STREAM_BASE`` and ``SIZE_BASE``
after that interrupt. A chunk needs at most 16,384 bytes of stream and
exactly 8,192 bytes of size list.

7. Power and bumps
==================

The block has one supply pair, VDD and VSS, on M9 straps of 1.6 um,
each net every 5.4 um with VDD and VSS 2.7 um apart. It expects bumps in rows 43.2 um apart, starting 21.6 um
from its south edge, with sites 21.6 um apart along each row, starting
10.8 um from the west edge, VDD and VSS alternating and each row starting
with the other net (specification, section 8.4).

The static drop limit of 2% of the supply is shared between the levels
as listed below. Each SRAM is taken as 3 mW, accessed in every cycle.

.. table:: Static drop shares

   ======== ======= ================================ ==================================
   Level    Share   Fed at                           Last measured
   ======== ======= ================================ ==================================
   bank     0.4%    the top's M7 straps over its M6  0.376% (run bank route 05,
                    straps                           estimate)
   top      1.6%    the bump sites on its M9 straps  1.51% VDD, 1.53% VSS (run top
                                                     ECO 09, estimate)
   ======== ======= ================================ ==================================

8. Bank partition
=================

8.1 Outline and orientation
---------------------------

The bank is a hard macro of 101.928 by 102.060 um (10,403 um2), fixed at
RTL freeze, placed eight times in two columns of four beside the spine.
The rules for its placement are listed below.

.. table:: Bank placement rules

   ==================== ============================================================
   Rule                 Value
   ==================== ============================================================
   Left column          ``bank_0`` (north) to ``bank_3`` (south), orientation R0
   Right column         ``bank_4`` (north) to ``bank_7`` (south), orientation MY
   Other orientations   Not allowed. The top's power grid for the bank is built for
                        R0 and MY only, and R180 or MX would put the through inputs
                        on the south edge.
   Origin x             a multiple of the M5 pitch (0.048 um), on the site grid
   Origin y             on a row boundary and on the common pitch of M4 and M6
   Bank width           an odd multiple of half the M5 pitch, so that a mirrored
                        bank's M5 pins fall on the top's M5 tracks
   Channel              1.62 um between banks of a column, at most 10 um, with no
                        rows, carrying only the through bus on M5
   ==================== ============================================================

The mirror turns the spine-side pins of the right column to face west,
towards the spine, and keeps their order along y.

8.2 Pins
--------

All signal pins are 0.4 um deep at the die edge. Their sides and layers
are listed below.

.. table:: Bank pin sides

   ======================================== ======= ================================================
   Pins                                     Side    Layer
   ======================================== ======= ================================================
   commands, lanes, drain, ``rst_n``,       east    M4 and M6 alternately, in data-flow order from
   ``bank_index``, ``clk``, scan                    north to south
   ``through_in[271:0]``                    north   M5, from x 26.9 to 98.3 um in bank coordinates
   ``through_out[271:0]``                   south   M5, each directly below its ``through_in``
   VDD, VSS                                 over    M6 straps of 0.288 um at a 5.4 um pitch
                                                    across the whole bank
   ======================================== ======= ================================================

8.3 Clock pin
-------------

The bank clocks its registers one insertion delay after its ``clk`` pin.
Its slow view gives this delay as ``max_clock_tree_path``. The view
written from the bank's globally routed database gave 267.3 ps at SS
(top tree runs 01 to 04) and 302.0 ps for the bank of top tree runs 05
to 08; sign-off of run bank route 03 reads a mean clock arrival of 279.9
ps at SS. The view written from the routed bank of run bank route 05,
before its timing ECO, gives 293.9 to 309.7 ps at SS, and the top built
from commit c8e4fe9 reads it. The view written again from the bank's
final database (after the ECO's 15 swaps), which
runs top ECO 06 to 09 read, gives the same 293.9 to 309.7 ps. The SRAM
has a typical view only, so the figure is an estimate.

The top keeps the banks off its clock tree while the tree is built, and
afterwards joins each bank at an early tap (``MACRO_TREE_EARLY = bank``,
from ``EARLY_ROOT_CLOCK = clk``). The target arrival at a bank's pin is
the mean arrival at the top's ``clk`` registers less the bank's
insertion delay, read from ``EARLY_VIEW`` (the bank's slow view). Each
bank pin gets its own ``BUFx12f_ASAP7_75t_L`` beside it, whose input
joins the tree net, driven within 80 um of the pin
(``EARLY_TAP_RADIUS``), for which the net's arrival plus 25 ps for the
buffer and 0.25 ps for each micron of distance comes nearest that
target. Under the flow's SDC the lite clock gate is an ordinary gate of
the tree, since with both corners loaded OpenSTA gave the generated
``lite_clk`` the fast corner's latency at SS (run top tree 09). In top tree run 03 the bank pins arrived at 342 to 404 ps
against a target of 343.2 ps, and the banks' registers came within 61 ps
of the top's. The routed top of run top route 02 still carries tree 01,
which has no early taps.

8.4 Supply
----------

The bank's supply pins are its M6 straps, and the top lands its M7
straps on them, so the bank is fed only where the two cross. The top's
M7 straps stand at a 5.4 um pitch for each net, VDD and VSS alternating
every 2.7 um, and lie symmetric about the centre line between the
columns, so a plain and a mirrored bank are fed at the same points in
their own coordinates. ``make feed-points`` writes these points into
signoff/bank_feed.toml from the top's and the bank's databases, and
stops if the two columns differ by more than 2 nm. The points are listed
below (top floorplan of the current flow, an estimate until the top is
routed again).

.. table:: Bank feed points (um, M6)

   ====== ============================== ============================== ========
   Net    x                              y                              Points
   ====== ============================== ============================== ========
   VDD    2.688 + 5.4 i, i = 0 to 18     1.977 + 5.4 j, j = 0 to 18     361
   VSS    5.388 + 5.4 i, i = 0 to 17     1.593 + 5.4 j, j = 0 to 18     342
   ====== ============================== ============================== ========

The bank's drop share is 0.4% of the supply (section 7). Its power on the
sustained workload was 29.3 mW (run bank route 05, an estimate, since
the SRAM is taken as 3 mW).

8.5 Port budgets
----------------

Every lane, drain and command input is registered at the bank's edge and
every output is a register output, so a boundary path gives 600 ps of
the cycle to the top and 400 ps to the bank. The through bus crosses a
channel from bank to bank and is split evenly. Delays count from the
mean clock arrival at the bank's registers, and ``clk`` is the clock pin
of section 8.3. The budgets of every port group are listed below, as
``constraints/bank.sdc`` sets them and the bank's sign-off configuration
requires them. ``scripts/check_budget_table.py`` compares this table
with both and fails on any difference.

.. table:: Bank port budgets

   ================== ============================================= =============== ================ ================ ================= ================== =========
   Group              Ports                                         Input, func     Output, func     Input, shift     Output, shift     Driver             Load (fF)
                                                                    (ps)            (ps)             (ps)             (ps)
   ================== ============================================= =============== ================ ================ ================= ================== =========
   Lanes and commands ``control_valid``, ``control_opcode``,        0 to 600        0 to 600         0 to 3,000       0 to 3,000        BUFx2_ASAP7_75t_R  10
                      ``control_argument``, ``control_busy``,
                      ``request_valid``, ``request_data``,
                      ``request_credit``, ``readout_valid``,
                      ``deliver_valid``, ``deliver_data``,
                      ``drain_valid``, ``drain_buffer``,
                      ``drain_address``, ``drain_return_valid``,
                      ``drain_return_data``
   Top settings       ``rst_n``, ``bank_index``                     0 to 600        none             0 to 3,000       none              BUFx2_ASAP7_75t_R  none
   Through bus        ``through_in``, ``through_out``               0 to 500        0 to 500         0 to 3,000       0 to 3,000        BUFx2_ASAP7_75t_R  10
   Scan chains        ``scan_in``, ``scan_out``                     0 to 600        0 to 600         0 to 3,000       0 to 3,000        BUFx2_ASAP7_75t_R  10
   Scan enable        ``scan_en``                                   held at 0       none             held at 1        none              BUFx2_ASAP7_75t_R  none
   ================== ============================================= =============== ================ ================ ================= ================== =========

In the flow's own mode, ``scan_en`` is timed from 0 ps instead, so that
placement and repair also see the shift paths.

9. Hand-off views
=================

``make views`` writes the views of both levels into build/views/ from the
final databases and the sign-off runs, and ``make signoff`` ends with it.
Each step stops if its input is missing or older than the layout that it
must come from. The SPEF and the sign-off constraints exist only after
``signoff run`` on that level, so the target then names the run to make.
The views are listed below.

``make views`` last wrote every view below from the final databases of
runs bank route 05 and top ECO 09 and from their sign-off runs (bank:
SIGNOFF PASS; top: not signed off, bin order open). No release run has
been made, so these views are not a release.

.. table:: Views

   =========================== ===================================== =========================== ============================= ==================================================
   View                        File in build/views/                  Target                      Run and commit                Rests on
   =========================== ===================================== =========================== ============================= ==================================================
   Top GDS, banks merged       compactor/compactor.gds               ``compactor-final``,        top ECO 09,                   the flow's 6_final.gds, which merges the bank's
                                                                     ``views``                   commit 0b90841                GDS (``ADDITIONAL_GDS``) and fails on any other
                                                                                                                               cell without layout; ``views`` checks eight banks
                                                                                                                               with layout and four SRAM cells in each, which are
                                                                                                                               empty, since the kit's SRAM has no layout
   Bank GDS                    bank/bank.gds                         ``bank-final``, ``views``   bank route 05,                the flow's 6_final.gds, SRAM cells empty
                                                                                                 commit 66e9944
   Top netlist                 compactor/compactor.v                 ``compactor-final``,        top ECO 09,                   the flow's 6_final.v, placed and routed, with the
                                                                     ``views``                   commit 0b90841                top's 20 scan chains and the banks as cells
   Bank netlist                bank/bank.v                           ``bank-final``, ``views``   bank route 05,                the flow's 6_final.v, with the bank's 4 chains
                                                                                                 commit 66e9944
   Bank abstract               bank/bank.lef                         ``compactor-views``,        bank route 05,                write_abstract_lef of the routed bank, the one
                                                                     ``views``                   commit 66e9944                the top was built with
   Bank timing views           bank/bank_slow.lib, bank_typical.lib, ``compactor-views``,        bank route 05,                write_timing_model of the routed bank at SS, TT
                               bank_fast.lib                         ``views``                   commits 66e9944               and FF, with the flow's extraction; the fast
                                                                                                 and 0ef32ae                   view's clock-to-output arcs and input hold
                                                                                                                               constraints from the min analysis (see
                                                                                                                               below); the SRAM has a typical view only, so
                                                                                                                               these are estimates
   Top abstract                compactor/compactor.lef               ``views``                   top ECO 09,                   write_abstract_lef of the top's 6_final.odb
                                                                                                 commit 0b90841
   Parasitics                  bank/bank_SS.spef, _TT, _FF;          ``signoff``, ``views``      bank route 05 and             each level's sign-off extraction. ASAP7 has one
                               compactor/compactor_SS.spef, _TT, _FF                             top ECO 09                    set of rules, so the three corners share it.
   Constraints, sign-off       bank/bank_func.sdc, bank_shift.sdc;   ``signoff``, ``views``      bank route 05 and             the constraints as sign-off held them in its SS
                               compactor/compactor_func.sdc,                                     top ECO 09                    session of each mode, written back by write_sdc
                               compactor_shift.sdc
   Constraints, flow           bank/bank_flow.sdc,                   ``bank-final``,             bank route 05 and             the flow's 6_final.sdc, in its own mode
                               compactor/compactor_flow.sdc          ``compactor-final``,        top ECO 09
                                                                     ``views``
   Through-bus pin table       doc/through_bus_pins.rst              ``through-bus-pins``        top ECO 09 and                both levels' 6_final.odb. The table now in doc/ is
                                                                                                 bank route 05                 from runs top ECO 09 and bank route 05.
   =========================== ===================================== =========================== ============================= ==================================================

The sources of the constraints are constraints/bank.sdc (both modes, by
``SIGNOFF_MODE``), compactor_func.sdc and compactor_shift.sdc. They take
the port budgets' reference from the sign-off tool's helper, so a tool
outside this flow should read the sign-off constraints of the views
instead. Every timing and drop figure that involves the SRAM rests on its
typical view and the 3 mW taken for it, so it is an estimate.

The bank's timing views give one table for each clock-to-output arc.
OpenSTA's ``write_timing_model`` fills it from its max analysis without
derates, which on the routed bank of run bank route 05 at FF lay about
21 ps over the bank's own min analysis on every request and drain output
(``drain_return_data[31]``: 201.7 ps at 1.44 fF against 179.5 ps by the
min analysis with the bank's derates and 212.1 ps by the max analysis),
so the top read hold from the banks about 11 ps better than flat timing
did. The fast view serves hold at the top, so ``bank_views.tcl`` replaces
its clock-to-output tables by the min analysis without derates at each
of the table's loads (``scripts/view_min_arcs.py``, whose first line in
the view says so); the top applies its own derate. Setup at FF then
reads these arcs about 11 ps early at the top, where FF setup has
hundreds of picoseconds to spare. The slow and typical views keep the
max analysis, which setup at SS needs; hold at SS on bank outputs is
therefore judged by flat timing. ``write_timing_model`` also writes the
hold constraints at the bank's inputs without the bank's derates, and
the top applies none to a constraint, so the top read hold into the
banks about 12 ps better than flat timing (run top ECO 05:
``through_in[110]`` falling, 78.6 ps in the view, 91.1 ps with the
bank's 5% on its clock and data path). ``bank_views.tcl`` now sets the
fast view's hold constraints to the min analysis with the bank's
derates and without clock uncertainty, for each input and edge (from
commit 0ef32ae; the views of run top ECO 09 have them). The setup constraints
are as ``write_timing_model`` writes them in all three views.
