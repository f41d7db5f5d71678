.. ===========================================================================
.. specification.rst : the compactor's design, floorplan and clocking
.. ===========================================================================

=======================================
Osuna-PBC compactor: specification
=======================================

1. Design
=========

The compactor takes pairs of a 12-bit bin and a 20-bit primitive ID from
the binning unit, two per cycle, groups them into chunks of up to 4,096
pairs, sorts each chunk stably by bin and writes every bin's primitive
IDs as a coded byte stream with a size list. The ports, registers and
output format are given in the interface document. This document gives
the design that implements them.

The design has two levels. The partition ``bank`` is hardened once and
placed eight times (``bank_0`` to ``bank_7``). The top level
``compactor`` holds the crossbar spine and every unit that sees the whole
chunk.

2. Chunk processing
===================

2.1 Positions and buffers
-------------------------

A chunk position ``p`` (0 to 4,095) lives at word ``p[8:0]`` of bank
``p[11:9]``, except in the buffer that the last pass writes, where it lives
in bank ``(p[11:9] + p[8:6] + p[5:3]) mod 8`` (section 2.4). Each bank holds two 512-pair buffers: A in SRAMs 0 and 1 and B
in SRAMs 2 and 3, with even words in the first SRAM of a buffer and odd
words in the second, at SRAM address ``word[8:1]``. A bank therefore reads
or writes two pairs a cycle, one in each SRAM of a buffer.

2.2 Steps
---------

A chunk goes through these steps.

1. Fill: pair ``i`` is written to position ``i`` through the delivery
   lanes, while the previous chunk drains from the other buffer. The
   histogram of digit 0 is counted on these writes.
2. For each pass ``k`` (0 to ``PASS_COUNT - 1``): the prefix step reads
   every bank's histogram, computes the offsets and loads every bank's
   offset table. Then every bank reads its pairs and sends each one to
   the position that its digit's running offset gives. The receiving
   banks write them into the other buffer and count the histogram of
   digit ``k + 1``.
3. Drain: the pairs are read in position order, two a cycle, from the
   banks that the last pass placed them in, and coded.

Digit ``k`` is ``bin[k * RADIX_BITS +: RADIX_BITS]``, with bits above bit
11 read as zero.

2.3 Buffer roles
----------------

The fill writes buffer ``F``, and the passes alternate, so with two passes
the chunk ends in ``F`` again. The next chunk fills the other buffer,
which the last pass has just read. A buffer becomes free for writes only
after the drain of the chunk that it holds has issued its last read, and
the chunk sequencer keeps this state for both buffers. The first pass of
a chunk waits until its write buffer is free.

2.4 Read order and placement
----------------------------

The offsets give each digit's positions to the banks in bank order, and
each bank assigns its own positions in word order, so every pass is
stable. Even banks read their words upwards from word 0 with offsets that
count up from the first position of the digit in that bank. Odd banks
read downwards from their last word with offsets that count down from the
last position of the digit in that bank. The result is the same, but
banks that hold runs of equal digits then start at opposite ends of the
destination range, which halves the demand on any one destination bank
when the input is already in bin or mesh order.

The last pass writes position ``p`` to bank ``(p[11:9] + p[8:6] + p[5:3])
mod 8``, at word ``p[8:0]``. A run of equal digits from one source bank
therefore moves to the next destination bank every eight positions, and
no destination bank takes a whole run while the other banks idle. Only
the drain reads that buffer, so the placement needs no change to the
prefix step. The scatter queue applies it to the destination bank of a
request as the request lane register is loaded, and the drain unit
issues each read to the bank that holds its position. The first pass
keeps ``p[11:9]``, because the next pass takes each bank's offsets as one
range of positions.

2.5 Offset table
----------------

Each bank holds its running offsets in a table of ``DIGIT_COUNT``
entries of ``POSITION_BITS`` bits. In every cycle of a pass the two pairs
of the read-data register select their digits, read their entries, and
write back each entry advanced by one step (+1, or -1 in a descending
bank). When both digits are equal, the entry is read once, the pair
handled second takes the position one step past the first (bypass), and
the entry advances by two steps. The select, the add and the bypass take
one cycle, stage 2 of section 4, so a lookup can come every cycle and
reads the entries that the previous cycle wrote.

The entries are split into 8 groups of 8. Each group forms its own copy
of both digits from a registered one-hot pass select, and decodes and
reads its entries with that copy, so no digit net drives more than one
group. Each word has one more copy, which selects among the group reads
and feeds the equal-digit compare. The select copies are listed below.

