.. ===========================================================================
.. interface.rst : ports, registers and output format of the compactor
.. ===========================================================================

=====================================
Osuna-PBC compactor: interface
=====================================

1. Ports
========

The compactor has one core clock, one divided register clock and four
interfaces. Every output is driven from a register, directly or through
buffers, except the outputs below, each of which is a register output
through an AND gate with a reset:

* ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready``, gated by the
  inverse of the both-resets clear register (section 7.3),
* ``lite_awready``, ``lite_wready``, ``lite_bvalid``, ``lite_arready``,
  ``lite_rvalid`` and ``lite_irq``, gated by the lite domain's reset
  (section 7.2).

Both inputs of such a gate can change at the edge at which its reset
asserts, so an output whose register rises at that edge, ``lite_irq``
included, can pulse briefly there. Every output must be sampled at the
edges of the clock that the port table gives it. The ports are listed
below.

.. table:: Top-level ports

   ======================= ===== ======= ===========================================================
   Port                    Dir   Clock   Function
   ======================= ===== ======= ===========================================================
   ``clk``                 in            core clock, 1.0 GHz
   ``clk_lite_en``         in    clk     high in every second ``clk`` cycle, makes ``lite_clk``
   ``rst_n``               in            core reset, active low, asynchronous at the pin
   ``rst_lite_n``          in            register-clock reset, active low, asynchronous at the pin
   ``fill_valid``          in    clk     fill beat valid
   ``fill_ready``          out   clk     fill beat accepted when both are high at an edge
   ``fill_data[63:0]``     in    clk     pair 0 in [31:0], pair 1 in [63:32]
   ``fill_keep[1:0]``      in    clk     bit i set: pair i is part of the chunk
   ``fill_last``           in    clk     this beat closes the chunk
   ``through_in[543:0]``   in    clk     shader-cluster L2 return bus, entry at the north edge
   ``through_out[543:0]``  out   clk     the same bus four cycles later, at the south edge
   ``axi_awvalid``         out   clk     AXI4 write address valid
   ``axi_awready``         in    clk     AXI4 write address ready
   ``axi_awaddr[31:0]``    out   clk     burst byte address, a multiple of 16
   ``axi_awlen[7:0]``      out   clk     beats in the burst minus one, 0 to 15
   ``axi_wvalid``          out   clk     AXI4 write data valid
   ``axi_wready``          in    clk     AXI4 write data ready
   ``axi_wdata[127:0]``    out   clk     write data, byte j in [8j+7:8j]
   ``axi_wstrb[15:0]``     out   clk     byte strobes
   ``axi_wlast``           out   clk     last beat of a burst
   ``axi_bvalid``          in    clk     write response valid
   ``axi_bready``          out   clk     write response ready
   ``axi_bresp[1:0]``      in    clk     write response
   ``lite_awvalid``        in    lite    AXI4-Lite write address valid
   ``lite_awready``        out   lite
   ``lite_awaddr[7:0]``    in    lite    byte address, bits [1:0] ignored
   ``lite_wvalid``         in    lite
   ``lite_wready``         out   lite
   ``lite_wdata[31:0]``    in    lite
   ``lite_wstrb[3:0]``     in    lite    byte strobes, honoured on every writable field
   ``lite_bvalid``         out   lite
   ``lite_bready``         in    lite
   ``lite_bresp[1:0]``     out   lite    OKAY (0) or SLVERR (2)
   ``lite_arvalid``        in    lite
   ``lite_arready``        out   lite
   ``lite_araddr[7:0]``    in    lite
   ``lite_rvalid``         out   lite
   ``lite_rready``         in    lite
   ``lite_rdata[31:0]``    out   lite
   ``lite_rresp[1:0]``     out   lite    OKAY (0) or SLVERR (2)
   ``lite_irq``            out   lite    interrupt, active high, level
   ``scan_en``             in    clk     scan shift enable, low in functional mode
   ``scan_in[51:0]``       in    clk     scan chain inputs
   ``scan_out[51:0]``      out   clk     scan chain outputs
   ======================= ===== ======= ===========================================================

A pair is a 32-bit word with the bin in bits [31:20] and the primitive ID in
bits [19:0].

The AXI4 master issues every burst with AWSIZE 4 (16 bytes), AWBURST INCR
and one ID. These signals are constant and have no port, so the integration
ties them at the interconnect. The master has no read channels.

2. Clocks
=========

