.. ===========================================================================
.. compactor_cts_01.rst : first clock tree of the top
.. ===========================================================================

=============================================
Compactor top level: clock tree run 01
=============================================

1. Setting
==========

The top was placed again from its scan stitch, with the surviving tie net
of ``scan_out[32]`` renamed (a written netlist had joined it to the port,
so the tie cell and the chain's output buffer drove one net, and twelve
``bank_index`` bits read the chain). The bank views were written from the
bank's globally routed database, one corner a session, so that the top's
tree could be balanced to the banks' insertion delay before the bank was
routed: 160 to 267 ps at SS, 116 to 178 ps at FF.

2. Delay chain ahead of the lite clock gate
===========================================

The tree builder found no path through the lite clock gate, whose output
carries the generated clock ``lite_clk``, and padded the gate's input with
23 delay buffers (580 ps). The lite registers then sat 1,412 ps after the
clock edge, against about 700 ps for the core registers, and the lite reset
synchronizer missed the AXI4 master's clock-gate enables by 892 ps:

::

    [WARNING CTS-0179] No paths found for pin registers/write_answer$_SDFF_PP0_/CLK.
    ...
     717.41 ^ lite_gate/delaybuf_130_clk/Y (BUFx24_ASAP7_75t_L)
    ...
    1231.72 ^ lite_gate/gate/GCLK (ICGx1_ASAP7_75t_R)
    1412.15 ^ lite_reset_sync/stage_1/CLK (DFFHQx4_ASAP7_75t_R)
    2129.06 ^ master/_24123_/ENA (ICGx1_ASAP7_75t_R)
    -891.96   slack (VIOLATED)

The hook after the tree now removes such a chain ahead of any clock gate
that drives a generated clock (22 buffers in the next run), which brings
the lite registers to about 917 ps.

3. Clock-gate enables
=====================

After the chain was removed, setup repair stopped at -106.8 ps on a clock
gate's enable in the chunk sequencer, with 780 endpoints failing, and made
no progress over 560 iterations (about 40 minutes). The tree builder
clocks each gate from the tree above the registers it gates, and the
delay buffers that balance the top's registers to the banks' insertion
delay lie below the gates, so every enable has about 300 ps less than a
register-to-register path. The worst endpoints are enables driven from
the lite reset synchronizer and from wide request decodes.

Hold repair then found 14,760 endpoints short, the worst by 383 ps at
the scan input of a lite register (``registers/lite_rdata[12]``). The
chains are stitched by location, so they pass between core and lite
registers, and the lite registers are clocked about 200 ps after the core
registers behind the lite gate. Repairing these with hold buffers would
add thousands of cells to the spine.

The first pass therefore builds the tree without repair and goes on to
global routing to measure it. The tree is to be rebuilt before either
repair: the balancing delay above the clock gates, so that each gate is
clocked with its registers, and the lite registers on chains of their own
or balanced to the core registers.

4. Not checked
==============

The setup figure of the top after the tree rests on placement parasitics
and on bank views from global routing, so it is an estimate.

5. Global routing
=================

Global routing of the unrepaired tree ran with layer adjustments of 0.5
on M2 and 0.4 on M3, chosen to leave pin access room after the bank's
slow detailed routing. Pin access took 831 s, and the router could not
remove the overflow in 30 extra iterations, took the non-default rule
off the clock nets (GRT-0273) and started another 30. It was stopped
after about 100 minutes without a result. A probe on the placed top with
the platform's adjustment of 0.25 on every layer had routed with no
overflow in 21 minutes, so the extra adjustments were taken out again.

Run again with the platform's adjustments, global routing of the top with
its tree ended with no overflow after 23 minutes (pin access 618 s), with
1,239,466 um of wire and the layer use listed below.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              717088        314704           43.89%             0 /  0 /  0
    M3             1056139        636163           60.23%             0 /  0 /  0
    M4              790715        242617           30.68%             0 /  0 /  0
    M5              781952        400435           51.21%             0 /  0 /  0
    M6              491702         60266           12.26%             0 /  0 /  0
    M7              492304        164457           33.41%             0 /  0 /  0
    Total          4329900       1818642           42.00%             0 /  0 /  0

With global-route parasitics and no repair, setup reads -302.3 ps at SS
(-86,072 ps in all) and hold -434.9 ps at FF, which the rebuilt tree and
its repair must close before detailed routing.