.. table:: Pass select copies

   ======================== ====== ==================================================
   Register                 Bits   Loads
   ======================== ====== ==================================================
   ``g_group[g].select``    2      both digits of group ``g`` (8 entries)
   ``g_lookup[w].select``   2      group select and equal-digit compare of word ``w``
   ======================== ====== ==================================================

Every copy takes the decoded ``pass_index`` one cycle late. A PASS writes
``pass_index`` in the first cycle in which the pass can issue a read, and
that read's lookup comes two cycles later, so every copy holds the new
index one cycle before the first lookup of the pass. An assertion checks
that every copy equals the decoded index whenever a lookup is valid. The
copies keep their own registers in synthesis, which would otherwise merge
them into one register of full fanout.

2.6 Drain path
--------------

The drain unit reads two pairs a cycle in position order and issues a
read only against a free entry of its skid buffer, so every cycle in
which the delta coder holds its input costs one read. The coder takes
two pairs a cycle. The nibble packer turns their codes into stream beats
and the size list turns closed runs into size-list beats, and both go to
the AXI4 master, which writes them in the format of the interface
document, section 5. The buffers of the path are listed below.

.. table:: Drain path buffers

   ==================== ============================ ==============
   Buffer               Size                         Unit
   ==================== ============================ ==============
   skid buffer          8 reads of two pairs         drain unit
   group queue          4 groups of two closed runs  size list
   size spare           1 beat                       size list
   beat store           16 blocks of 2 beats         AXI4 master
   W order queue        4 bursts                     AXI4 master
   ==================== ============================ ==============

The size list starts at the burst that holds the chunk's first bin and
wraps round to the burst before it. The empty bins ahead of the first run
are therefore written after the last run, when they no longer hold the
coder, and not at one beat a cycle before the first run. The spare
register keeps a beat that the master turned away, so the size list goes
on building the next one.

The master commits a burst to the address and W order only once all its
beats are stored, because the coder makes stream and size beats in step,
and a burst committed early could wait for good on beats of its own kind
while the other kind's store is full. Both kinds share one store of 32
beats in blocks of two. A kind takes a free block for every second beat,
and the block is free again once its second beat is loaded into the W
register, so a kind whose full burst waits behind a burst of the other
kind goes on into free blocks. A burst being collected holds at most
eight blocks, so a kind that needs a block finds one free or a committed
burst that will free one. The store takes one beat a cycle, and a size
beat gives way to a stream beat.

3. Partition interface
======================

3.1 Ports
---------

The bank's ports are listed below. Lane ``l`` of a packed lane bus is at
bits ``[W*l + W-1 : W*l]``, where ``W`` is the lane width.

.. table:: Bank ports

   ============================ ===== ==================================================
   Port                         Dir   Function
   ============================ ===== ==================================================
   ``clk``                      in    core clock
   ``rst_n``                    in    synchronous core reset from the top, active low
   ``bank_index[2:0]``          in    tied by the top; bit 0 selects descending reads
   ``scan_en``                  in    scan shift enable
   ``scan_in[3:0]``             in    scan chain inputs
   ``scan_out[3:0]``            out   scan chain outputs
   ``control_valid``            in    command strobe, one cycle
   ``control_opcode[2:0]``      in    FILL 1, READOUT 2, LOAD 3, PASS 4
   ``control_argument[3:0]``    in    [0] buffer, [2:1] pass index
   ``control_busy``             out   work or writes outstanding
   ``request_valid[1:0]``       out   request lane valid
   ``request_data[87:0]``       out   two lanes of 44 bits
   ``request_credit[1:0]``      in    one pulse for each lane-buffer entry freed
   ``readout_valid``            out   histogram beat on ``request_data``
   ``deliver_valid[3:0]``       in    delivery lane valid
   ``deliver_data[163:0]``      in    four lanes of 41 bits
   ``drain_valid``              in    drain read command
   ``drain_buffer``             in    buffer to read, 0 for A
   ``drain_address[7:0]``       in    SRAM address: words ``2a`` and ``2a + 1``
   ``drain_return_valid``       out   drain data valid
   ``drain_return_data[63:0]``  out   word ``2a`` in [31:0], word ``2a + 1`` in [63:32]
   ``through_in[271:0]``        in    through bus, north edge
   ``through_out[271:0]``       out   through bus, south edge
   ============================ ===== ==================================================

