.. ===========================================================================
.. design_review.rst : faults found in the plan and their cover
.. ===========================================================================

==========================================
Osuna-PBC compactor: design review record
==========================================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later by reading the plan against
the requirements. Every fault that could be shown with a failing case is
listed below with its severity, the fix taken into the specification and
the test or run that covers it. Bench runs are named as in the
testbench's run list (``+test=NAME``).

.. table:: Review findings

   ==== ======== ============================================================ ============================================================ ==========================================
   Id   Severity Failing case                                                 Fix                                                          Cover
   ==== ======== ============================================================ ============================================================ ==========================================
   R1   high     A full chunk followed by a 2-pair chunk: the third chunk's   A buffer is free for writes only after the drain of the      bench ``shapes`` (full, 2-pair, full),
                 fill or pass writes a buffer that the first chunk's drain    chunk that it holds has issued its last read, kept by the    bench ``axi`` (W stalled 200 cycles)
                 still reads. Also when W stalls the drain over ~48 cycles.   chunk sequencer. The first pass waits for its buffer.
   R2   high     Bin-order and mesh-order input aim every bank at one         Reference workload stated. Odd banks read downwards (case    bench ``workload``, ``uniform``, ``mesh``,
                 destination bank, so a pass takes 400 to 490 cycles.         C1), and the last pass spreads runs (case K1). Every         ``binorder``; cycle model figures
                                                                              workload's period is printed and held to 2,800.
   R3   high     A core reset alone in mid-burst leaves the interconnect      The master finishes accepted bursts with strobes clear and   bench ``core_reset`` with the AXI4
                 with owed beats, or drops AWVALID before AWREADY.            collects every response, and the core stays in reset until   protocol monitor
                                                                              then.
   R4   high     A core reset clears through-bus beats in flight.             The through stages have no reset and no content-based        bench ``through``, ``core_reset``,
                                                                              gating; the bus is opaque (case C3).                         ``lite_reset``
   R5   medium   Ports accept transfers as the reset begins, and the scan     Both resets are synchronized on D (assertion and release     bench ``reset_sweep``; scan shift
                 flop has no asynchronous reset.                              synchronous, case C4). Every ready and valid output is       simulation
                                                                              qualified by the synchronized reset. Synchronizer flops
                                                                              stay out of the chains.
   R6   medium   A lite write during a core reset is acted on or lost, both   A core-owned write takes effect and gets OKAY exactly when   bench ``core_reset``, ``reset_sweep``
                 answered OKAY.                                               the core is out of reset in the cycle it is acted on, else
                                                                              SLVERR with no effect.
   R7   medium   A base rewritten, or a lite reset, mid-drain moves the rest  Settings are copied at the chunk's first beat, and each      bench ``settings``, ``lite_reset``
                 of the chunk.                                                chunk in flight keeps its own copy (case C5).
   R8   high     With only lane-buffer heads competing a pass takes about     The allocator may grant any entry of an 8-entry lane buffer. cycle model sizing table; bench
                 375 cycles.                                                                                                               ``workload`` figure
   R9   high     The outer SRAM column's pins face the inner column's         A 6 um channel between the columns, the outer column         bank placement and global route; the
                 obstructed back, so 150 pins have no access.                 mirrored to face into it.                                    floorplan check script
   R10  medium   The bank's IR-drop run fed over every M6 strap hides the     Top M9 straps placed so crossings fall at the same local x   ``ir`` at both levels
                 drop along its straps.                                       in plain and mirrored banks; the bank is fed at exactly
                                                                              those points.
   C1   high     Bins 0 to 511 in order, eight pairs each: every source's     Odd banks read their words downwards with offsets that       bench ``binorder``, ``mesh``; cycle model
                 first 64 pairs go to bank 0, so pass 1 takes at least 416    count down, which stays stable. The 2,800-cycle limit is     (ascending against descending)
                 cycles and the chunk at least 2,820.                         applied to every workload.
   C2   high     After power-up the master's outstanding count is random, so  The master is cleared at once while both resets are          bench ``reset_sweep`` (both together);
                 it waits forever for responses; a short core reset may end   asserted, which is required at power-up. A core reset        gate-level runs from random starts
                 before the master has drained.                               alone is held until the master is clean.
   C3   high     The assumed valid bit of the through bus may be a tag bit in The bus is opaque: all 272 bits of each half are registered  bench ``through``
                 the owner's format, so stale data passes as valid.           every cycle, with no gate controlled by its contents.
   C4   medium   An asynchronously asserted synchronizer output reaches live  Each reset drives the D input of a plain two-flop            bench ``reset_sweep``; ``crossings``;
                 logic at any point in the cycle: the AXI4 master or          synchronizer whose first stage drives only its second, and   four-state reset entry (case K2)
                 ``fill_ready`` can fail mid-transfer.                        only its output is used (case K2).
   C5   high     The next chunk's first beat, during the drain, copies new    Each chunk in flight keeps its own copy (sort side and       bench ``settings``
                 bases over those of the chunk still draining.                drain side) until its last response.
   C6   medium   The output code was undefined, so a fetcher could decode the The code, nibble order, first value, pad nibble, duplicate   reference model tests; bench ``settings``
                 pad nibble as a gap of zero and draw a primitive twice.      and wrap rules and the size list are specified with a        and every workload's stream check
                                                                              worked example.
   ==== ======== ============================================================ ============================================================ ==========================================

