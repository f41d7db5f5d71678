.. ===========================================================================
.. compactor_cts_02.rst : top clock tree with early taps
.. ===========================================================================

=============================================
Compactor top level: clock tree runs 02 to 04
=============================================

1. Cause
========

In tree run 01 the tree builder put the eight banks and the 247 clock
gates on one macro tree and balanced it to the banks' insertion delay,
so the gates were clocked about 300 ps before their registers. The log
of that run shows the grouping:

::

    [INFO CTS-0011]  Clock net "clk" for macros has 255 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2455 sinks.

In the bank, where the SRAM clock pins are held off the tree, the same
macro tree holds only the clock gates, and the tree builder balanced it
against the registers (45 ps of skew at sign-off).

2. Fix
======

The banks' clock pins now leave the clock net before the tree, as the
SRAM pins do in the bank. After the tree, the hook moves each bank pin,
and the lite clock gate's input, to a tree net chosen by arrival: the
net whose arrival, plus a new buffer beside the pin, meets the mean
arrival at the core registers less the delay behind the pin. For a bank
that delay is the ``max_clock_tree_path`` of its slow view (267.3 ps),
for the lite gate it is measured on the built tree (276.8 ps). The
settings are ``MACRO_TREE_EARLY``, ``EARLY_ROOT_CLOCK``, ``EARLY_VIEW``,
``EARLY_TAP_RADIUS`` and ``EARLY_TAP_BUFFER`` in the top's flow
configuration.

Run 02 joined each pin to the chosen net without a buffer and chose the
net by arrival alone. The wires ran across the spine, and the bank pins
then arrived at 416 to 855 ps against a target of 343 ps. Run 03 added
the buffer beside each pin and took candidates only within 80 um:

::

    Clock tree: mean arrival at 19318 registers of clk: 610.5 ps
    Clock tree: bank_1/clk now arrives at 347.1 ps (target 343.2 ps)
    Clock tree: bank_0/clk now arrives at 403.9 ps (target 343.2 ps)
    Clock tree: lite_gate/gate/CLK now arrives at 402.1 ps (target 333.7 ps)
    Clock tree: mean arrival at registers of lite_clk: 670.5 ps

The table compares the runs at placement parasitics, before repair.
Arrivals are at SS.

.. table:: Top clock trees before repair

   ======= =========== =========== ============ =========== ============
   Run     Setup (ps)  TNS (ps)    Hold (ps)    Banks (ps)  Lite (ps)
   ======= =========== =========== ============ =========== ============
   tree 01 -303.8      -42,526     -396.7       not moved   about 917
   tree 02 -646.2      -433,896    -485.0       416 to 855  819
   tree 03 -303.8      -34,765     -272.9       342 to 404  671
   ======= =========== =========== ============ =========== ============

The core registers sit at 613 ps in run 03, the lite registers 57 ps
later, and the banks' registers within 0 to 61 ps of the core's. The
failing hold endpoints fell from 14,760 to about 3,300, most of them
inside the crossbar and the AXI4 master.

3. Setup repair on tree 03
==========================

Run 04 is run 03 with the repair after the tree (setup, then hold, at
margins of 10 ps). Sizing took the worst setup path from -303.8 to
-119.6 ps in 85 moves; the worst was a lane buffer's clock-gate enable
driven from a bank's ``request_valid`` through an INVx1 with 573 ps of
slew. After that the worst stayed at -118.4 ps for more than 1,000 moves
while the total fell from -34.8 to about -18.4 ns, and the run was
stopped before hold repair.

The endpoint that stalls is a clock gate of the chunk sequencer:

::

    Startpoint: fill_valid (input port clocked by clk)
    Endpoint: sequencer/_2340_ (rising clock gating-check end-point clocked by clk)
       400.00 1066.71 v input external delay
      ...
       42.59 1546.55 v sequencer/_2340_/ENA (ICGx1_ASAP7_75t_R)
       1.49 1482.68 ^ sequencer/_2340_/CLK (ICGx1_ASAP7_75t_R)
      -76.21 1376.46   library setup time
      -170.09   slack (VIOLATED)

The input budget counts from the mean register arrival (667 ps on this
path), while the gate is clocked 184 ps before its registers, because
two levels of buffers fan its output out to 48 registers. The remaining
600 ps hold the fill unit's decode and 200 ps of buffered wire from the
fill port to the sequencer. The second group is enables driven from the
core reset synchronizer through eight levels of decode in the AXI4
master (-211.3 ps before repair).

4. Next
=======

Every gate enable loses the latency of the gate's own subtree. Three
changes can each be justified from these paths: the enables from the
fill port and from the reset synchronizer registered one cycle earlier
in the RTL (a change after freeze, with this record as its reason), the
gates cloned so that each drives one leaf cluster, or the input budget
of the fill port counted from the gate arrival rather than the mean. The
routed top of this pass still uses tree 01.

5. Not checked
==============

All figures here rest on placement parasitics and on bank views whose
SRAM timing is typical only, so they are estimates. Hold repair of tree
03 was not reached, and no tree after 01 has been routed.