``clk`` is the core clock. ``lite_clk`` is made inside the block by a clock
gate on ``clk`` whose enable is ``clk_lite_en``. The clock controller drives
``clk_lite_en`` high in every second ``clk`` cycle, so ``lite_clk`` runs at
500 MHz with its rising edges on every second rising edge of ``clk``. The
``lite_`` ports are sampled and driven on the rising edges of ``lite_clk``.
They must meet the budget of section 9 against those edges, and
``clk_lite_en`` must keep toggling while ``rst_lite_n`` is low.

Both clocks run in scan shift, with ``scan_en`` high and the lite clock
gate held open.

3. Fill link
============

3.1 Transfers
-------------

A beat is accepted at a rising edge of ``clk`` at which ``fill_valid`` and
``fill_ready`` are both high. ``fill_ready`` may depend on nothing the
sender drives. The sender must hold a beat, unchanged, until it is
accepted. The kept pairs of a beat enter the chunk in the order pair 0,
pair 1, and their position in the chunk is the count of pairs accepted
before them.

``fill_ready`` is a register output, and every input of the link is
registered at the port before any logic. A beat accepted at edge ``t``
enters the chunk at edge ``t + 1``, so everything that a beat causes
(the copy of the bases, ``CHUNK_STARTED``, ``STATUS.FILLING`` and the
close of the chunk) takes effect one cycle after its acceptance. No
accepted beat waits longer than that.

3.2 Chunks
----------

A chunk holds 1 to 4,096 pairs. It closes at the accepted beat with
``fill_last`` high, or at the beat that brings it to 4,096 pairs. When a
beat with two kept pairs arrives at a chunk that holds 4,095, pair 0
closes the chunk and pair 1 becomes the first pair of the next chunk. A
``fill_last`` on such a beat closes the next chunk too, which then holds
one pair.

A beat with no kept pair is accepted and changes nothing, except that its
``fill_last`` closes a chunk that holds at least one pair. A ``fill_last``
with no pair held is ignored.

``fill_ready`` is low while ``CONTROL.ENABLE`` is clear, and between the
close of a chunk and the start of its drain, which is at the edge after
the end of its last sorting pass or, if later, after the completion of
the chunk before it (section 5.6). Only one chunk drains at a time, and
the next chunk's fill starts with this chunk's drain and overlaps it.
When a pair was carried past a close at 4,096 pairs into a chunk that is
still open, ``fill_ready`` rises one edge after the drain starts,
because the carried pair takes the first cycle.

``fill_ready`` is also low in the cycle after the acceptance of a beat
that may close the chunk, which is a beat with ``fill_last`` high or a
beat accepted when the chunk, counting the beat accepted before it,
holds at least 4,094 pairs. When such a beat does not close the chunk,
the link loses that one cycle. Otherwise the link takes one beat in
every cycle.

3.3 Order within a chunk
------------------------

The compactor sorts each chunk stably by bin. Pairs of one bin leave in
the order in which they were accepted. Primitive IDs are taken modulo
2^20, so any order of IDs is coded exactly (section 5), except that a
pair whose ID equals the ID of the pair before it in the same bin is
dropped and counted in ``DUPLICATE_COUNT``.

4. Through bus
==============

``through_out`` at the rising edge ``t + 4`` equals ``through_in`` sampled
at edge ``t``. Bits [271:0] pass down the left column of banks and bits
[543:272] down the right. The bus is opaque: every bit is registered in
every cycle, no bit's value changes the handling of another, and neither
reset affects it. Its contents in the first four cycles after power-up are
unknown, so the owner holds its valid signals low for those cycles.

5. Output format
================

5.1 Streams
-----------

Every chunk writes one byte stream and one size list through the AXI4
master. The stream holds the runs of bins 0 to 4,095 in bin order, with
no gap between them. Each run starts on a byte boundary, and an empty bin
has no bytes.

A run of ``n`` pairs with IDs ``id_0`` to ``id_{n-1}`` is coded as ``n``
values:

.. table:: Coded values

   =============== ============================================ ================
   Value           Definition                                   Range
   =============== ============================================ ================
   ``c_0``         ``id_0 + 1``                                 1 to 2^20
   ``c_k``, k > 0  ``(id_k - id_{k-1})`` modulo 2^20            1 to 2^20 - 1
   =============== ============================================ ================

Each value is written as one to seven nibbles, low-order first. A nibble
holds three value bits in bits [2:0] and a continuation flag in bit 3, set
on every nibble of the value but the last. The value is written in the
fewest nibbles that hold it, so the last nibble of a value is never zero.

Nibbles fill bytes low nibble first, so the first nibble of a run is in
bits [3:0] of its first byte. A run with an odd number of nibbles ends
with the pad nibble 0x0 in bits [7:4] of its last byte. No value codes
as a single 0x0 nibble, so a decoder that reads a whole byte finds the
pad and stops. The run's byte count is the number of its nibbles, padded
to even, divided by two.