Every output is a register output. Every input is registered once at the
partition edge before use, except ``rst_n``, ``bank_index``, ``scan_en``
and ``scan_in``.

3.2 Lane formats
----------------

The lane words are listed below.

.. table:: Lane words

   ============== ========= =================================================
   Lane           Bits      Contents
   ============== ========= =================================================
   request        [43:12]   pair
   request        [11:9]    destination bank
   request        [8:0]     destination word
   readout        [29:0]    three 10-bit counts, digit ``6j + 3l + i`` at [10i+9:10i]
   readout        [43:40]   beat index ``j``
   deliver        [40:9]    pair
   deliver        [8:0]     destination word
   load           [35:0]    three 12-bit offsets, digit ``6j + 3l + i`` at [12i+11:12i]
   load           [39:36]   beat index ``j``
   ============== ========= =================================================

Delivery lanes 0 and 1 carry even destination words and feed the even
receive queue, and lanes 2 and 3 carry odd words and feed the odd queue.
Each receive queue therefore takes up to two pairs a cycle and writes its
SRAM once a cycle. Load beats use delivery lanes 0 and 1 as load lanes 0
and 1. The fill sends position ``p`` on delivery lane ``2 * p[0]`` of bank
``p[11:9]``.

3.3 Commands
------------

The top sends every command to all eight banks in the same cycle. The
commands are listed below.

.. table:: Bank commands

   ========= ==========================================================================
   Command   Action
   ========= ==========================================================================
   FILL      argument[0] is the write buffer. Clears the histogram and the write count.
             Deliveries are written to the write buffer and counted in digit 0.
   READOUT   Sends the histogram as ``TABLE_BEATS`` beats on the request lanes, one a
             cycle with ``readout_valid`` high, starting two cycles after the command
             reaches the bank's input.
   LOAD      Takes the next ``TABLE_BEATS`` delivery beats as offset-table entries.
   PASS      argument[0] is the read buffer, argument[2:1] the pass index. Latches the
             write count as the read count, clears the histogram and the write count,
             then reads the read buffer and scatters every pair. Deliveries are written
             to the other buffer and counted in the next pass's digit.
   ========= ==========================================================================

``control_busy`` is high from the cycle after a PASS command until the
bank has sent its last pair on a request lane, and whenever a delivery is
held in the bank's delivery register or receive queues. The top ends a
pass when every pair has left the crossbar, and then every bank has shown
``control_busy`` low for two cycles.

3.4 Scatter flow control
------------------------

Each request lane has 8 credits, one for each entry of its lane buffer at
the crossbar. A bank sends an entry only with a credit, and gets it back
by a ``request_credit`` pulse when the crossbar takes that entry. The
delivery lanes have no ready: the crossbar keeps an exact count of each
receive queue and grants only entries that fit.

3.5 Drain
---------

A drain command at the bank's input in cycle ``c`` returns its two words
at the bank's output in cycle ``c + 4``: the input register, the SRAM
read, the read-data register and the drain lane register. Commands may
come in every cycle, and the SRAMs that they read are never written at
the same time.

4. Latency
==========

A scatter write reaches the farthest bank's SRAM at most 8 cycles after
its source read, with no contention. The register stages are listed below.

.. table:: Scatter stages

   ====== ============================================== ===============
   Edge   Stage                                          Level
   ====== ============================================== ===============
   0      source SRAM read                               source bank
   1      read-data register                             source bank
   2      offset assigned, scatter queue                 source bank
   3      request lane register at the partition edge    source bank
   4      lane buffer at the crossbar                    top
   5      lane output register, after allocation         top
   6      crossbar output register                       top
   7      delivery register at the partition edge        destination bank
   8      SRAM write, from the receive queue or bypass   destination bank
   ====== ============================================== ===============

A drain read returns to the top within 6 cycles of its command: the
drain unit's command register, the bank's input register, the SRAM read,
the read-data register, the drain lane register and the drain unit's
input register.

