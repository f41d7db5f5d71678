# Osuna-PBC sorted-bin parameter compactor

The compactor is the sorted-bin parameter compactor of a tile-based mobile
GPU. It takes pairs of a 12-bit bin and a 20-bit primitive ID from the
binning unit, two a cycle, sorts each chunk of up to 4,096 pairs stably by
bin in two radix-64 passes, and writes every bin's primitive IDs as a
nibble-coded stream with a size list through a 128-bit AXI4 master. It is
built in ASAP7 at 1.0 GHz as eight hardened bank partitions (four 256x32
SRAMs each) around a crossbar spine.

![Top level after routing: eight banks in two columns beside the routed spine](runs/compactor_route.png)

The picture is the final GDS of run top ECO 05, drawn by
scripts/route_picture.py on M2 to M7 only (`make
runs/compactor_route.png`), since the M8 and M9 mesh, every 5.4 um,
would cover the whole die: the eight banks in two columns with their
SRAMs at the outer edges, and the spine between the columns, whose M7
routing and straps fill it. The routed bank of run bank route 05 is in
runs/bank_route.png.

The documents are in doc/: the specification (design, floorplan,
clocking, sizes), the interface (ports, registers, output format,
resets), the integration notes, the through-bus pin table and the design
review record. The run records are in runs/, with their table in
runs/runs.rst.

## Status

The design is not signed off: in sign-off one item stays open at the
top, the bin-order chunk period (3,376 cycles against 2,800), listed
with its bound and cause below, and everything else that sign-off
judges passes at both levels. Flat timing, the project's own check
across both levels, misses hold at FF by 4.9 ps on the database signed
off (0.2 ps on the next one), and the receive queues' use of 14 of
their 16 entries stays a listed review finding.

The top's last database signed off in full is run top ECO 05
(runs/compactor_eco_05.rst):
the routed top of run top route 03, a first timing ECO and the M8 and
M9 grid ECO of run top ECO 04, the spine's M5 straps to its east edge
added by the grid ECO, whose 2,569 freed nets routed in two sessions
with no violation, and a second and third timing ECO on the
extractions. Its full sign-off, `signoff run signoff/compactor.toml
--record` on the flow of commit 5841ee1 (41 minutes), reads
**SIGNOFF OPEN compactor (not signed off): 28 passed; open: goals**:
setup +6.2 ps at SS, hold +3.5 ps at FF, worst slew 279.9 ps, clock
slew 48.5 ps, port skew 46.9 ps, static drop 1.51% on VDD and 1.53% on
VSS against 1.6% (an estimate, the SRAM having a typical view only),
and DRC, LVS, routing, equivalence, rtl, gatesim, bench, coverage and
mutants pass. The drop, open at 2.96% in run top ECO 04, fell once the
spine's last 11 um got M5 straps. The bank's fast timing view now
gives its clock-to-output arcs from the min analysis, since
`write_timing_model` wrote its max analysis there, 21 ps over the
bank's own min (doc/integration.rst, section 9); the top's hold repair
then saw the paths from the banks as flat timing does.
Flat timing (`make flat-timing`, own script) on the final databases
of runs top ECO 05 and bank route 05 passes setup in both modes and
hold at SS, and the paths from the banks into the crossbar that missed
by 6.5 ps now pass; it misses hold at FF by up to 4.9 ps in func mode
on paths from the top's `through_in` ports into `bank_4`'s through
registers (shift mode +0.6 ps). The view's hold constraints at the
bank's inputs are the bank's min analysis without its derates, which
the top does not apply to a constraint, so the top read these paths
about 12 ps better than flat timing; the fast view now takes them with
the bank's derates (91.1 ps in place of 78.6 ps for `through_in[110]`).
A timing ECO against that view (run top ECO 06, runs/compactor_eco_06.rst)
added 168 hold buffers. On its database the top's sign-off, stopped
after its slack check, and flat timing now agree: hold misses by
0.06 ps at sign-off on four endpoints and by 0.2 ps in flat timing on
five, all from `through_in` ports into `bank_4`; the rest of that
sign-off up to LVS and routing passed. A further timing ECO read these
paths at +4.7 ps and changed nothing: the flow loads both corners in
one session, where sign-off's SDC helper may take another reference
register for the ports' budgets than in sign-off's fast-corner session.
The figures above, and the views, remain those of run top ECO 05, the
last database signed off in full.

