.. ===========================================================================
.. compactor_cts_04.rst : top clock trees 09 to 11
.. ===========================================================================

===============================================
Compactor top level: clock tree runs 09 to 11
===============================================

1. Placement
============

Run top place 04 built the top from the RTL of commit cc14203 with bank
views written from run bank route 04 (frozen outline, with its tree).
Synthesis gave 80,570 cells. The scan chains now follow the clock
branches inside each vertical slice (20 um bands, grouped by the net on
the clock pin), and 884 of the 999 neighbours in a sample chain share
their clock net before the tree. Placement and its repair ended at
+0.08 ps of setup at SS with ideal clocks and no failing endpoint.

Sign-off's ``rtl`` check was run on this placed database alone
(``--only rtl``, configuration copied with the placed database as
``files.odb``): it passed all 6 items, so the netlist matches the RTL
on every output and register, including ``axi_awlen`` and the nibble
packer, which differed in run top route 02.

2. Generated clock with two corners
===================================

Tree 09 read -196.2 ps of setup and -253.2 ps of hold before repair,
almost all between ``lite_clk`` and ``clk``. The launch of a
``lite_clk`` path at SS took the clock port and the first buffers with
the fast corner's delays, for example:

::

    lite_clk launch:  clkbuf_1_0_1_clk/Y  179.8 ps
    clk capture:      clkbuf_1_0_1_clk/Y  292.6 ps  (same buffer, same corner)

The flow loads the slow and the fast corner in one session, and OpenSTA
then takes a generated clock's source latency from the other corner.
Sign-off times one corner at a time and does not see these misses, but
the flow's repair would have chased them with hold buffers on paths of
one clk period. The flow mode of the top's SDC therefore leaves the lite
registers on ``clk`` behind an ordinary clock gate. Paths between the
domains keep their worst case of one period, lite-to-lite paths are
timed at one period instead of two, and the lite ports get the two
periods that sign-off gives them by a multicycle path. The func and
shift modes are unchanged.

3. Tree 10 and tree 11
======================

Tree 10 is tree 09 with the flow-mode SDC. The table gives the worst
setup paths by group before repair (placement parasitics, SS).

.. table:: Setup before repair, tree 10

   ========================================================== ========= ===========
   Startpoint and endpoint                                    Endpoints Worst (ps)
   ========================================================== ========= ===========
   ``axi_awready`` to AXI4 master gate enables                 9         -206.5
   lane buffer ``entry_valid`` to lane buffer ``entry_valid``  27        -120.8
   ``both_reset`` to AXI4 master gate enables                  23        -117.7
   ``axi_awready`` to ``master/outstanding``                   3         -115.1
   lane buffer ``entry_valid`` to lane buffer ``selected``     25        -104.7
   ``coder/packer/stream_valid`` to gate enables               90        -70.3
   ========================================================== ========= ===========

The AXI4 master committed a burst in the cycle that ``axi_awready``
accepted the previous one, so the port's input, with its budget of
550 ps, ran through seven gates to the enables of the store's clock
gates, which are clocked about 185 ps ahead of the registers. A burst
now commits only while the address channel is empty. Bursts have 16
beats, so one address in two cycles is enough, and the bench figures
are unchanged (reference 2,771, uniform 2,731, mesh 2,744 cycles).

Hold before repair read -183.8 ps on ``scan_in[32]`` into the sequencer,
whose leaf buffer ``clkbuf_leaf_153_clk_regs`` took 199.3 ps: its
driver at (104, 42) um feeds leaves along the south edge band from
x = 7 to 70 um. In all, 3,544 scan inputs, 2,440 data inputs and 198
other endpoints failed hold before repair.

Tree 11 repeated tree 10 with a buffer every 50 um of tree wire and
clock gates clustered at most 8 within 60 um (the tree builder had
clustered them 4 to a leaf over 204 um). Its mean arrival at the
registers fell from 680.4 to 635.8 ps.

.. table:: Trees 10 and 11 before repair, SS

   ========================= ========== ==========
   Figure                    Tree 10    Tree 11
   ========================= ========== ==========
   Mean register arrival     680.4 ps   635.8 ps
   Worst setup               -206.5 ps  -188.0 ps
   Worst hold                -183.8 ps  -176.5 ps
   Hold endpoints failing    6,182      5,961
   ========================= ========== ==========

