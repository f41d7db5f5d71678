# Osuna-PBC sorted-bin parameter compactor

The compactor is the sorted-bin parameter compactor of a tile-based mobile
GPU. It takes pairs of a 12-bit bin and a 20-bit primitive ID from the
binning unit, two a cycle, sorts each chunk of up to 4,096 pairs stably by
bin in two radix-64 passes, and writes every bin's primitive IDs as a
nibble-coded stream with a size list through a 128-bit AXI4 master. It is
built in ASAP7 at 1.0 GHz as eight hardened bank partitions (four 256x32
SRAMs each) around a crossbar spine.

![Bank partition after routing: SRAMs in two columns on the west, M6 supply straps, through-bus pins north and south](runs/bank_route.png)

The picture is the routed bank partition (run bank route 01): the four
SRAMs in two mirrored columns with their channel on the west, the logic
towards the spine on the east, the M6 supply straps across it and the
through-bus pins on the north and south edges.

![Top level after routing: eight banks in two columns beside the routed spine](runs/compactor_route.png)

The second picture is the routed top (run top route 02): the eight banks
in two columns under the M8 and M9 supply mesh, and the spine between
them, routed on M2 to M7 with no violation left.

The documents are in doc/: the specification (design, floorplan,
clocking, sizes), the interface (ports, registers, output format,
resets), the integration notes, the through-bus pin table and the design review record. The run
records are in runs/.

## Status

The design is not signed off. The RTL is frozen at commit 91fbedd, and
every later RTL change needs a reason from a report, a review or a
failing test. The outline at freeze is 101.928 by 102.060 um for the
bank (10,403 um2, from 54% utilization at its first placement) and
261.576 by 430.380 um for the top (112,577 um2); both stand as
die-area goals in signoff/.

The bank has been taken to GDS and through `signoff run
signoff/bank.toml` in full, in both modes (run bank route 01): 24 checks
passed, among them DRC, LVS, routing, equivalence, crossings, clocks,
bench, coverage and mutants, and 4 failed, all listed, so the verdict is
SIGNOFF OPEN. Setup misses by 57.4 ps at SS after extraction, 30 pins
exceed the slew limit and the static drop is 0.56% against the bank's
0.4% share. The fourth, the gate-level bench, stopped on a design
assertion in the first cycle from a random start; the testbench now holds
the design's assertions off until the power-up reset has acted, and
`signoff run signoff/bank.toml --only gatesim` passes on both netlists
(commit 185d332). A timing ECO on the routed bank, repairing with
margins that cover the difference between global-route estimates and
extraction, reached +50.9 ps on the estimates, but rerouting its 3,873
changed nets amounted to a full detailed route and was stopped (run bank
ECO 02).

The top has been placed, given its first clock tree (tree 01, without
timing repair), routed with no violation left after 5 h 51 min of
detailed routing, and taken to GDS (run top route 02). `signoff run
signoff/compactor.toml` ran on it in full, in both modes, with
`--record` (runs/signoff.csv): 20 checks passed, among them DRC, LVS,
routing, equivalence, bench, coverage, mutants, gatesim, crossings,
power and the SDC checks, and the verdict is SIGNOFF FAIL. The failures
are listed in signoff/pending with their figures: setup -326.1 ps at SS
and hold -257.9 ps at SS (-147.8 ps at FF) on the unrepaired tree, 4,669
pins over the slew limit, a static drop of 80.4% in the edge-band rows,
port skew of 82.5 ps, a difference from the RTL on axi_awlen[7:6] and
878 registers of the nibble packer over random cycles (not yet traced),
unlisted constant outputs and unread inputs, and the die-area goal,
whose bound of 112,577 um2 lay 0.08 um2 under the outline's own area and
now reads 112,577.1. The scan shift simulation passes on the top's final
netlist (52 chains, 53,018 flops) and the layout targets pass (SLVT
1.5%, channels 1.62 um, layers).
The tree has since
been rebuilt at placement (runs top tree 02 to 04): the banks and the
lite clock gate leave the clock net before the tree and join it after at
early taps, which brought the banks' registers within 61 ps of the
core's and the lite registers within 57 ps, and cut the failing hold
endpoints from 14,760 to about 3,300. Setup repair on that tree still
stalls at -118.4 ps on clock-gate enables fed from the fill port and the
core reset synchronizer. The detailed route also showed that one tie
cell drives 1,352 inputs across the spine, because the project's
floorplan script leaves out the flow's tie-fanout repair and 680 cells
of the top's glue have only tied inputs. Every miss is listed with its
figure in signoff/pending.