The bank (run bank route 05, flow of commit cc14203 with the timing ECO
of commit 66e9944) went through `signoff run signoff/bank.toml --record`
in full, in both modes: **SIGNOFF PASS bank: 28 passed**. Setup is
+8.3 ps at SS after extraction, hold +10.8 ps at FF, no pin exceeds the
slew limit (worst 289.5 ps), and the static drop is 0.376% against the
bank's 0.4% share. Against run 04, the M5 straps stand every 2.7 um over
the whole core, and repair keeps 20% of the slew limit in hand. The
timing ECO swapped 15 cells to faster flavors on the routed database and
routed nothing again; it now makes its own swaps, since the tool's swaps
stopped the session or left nets open, and it takes the tree's
non-default rules off, which had kept its incremental route from
converging (runs/bank_route_05.rst).

The top was last routed and signed off in run top route 02, whose
figures stand in signoff/pending (SIGNOFF FAIL). Since then, at its
cause in each case: synthesis sweeps constants across the units (80,570
cells in run top place 04, within the corrected limit of 166,000), the
tie-fanout repair leaves no tie with more than one load, the grid
reaches the edge-band rows and feeds both bank columns at the same
points, the lite registers have a scan chain of their own, every scan
input a port buffer, and the chains follow the clock branches, the
clock gates are cloned for groups of at most 32 registers, the fill link
and the both-resets clear are registered, and a burst commits only while
the AXI4 address channel is empty. Sign-off's `rtl` check passes on the
placed top of run top place 04, so the differences on axi_awlen and the
nibble packer are gone. With both corners loaded, the flow gave
`lite_clk` the fast corner's latency at SS, so the flow mode of the SDC
now keeps the lite registers on `clk` (runs/compactor_cts_04.rst). The
top rebuilt from commit c8e4fe9 (run top place 05, 80,762 cells) placed
at +0.07 ps, and on its tree (tree 12) setup repair ended at -9.0 ps on
lane-buffer gate enables, with placement parasitics. Hold repair then
started on 7,908 endpoints, mostly shift paths between gated branches
and the ungated register tree, which the tree builder balances at SS
but which lie about 150 ps apart at FF; three trees with shorter leaves
or balanced levels did not change that. The edge bands now take cells
only near the spine (partial blockages beyond 20 um, capped at 20%), and
the same synthesis placed so (run top place 06) routed globally with no
overflow and 10% less wire, against 11 overflowing cells on run top
place 05's placement alone. The scan chains are ordered again by clock
leaf once the tree is built, which on tree 12 halved the failing
scan-input hold endpoints at FF (runs/compactor_place_06.rst). On that
placement, tree 17 read -161.7 ps of setup before repair (tree 12:
-229.1 ps) and after repair -49.1 ps on 18 endpoints with hold met
(+9.4 ps, 11,244 hold buffers, 100,471 cells, placement parasitics).
The worst was `scan_out[3]`, the output of `bank_0`'s last chain, which
has about 160 ps left for the 400 um to the south edge between the
bank's and the top's func-mode budgets; the 16 chains of the north
banks now end on a flop of the top near the scan ports instead
(design review, P1), and `scan_out[3]` then meets setup by 458.2 ps at
global route.