A decoder rebuilds the IDs as ``id_0 = c_0 - 1`` and
``id_k = (id_{k-1} + c_k)`` modulo 2^20.

5.2 Size list
-------------

The size list has one 16-bit entry for each of the 4,096 bins, in bin
order, holding the bin's byte count (0 for an empty bin). Entry ``b`` is
at byte offset ``2b`` of the list, low byte first. The list is 8,192 bytes
for every chunk, whatever its pair count.

5.3 Example
-----------

A chunk holds the pairs (bin 3, ID 5), (bin 4, ID 5), (bin 3, ID 9) and
(bin 3, ID 109), in that order. Bin 3 then has IDs 5, 9 and 109, coded as
``c`` = 6, 4 and 100. 6 and 4 are the nibbles 0x6 and 0x4, and 100
(binary 1 100 100) is 0xC, 0xC, 0x1. The five nibbles and a pad give the
bytes 0x46, 0xCC, 0x01, so bin 3 has 3 bytes. Bin 4 has ID 5, coded as
0x6 and a pad, one byte 0x06. The stream is 0x46, 0xCC, 0x01, 0x06 (4
bytes), and the size list has 3 in entry 3, 1 in entry 4 and 0 in every
other entry.

5.4 Addresses and bursts
------------------------

Byte ``k`` of a chunk's stream is written at ``stream_base + k`` and byte
``k`` of its size list at ``size_base + k``, where the two bases are the
values of ``STREAM_BASE`` and ``SIZE_BASE`` copied when the chunk's first
beat was accepted. Both bases are multiples of 256.

Every burst starts at a multiple of 256 bytes and has 16 beats, except the
last burst of a stream, which has as many beats as the stream has left.
Bursts therefore never cross a 4 KB boundary. Every beat of the size list
has all strobes set. A stream beat has the strobes of the stream's bytes
set and the others clear, so only its last beat can be partial. Bytes
with a clear strobe are driven as zero.

Stream and size-list bursts may interleave in any order, and the master
may have up to four bursts whose response has not arrived. The size-list
bursts of a chunk start with the burst that holds its first bin and wrap
round to the burst before it, so they need not be in address order. W beats follow
the order of the addresses, and WVALID may rise before AWVALID. Every
burst uses one ID, so responses arrive in address order, and the master
matches them by count.

5.5 Errors
----------

A response of SLVERR (2) or DECERR (3) is counted in ``AXI_ERROR_COUNT``
and sets ``IRQ_STATUS.AXI_ERROR``. The burst is not repeated, and the
chunk completes as usual. EXOKAY (1) is taken as OKAY.

5.6 Completion
--------------

A chunk completes at the ``clk`` edge after the one that accepts the
response of its last burst. At that edge ``CHUNK_COUNT`` increments,
``LAST_STREAM_BYTES`` and ``LAST_PAIR_COUNT`` take the chunk's figures
and ``IRQ_STATUS.CHUNK_DONE`` is set. Chunks complete in the order of
their fill.

6. Registers
============

6.1 Access
----------

The registers are read and written through the AXI4-Lite port. The slave
takes a write's address and data on their own handshakes, in either order
or at one edge, and accepts the write at the edge at which it has taken
both. A read returns the value that the register holds in the ``clk``
cycle that ends at the ``lite_clk`` edge that accepts it.
``lite_rvalid`` rises in the first ``lite_clk`` cycle after a read is
accepted, and ``lite_bvalid`` in the second after a write is accepted. A
read or write of an offset not in the table, and a write of a read-only
register, gets SLVERR and changes nothing.

Each register is owned by one clock domain. Core-owned registers are
reset by ``rst_n`` and lite-owned ones by ``rst_lite_n``. The registers are
listed below.