The fill link is registered at the port, so a beat reaches the fill
distributor's framing one cycle after its acceptance, and its pairs
reach the injection registers one cycle after that. ``fill_ready`` is
the framing's ready register, formed one cycle ahead of the beat that it
admits. It therefore drops for one cycle after any beat that may close
the chunk (interface, section 3.2), and no accepted beat is ever held.
The register stage adds one cycle to the testbench's ``latency`` run and
at most one cycle to a chunk period. The run counts the cycles from the
edge that accepts a lone pair's beat to the edge that accepts the
chunk's first AXI4 address (87 to 88 cycles). Its slave is always ready,
and the address is accepted at the edge after ``axi_awvalid`` rises.
With ``signoff run --only bench`` the periods were unchanged on the RTL
of commit 0280318 and one cycle longer on every workload with the drain
path of commit 95f8636 (2,770 to 2,771 cycles on the reference scene).

5. Crossbar
===========

5.1 Ports and planes
--------------------

The crossbar has 16 lane buffers of 8 entries, one for each request
lane, and 32 delivery ports, two for each receive queue. Port ``j`` of
the queue for bank ``k`` and parity ``p`` drives delivery lane
``2p + j`` of bank ``k`` and serves lane ``j`` of every source bank, so
the lanes form two planes of eight.

5.2 Allocation
--------------

In each cycle the allocator matches lane buffers to delivery ports. Each
port grants one lane of its plane among those that hold an eligible
entry for its queue, and each lane accepts at most one grant, with
round-robin priorities that move only past an accepted grant. The
accepted lane then sends its oldest entry for that queue. An entry is
eligible only while its queue's count is at most ``RECEIVE_DEPTH - 2``.
The count of a queue rises with each grant for it and falls by one in
every cycle in which it is not zero, which mirrors the queue's own
occupancy a fixed number of cycles later, so no queue can overflow.

5.3 Departure from the requirements
-----------------------------------

The requirements ask for a 16x16 crossbar with two ports per bank, so
that the two pairs a bank can write in a cycle arrive on two delivery
lanes shared by its even and odd receive queues. The crossbar built
departs from this. It has 16 request lanes and 32 delivery ports, four
for each bank in the two lane planes of section 5.1, it grants by
receive queue rather than by bank, and each receive queue holds 16
entries. Every bank therefore takes four 41-bit delivery lanes, 168
pins on its spine edge where the requirements' crossbar needs 84.

The reason is the chunk period of 2,800 cycles. With one allocator round
and 8-entry lane buffers, sixteen lanes that each send at most one pair
a cycle are seldom matched in full to eight banks of two ports. The
cycle model's periods on the reference scene over seeds 1 to 8 are
listed below as the model figures give them in section 3, from the
cycle model's run with ``--seed 1`` that generates that document.

.. table:: Reference scene period in the cycle model, seeds 1 to 8 (cycles)

   ==================================== ============ ====== ========== ============= ======= ===== =======
   Model configuration                  Crossbar     Rounds LANE_DEPTH RECEIVE_DEPTH Minimum Mean  Maximum
   ==================================== ============ ====== ========== ============= ======= ===== =======
   ``bank ports``                       requirements 1      8          8             2,911   2,926 2,946
   ``bank ports, LANE_DEPTH 16, 2 rds`` requirements 2      16         8             2,735   2,744 2,750
   ``baseline``                         built        1      8          16            2,745   2,750 2,755
   ==================================== ============ ====== ========== ============= ======= ===== =======

The requirements' crossbar meets the period in the model only with a
second allocator round and lane buffers of 16 entries. That option was
not taken, because the one-round allocator that was built already fills
its stage (938.3 ps against 935.0 ps required, top placement run 02). A
second round cannot share that stage, and a stage of its own would take
the scatter write past the 8-cycle bound of section 4. The two-round
allocator was not synthesized, so its timing is an inference, not a
measurement.

The model does not carry the drain's stalls. The testbench's periods on
the crossbar built are listed in section 10.

6. Clocks and resets
====================

The core clock ``clk`` runs at 1.0 GHz. ``lite_clk`` is ``clk`` through a
clock gate whose enable is ``clk_lite_en``, a generated clock of 2.0 ns
with the edges 1, 2 and 5 of ``clk``, so it is synchronous, and paths
between the two clocks are timed as single-cycle paths of ``clk``. Each
reset pin feeds the D input of a two-flop synchronizer in its own
domain, whose first stage drives only its second stage, so that both
assertion and release are synchronous. Every other register has a
synchronous reset, because the ASAP7 scan flop has none.