Run top route 03 took tree 17 through global and detailed routing
(runs/compactor_route_03.rst). The spine's vertical layers overflowed
in 11,216 global-route cells at the platform's layer adjustments; with
less capacity held back on M5 and M7, which carry no cell pins, the
global route ended with no overflow in four extra iterations, and the
detailed route with no violation after 28 iterations (4 h 35 min on 14
threads, 1,069,044 um of wire, no antenna violation). The scan shift
simulation passes on the globally routed netlist with the new chain
ends. On the extraction, setup was -84.9 ps and hold -15.1 ps at FF;
499 threshold-voltage swaps on the extraction took setup to -14.2 ps.
The ECO's repair met setup on its estimate, but 93 of its buffers
found no legal site with the routed cells locked, so the top's ECO is
the 689 swaps alone for now (setup -7.3 ps). `signoff run
signoff/compactor.toml --record` on that database, in full (2,093 s):
SIGNOFF FAIL, 22 passed; failed slack, clocks (slew on nine clock pins),
and rtl and structure only on pending rows that no longer fail (removed
since); open electrical, ir and goals (bin order). The scan shift
simulation passes on the final netlist.

Run top ECO 04 worked on the same routed database
(runs/compactor_eco_04.rst). The ECO's repair had counted no wire on
the nets that it made, since no estimate source was set once the
extraction was read (a buffer's new net read 0.00 fF of wire): that
was the cause of run top ECO 03's -51.3 ps against +4.3 ps estimated.
With the placement source for changed nets, the first ECO (689 swaps,
13 clock buffers for far registers, 513 design-repair buffers, 94
setup and 250 hold buffers, 2,307 nets routed again in one round)
came to -5.8 ps of setup and -19.3 ps of hold on its extraction, and a
second ECO on that extraction (24 swaps, 26 buffers, 123 hold buffers,
300 nets routed again) closed both. Every point of the top over 1.6% of
drop lies within 11 um of the spine's east edge, where the spine's M5
straps stop; with a pair at the pitch and one 1.2 um inside that edge,
built by the grid ECO, sign-off's drop check read 1.51% and 1.53%, but
the 2,569 routed nets that the new straps met did not finish routing in
the session.

Run top ECO 05 routed them (runs/compactor_eco_05.rst). The router
keeps the supply shapes that it read first for the rest of a session,
so the routing stage now writes its database once it has removed a
supply via stack that a violation names, and the next session routes
the nets left open: the first session ended with the one M3 violation
of run top ECO 04, the second routed with none. A second timing ECO on
the extraction (43 swaps, 45 design-repair and 313 hold buffers) and a
third on its extraction (50 hold and 16 design-repair buffers) closed
setup, hold and slew at sign-off.

Run top ECO 03 worked on that routed database
(runs/compactor_eco_03.rst). The ECO's repair cells now all find a
site: the legalizer's search was the limit, not the room (2,329 cells,
none moved more than 8.9 um). Repair met setup (+4.3 ps) and hold
(+5.0 ps) on its estimate with 496 design-repair buffers, 271 hold
buffers at a 5 ps margin and 13 buffers for registers far from their
clock leaf, but its route did not finish: it kept 1,027 violations
against wires that it had not been given in the first trial, and in the
second the router stopped twice on scan inputs of the AXI4 master's
store (DRT-1231), at about 22 minutes an attempt, and was stopped for
time. The top's final database is therefore the swaps of run top route
03 with a grid ECO: M8 and M9 carry no signal, so their straps were
built again every 5.4 um for each net in place of 21.6 um, with M1 to
M7 unchanged shape for shape. The drop fell from 4.05% to 2.94% on VDD
and from 3.54% to 2.04% on VSS, now worst at clock leaf buffers in the
spine; an own estimate puts about 1.6 points of it in M7 and below.
The denser M8 over the M7 routes cost 2.6 ps of setup (-7.3 to
-9.9 ps). The shift-mode miss of flat timing (-273.4 ps) came from the
flat script, which held scan_en at the port so that OpenSTA passed no
clock through the clock gates; with the constant on the scan registers'
enables, flat timing shows the sign-off's own misses.

The drain path was reworked, since the coder and the AXI4 master's
store handoff stalled the drain: the master now keeps one store of 16
two-beat blocks for both kinds, and the size list starts at the burst of
the chunk's first bin. The chunk period fell from 2,849 to 2,771 cycles
on the reference scene and meets 2,800 there, on uniform bins and in
mesh order; bin order (3,376 cycles) stays open, with its bound from
the cycle model.