.. table:: Register map

   ====== ======================= ====== ===== ===========================================
   Offset Name                    Access Owner Fields
   ====== ======================= ====== ===== ===========================================
   0x00   ``CONTROL``             RW     core  [0] ENABLE, reset 0
   0x04   ``STATUS``              RO     core  [0] FILLING, [1] SORTING, [2] DRAINING, [3] CORE_RESET
   0x08   ``IRQ_STATUS``          RW1C   core  [0] CHUNK_DONE, [1] AXI_ERROR, [2] DUPLICATE, [3] CHUNK_STARTED
   0x0C   ``IRQ_ENABLE``          RW     lite  [3:0], one bit for each IRQ_STATUS bit, reset 0
   0x10   ``STREAM_BASE``         RW     lite  [31:8], bits [7:0] read 0, reset 0
   0x14   ``SIZE_BASE``           RW     lite  [31:8], bits [7:0] read 0, reset 0
   0x18   ``CHUNK_COUNT``         RO     core  chunks completed, wraps
   0x1C   ``LAST_STREAM_BYTES``   RO     core  stream bytes of the last completed chunk
   0x20   ``LAST_PAIR_COUNT``     RO     core  pairs accepted into the last completed chunk
   0x24   ``AXI_ERROR_COUNT``     RO     core  SLVERR and DECERR responses, wraps
   0x28   ``DUPLICATE_COUNT``     RO     core  pairs dropped as duplicates, wraps
   ====== ======================= ====== ===== ===========================================

Unused bits read 0. Every counter is 32 bits wide.

6.2 Register fields
-------------------

``CONTROL.ENABLE`` lets the fill link accept beats. Clearing it stops the
fill at the next beat, and the chunk in progress waits.

``STATUS.FILLING`` is set from a chunk's first beat to its close,
``SORTING`` from the close to the end of its last pass, and ``DRAINING``
from then to the chunk's completion. ``CORE_RESET`` is set while the core
is in reset (section 7).

``IRQ_STATUS.CHUNK_STARTED`` is set one cycle after a chunk's first beat
is accepted, at which point the chunk has copied the bases, so software
may write the next chunk's bases. ``DUPLICATE`` is set when a chunk that
dropped pairs completes, in the cycle that sets ``CHUNK_DONE``, and
``DUPLICATE_COUNT`` grows by the chunk's dropped pairs in that cycle.
Writing a 1 to a bit clears it. A clear and a new event in the same cycle leave
the bit set.

``lite_irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set.
It follows a change of either register within three ``lite_clk`` cycles.

6.3 Lite and core on one setting
--------------------------------

A chunk copies ``STREAM_BASE`` and ``SIZE_BASE`` at the edge after the
one that accepts its first beat (section 3.1), and uses that copy until
it completes, while the next chunk fills with its own copy. A write
accepted (section 6.1) at or before the edge that accepts the chunk's
first beat is taken by the chunk, and a later one by the next chunk. A
chunk whose first beat is accepted at or after the first ``lite_clk``
edge after the lite domain enters reset (section 7.2) takes the reset
bases, or those of a later write by the rule above.

A write to ``CONTROL`` or ``IRQ_STATUS`` that meets a core event in the
same cycle (a chunk start against ENABLE, an event against its clear) is
ordered as in section 6.2: the event's bit stays set, and ENABLE takes
effect for the next beat.

7. Resets
=========

7.1 Core reset
--------------

``rst_n`` is sampled by a two-stage synchronizer on ``clk`` followed by
the core reset register, which delay both assertion and release by three
edges. The core is in reset from the third edge that samples ``rst_n`` low
until the third edge that samples it high, extended as in section 7.3 for
the AXI4 master. ``fill_ready`` is low after that third edge, so a beat accepted at it is the last and
is dropped with its chunk. ``STATUS.CORE_RESET`` is set from that edge,
and the other core registers hold their reset values from the edge after
it. The chunk being filled, sorted or drained is dropped, and its bursts
not yet started are never issued.

``rst_n`` must be low for at least 4 ``clk`` cycles.

7.2 Lite reset
--------------

``rst_lite_n`` is sampled by a two-stage synchronizer on ``lite_clk``
followed by the lite reset register. The lite domain is in reset from the
third ``lite_clk`` edge that samples it low until the third edge that
samples it high. In reset,
``lite_awready``, ``lite_wready`` and ``lite_arready`` are low,
``lite_bvalid``, ``lite_rvalid`` and ``lite_irq`` are low, and a transfer
that was accepted but not answered gets no answer. The lite-owned
registers hold their reset values from the first ``lite_clk`` edge after
the one at which the domain enters reset. The core goes on,
``CONTROL.ENABLE`` keeps its value because it is core-owned, and every
chunk keeps the bases that it has copied (section 6.3). Chunks that
start after the reset take bases of 0, so they write their streams and
size lists from address 0, one over the other, and ``IRQ_ENABLE`` is 0,
so no event reaches ``lite_irq``. Software therefore clears
``CONTROL.ENABLE`` before a lite reset alone, and writes the bases and
``IRQ_ENABLE`` again after it.

``rst_lite_n`` must be low for at least 4 ``lite_clk`` cycles (8 ``clk``
cycles).

7.3 AXI4 master and the core reset
----------------------------------