The targets against the measured results are listed below. Bench,
coverage and mutant figures come from `signoff run --only` on the RTL
of commit 91fbedd with the testbench of commit 9f4e511 (the bank's
mutant figures with that of commit 185d332), the bank's layout
figures from run bank route 01 and its sign-off (flow of commit
ab667b5), and the top's from runs top place 02, top tree 01 to 04 and
top route 02 (flow of commits eab33e7 and e68de6b). The SRAM has a typical view only, so every figure that
times or feeds it is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Testbench runs | all pass | 12 of 12 pass | bench |
| Coverage, lines and branches | 90% | bank 100% and 100%, top 100% and 99.84% | coverage |
| Mutants | 85% of 30, 70% of 20 in control | bank 90% and 100%; top 96.7% and 95% | mutants |
| Chunk period, reference scene | at most 2,800 cycles | 2,864 (open) | bench `workload` |
| Chunk period, uniform bins | at most 2,800 cycles | 2,799 | bench `uniform` |
| Chunk period, mesh order | at most 2,800 cycles | 2,845 (open) | bench `mesh` |
| Chunk period, bin order | at most 2,800 cycles | 3,409 (open) | bench `binorder` |
| Bank setup slack, SS, extracted | at least 0 | -57.4 ps (open) | bank route 01 |
| Bank hold slack, FF, extracted | at least 0 | +11.2 ps | bank route 01 |
| Bank slew | at most 320 ps | 30 pins over at SS (open) | bank route 01 |
| Bank static drop | at most 0.4% | 0.56% (open, estimate) | bank route 01 |
| Bank DRC and LVS | clean | clean | bank route 01 |
| Bank power, sustained workload | none set | 29.2 mW (estimate) | bank route 01 |
| Bank utilization | 54% at freeze | 54% placed, 62.1% routed | check_targets.py |
| Bank cells | about 21,000 | 30,191 at synthesis | bank route 01 |
| Top cells | at most 54,000 synthesized | 83,271 (open) | top place 01 |
| Top setup and hold after the tree | at least 0 | -302.3 and -434.9 ps at global route, not repaired (open, estimate) | top route 02 |
| Top setup and hold, rebuilt tree | at least 0 | -303.8 and -272.9 ps before repair, -118.4 ps setup after it (open, estimate) | top tree 03, 04 |
| Top global-route overflow | none | 0 | top route 02 |
| SLVT share | at most 35% | bank 1.3%, top 1.1% | check_targets.py |
| Channels between banks | at most 10 um | 1.62 um | check_targets.py |
| Layers | bank M2 to M6, top M2 to M7 | bank M2 to M6 routed; top M2 to M7 globally routed | check_targets.py, top route 02 |
| Scan chains | at most 1,200 flops | bank 4 of 1,053 to 1,054; top 20 own chains of 965 to 966 | scan_shift.py |
| Scatter latency | at most 8 cycles | 8 into each corner bank (0, 3, 4, 7), asserted | bench `latency`, at the SRAM pins |
| Drain latency | at most 6 cycles | 6, asserted (the bench cannot see the drain path) | RTL assertions |

The project's own checks, and where each stands, are listed below. Each
has a test that shows it failing on damaged input (`make script-tests`).

| Check | Command | Result |
|---|---|---|
| Scan shift through every chain | `make scan-shift` | passes on both final netlists (bank 4 chains, 4,213 flops; top with its banks 52 chains, 53,018 flops) |
| Four-state reset, no control output unknown | `make four-state` | passes (in CI) |
| Layout targets | `make check-targets` | both levels pass on their routed databases |
| Flat timing across both levels | `make flat-timing` | fails, as the unrepaired top tree leads one to expect: func -295.7 ps setup and -289.2 ps hold at SS, +100.8 and -161.3 ps at FF; shift hold -495.0 ps at SS and -358.7 ps at FF |
| Through-bus pins line up edge to edge, one register a bank, no gate or reset | `make through-bus-pins` | passes on the pins-stage databases of the build of commit c0ef8da (a labelled draft); not yet run on routed databases |
| Bank port budget table of the integration notes against the SDC and sign-off | `make budget-table` | passes |
| Top GDS holds eight banks with their layout | in `make views` | tested on stand-in GDS files only; no merged top GDS exists yet |

The tests of the last three checks on damaged inputs run with `make
views-tests`.