The targets against the measured results are listed below. The bank's
figures, bench, mutants and coverage included, come from the sign-off of
run bank route 05 (commit 66e9944). The top's bench and mutant figures
come from `signoff run --only` on commit e374483 and its coverage from
commit 1b96048; its layout figures come from runs top place 04 and top
tree 10 at placement parasitics (commits cc14203 and 2921633), runs top
place 06 and tree 17 (flow of commit fb6566e on the synthesis of commit
c8e4fe9), top route 03 (routing flow of commit 1c8fb7c on tree 17, the
swaps-only ECO of commit 75030f1), top ECO 03 (the same swaps with the
grid ECO of commit 156d16b, and its sign-off), top ECO 04 (the timing
ECO of commit 03dcc11 run twice with the grid ECO, as the ECO rule of
commit 9d33dd7 makes it, and its sign-off), top ECO 05 (the grid ECO
with the M5 straps, its routing in two sessions and two timing ECOs,
flow of commits 31df57b and 5841ee1, and its sign-off) and top route 02
(commit e68de6b). The SRAM has a typical view only, so
every figure that times or feeds it is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Testbench runs | all pass | top 12 of 12, bank 5 of 5 | bench, e374483 |
| Coverage, lines and branches | 90% | bank 100% and 100%, top 100% and 99.85% | coverage |
| Mutants | 85% of 30, 70% of 20 in control | bank 96.7% and 100%; top 100% and 95% | mutants |
| Chunk period, reference scene | at most 2,800 cycles | 2,771 | bench `workload` |
| Chunk period, uniform bins | at most 2,800 cycles | 2,731 | bench `uniform` |
| Chunk period, mesh order | at most 2,800 cycles | 2,744 | bench `mesh` |
| Chunk period, bin order | at most 2,800 cycles | 3,376 (open) | bench `binorder` |
| Scatter latency, corner banks | at most 8 cycles | 8 for banks 0, 3, 4 and 7 | bench `latency` |
| Drain latency, corner banks | at most 6 cycles | 5 for banks 0, 3, 4 and 7 | `make drain-latency`, RTL of 4efe199 |
| Bank setup slack, SS, extracted | at least 0 | +8.3 ps | bank route 05 |
| Bank hold slack, FF, extracted | at least 0 | +10.8 ps | bank route 05 |
| Bank slew | at most 320 ps | no pin over (worst 289.5 ps) | bank route 05 |
| Bank static drop | at most 0.4% | 0.376% (estimate) | bank route 05 |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | bank route 05 |
| Bank power, sustained workload | none set | 29.3 mW (estimate) | bank route 05 |
| Bank utilization | 54% at freeze | 53.8% of the frozen core placed; 60.1% routed (run 03) | bank route 03, 04 |
| Bank cells | about 21,000 | 29,841 at synthesis | bank route 05 |
| Top cells | at most 1.5 times 166,000 | 80,570 at synthesis | top place 04 |
| Top setup after the tree | at least 0 | -13.5 ps after repair, at placement (open, estimate) | top tree 10 |
| Top setup and hold, routed | at least 0 | +6.2 ps at SS and +3.5 ps at FF after three timing ECOs (estimate) | top ECO 05 sign-off |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 passed; open: goals (bin order); DRC, LVS, routing and drop pass | top ECO 05 sign-off |
| Top detailed route | no violation | none after 28 iterations, 1,069,044 um | top route 03 |
| Top static drop | at most 1.6% | 1.51% on VDD, 1.53% on VSS (estimate), from 2.96% and 2.07% in top ECO 04 | top ECO 05 sign-off |
| Top slew | at most 320 ps, clocks 60 ps | no pin over (worst 279.9 ps), clock slew 48.5 ps, port skew 46.9 ps | top ECO 05 sign-off |
| SLVT share | at most 35% | bank 1.3%, top 4.6% | check_targets.py, top ECO 05 |
| Channels between banks | at most 10 um | 1.62 um | check_targets.py |
| Layers | bank M2 to M6, top M2 to M7 | as required | check_targets.py |
| Scan chains | at most 1,200 flops | bank 4 of 1,058 to 1,059; top 19 of 1,009 to 1,010 and one of 142 | scan stitch logs |

