# ============================================================================
# grt_pre.tcl : the top's hook before global routing (PRE_GLOBAL_ROUTE_TCL)
# ============================================================================

# The shared hook first: the SDC after the tree, the route's setup margin,
# the layer adjustments and the scan tails of the north banks.
source $::env(BANK_SCRIPTS)/grt_pre.tcl

# Resistance-aware layer assignment. The spine's long nets (the allocator's
# request and grant wires, the lane buffers' queue outputs) span up to
# 120 um between lane buffers. Assigned for room alone, many of them ran on
# M2 and M3, whose resistance is two to four times that of M4 to M7, and the
# top read -337.5 ps at SS on its own global route against -10.0 ps at
# placement parasitics after the tree (run top route 04). The flow's
# global_route.tcl reads this variable after this hook and then routes with
# -resistance_aware, which moves the timing-critical nets to the upper layers.
set ::env(ENABLE_RESISTANCE_AWARE) 1

# Repair on the global route's parasitics. With the layers assigned by
# resistance, the misses left are paths that repair can mend: on the tree
# of run top route 04 the route read -19.0 ps at SS, and the flow's repair
# on its parasitics took that to +7.1 ps in 29 minutes, with 37 buffers for
# setup, 107 cells resized and 615 hold buffers. The flow's global_route.tcl
# reads this variable after this hook.
set ::env(SKIP_INCREMENTAL_REPAIR) 0
