# Osuna-PBC sorted-bin parameter compactor

The compactor is the sorted-bin parameter compactor of a tile-based mobile
GPU. It takes pairs of a 12-bit bin and a 20-bit primitive ID from the
binning unit, two a cycle, sorts each chunk of up to 4,096 pairs stably by
bin in two radix-64 passes, and writes every bin's primitive IDs as a
nibble-coded stream with a size list through a 128-bit AXI4 master. It is
built in ASAP7 at 1.0 GHz as eight hardened bank partitions (four 256x32
SRAMs each) around a crossbar spine.

![Bank partition at detailed placement, cells coloured by unit, SRAMs dark](runs/bank_place.png)

The picture is the bank partition at detailed placement (run bank place
02): the four SRAMs in two mirrored columns with their channel on the
west, the offset table (red), histogram (green), scatter queue (yellow)
and receive queues (blue, orange) towards the spine on the east.

The documents are in doc/: the specification (design, floorplan,
clocking, sizes), the interface (ports, registers, output format,
resets), the integration notes and the design review record. The run
records are in runs/.

## Status

The design is at the trial-netlist stage and is not signed off. The RTL
of both levels is complete and every testbench run passes. The bank is
placed at 1.0 GHz, and so is the top (-3.3 ps), but the top's spine is
congested (runs/compactor_place.png) and the top is far over its planned
size. Nothing has been routed, so no layout, power,
drop, DRC or LVS check has run.

The targets against the measured results are listed below. Bench and
mutant figures come from `signoff run signoff/compactor.toml` on the RTL
of commit 91fbedd (unchanged since), the top's placement from run top
place 02 on the same RTL, and the bank's from run bank place 02 (RTL of
commit 48f3ee1, the bank's RTL unchanged since).

| Target | Required | Measured | Source |
|---|---|---|---|
| Testbench runs | all pass | 12 of 12 pass | bench |
| Mutants | 85% of 30, 70% of 20 in control | passed; survivors listed below | mutants |
| Chunk period, reference scene | at most 2,800 cycles | 2,849 (open) | bench `workload` |
| Chunk period, uniform bins | at most 2,800 cycles | 2,796 | bench `uniform` |
| Chunk period, mesh order | at most 2,800 cycles | 2,830 (open) | bench `mesh` |
| Chunk period, bin order | at most 2,800 cycles | 3,409 (open) | bench `binorder` |
| Bank setup slack at placement, SS | no worse than -50 ps | -0.9 ps | bank place 02 |
| Top setup slack at placement, SS | no worse than -50 ps | -3.3 ps | top place 02 |
| Bank utilization | 54% | 54% | bank place 02 |
| Bank cells | about 21,000 | 30,195 at synthesis | bank place 02 |
| Top cells | at most 54,000 synthesized | 83,271 (open) | top place 01 |
| SLVT share of the bank | at most 35% | 3.2% (run 01) | bank place 01 |
| Scan chains | at most 1,200 flops | 4 of 1,053 in the bank | bank place 01 |
| Scatter latency | at most 8 cycles | 8 by construction, asserted | RTL assertions |
| Drain latency | at most 6 cycles | 6, asserted | RTL assertions |

The mutants that survive are a bank's write-count reset value, a
receive-count threshold bit of the allocator, the AXI4 ready while both
resets are asserted, one entry term of a lane buffer's request, a
receive queue's store condition and a scatter queue's availability bit.
Each still needs a directed test.

The bench's random draws differ between builds, so the chunk-period
figures move by a few tens of cycles: the reference scene has read 2,849
to 2,877 cycles on the same RTL.

Open items with their figures are listed in signoff/pending. Still to
come: the top's congestion and size, clock trees, routing, GDS, the full sign-off
run of both levels, flat timing, the scan shift simulation, the
four-state simulation and coverage.

## Using it

The tools needed are the installed `signoff` command (the project's
sign-off; only its SIGNOFF PASS signs off), Verilator, Yosys with
read_slang, OpenROAD with OpenROAD-flow-scripts and the ASAP7 platform at
`$FLOW_HOME`, KLayout and Python 3.

The test command, which continuous integration runs, is:

    make test

It runs the model tests, the testbench of both levels through
`signoff run --only lock,design,bench` (with mutants at the top, whose
draw covers the bank's modules too), the bank's flow through detailed
placement with its stop checks, the floorplan check and its tests on
damaged databases, and `signoff run --early` on the placed bank and the
synthesized top.

The stages have their own targets: `bank-synth`, `bank-floorplan`,
`bank-place`, `bank-check`, `compactor-views`, `compactor-synth`,
`compactor-floorplan`, `compactor-place`. `make runs/bank_place.png` and
`make runs/compactor_place.png` draw the placement pictures from the
placed databases.