The resets are described in the interface document, section 7. Each
domain's reset is a third register after its synchronizer, so it is a
flop output however far it fans out. The loads that must act one cycle
ahead of it take the synchronizer's output through their own logic. The
core reset's input is the synchronizer's output held while the AXI4
master finishes its bursts. The fill port's ready register and a copy of
the core reset take the same input, so the port closes at the edge at
which the core enters reset. The copy feeds the AXI4 master and the
status, because the master's stall logic carries the reset on to
clock-gate enables in the master and the delta coder. The lite reset
clears only the registers of the lite domain.

When both resets are asserted, the AXI4 master is cleared by a ``clk``
register whose input is formed from the next values of both resets: the
core synchronizer's output, and either the lite synchronizer's output or
the lite reset, since the next ``lite_clk`` edge is not known in the
``clk`` domain. It therefore asserts no later than both resets are low,
and an assertion checks that, and that the AXI4 handshakes are low then.
Neither reset reaches a ``clk``-domain clock-gate enable or an output port
of the ``clk`` domain through logic. The lite reset still gates the lite
port's handshakes and some enables of the lite registers, inside the lite
domain.

7. Modes and scan
=================

The modes are ``func`` (``clk`` at 1.0 ns, ``scan_en`` low) and ``shift``
(``clk`` at 10.0 ns, ``scan_en`` high, every clock gate open). In shift
the lite clock gate is open, so ``lite_clk`` is defined in each mode's
own constraints and is not divided there.

Scan is full. Every flop becomes an ``SDFHx1`` by script after synthesis,
and chains are stitched by location after global placement, at most
1,200 flops each. The bank has four chains and the top twenty of its
own (about 19,300 flops), and every bank chain is a chain of the block, so the block has 52.
A chain through a bank in the north half (``bank_0``, ``bank_1``,
``bank_4`` and ``bank_5``) ends on one flop of the top near the scan
ports, the last flop of one of the top's own chains, which then ends
one flop earlier: the bank's scan output could not reach the south edge
within the func mode's port budget otherwise (design review, P1).
The synchronizer flops are left out of the chains by name, and every
clock gate's test enable is tied to ``scan_en``. Scan ports are declared
in the RTL of both levels, so that the partition's abstract and RTL
agree.

8. Floorplan
============

8.1 Block
---------

The block is a rectangle of two columns of four banks beside a central
spine, as drawn below (not to scale). Bank order runs down the left
column and then down the right, so bank-major order keeps each bank's
neighbours close.

::

              fill link, through_in[271:0]      through_in[543:272]
            +-----------+---------------------+-----------+
            |  bank_0   |  fill distributor   |  bank_4   |
            |  (R0)     |                     |  (MY)     |
            +-----------+                     +-----------+
            |  bank_1   |  crossbar, prefix   |  bank_5   |
            +-----------+  sum, sequencer     +-----------+
            |  bank_2   |                     |  bank_6   |
            +-----------+                     +-----------+
            |  bank_3   |  drain, coder, AXI  |  bank_7   |
            +-----------+---------------------+-----------+
              through_out[271:0], AXI4, AXI4-Lite, through_out[543:272]

The left column uses the bank as drawn (R0) and the right column is
mirrored about the vertical axis (MY). Spine-side pins are on M4 and M6,
whose order along y the mirror keeps. North and south pins are on M5
only, and the mirrored instances are placed so that their M5 pins fall
on the top's M5 tracks. Through-bus pins line up from bank to bank and
with the block edge, so the bus runs straight down each column and takes
no tracks in the spine. Channels between banks are at most 10 um, and a
band of rows at least 4 um deep along the north and south edges holds
the buffers of the edge ports.

8.2 Bank
--------

The four SRAMs stand in two columns of two along the bank's edge away
from the spine, with a channel of at least 6 um between the columns.
The SRAM has all its pins on one 42 um edge on M4, so both columns are
mirrored to face the spine: the outer column faces into the channel,
where its read registers, receive-queue outputs and hold buffers are
placed, and the inner column faces the main logic. The logic lies
between the inner column and the spine edge in data-flow order: read
registers and receive queues at the SRAM pins, then the offset table and
histogram, then the scatter queue and lane registers at the spine edge.

8.3 Layers
----------

The banks route on M2 to M6 and the top on M2 to M7. The top's power
grid is on M8 and M9, and reaches each bank's M6 straps with via stacks.

8.4 Power grid and bumps
------------------------

