# ============================================================================
# config.mk : ORFS settings of the bank partition
# ============================================================================

BANK_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)

export DESIGN_NAME     = bank
export DESIGN_NICKNAME = bank
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

BANK_RTL ?= $(addprefix $(BANK_ROOT)/rtl/, \
              compactor_pkg.sv bank.sv bank_control.sv buffer_select.sv \
              sram_256x32.sv offset_table.sv scatter_queue.sv \
              digit_histogram.sv receive_queue.sv through_stage.sv)

export VERILOG_FILES      = $(BANK_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(BANK_ROOT)/constraints/bank.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The synthesis script wraps dfflibmap to insert clock gates first.
export SYNTH_SCRIPT            = $(BANK_ROOT)/flow/scripts/synth.tcl
export CLOCK_GATE_CELL         = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS    = 4

export SYNTH_DONT_USE_CELLS    = *_ASAP7_75t_SL
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# ----------------------------------------------------------------------------
# Corners for placement and repair
# ----------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

# Core at RTL freeze: 54% of it held the cells of the first placement.
export BANK_CORE_WIDTH      = 99.738
export BANK_CORE_HEIGHT     = 99.900
export BANK_UTILIZATION_MAX = 60
export CORE_MARGIN          = 1.08
export SRAM_CHANNEL         = 6.0
export CHANNEL_DENSITY      = 40
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6
export PLACE_DENSITY        = 0.62
export SETUP_SLACK_MARGIN   = 0
# Repair keeps 20% of the slew limit in hand (flow/scripts/repair.tcl).
export SLEW_MARGIN          = 20

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_FLOP_CELL       = SDFHx1_ASAP7_75t_L
export SCAN_CHAIN_COUNT     = 4
export SCAN_CHAIN_MAX       = 1200
export SCAN_OUT_BUFFER      = BUFx2_ASAP7_75t_L
export SYNCHRONIZER_PATTERN = *_sync/stage_0

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing (the flow's own stages, with hooks)
# ----------------------------------------------------------------------------

# The SDC is read again once the tree is built, since the port budgets count
# from the registers' mean clock arrival.
export FLOW_SDC               = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(BANK_ROOT)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL           = $(BANK_ROOT)/flow/scripts/cts_post.tcl
export PRE_GLOBAL_ROUTE_TCL   = $(BANK_ROOT)/flow/scripts/grt_pre.tcl
export PRE_FINAL_REPORT_TCL   = $(BANK_ROOT)/flow/scripts/sdc_after_tree.tcl

# Margins after the tree: flat timing reads hold inside a block a few ps
# worse than the block alone, and extraction moves setup by a few ps.
export ROUTE_SETUP_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 15

# The ECO on the routed bank first swaps threshold voltages, timed on the
# extraction itself, then buffers any input that meets logic directly.
# Repair after that works from global-route estimates: run bank route 01
# read 68 ps worse after extraction than its estimate, run bank route 03
# agreed within 0.5 ps (runs/bank_rc_01.rst), and the margins keep the
# first case covered.
export ECO_SWAP_MARGIN        = 5
export ECO_SETUP_MARGIN       = 80
export ECO_SLEW_MARGIN        = 30

# Design repair runs on the extraction even when setup is met, since the
# routed bank of commit 8f6292f had six pins of one histogram net up to
# 2.4 ps over the slew limit with setup met after the swaps.
export ECO_DESIGN_REPAIR      = 1
export ECO_PORT_BUFFER        = BUFx2_ASAP7_75t_R

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export SKIP_REPORT_METRICS          = 1

# The SRAM views have no layout, so the GDS carries an empty cell for it.
export GDS_ALLOW_EMPTY = fakeram7_256x32