2. Lesser points
================

The through-bus ports need buffers at the top, so a band of rows at least
4 um deep runs along the block's north and south edges. ``lite_clk`` is
defined in each mode's own constraints, because the open gate in shift
does not divide. The top's cell estimate is about 24,000 with the larger
lane buffers. A dense size list must close more than two empty bins a
cycle, so the coder emits whole size-list beats of empty bins while it
holds its input. ``clk_lite_en`` keeps toggling while the lite reset is
low.

3. State of the cover
=====================

Every bench run named above passes on the RTL in
``signoff run signoff/compactor.toml --only design,bench``. The cycle
model's figures are in its own record, and the bank's placement and the
floorplan check have run on the placed bank. On the routed bank
(run bank route 01), the crossings check (C4) passed and the ``ir``
check (R10), fed at the top's M7 crossings, read 0.56% against the
bank's 0.4% share, so R10 stays open.
Case C1 is only partly met: the mesh-order period is 2,780 cycles, within
the limit, but the bin-order period of 3,375 is above it and listed as an
open item.

4. Crossbar change
==================

4.1 Findings
------------

The crossbar was later changed from the requirements' 16x16 crossbar
with two ports per bank to 16 request lanes and 32 delivery ports that
grant by receive queue (specification, section 5.3). The change was
reviewed in the same way, against the requirements, the specification
and the RTL. Its faults are listed below, with the same columns as
section 1.