The bank's grid has M1 and M2 rails, M5 straps at a 5.4 um pitch and M6
straps at a 5.4 um pitch, which are its supply pins. In the spine the
top's M5 straps stand at the same pitch from 1 um inside its west edge,
with a pair at the pitch and one 1.2 um inside the east edge
(SPINE_M5_EAST_EDGE = 1). Without those two pairs the last pair stood
11 um short of the east edge, and every point over the top's drop share
lay in that strip (2.96% on VDD, run top ECO 04); with them the drop is
1.51% on VDD and 1.53% on VSS (run top ECO 05). The top adds M7
straps of 0.544 um over the whole die, each net every 5.4 um with VDD
and VSS 2.7 um apart, and M8 and M9 straps of 1.6 um in the same
pattern. The M9
straps' centres stand on the centre line between the columns (modulo
2.7 um), so that a plain and a mirrored bank see them at the same local
x. Until run top route 03 the M8 and M9 straps stood every 21.6 um, and
the top dropped 4.05% on VDD, most of it in spreading from each bump
along these two layers; the grid ECO on the routed top builds the
denser grid without touching a routed net, since the top routes no
signal above M7. The M7 straps land on the banks' M6 straps,
so each bank is fed where they cross, and its own drop analysis is fed at
exactly those points.

The block is fed from bumps in rows 43.2 um apart, starting 21.6 um
from the south edge. Along a row the sites are 21.6 um apart, starting
10.8 um from the west edge, with VDD and VSS alternating and each row
starting with the other net. Each bump lands on the nearest M9 strap of
its net. The static drop limit of 2% is shared as 0.4% in the bank and
1.6% at the top, with each SRAM taken as 3 mW.

9. Sizes
========

9.1 Radix
---------

``RADIX_BITS`` is a package constant. The bank's cell count was taken at
its first synthesis with each radix, and the chunk period from the cycle
model, as listed below. The bank counts are logic cells with clock gates,
before scan replacement, from the flow's synthesis at 6 and from generic
synthesis scaled by the same ratio at 4 and 5, so those two are
estimates.

.. table:: Radix choice

   ============ ======= ================== ===========================
   RADIX_BITS   Passes  Bank cells         Chunk period, model
   ============ ======= ================== ===========================
   6            2       30,195             2,745 to 2,755
   5            3       about 21,000       above 3,000
   4            3       about 16,000       3,042 to 3,096
   ============ ======= ================== ===========================

A radix of 5 comes nearest the planned 21,000 cells, but three passes
cannot meet the 2,800-cycle chunk period, because each would have to
take 232 cycles, less than the 264 of a pass without contention. The
radix is therefore 6, and the bank is about 30,000 cells. The offset
table, the histogram and the scatter queue are each over their planned
size (7,410, 7,294 and 6,051 cells against 4,500, 3,000 and 4,000), and
the receive queues grew to 16 entries for the throughput of section 5.3.

9.2 Bank outline
----------------

At the first placement the bank holds 5,425 um2 of cells and SRAMs, so
the 54% utilization gives a die of 101.9 by 102.1 um, larger than the
planned 93 um square. The die width is chosen so that the mirrored
column's M5 pins fall on the top's M5 tracks. This outline, 101.928 by
102.060 um (10,403 um2), is fixed at RTL freeze.

9.3 Top
-------

The top's first synthesis in the flow gives 83,271 cells, against the
planned 36,000. The crossbar with its lane buffers is 43,622 cells, with 10,529
flops (lane buffers, queue and age state, lane outputs and port
registers), and the AXI4 master is 14,370, because it holds a whole
16-beat burst of each kind before it commits the burst's address. Its
shared store (section 2.6) holds the same 32 beats as the two stores it
replaced. A generic synthesis of the master alone (Yosys ``synth``,
RTL of commit 1a36423) gives 13,283 cells against 12,751 for the two
stores, and the flow's synthesis has not been run on it. Both are open items of the design.

With two columns of four banks, channels of 1.62 um between banks, a
spine of 55.32 um and edge bands of 7.56 um, the top's die is 261.576 by
430.380 um (112,577 um2). This outline is fixed at RTL freeze.

10. Throughput
==============

The chunk period was measured by the testbench on every workload, with
beats offered every cycle and an AXI4 slave that is always ready and
answers every burst at once (the bench runs of ``signoff run --only
lock,design,bench`` on the RTL of section 2.4). Each figure is the worst
period of the run. The figures are listed below against the cycle
model's with seed 1, where the model has the workload.

