# ============================================================================
# synth.tcl : ORFS synthesis with inferred clock gates
# ============================================================================

# ORFS has no hook between the fine-grained pass and flop mapping. yosys
# -import skips a command that already exists, so this wrapper stays in place
# when the stock script sources its preamble.
proc dfflibmap {args} {
  yosys clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

# SLVT is kept out of mapping and left to timing repair, which uses it only
# on failing paths.
append ::env(DONT_USE_CELLS) " $::env(SYNTH_DONT_USE_CELLS)"

source $::env(SCRIPTS_DIR)/synth.tcl
