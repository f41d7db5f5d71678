.. ===========================================================================
.. release_1_0.rst : make signoff from a clean checkout, for release 1.0
.. ===========================================================================

==========================================================
Release 1.0: make signoff from a clean checkout (running)
==========================================================

Release 1.0 is to be built by one ``make signoff`` from a clean
checkout, whose results the README then quotes. This record follows
that run. It has not ended: the top's detailed route was running when
this was written, and the run is continued from its last finished
stage in its own build folder, since the stages follow the content of
their inputs (flow/stamps.mk). No release has been made.

1. The run
==========

Command, on a fresh clone with a build folder of its own under
/var/cache (linked as build/, not committed), 14 threads a stage:

.. code-block:: text

   make signoff BANK_CORES=14 COMPACTOR_CORES=14

.. table:: Invocations

   ===================== ============ =============================================
   Started (UTC)         Commit       What it did
   ===================== ============ =============================================
   2026-12-26 00:34      8262a48      bank from synthesis to GDS and its sign-off;
                                      bank views, top synthesis, floorplan and
                                      global placement; stopped in the scan stitch
                                      by the end of the working session
   2026-12-26 02:15      8262a48,     no bank stage again (inputs unchanged); bank
                         72cdf5e      sign-off again; top from the scan stitch on
   ===================== ============ =============================================

The checkout moved from 8262a48 to 72cdf5e at 02:17, while the second
invocation ran the bank's sign-off and before the top's make read its
rules. The two commits differ in flow/compactor.mk, where the top's
timing ECO rule became one stage a round so that a stopped run starts
again from the round it stopped in, and in the run records and README.
No input of any stage differs between them.

.. table:: Stages and their end (UTC, 2026-12-26)

   ================================ ============ ==================
   Stage                            Ended        Took
   ================================ ============ ==================
   bank, synthesis to GDS           01:32        58 min
   bank sign-off (first)            01:40        7.5 min
   bank views, three corners        01:40        under 1 min
   top synthesis                    01:44        about 4 min
   top floorplan, scan, taps, grid  01:46        3 min
   top global placement             01:52        5.5 min
   bank sign-off (second)           02:22        7 min
   top scan stitch                  02:23        1 min
   top repair, detailed placement   02:25        2 min
   top clock tree and repair        04:55        2 h 29 min
   top global route                 05:07        11 min 43 s
   top detailed route               running      (4 h 35 min in run
                                                 top route 03)
   ================================ ============ ==================

The detailed route started at 05:08. By 07:54 its first three
iterations had left 55,645, 11,092 and 9,706 violations (run top route
03: 50,837, 10,546 and 8,263), at about 31 GB.

2. Bank
=======

Both sign-offs of the bank in this run read **SIGNOFF PASS bank: 29
passed**, with the figures of run bank route 05 to the last digit:
setup +8.286 ps at SS, hold +10.804 ps at FF, drop 0.3764%, 4,514.35
um2 of cells, 246,151 um of wire, 29.34 mW at TT (estimate). The bank
is therefore reproduced by ``make`` from committed files.

3. Top: clock tree and global route against the final top's lineage
===================================================================

The top's final database (run top ECO 09) descends from tree 17 and
run top route 03, which ran the flow stage by stage, the tree on 8
threads, on 2026-12-24. The tree's scripts have not changed since
(commit fb6566e), nor the global route's since route 03 (commit
1c8fb7c), but three inputs of the top's placement and tree have:

- the grid of the floorplan, with M8 and M9 straps every 5.4 um (commit
  156d16b) and the spine's M5 straps to its east edge
  (``SPINE_M5_EAST_EDGE = 1``, commit 31df57b), which the lineage's top
  gained only in its grid ECO after routing; the release run's global
  route finds 838,820 M5 tracks against 846,342;
- the bank's fast view, whose clock-to-output arcs and input hold
  constraints now come from the bank's min analysis with its derates
  (commits 31df57b and 0ef32ae), which the hold repair after the tree
  reads;
- the ECO settings of the configuration, which no stage before routing
  reads.

The release run's placement and tree before repair (``3_place.odb``
and ``4_0_tree.odb``) are byte for byte those of a run of the same
stages in the lineage's build folder on 2026-12-25 (same SHA-256), so
the flow repeats itself up to the tree (that run's thread count is not
recorded). That run stopped before repair, and its log replaced tree
17's. The release run's tree stage printed
the arrivals of the eight bank clock pins after their early taps
(485.3, 379.9, 265.9, 313.9, 476.7, 374.8, 265.0 and 313.6 ps against
a target of 296.8 ps) and a mean arrival at the registers of
605.7 ps. After repair the release run and tree 17 differ:

.. table:: Tree stage, placement parasitics (the stage's own lines)

   =================================== ============== ==============
   After repair                        tree 17        release run
   =================================== ============== ==============
   buffers for setup                   508            732
   cells resized                       2,183          1,527
   endpoints with hold misses found    7,224          7,835
   hold buffers                        11,244         12,020
   worst setup slack (SS)              -49.08 ps      -45.31 ps
   worst hold slack                    +9.40 ps       +9.01 ps
   setup TNS                           -480.49 ps     -206.14 ps
   cells                               100,471        101,722
   threads                             8              14
   =================================== ============== ==============

The global route held no overflow in either, after 10 extra iterations
here against 4, with 1,293,819 um of wire against 1,269,411 um. Timed
on its own global route, the release run's top reads much worse than
run top route 03's did (the flow's own line after global routing):