Setup repair of tree 10 ended at -13.5 ps after two and a half hours
(1,870 cells resized, 346 buffers), on ``master/_20883__group1/ENA``,
the address-channel path that the RTL has since removed. Its hold
repair then started from -108.4 ps on 7,654 endpoints and ended at
-8.7 ps with 5,036 hold buffers; the whole repair took 3 h 35 min. Tree 11's repair
reached -29.3 ps after 560 moves and was stopped, so that its settings
could go into the next build.

4. Tree 12
==========

Run top place 05 rebuilt the top from commit c8e4fe9 (the address
channel fix and the tree settings of tree 11) with bank views written
from the routed bank of run bank route 05, before its timing ECO.
Synthesis gave 80,762 cells, and placement ended at +0.07 ps. Tree
12 read -197.1 ps of setup before repair, now from the core reset copy
of the AXI4 master (``core_reset``) through 13 gates of its clear logic
to the enable of a store gate clocked 270 ps ahead of the register.
Setup repair ended at -9.0 ps after half an hour (2,532 cells resized,
102 buffers), and hold repair started on 7,908 endpoints.

Hold before repair is set by skew between the gated branches and the
ungated register tree, which the tree builder balances at SS only. For
one shift path of tree 10 the launch register, behind a lane buffer's
gate, is clocked at 683.3 ps at SS and 399.5 ps at FF, and the capture
register on the register tree at 686.4 ps and 553.0 ps: balanced at SS
and 154 ps apart at FF. The register tree carries eight delay buffers
at its root and leaves with long wires (``clkbuf_leaf_9_clk_regs``,
86.3 ps at FF), so it scales less with the corner than the gated
branches. Four trees were built from the placement of tree 12 without
repair to test this, and none changed the picture.

.. table:: Trees before repair, both corners

   ======= ======================================= ============ ============ ==========
   Tree    Settings beyond tree 12's               Worst setup  Worst hold   Hold ends
   ======= ======================================= ============ ============ ==========
   12      (buffers every 50 um, gates 8 in 60 um) -197.1 ps    -175.2 ps    6,532
   13      register clusters 16 within 25 um       -189.8 ps    -206.3 ps    6,599
   14      register clusters 12 within 15 um       -191.6 ps    -188.1 ps    6,686
   15      tree levels balanced                    -197.1 ps    -175.2 ps    6,532
   16      clock gates in LVT (ICGx1_ASAP7_75t_L)  -150.5 ps    -171.7 ps    7,622
   ======= ======================================= ============ ============ ==========

Shorter leaves did not reduce the failing hold endpoints, balancing the
levels gave the same tree, and faster gates, whose delay scales less
between the corners than the RVT gate's (14.6 ps at FF against 39.5 ps
at SS), helped setup but failed more data inputs on hold. The split between the gates' tree and
the register tree, with its delay buffers, is the next thing to change.

5. Global route
===============

Tree 10's database (old RTL) and tree 12's were routed globally with
the platform's layer adjustments, tree 12's with repair on global-route
parasitics. Neither removed its overflow: tree 10's global route ran
133 extra iterations in about 2 h 20 min after pin access, taking the
non-default rule off clock nets of the AXI4 master between rounds of
30, and tree 12's ran 83 in about 2 h, and both were still running when
the stop came, so neither reached repair or a saved database. The
congestion reports place the overflow in the edge bands, where the port
registers stand.

.. table:: Overflowing global-route cells by area

   ======= =============================== ========== ==========================
   Tree    Area (x, y in um, 20 um bins)   Cells      Nets named
   ======= =============================== ========== ==========================
   10      160 to 200, 0 to 20 (south)     364 of 388 mostly ``master/``
   12      40 to 80, 420 to 430 (north)    338 of 583 mostly ``crossbar_spine/``
   12      160 to 180, 0 to 20 (south)     146 of 583 ``master/``
   ======= =============================== ========== ==========================

Almost all are horizontal. The south band holds the AXI4 master's port
registers and the north band the ends of the crossbar spine, both in
rows 7.5 um deep (``EDGE_BAND``), so the next placement has to spread
the port logic of these two places before a detailed route is started.
