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
                 destination bank, so a pass takes 400 to 490 cycles.         C1). Every workload's period is printed and held to 2,800.   ``binorder``; cycle model figures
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
   C4   medium   An asynchronously asserted synchronizer output reaches live  Each reset drives the D input of a plain two-flop            bench ``reset_sweep``; ``crossings``
                 logic at any point in the cycle: the AXI4 master or          synchronizer, and only its output is used.
                 ``fill_ready`` can fail mid-transfer.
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