The test scenes are drawn from the testbench's own generator, seeded by
the run (1 unless the run gives +seed), so every build draws the same
scenes. They used to come from the simulator's generator, which every
process of the bench shares, and the draws that the other processes took
first depended on process order; the reference scene then read 2,849 to
2,877 cycles on the same RTL. The chunk periods above come from the
fixed draw.

The scatter latency is timed at the SRAM macro pins, whose instance names
stand in every netlist: the testbench's own model of the macro passes each
access to the bench, which counts the edges from a pair's read in its
source bank to its write in the destination bank. Two full chunks whose
first pass swaps one pair between banks 0 and 7 and one between banks 3
and 4, each the first pair that its bank reads, give the four corner
figures with no contention. The drain's command and return registers lie
inside the top, where the bench may not look, so its latency still rests
on the design's assertions.

The reset runs start from random registers (`+verilator+rand+reset+2`)
with both resets held for the shortest power-up reset of 8 cycles, and a
register write and read are raised inside the lite reset and held until
taken. The lite reset alone and both resets together are applied for
their minimum lengths in the middle of a fill and a drain with the same
waiting transfers, and reads of STATUS are swept against each reset from
before the request to after the answer.

Open, besides the rows of signoff/pending:

- the top's timing repair on a rebuilt tree, its supply in the edge
  bands, and the netlist difference from the RTL;
- the top's clock-gate enables, which lose their gate's subtree latency
  (retimed enables, cloned gates or a budget counted from the gate, as
  run top tree 04 sets out);
- the tie-fanout repair in the floorplan scripts and a sweep of the
  top's constant cells, which also count against the top's cell limit;
- the bank's timing ECO on extracted parasitics (run bank ECO 02), and
  scan chains ordered by clock-gate branch, which would save most of the
  bank's 5,878 hold buffers;
- two mutants that survive the top's bench and change no output: a
  bank's write-count reset value, which the first FILL command clears,
  and a receive queue's store condition, which only rewrites a free or
  departing entry. A third, the two-grant compare of one receive
  queue's eligibility, changes only timing; the mesh run now holds the
  reference scene of seed 33 to 2,767 cycles, which catches it (the
  `mesh` run reads 2,759 as specified and 2,775 with that mutant, on the
  RTL with the reworked drain path);
- the bin-order chunk period: with banks that read from one end of
  their buffer, runs of 64 pairs to one destination bank against at most
  34 pairs in flight in a bank keep at most four destination banks busy,
  so while the banks stay in step the model bounds the first pass at
  520 cycles (it gives 863) and the period at about 2,960, while 2,800
  needs at least six banks busy on average. A
  rotated first pass keeps all eight busy and gives 2,708 cycles in the
  model (specification, section 11), but its split register and offset
  copy add about 3,400 cells and 530 um2, about 60% utilization in the
  fixed bank outline against 54%, so it is not built;
- one branch of the chunk sequencer (the coded-size arm of the written
  byte count) that no sequence can reach, since a chunk's drain starts
  only after the previous chunk's last response.

## Using it

The tools needed are the installed `signoff` command (the project's
sign-off; only its SIGNOFF PASS signs off), Verilator, Icarus Verilog,
Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts and the ASAP7
platform at `$FLOW_HOME`, KLayout, ImageMagick (for the routed picture)
and Python 3.

The test command, which continuous integration runs, is:

    make test

It runs the model tests, the testbench of both levels through
`signoff run --only lock,design,bench,coverage` (with mutants at the top,
whose draw covers the bank's modules too), the four-state reset
simulation, the bank's flow through detailed placement with its stop
checks, the floorplan check and its tests on damaged databases, and
`signoff run --early` on the placed bank and the synthesized top.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs
`signoff run` on each, then flat timing, the scan shift simulation, the
layout target checks, the four-state simulation and the tests of the
own checks. It takes hours and runs outside CI. The stages have their
own targets: `bank-synth`, `bank-floorplan`, `bank-place`, `bank-cts`,
`bank-route`, `bank-final` (GDS), `bank-eco`, `compactor-views`,
`compactor-synth`, `compactor-floorplan`, `compactor-place`,
`compactor-cts`, `compactor-route` and `compactor-final`. The bank's
supply feed points and the top's bump points for sign-off are generated
into signoff/ by `make feed-points`. `make views`, the last step of `make
signoff`, writes the hand-off views of both levels into build/views/ from
the final databases and the sign-off runs, and `make through-bus-pins`
generates the through-bus pin table in doc/. `make runs/bank_route.png`,
`make runs/bank_place.png` and `make runs/compactor_place.png` draw the
pictures.