.. table:: Chunk period (cycles)

   =================================== ========== ============ ===============
   Workload                            Testbench  Cycle model  Limit
   =================================== ========== ============ ===============
   reference scene                     2,758      2,748        2,800
   uniform bins                        2,727      2,732        2,800
   mesh order                          2,749      2,793        2,800
   bin order, 8 pairs a bin            3,240      3,230        2,800
   bin runs, 4 to 64 pairs a bin       3,642                   2,800
   dense, 64 consecutive bins          2,728                   2,800
   mesh walk                           3,021                   2,800
   =================================== ========== ============ ===============

The bin runs take 4, 8, 16 and 64 pairs a bin and a mixed stream of those
lengths, from bin 37 on. The mesh walk is the workload of the interface
document, section 8, over four draws of eight chunks. Bin order, the bin
runs and the mesh walk miss the limit, and the cause is given in section
11.

The first chunk has no drain beside it, and later chunks now take as
long within the spread of their passes, because the drain keeps close
to two pairs a cycle and ends before the next chunk's first pass needs
its buffer (section 2.3). Before the drain path of section 2.6 the drain
lost about 80 cycles a chunk, and the reference scene read 2,849 cycles
and mesh order 2,830. Those stalls came from a burst store that could
take no beat while its full burst waited behind a burst of the other
kind, and from the empty bins ahead of a chunk's first run, which the
size list wrote at one beat a cycle before any run of the chunk.
A lane credit leaves the crossbar one cycle after its entry, because the
credit register sits at the spine's edge, far from the allocator (top
placement run 01). That costs about 19 cycles a chunk.

11. Coherent input
==================

11.1 Destination demand
-----------------------

A destination bank writes at most two pairs a cycle, one into each SRAM
of its write buffer, so a pass keeps pace with the reads only while the
sixteen pairs read in a cycle go to eight different banks. The offsets
give each run of equal digits consecutive positions, so a bank that reads
such a run sends all of it to one or two destination banks, and on
coherent input the banks send in step to the same one or two.

The last pass writes only for the drain, so its placement (section 2.4)
spreads every run over the banks whatever the input. That meets the
period on dense scenes, whose second digit takes one or two values, and
takes about 75 cycles off the second pass in bin order. The first pass
must keep positions in bank order for the second pass, so its demand is
set by the read order alone.

11.2 First pass
---------------

In bin order every bank holds the same digit sequence. A bank reading
upwards sends 64 pairs to destination bank 0, then 64 to bank 1, and so
on, and a bank reading downwards starts at bank 7. A bank holds at most
34 pairs that are read but not granted, so while the banks stay in step
the banks reading in one direction keep at most two destination banks
busy, and the first pass takes about 860 cycles. Bin runs of other
lengths and first bins line the banks up in the same way.

A rotated first pass, in which bank ``b`` reads from its split word
``64 * (-b mod 8)`` to its last word and then from word 0 to the split,
keeps all eight destination banks busy in bin order (model figures,
section 5). Its words from the split on need the counts of their digit
below the split, which a split register of ``DIGIT_COUNT`` entries
captures from the histogram during the fill and which also keeps the
first positions for the words below it. It was built and taken through
the bank's flow, where it did not fit the bank. The figures are listed
below against the one-end reads.

.. table:: Bank with the rotated first pass, flow of commit 7a7f803

   ============================== ================ ===================
   Figure                         One-end reads    Rotated first pass
   ============================== ================ ===================
   Cells at synthesis             29,841           37,064
   Offset table cells             7,410            13,592
   Cells and SRAMs in the core    54% at freeze    63.3%
   Scan flops                     4,233            5,021
   ============================== ================ ===================

The bank has four scan chains of at most 1,200 flops, 4,800 in all, so
its 5,021 flops could not be stitched, and its global placement ended at
a weighted congestion of 1.04. On the bench it gave 2,629 cycles in bin
order and 2,733 in bin runs. A fifth chain would change the bank's ports
and the block's scan ports.

On the mesh walk a bank sends for tens of cycles to the one destination
bank that the walk's column selects, and the eight banks stand at eight
unrelated points of the walk. Taken as eight random choices among eight
banks, they keep about 5.3 destination banks busy (8 * (1 - (7/8)^8)),
which gives a first pass near 390 cycles against 264 without contention.
This is an estimate, not a model figure, and the rotated first pass gave
the walk 3,005 cycles on the bench. Keeping more destination banks busy
needs more than one read stream a bank, each with its own running-offset
table of about 7,400 cells (section 9.1), which the fixed bank outline of
section 9.2 does not hold.