A core reset alone lets the master finish first. A burst or beat that the
master presents at the edge at which the core enters reset was formed
before it and can carry data. From the next edge on, the master issues
no new burst, but it keeps ``axi_awvalid`` high until a pending address
is accepted, sends the remaining beats of every burst that it has issued
with all strobes clear, and collects every outstanding response. The
core stays in reset, with ``STATUS.CORE_RESET`` set, until the master
holds nothing. It leaves reset at the later of the third edge that
samples ``rst_n`` high and the second edge after the one that accepts
the last outstanding response. The wait is set by the slave alone: at
most 64 W beats and 4 responses, each as slow as the slave makes it.

When both resets are low together, the master is cleared at once,
whatever it holds, and ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready``
are low in every cycle in which both domains are in reset. The clear is
a register fed from the next values of both resets, so it can begin one
cycle before the lite reset falls, and it ends one ``clk`` cycle after
the lite reset rises. Both resets must be
asserted together at power-up,
for at least 8 ``clk`` cycles with ``clk`` and ``clk_lite_en`` running.
Asserting both together at another time abandons the bursts in flight.
The interconnect must drop every burst in flight while both resets are
low, and must send no response for them after the resets are released,
because the master would count such a response against its empty count
of outstanding bursts.

7.4 Core-owned writes and the core reset
----------------------------------------

A write to ``CONTROL`` or ``IRQ_STATUS`` is accepted at a ``lite_clk``
edge ``t`` and acted on by the core at the next ``clk`` edge, ``t + 1``.
It takes effect, and is answered OKAY, exactly when the core is out of
reset in the ``clk`` cycle that ends at ``t + 1``. Otherwise it has no
effect and is answered SLVERR. Reads of core-owned registers are
answered OKAY in reset too, with the values that they hold (sections 6.1
and 7.1).

7.5 Through bus
---------------

Neither reset affects the through bus (section 4).

8. Throughput and latency
=========================

A full chunk of 4,096 pairs takes at most 2,800 ``clk`` cycles from the
edge that accepts its first beat to the edge that accepts the next
chunk's first beat, when beats are offered in every cycle and the AXI4
slave takes a beat in every cycle and answers each burst within 60 cycles
of its last beat. This holds on the reference scene (random primitives of
1 to 12 tiles on the 64 by 64 tile grid, increasing IDs), on uniform
bins, in mesh order (primitives of one to four tiles on a raster walk)
and on dense scenes, in which every pair falls in one of 64 consecutive
bins. With responses 70 cycles after each burst's last beat, dense scenes
take up to 2,860 cycles, because the next chunk's drain waits for the
previous chunk's last response (section 5.6).

It does not hold for spatially coherent input whose bins run in order or
drift across the grid in short runs. Bin order with 4 to 64 pairs a bin
takes up to 3,642 cycles a chunk (3,240 with 8 pairs a bin), and a mesh
walk up to 3,021. In the mesh walk a primitive has ``t`` tiles, ``t``
uniform in 1 to 12, a width uniform in 1 to ``min(t, 4)`` and a height of
``ceil(t / width)``, and its tiles are the first ``t`` of that rectangle
in raster order, centred on a tile (x, y) and kept inside the grid. After
each primitive x and y each move by a uniform step of -2 to +2, and after
every 200th primitive they jump to a random tile. The cause is given in
the specification, section 11.

For any input, each sorting pass ends within 4,112 cycles of its first
read, because a lane of the crossbar that holds entries sends one within
16 cycles (design review, section 4.2) and a bank's 512 pairs leave on
its two lanes. A chunk's last pass therefore ends within about 8,300
cycles of its first pass's first read. That read comes about 30 cycles
after the chunk's close, or once the previous chunk's drain has issued
its last read if that is later (section 3.2). This bound is derived, not
measured.

9. Port budgets
===============

Input and output delays are given from the mean clock arrival at the
block's registers, against the rising edge of the port's clock. The
budgets are listed below.

.. table:: Port budgets

   =============== ========= ======================== =====================
   Prefix          Clock     Input and output delay   Driver and load
   =============== ========= ======================== =====================
   ``fill_``       clk       400 ps                   BUFx2, 10 fF
   ``through_``    clk       450 ps                   BUFx2, 10 fF
   ``axi_``        clk       550 ps                   BUFx2, 10 fF
   ``lite_``       lite_clk  1,000 ps                 BUFx2, 10 fF
   ``clk_lite_en`` clk       400 ps                   BUFx2, 10 fF
   ``scan_``       clk       3.0 ns at 10 ns, shift   BUFx2, 10 fF
   =============== ========= ======================== =====================