The project's own checks, and where each stands, are listed below. Each
has a test that shows it failing on damaged input (`make script-tests`
and `make views-tests`).

| Check | Command | Result |
|---|---|---|
| Scan shift through every chain | `make scan-shift` | passes on the top's final netlist of run top ECO 05 with the bank's of run bank route 05 (52 chains, 53,554 flops); the bank's own shift not run on route 05 |
| Four-state reset, no control output unknown | `make four-state` | passes (in CI) |
| Drain read latency of the corner banks, at most 6 cycles | `make drain-latency` | passes on the RTL of 4efe199, outside CI; shown failing once on a return seen two cycles late (7 cycles), in a run not kept as a test |
| Layout targets | `make check-targets` | passes on the final databases of runs top ECO 05 and bank route 05 (top SLVT 4.6% of 101,765 cells, channels 1.62 um, mesh of 156 M8 and 96 M9 straps) |
| Flat timing across both levels | `make flat-timing` | fails on runs top ECO 05 and bank route 05: hold -4.9 ps at FF in func mode on paths from the top's through_in ports into bank_4's through registers (shift +0.6 ps); setup +7.9 ps and hold +11.5 ps at SS; the bank-to-crossbar paths of top ECO 04 (-6.5 ps) pass |
| Through-bus pins line up edge to edge, one register a bank, no gate or reset | `make through-bus-pins` | passes on the routed databases of runs top route 03 and bank route 05 (1,088 ports, 4,352 bank pins) |
| Bank port budget table of the integration notes against the SDC and sign-off | `make budget-table` | passes |
| Top GDS holds eight banks with their layout | in `make views` | tested on stand-in GDS files only |
| Bank feed points equal in both columns | `make feed-points` | passes on the new top grid; stopped on the first grid, whose straps were not symmetric |

The test scenes are drawn from the testbench's own generator, seeded by
the run (1 unless the run gives +seed), so every build draws the same
scenes. They used to come from the simulator's generator, which every
process of the bench shares, and the reference scene then read 2,849 to
2,877 cycles on the same RTL.

The scatter latency is timed at the SRAM macro pins, whose instance names
stand in every netlist: the testbench's own model of the macro passes each
access to the bench, which counts the edges from a pair's read in its
source bank to its write in the destination bank. The drain's command and
input registers lie inside the top, where the sign-off bench may not
look, so `make drain-latency` builds the same bench with a probe bound to
every bank and repeats its latency run. The command register drives each
bank's drain_valid pin and the input register takes drain_return_valid
from the pin, so the probe counts the edges from a read's command to its
return at those pins. All 10,244 drain reads of the run took 5 edges,
one for each register after the command register (specification,
section 4), and the corner banks print drain_bank0_cycles,
drain_bank3_cycles, drain_bank4_cycles and drain_bank7_cycles. These
figures come from the project's own test and are not in the sign-off
report. The reset runs start
from random registers (`+verilator+rand+reset+2`) with both resets held
for the shortest power-up reset of 8 cycles, apply the lite reset alone
and both resets together for their minimum lengths in the middle of a
fill and a drain, and sweep reads of STATUS against each reset. The
lite reset run also asserts the core reset inside a lite reset, while a
burst waits for its response and both write channels are stalled, so
that the first cycle with both synchronizers in reset is the first of
the master's clear. Both resets end at their minimum lengths, and the
core must then leave reset without the abandoned responses.

Open, besides the rows of signoff/pending:

- flat timing's hold at FF, -4.9 ps in func mode on paths from the
  top's `through_in` ports into `bank_4`'s through registers (run top
  ECO 05), since the bank's timing view gave its input hold constraints
  without the bank's derates; with them (run top ECO 06) flat timing
  reads -0.2 ps and the top's sign-off -0.06 ps on the same paths,
  which the flow's two-corner session reads at +4.7 ps, so its repair
  leaves them (a hold repair of the input ports with the fast corner
  alone is the next step);
- the top's clock tree: gated branches and the ungated register tree
  are balanced at SS but differ by about 150 ps at FF, which leaves
  hold paths between them that repair fixes only with many buffers; the
  trunk from the clock pin still carries three wire buffers and eight
  delay buffers ahead of the register tree;
- one mutant that survives the top's bench (commit 1b96048, and again
  on commit e374483): a receive queue's store condition
  (rtl/receive_queue.sv:74), which only
  rewrites a free or departing entry and so changes no output. The
  both-resets gate on axi_bready (rtl/compactor.sv:432) is now caught
  by the lite reset run, where the core reset asserted inside the lite
  reset finds axi_bready high in the first cycle with both
  synchronizers in reset. The two-grant compare of one receive
  queue's eligibility, which changes only timing, is now caught: the
  mesh run holds the reference scene of seed 33 to 2,767 cycles (2,760
  as specified with the registered fill port, 2,759 before it, and 2,775
  with that mutant before it);
- one mutant that survives the bank's own draw (commit e374483): the
  scatter queue's pending flag without request lane 0
  (rtl/scatter_queue.sv:143). The bank's busy then falls one cycle
  earlier when a pass ends with its last pair on lane 0, in the cycle
  after that pair is on the lane, which still meets the specification,
  section 3.3. The top reads busy only together with the crossbar's
  empty flag, and that flag is low in the same cycle, since the crossbar
  has just registered the pair from the lane. The chunk sequencer
  therefore settles in the same cycle and no output of the top changes.
  The bank's other three survivors of run bank route 03 are now caught,
  since the bank's bench also runs shapes and binorder. The odd limit
  of the pass reads (rtl/bank_control.sv:147) fails in shapes, whose new
  chunks leave each even bank an odd count below 256, so that its last
  read takes the even word alone. Busy decoded from the PASS command at
  the pins (rtl/bank_control.sv:239) fails in shapes, where the first
  pass of a one-pair chunk waits for the drain of the 1,000 pairs before
  it (design review, R1). The zero test of lane 1's credits
  (rtl/scatter_queue.sv:59), which leaves one of its eight credits
  unused, fails in binorder, whose crowded passes now require each
  bank's two lone pairs to be written in the same cycle;
- the receive queues use at most 14 of their 16 entries (design review,
  X3), shown by tests/test_crossbar_review.py, which fails and stays in
  as a listed miss;
- the bin-order chunk period: with banks that read from one end of
  their buffer, runs of 64 pairs to one destination bank against at most
  34 pairs in flight in a bank keep at most four destination banks busy,
  so while the banks stay in step the model bounds the first pass at
  520 cycles (it gives 863) and the period at about 2,960, while 2,800
  needs at least six banks busy on average. A rotated first pass keeps
  all eight busy and gives 2,708 cycles in the model (specification,
  section 11), but its split register and offset copy add about 3,400
  cells and 530 um2, about 60% utilization in the fixed bank outline
  against 54%, so it is not built;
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
`bank-route`, `bank-final` (GDS, after the timing ECO on the routed bank), `bank-eco`, `compactor-views`,
`compactor-synth`, `compactor-floorplan`, `compactor-place`,
`compactor-cts`, `compactor-route` and `compactor-final`. The bank's
supply feed points and the top's bump points for sign-off are generated
into signoff/ by `make feed-points`. `make views`, the last step of `make
signoff`, writes the hand-off views of both levels into build/views/ from
the final databases and the sign-off runs, and `make through-bus-pins`
generates the through-bus pin table in doc/. `make runs/bank_route.png`,
`make runs/bank_place.png` and `make runs/compactor_place.png` draw the
pictures.
