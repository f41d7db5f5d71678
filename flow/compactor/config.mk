# ============================================================================
# config.mk : ORFS settings of the compactor top level
# ============================================================================

COMPACTOR_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
COMPACTOR_VIEWS ?= $(COMPACTOR_ROOT)/build/compactor/views

export DESIGN_NAME     = compactor
export DESIGN_NICKNAME = compactor
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# The bank is a hardened macro here, so its units stay out of the sources.
COMPACTOR_RTL ?= $(addprefix $(COMPACTOR_ROOT)/rtl/, \
                   compactor_pkg.sv clock_gate.sv reset_synchronizer.sv \
                   lite_registers.sv fill_distributor.sv chunk_sequencer.sv \
                   prefix_sum.sv lane_buffer.sv crossbar_allocator.sv crossbar.sv \
                   drain_unit.sv nibble_packer.sv size_list.sv delta_coder.sv \
                   axi_write_master.sv compactor.sv)

export VERILOG_FILES      = $(COMPACTOR_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(COMPACTOR_ROOT)/constraints/compactor_func.sdc

export ADDITIONAL_LEFS = $(COMPACTOR_VIEWS)/bank.lef
export ADDITIONAL_LIBS = $(COMPACTOR_VIEWS)/bank_slow.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_SCRIPT            = $(COMPACTOR_ROOT)/flow/scripts/synth.tcl
export CLOCK_GATE_CELL         = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS    = 4

export SYNTH_DONT_USE_CELLS    = *_ASAP7_75t_SL
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Constants and unread ports are swept across the units' boundaries, which
# hierarchical synthesis otherwise leaves as tied logic (runs/compactor_route_02.rst).
export SYNTH_OPT_HIER          = 1
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# ----------------------------------------------------------------------------
# Corners for placement and repair
# ----------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(COMPACTOR_VIEWS)/bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(COMPACTOR_VIEWS)/bank_fast.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export SPINE_WIDTH       = 55.0
export BANK_CHANNEL_MAX  = 10.0
export EDGE_BAND         = 7.5
# Beyond 20 um of the spine the edge bands take cells only up to 20% of
# their area: placed so, the top routed globally with no overflow and 10%
# less wire (runs top place 06 and 07, against 11 overflowing cells on top
# place 05 and several hundred once its tree and hold buffers were in).
export EDGE_BAND_REACH   ?= 20.0
export EDGE_BAND_DENSITY ?= 20
export CORE_MARGIN       = 1.08
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The edge bands' blockages take about 2,000 um2 of rows from placement.
export PLACE_DENSITY      = 0.65
export SETUP_SLACK_MARGIN = 0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_FLOP_CELL       = SDFHx1_ASAP7_75t_L
export SCAN_CHAIN_FIRST     = 32
export SCAN_CHAIN_COUNT     = 20
export SCAN_CHAIN_MAX       = 1200
export SCAN_OUT_BUFFER      = BUFx2_ASAP7_75t_L
export SYNCHRONIZER_PATTERN = *_reset_sync/stage_*
export LITE_GATE_PATTERN    = lite_gate/*

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing (the flow's own stages, with hooks)
# ----------------------------------------------------------------------------

# A clock gate with more than CLOCK_GATE_GROUP_MAX sinks is cloned for
# groups of nearby sinks before the tree, so that its subtree, by which its
# enable is clocked early, stays short (cts_pre.tcl).
#
# The tree builder puts the banks and the clock gates on one tree, and
# clocked the gates as early as the banks' insertion delay asks (about
# 300 ps before their registers). The banks leave the clock net before the
# tree, and afterwards join the tree net whose arrival plus the insertion
# delay of their slow view meets the mean arrival at the top's registers.
# The lite clock gate is moved the same way, by the delay measured behind it.
export MACRO_TREE_KEEP        =
export CLOCK_GATE_GROUP_MAX   = 32
export CLOCK_GATE_KEEP        = lite_gate/*
export MACRO_TREE_EARLY       = bank
export EARLY_ROOT_CLOCK       = clk
export EARLY_VIEW             = $(COMPACTOR_VIEWS)/bank_slow.lib
export EARLY_TAP_RADIUS       = 80
export EARLY_TAP_BUFFER       = BUFx12f_ASAP7_75t_L
export EARLY_TAP_TOLERANCE    = 15
# Run top tree 10 left 100 to 200 um of wire between its level-four
# buffers and their leaves (leaf delays up to 199 ps) and clustered the
# clock gates four to a leaf over 204 um. Buffers every 50 um and gate
# clusters of at most 8 within 60 um took the mean arrival from 680 to
# 636 ps and the worst setup before repair from -206.5 to -188.0 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 50 \
                  -macro_clustering_max_diameter 60 -macro_clustering_size 8
export FLOW_SDC               = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(COMPACTOR_ROOT)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL           = $(COMPACTOR_ROOT)/flow/scripts/cts_post.tcl
export PRE_GLOBAL_ROUTE_TCL   = $(COMPACTOR_ROOT)/flow/scripts/grt_pre.tcl
export PRE_FINAL_REPORT_TCL   = $(COMPACTOR_ROOT)/flow/scripts/sdc_after_tree.tcl

export ROUTE_SETUP_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10

# The routed top's ECO works as the bank's (flow/scripts/eco.tcl):
# threshold-voltage swaps timed on the extraction, then repair from
# global-route estimates. On run top route 03 the swaps stopped at the
# bank's limit of 500 with setup at -14.2 ps, and the estimate then read
# the worst path 24.6 ps better than the extraction; with the bank's
# setup margin of 80 ps, repair worked on 1,073 endpoints and gained
# about 0.05 ps an iteration. The top therefore swaps further on the
# extraction itself, where no wire changes, and repairs to a 40 ps margin
# over the worst fifth of the failing endpoints, as after the tree.
export ECO_SWAP_LIMIT         = 2000
# With every routed cell locked, the detailed placer found no legal site
# for 93 of the 1,510 buffers that repair added on run top route 03
# (DPL-0033), within the legalizer's default search of 27 um. The ECO
# searches up to ECO_MAX_DISPLACEMENT um (x, y); all of the 2,329 cells
# of the next trial found a site, none further than 8.9 um.
# The ECO with repair routed with no violation once the refused nets were
# freed first (ECO_FREE_NETS, runs/compactor_eco_03.rst), and with the
# changed nets estimated (ECO_PARASITICS_SOURCE) its setup came within
# 7 ps of its estimate (+1.2 to -5.8 ps) and its hold 24 ps under it, on
# registers behind its new clock buffers (runs/compactor_eco_04.rst); the
# second ECO of flow/compactor.mk repairs these on the extraction.
export ECO_REPAIR             = 1
# Nets that repair makes or changes have no extracted parasitics; without
# an estimate source they count no wire at all, and the trial of run top
# ECO 03 read -51.3 ps on the extraction against +4.3 ps estimated. The
# placement source estimates them from their Steiner trees.
export ECO_PARASITICS_SOURCE  = placement
export ECO_MAX_DISPLACEMENT   = 40 20
# The spine's M5 straps to its east edge (flow/compactor/pdn_grid.tcl),
# where every point of the drop over 1.6% lay (runs/compactor_eco_04.rst).
# On the routed top of run top route 03 the grid ECO adds them and frees
# the signal nets that they meet, which route_open.tcl routes again
# (run top ECO 05); a route from the floorplan has them from the start.
export SPINE_M5_EAST_EDGE     = 1
# The ECO's route keeps the wires of untouched nets, and stopped at 1,027
# violations against them (M2 and M3); rounds of six iterations each give
# the nets named in the remaining violations to the router together.
export ECO_DRT_ROUNDS         = 3
export ECO_DRT_ITERATIONS     = 6
# The router refused access to the scan inputs of two registers of the
# AXI4 master's store (DRT-1231) on nets that the ECO had not touched;
# with their wires freed before the first route, the trial of run top ECO
# 03 passed its third iteration at 39 violations (runs/compactor_eco_03.rst).
export ECO_FREE_NETS          = net34723 net31133
# The top's slew misses (clock-gate test enables on a scan_en branch) do
# not follow its setup misses, so design repair always runs.
export ECO_DESIGN_REPAIR      = 1
# Threshold-voltage flavors share their pin shapes, so swapped cells keep
# their wires.
export ECO_KEEP_SWAPPED_WIRES = 1
# Hold repair on the extraction: untouched nets keep their extracted
# parasitics, so the flow's 10 ps margin for the estimate before routing
# is not needed; at 10 ps the repair added 1,014 buffers for 90 failing
# endpoints (run top route 03). 5 ps covers the global-route estimate of
# the nets that the ECO routes again.
export ECO_HOLD_MARGIN        = 5
# Registers whose clock slew at SS exceeds 55 ps (60 ps at TT is the limit;
# SS read 3 to 6% above TT on the nine failing registers of run top route
# 03) get a clock buffer for those of their leaf's loads beyond 20 um,
# grouped within 15 um (flow/scripts/eco.tcl, far clock sinks).
export ECO_CLOCK_SLEW         = 55
export ECO_CLOCK_REACH        = 20
export ECO_CLOCK_GROUP        = 15
export ECO_CLOCK_BUFFER       = BUFx12f_ASAP7_75t_L
export ECO_REPAIR_TNS         = 20
export ECO_SWAP_MARGIN        = 5
export ECO_SETUP_MARGIN       = 40
export ECO_SLEW_MARGIN        = 30
export ECO_PORT_BUFFER        = BUFx2_ASAP7_75t_R

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export SKIP_REPORT_METRICS          = 1

# The bank's GDS joins the top's; the SRAM inside it has no layout.
export ADDITIONAL_GDS  = $(COMPACTOR_ROOT)/build/bank/final.gds
export GDS_ALLOW_EMPTY = fakeram7_256x32

# Repair after the tree works on the worst fifth of the failing endpoints,
# since a full pass over the spine takes most of an hour.
export TNS_END_PERCENT = 20

# Repair on global-route parasitics is turned on by the top's own
# global-route hook (flow/compactor/grt_pre.tcl), which gives the reason.
# No other stage of the top reads this variable.
export SKIP_INCREMENTAL_REPAIR = 1

# Global-route capacity by layer. The stock 0.25 on every layer left tree
# 17 with 11,216 cells of overflow before the extra iterations, 11,067 of
# them vertical and in the spine, where every lane, drain and control wire
# runs north and south beside the crossbar (M3 67%, M5 61% used); the extra
# iterations had not removed it after 14 of 30 (about 20 minutes). M5 and
# M7 carry no cell pins, so less is held back there: with 0.15 and 0.10
# the overflow before the extra iterations was 5,263, and none remained
# after four (2 min, runs/compactor_route_03.rst). M2 to M4 keep the stock
# share, since the detailed router needs their room for pin access.
export GRT_LAYER_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.25 M5 0.15 M6 0.25 M7 0.10

# With clock gates cloned for their register groups, the tree is repaired
# for setup and hold at both corners.
export TREE_REPAIR = both

# Scan chains are ordered again by clock leaf once the tree is built
# (scan_restitch.tcl). On tree 12's database, bands of 40 um took the
# failing scan-input hold endpoints at the fast corner from 2,423 to 1,205
# for 22 mm more chain wire; bands of 20 um reached 1,588.
export SCAN_RESTITCH      = 1
export SCAN_RESTITCH_KEY  = both
export SCAN_RESTITCH_BAND = 40

# Bank chains whose bank lies more than 150 um from the south edge (the
# north half, 16 chains) end on the last flop of one of the top's own core
# chains before global routing (scan_tails.tcl), since their scan outputs
# cannot cross the top within the func-mode port budget.
export SCAN_TAILS      = 1
export SCAN_TAIL_REACH = 150