.. table:: Findings on the crossbar change

   ==== ======== ============================================================ ============================================================ ==========================================
   Id   Severity Failing case                                                 Fix                                                          Cover
   ==== ======== ============================================================ ============================================================ ==========================================
   X1   high     The reference scene takes 2,849 cycles a chunk on the RTL    None in the crossbar. The cycles were lost to the drain's    bench ``workload``, ``mesh``,
                 with the crossbar built, mesh order 2,830 and bin order      stalls, which the drain path now removes (specification,     ``binorder``
                 3,409, against 2,800. The change rests on the model's 2,740  section 2.6). Bin order stays open (case K1).
                 to 2,761, but the model has no drain stalls and runs 98
                 cycles under the testbench, more than its 39-cycle margin at
                 the worst seed.
   X2   medium   The specification gave the one-round bank-port figures       The specification, section 5.3, states the departure, the    model figures, section 3 (cycle model,
                 (2,908 to 2,951) as the reason and did not state the         three periods of the model figures, section 3, and why the   seeds 1 to 8)
                 departure. The same model run meets the period with the      conforming option was not taken. The two-round allocator's
                 requirements' crossbar given two allocator rounds and        timing is inferred there, not measured.
                 16-entry lane buffers (2,742 to 2,771), and the spread was
                 cited from the wrong section.
   X3   low      All 16 lanes send even words to one bank. A queue is open    Proposed, not applied: open a queue while its count is at    directed run ``one_queue``, full-use check
                 only while its count is at most ``RECEIVE_DEPTH - 2``, and   most ``RECEIVE_DEPTH`` (compares at 16, 15 and 14, a 5-bit   (fails now, 14 of 16)
                 the count runs two cycles ahead of the queue, so the count   count, the allocator's assertions moved up by two). On a
                 peaks at 15 and the queue at 14. Entries 14 and 15 of all 16 copy of the RTL every entry is used and every directed run
                 queues, 1,280 flops over the eight banks, never hold a pair. passes, and the cycle model with the same limit gives 2,733
                                                                              to 2,761 cycles over seeds 1 to 8. Open.
   ==== ======== ============================================================ ============================================================ ==========================================

4.2 Cases without a fault
-------------------------

The directed runs drive the crossbar and eight banks from the request
lanes, keep each lane's credits as the scatter queue does, and check
every SRAM write against the pair sent, the crossbar's receive counts
against the queues and the banks' final contents. They run outside CI
with ``python3 -m unittest discover -s tests -p 'test_crossbar_review.py'``
and need Verilator. The cases below were worked through and did not
fail.

.. table:: Crossbar cases checked without a fault

   ================================== ======================================== ============================================================================
   Case                               Run                                      Result
   ================================== ======================================== ============================================================================
   Four delivery lanes on one bank in ``four_lanes``: 512 pairs to bank 0,     13 cycles had all four lanes valid. No queue held more than 14 pairs, the
   one cycle                          each lane mixing even and odd words      crossbar's count equalled the queue and its arrivals two cycles later in
                                                                               every cycle, and every pair was written once, at its own word.
   Stable order when both planes      ``four_lanes``, all pairs in bin 5 with  Positions are assigned at the source, so the order of arrival cannot reorder
   bring equal bins to one bank in    IDs in word order                        a run. Every word held its own pair. The bench's workload runs check whole
   one cycle                                                                   sorted chunks.
   Starvation and deadlock under      ``one_queue`` (16 lanes on one queue);   The longest wait of a lane holding entries was 15 cycles, within the bound
   grant by receive queue             ``random`` (4,096 positions, seeds 1 to  of 16: a saturated queue opens at least every other cycle, and a port
                                      3)                                       reaches each lane of its plane within eight grants. No run locked up.
   Lane credits                       every directed run                       No lane held more than 8 credits, and the lane buffer's assertion against a
                                                                               write into a full buffer held.
   Scatter latency at the farthest    ``latency``: a lone pair from bank 0 to  5 edges from the request lane register to the SRAM write (stages 3 to 8).
   bank                               bank 7, then from bank 7 to bank 0       The scatter queue's assertion covers stages 0 to 3, so the total is 8.
   Drain latency                      the bench's 12 runs                      The bank's assertion of its 4-cycle return held in every run, which with the
                                                                               drain unit's command and input registers gives 6. The change does not touch
                                                                               this path.
   Pins on the bank's spine edge      count of the bank's ports                359 pins share the 96.06 um between the 3 um corner keep-outs, 0.268 um a
                                                                               pin. Alternating between layers they take 180 of 2,001 M4 tracks (0.048 um
                                                                               pitch) and 179 of 1,500 M6 tracks (0.064 um), before straps. The delivery
                                                                               lanes are 168 of them.
   Timing across the boundary         sign-off of top route 02                 No fault of the change shown. The worst setup path, -326.1 ps at SS, runs
                                                                               from ``bank_1/request_valid[0]`` to a clock-gate enable in lane 2's buffer
                                                                               whose RTL has only the write-slot gate on the top's side. That run carries
                                                                               the first tree, whose clock-gate enables lose their gate's subtree latency,
                                                                               an item already open.
   Wiring in the spine                count; top route 02                      The four banks of one column bring 1,044 lane wires to a spine 55.32 um
                                                                               wide, which has 1,536 M3, 1,152 M5 and 864 M7 tracks before straps. The top
                                                                               routed with no violation.
   ================================== ======================================== ============================================================================

Not checked here are the scatter path from a corner bank at extracted
timing on a repaired tree, and the timing of a two-round allocator,
which was never synthesized.

5. Scan port budget of the north banks
======================================

The plan gives the scan ports the south edge and states their budget
only for the shift mode (3.0 ns at 10 ns). In the func mode the locked
port limits give every other port, the scan outputs included, 400 ps
outside the top, and the bank's own SDC keeps 600 ps outside the bank
for its scan outputs. A bank chain that runs from the south edge through
a bank in the north half and straight back to its port then has about
160 ps for the 400 um from ``bank_0`` to the south edge: the bank's
output arrives 471 ps (early tap) plus 538 ps (clock-to-output) after
the edge.

.. table:: Scan port budget

   ==== ======== ============================================================ ============================================================ ==========================================
   Id   Severity Failing case                                                 Fix                                                          Cover
   ==== ======== ============================================================ ============================================================ ==========================================
   P1   medium   Tree 17: ``scan_out[3]`` from ``bank_0``'s last chain        Before global routing, each bank chain of a bank more than   run top route 03 (``scan_out[3]``
                 misses setup by 116.9 ps before repair and 49.1 ps after     150 um from the south edge ends on the last flop of one of   +458.2 ps at global-route parasitics);
                 it; a buffer at the bank pin gains 2 ps.                     the top's own core chains, near the ports, which the own     scan shift simulation of the routed top
                                                                              chain gives up (flow/scripts/scan_tails.tcl). No budget or
                                                                              limit changes.
   ==== ======== ============================================================ ============================================================ ==========================================

The project's scan shift simulation passes on the netlist of run top
route 03's global route with the bank views' netlist (52 chains, 53,554
flops; the new chain ends at 1,059 and 1,060 flops, the shortened own
chains at 1,027 and 1,028). The routed top's sign-off has not run yet.

6. Coherent input and reset synchronizers
=========================================

The read order of the passes and the reset synchronizers were reviewed
again against workloads of spatially coherent input and a first stage
that is still resolving at the next edge. The findings are listed below.

.. table:: Findings on coherent input and the reset synchronizers

   ==== ======== ============================================================ ============================================================ ==========================================
   Id   Severity Failing case                                                 Fix                                                          Cover
   ==== ======== ============================================================ ============================================================ ==========================================
   K1   high     Banks read from one end of their buffers, so on coherent     The last pass spreads each run over the banks                bench ``binorder`` with ``bin_runs``,
                 input they send in step to one or two destination banks:     (specification, section 2.4): dense scenes 2,728. A          ``uniform`` with ``dense``, ``mesh``
                 up to 3,658 cycles a chunk in bin runs of 4 to 64 pairs a    rotated first pass met bin order (2,629) but did not fit     with ``walk``
                 bin from bin 37 (3,455 with 8), 2,921 on dense scenes and    the bank: 5,021 scan flops against four chains of 1,200
                 2,825 to 3,056 on a mesh walk, against 2,800.                and 63.3% of the core (specification, section 11.2). Bin
                                                                              runs (3,642) and the mesh walk (3,021) stay open.
   K2   medium   The first stage of each reset synchronizer fed four          The first stage drives only the second. The core and lite    ``make four-state`` (reset entry with a
                 registers through their own logic. A first stage still       resets are third registers, and the fill port's ready, the   resolving first stage)
                 resolving at the next edge can leave ``fill_ready`` high or  master's copy and ``both_reset`` take the second stage's
                 the master's clear low for one cycle after the core enters   output (specification, section 6). Every reset edge of the
                 reset.                                                       interface, section 7, is one edge later.
   ==== ======== ============================================================ ============================================================ ==========================================