.. code-block:: text

   run top route 03:  [INFO FLW-0009] Clock clk slack -44.825
   release run:       [INFO FLW-0009] Clock clk slack -110.962

Both databases read alike on placement parasitics (-54.2 ps and
-54.6 ps worst, TNS -3,907.6 ps and -2,233.5 ps), so the difference
comes with the wire of the global route. On it, the release run reads
-111.0 ps (TNS -11,639.4 ps) and run top route 03's database -44.8 ps
(TNS -2,740.0 ps). All 300 of the release run's 300 worst endpoints
miss, 93 of them in the allocator and 157 in the lane buffers (run top
route 03: 198 of its 300 worst miss, 37 in the allocator). Its worst
path runs from lane buffer 11's queue through the allocator to lane
buffer 7's valid flags, and its clocks carry 189 ps of skew against
it:

.. code-block:: text

   clkbuf_leaf_48_clk, 8 loads             107.5 ps   573.4 ps
   lane[11] clock gate (ICGx1), GCLK        76.6 ps   650.0 ps
   lane[11] queue register, launch                     720.9 ps
   data path, 23 cells                     881.6 ps  1602.5 ps
   lane[7] valid register, register tree, capture      531.9 ps (+1000)
   slack                                              -111.0 ps

In run top route 03's database the worst path into the same endpoint
starts at lane buffer 13's valid flags, on the register tree
(668.9 ps), is captured at 560.0 ps, and meets setup by +1.6 ps; the
branch that feeds lane buffer 11's gate there is a leaf of 2 loads
followed by a delay buffer, where the release run has one leaf of 8
loads. Tree 17's database also carries ten SLVT clock buffers
(clkbuf_0_clk among them) where the release run's has none; what
swapped them is not known, since tree 17's log is gone.

Group by group (flow/scripts/report_clock_groups.tcl, the same
databases, SS, late arrivals at the registers' clock pins on the stored
global route), the two trees differ in the lane buffers' gated
branches. Of the 256 gated groups of the sixteen lane buffers (16
each), 24 arrive at over 700 ps in the release run, up to 721.9 ps (8
of lane buffer 3, 8 of lane buffer 5, 6 of lane buffer 13 and 2 of
lane buffer 11), and none over 680 ps in run top route 03 (of all 693 gated groups, 35 over
680 ps against none). The register trees of the lane buffers arrive
about 20 ps earlier in the release run (lane buffer 7: mean 608.1 ps
against 633.0 ps). Group means span 437.5 to 731.0 ps in the release
run and 449.9 to 680.5 ps in run top route 03, over 722 groups and
19,702 registers in each.

On placement parasitics the same script reads the release run's tree
alike before repair, after it and after global routing (``4_0_tree``,
``4_1_cts`` and ``5_1_grt``, every group mean equal to 0.1 ps): 181 of
the lane buffers' gated groups over 680 ps and 23 over 700 ps, the
latest in lane buffers 0, 2, 4, 8 and 14, with lane buffer 7's
register tree at a mean of 632.5 ps. On its global route the late
groups are others (lane buffers 3, 5, 11 and 13) and fewer. The tree is
built and balanced on placement estimates of its wires, which its
global route then changes group by group by tens of ps, in this run
towards larger skew on the paths between lane buffers.

The slacks, endpoint counts and the two worst paths of this section
are at SS with one corner loaded, from flow/scripts/report_paths.tcl on
each database's 5_1_grt.odb (placement parasitics with REPORT_ESTIMATE
= placement, else its stored global route), run by ``make
compactor-run`` with one thread. The branch of lane buffer 11's gate in
run top route 03 (a report from lane buffer 11's register to the same
endpoint) and the clock buffers' flavors were read in one-off OpenROAD
sessions on the same databases, which are not kept. The group counts
above are summed from report_clock_groups.tcl's output files.

This is the listed weakness of the top's tree (README, Open): its gated
branches and its ungated register tree are balanced only coarsely, so
the paths between lane buffers depend on where repair leaves each
branch. Whether the routed ECOs recover the release run's misses, as
they took run top route 03 from -84.9 ps after detailed routing to
+5.9 ps, is not known until they have run.

4. A setting that names nets of the lineage
==========================================

The top's configuration frees the wires of two nets before the first
ECO's route (``ECO_FREE_NETS = net34723 net31133``), the scan inputs
of two AXI4 store registers whose pins the router refused in run top
route 03's database (DRT-1231). In the release run's global route
database the same names belong to other nets, the outputs of two hold
buffers (into ``coder/sizes`` and ``prefix``), so its first ECO will
route two unrelated nets again. That costs little, and the ECO's route
itself frees the net of any pin that the router refuses and runs again
(flow/scripts/eco_route.tcl), but the setting belongs to one database
and not to the flow. It is kept for this run, since the configuration
is an input of every stage of the top.

5. What is left
===============

The run goes on from the top's detailed route: the flow's fill and
report, the four timing ECO rounds around the grid ECO, the GDS, the
top's sign-off, flat timing, scan shift, the layout targets, the
four-state check, the scripts' tests, and the views. Its figures will
be added here, with the verdict of each level. The top is expected to
stay open on the bin-order goal (signoff/pending), so no
``signoff run --release`` is to follow.
